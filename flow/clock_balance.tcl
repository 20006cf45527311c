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
# Taken at both corners, midway between early and late, on the parasitics that the given command
# annotates. The chains balance the slow arrivals; the leaf trim weighs both.
proc measure_arrivals {parasitics} {
  global arrival arrival_fast block
  array unset arrival
  array unset arrival_fast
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
    with_output_to_variable text [list report_arrival -scene fast -digits 3 $pin]
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      set arrival_fast([sta::sta_to_db_pin $pin]) [expr {($early + $late) / 2}]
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
  global arrival arrival_fast
  set times [lmap {iterm time} [array get arrival] {set time}]
  set fast [lmap {iterm time} [array get arrival_fast] {set time}]
  puts [format "arrival balance: %s, sinks at %.1f to %.1f ps slow, %.1f to %.1f ps fast" $text \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [tcl::mathfunc::min {*}$fast] [tcl::mathfunc::max {*}$fast]]
}


# GUARDED ROUNDS
# A trim changes only threshold flavours, so a round that widens the spread of arrivals is taken back
# by restoring the masters that it changed.
proc clock_buffer_masters {} {
  global block
  set masters {}
  foreach inst [$block getInsts] {
    if {[string match BUF* [[$inst getMaster] getName]] && [clock_output $inst] ne ""} {
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
  }
  return $masters
}

proc restore_masters {masters} {
  global block
  dict for {name master} $masters {
    set inst [$block findInst $name]
    if {[[$inst getMaster] getName] ne $master} {
      $inst swapMaster [[ord::get_db] findMaster $master]
    }
  }
}

proc arrival_spread {} {
  global arrival
  set times [lmap {iterm time} [array get arrival] {set time}]
  expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}
}

# LEAF TRIM
# Each buffer that clocks sinks directly is moved toward the median arrival by its own flavour: RVT
# is slower and SLVT faster than LVT. Wires and flavours scale differently from the slow corner to
# the fast one, so a leaf is judged at both. The early and late clock paths differ by about 6% of
# the depth at the slow corner and 5% at the fast one, so a pair of registers has less skew to spare
# at the slow corner: a fast deviation counts only beyond an allowance. The worse of the two decides
# the direction, and a buffer keeps its new flavour only if that figure came down.
proc flavour_of {master} {
  regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour
  return $flavour
}

proc leaf_buffers {} {
  global block arrival
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [clock_output $inst]
    if {$net eq ""} {
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[info exists arrival($iterm)]} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks]} {
      dict set leaves [$inst getName] $sinks
    }
  }
  return $leaves
}

proc leaf_mean {table sinks} {
  upvar #0 $table times
  set sum 0.0
  foreach iterm $sinks {
    set sum [expr {$sum + $times($iterm)}]
  }
  expr {$sum / [llength $sinks]}
}

# The leaf trim aims at the median. SLVT, the flavour of an untrimmed leaf, is the fastest, so a late
# leaf cannot come earlier, but aims at the 75th and 90th percentiles left the routed skew 3 to 4 ps
# worse after the trim.
proc median_arrival {table} {
  upvar #0 $table times
  set sorted [lsort -real [lmap {iterm time} [array get times] {set time}]]
  lindex $sorted [expr {[llength $sorted] / 2}]
}

# Deviation of a leaf's sinks from the medians: slow, fast, and the figure that judges them.
proc leaf_deviation {sinks} {
  global leaf_centre
  set slow [expr {[leaf_mean arrival $sinks] - [dict get $leaf_centre slow]}]
  set fast [expr {[leaf_mean arrival_fast $sinks] - [dict get $leaf_centre fast]}]
  list $slow $fast [expr {max(abs($slow), abs($fast) - $::env(CTS_TRIM_FAST_ALLOWANCE))}]
}

proc leaf_trim {threshold} {
  global block leaf_centre
  dict set leaf_centre slow [median_arrival arrival]
  dict set leaf_centre fast [median_arrival arrival_fast]
  set leaves [leaf_buffers]
  set slower {L R SL L}
  set faster {R L L SL}
  set changed {}
  dict for {name sinks} $leaves {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    lassign [leaf_deviation $sinks] slow fast worst
    if {$worst < $threshold} {
      continue
    }
    set flavour [flavour_of $master]
    set judge [expr {abs($slow) >= abs($fast) - $::env(CTS_TRIM_FAST_ALLOWANCE) ? $slow : $fast}]
    set moves [expr {$judge < 0 ? $slower : $faster}]
    set index [lsearch -exact [lmap {from to} $moves {set from}] $flavour]
    if {$index < 0} {
      continue
    }
    set new [regsub {_ASAP7_75t_(L|R|SL)$} $master "_ASAP7_75t_[lindex $moves [expr {2 * $index + 1}]]"]
    set found [[ord::get_db] findMaster $new]
    if {$found eq "NULL"} {
      continue
    }
    $inst swapMaster $found
    dict set changed $name [list $master $worst]
  }
  measure_arrivals {}
  set kept 0
  dict for {name change} $changed {
    lassign $change master worst
    if {[lindex [leaf_deviation [dict get $leaves $name]] 2] >= $worst} {
      [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
    } else {
      incr kept
    }
  }
  measure_arrivals {}
  return $kept
}
