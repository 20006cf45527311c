# CLOCK NETWORK
proc clock_output {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUF|ICG)} $master]} {
    return ""
  }
  set net [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
  expr {$net ne "NULL" && [$net getSigType] eq "CLOCK" ? $net : ""}
}

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# ARRIVALS
# Taken at the slow corner, midway between early and late, on the parasitics that the given
# command annotates.
proc measure_arrivals {parasitics} {
  global arrival block
  array unset arrival
  {*}$parasitics
  set pins [all_registers -rise_clock clk -edge_triggered -clock_pins]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  foreach pin [lsort -unique $pins] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      set arrival([sta::sta_to_db_pin $pin]) [expr {($early + $late) / 2}]
    }
  }
}

# Least delay that the sinks below a net still need, after what the chains above it add.
proc least_need {net shift} {
  global arrival target
  set least 1e9
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set output [clock_output [$iterm getInst]]
    if {$output ne ""} {
      set least [expr {min($least, [least_need $output $shift])}]
    } elseif {[info exists arrival($iterm)]} {
      set least [expr {min($least, $target - $arrival($iterm) - $shift)}]
    }
  }
  return $least
}

# DELAY CHAINS
proc delays_above {iterm} {
  set found {}
  while 1 {
    set net [$iterm getNet]
    set driver [clock_driver $net]
    if {$driver eq "" || ![string match *_delay_* [$driver getName]] || [llength [$net getITerms]] != 2} {
      return $found
    }
    lappend found $driver
    set iterm [$driver findITerm A]
  }
}

proc add_delay {iterm stages} {
  global block delay_index
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  for {set stage 0} {$stage < $stages} {incr stage} {
    set name "[$inst getName]_delay_[incr delay_index]"
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_DELAY_BUFFER)] $name]
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$delay findITerm A] connect [$iterm getNet]
    [$delay findITerm Y] connect $net
    $iterm disconnect
    $iterm connect $net
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
  }
}

proc remove_delay {iterm stages} {
  for {set stage 0} {$stage < $stages} {incr stage} {
    set net [$iterm getNet]
    set delay [clock_driver $net]
    set input [[$delay findITerm A] getNet]
    $iterm disconnect
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $net
    $iterm connect $input
  }
}

# TRIM
# A chain is trimmed by the threshold flavour of its stages, which moves its delay by a few ps
# without changing the load on the net above. Returns the change in ps.
proc trim_delay {chain need} {
  set flavours [concat [list $::env(CTS_DELAY_BUFFER) 0.0] $::env(CTS_DELAY_TRIM)]
  set now 0.0
  foreach delay $chain {
    set now [expr {$now + [dict get $flavours [[$delay getMaster] getName]]}]
  }
  set best $now
  set best_count 0
  set best_master $::env(CTS_DELAY_BUFFER)
  foreach {master step} $::env(CTS_DELAY_TRIM) {
    for {set count 1} {$count <= [llength $chain]} {incr count} {
      if {abs($count * $step - $now - $need) < abs($best - $now - $need)} {
        set best [expr {$count * $step}]
        set best_count $count
        set best_master $master
      }
    }
  }
  if {abs($best - $now - $need) < abs($need)} {
    set index 0
    foreach delay $chain {
      set master [expr {[incr index] <= $best_count ? $best_master : $::env(CTS_DELAY_BUFFER)}]
      $delay swapMaster [[ord::get_db] findMaster $master]
    }
    return [expr {$best - $now}]
  }
  return 0.0
}

# BALANCE
# A clock gate that drives a single buffer keeps no chain of its own. The buffer below takes it
# instead, where it stops with the gate. Needs within most of a step either way are left to the trim.
proc balance_below {net shift trimming} {
  global added removed trimmed
  set step $::env(CTS_DELAY_STEP)
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set output [clock_output $inst]
    if {[$iterm isOutputSignal] || $output eq ""} {
      continue
    }
    if {[string match *_delay_* [$inst getName]]} {
      balance_below $output $shift $trimming
      continue
    }
    set need [least_need $output $shift]
    if {$need > 1e6} {
      continue
    }
    set chain [delays_above $iterm]
    if {$trimming} {
      if {[llength $chain] > 0} {
        set change [trim_delay $chain $need]
        set shift [expr {$shift + $change}]
        if {$change != 0.0} {
          incr trimmed
        }
      }
      balance_below $output $shift $trimming
      continue
    }
    set stages [expr {abs($need) < 0.6 * $step ? 0 : round($need / $step)}]
    set loads [lmap load [$output getITerms] {expr {[$load isOutputSignal] ? [continue] : [$load getInst]}}]
    if {[string match ICG* [[$inst getMaster] getName]] && [llength $loads] == 1 && [clock_output [lindex $loads 0]] ne ""} {
      set stages 0
    }
    if {$stages > 0} {
      add_delay $iterm $stages
      incr added $stages
    } elseif {$stages < 0} {
      set stages [expr {-min(-$stages, [llength $chain])}]
      remove_delay $iterm [expr {-$stages}]
      incr removed [expr {-$stages}]
    }
    balance_below $output [expr {$shift + $stages * $step}] $trimming
  }
}

# TARGET AND PROGRESS
# The target is the latest arrival of a sink with no delay buffer above it.
proc latest_undelayed {} {
  global arrival
  set latest 0.0
  foreach {iterm time} [array get arrival] {
    set net [$iterm getNet]
    set delayed 0
    while {!$delayed} {
      set driver [clock_driver $net]
      if {$driver eq "" || [clock_output $driver] eq ""} {
        break
      }
      set delayed [string match *_delay_* [$driver getName]]
      set net [[$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]] getNet]
    }
    if {!$delayed} {
      set latest [expr {max($latest, $time)}]
    }
  }
  return $latest
}

proc report_balance {text} {
  global arrival
  set times [lmap {iterm time} [array get arrival] {set time}]
  puts [format "arrival balance: %s, sinks at %.1f to %.1f ps" $text [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

