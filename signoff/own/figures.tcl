source [file join [file dirname [info script]] layout.tcl]

set slvt_limit_pct 35.0
set skew_limit_ps 30.0
set offset_limit_ps 30.0
# The 1.25 GHz grade drops in where release 1.2 stood: its mean arrival at the registers must lie
# within 5 ps of release 1.2's at SS and at FF, to which the top balances its tree, and it may add
# at most 2,500 hold-repair cells.
if {$::env(LEVEL) eq "fde_slice_1g25"} {
  set arrival_target {slow 371.1 fast 249.7}
  set arrival_tolerance_ps 5.0
  set hold_cells_limit 2500
}
# The 2:1 derivative is held to limits of its own, and its whole clock network to a slew limit at
# TT, which sign-off takes at the registers only.
if {$::env(LEVEL) eq "fde_slice_2to1"} {
  set insertion_limit_ps 340.0
  set hold_cells_limit 2500
  set placed_cells_limit 54500
  set clock_slew_limit_ps 60.0
}
# The parity derivative and the ECO level are held to the strip's plan figures.
if {$::env(LEVEL) in {fde_slice_par fde_slice_uw2}} {
  set insertion_limit_ps 400.0
  set hold_cells_limit 2500
  set placed_cells_limit 54500
  set clock_slew_limit_ps 60.0
}
set stage $::env(OWN_STAGE)

set report [open $::env(OWN_REPORT) w]
set failures 0
set conditions ""

proc verdict {pass key text} {
  global report failures stage
  puts $report "[expr {$pass ? "PASS" : "FAIL"}] $key $text ($stage database$::conditions)"
  if {!$pass} {
    incr failures
  }
}

if {![file readable $::env(OWN_DB)]} {
  set keys {slvt_share clock_skew port_register_offset}
  foreach {key limit} {hold_cells hold_cells_limit placed_cells placed_cells_limit clock_insertion insertion_limit_ps
      clock_slew clock_slew_limit_ps} {
    if {[info exists $limit]} {
      lappend keys $key
    }
  }
  foreach key $keys {
    verdict 0 $key "not measured: cannot read $::env(OWN_DB)"
  }
  close $report
  error "figures: no database"
}
read_physical
# The typical corner is read only where the clock slew is measured. It is a corner of its own, so
# the slow and fast figures are the same with or without it.
if {[info exists clock_slew_limit_ps]} {
  define_corners slow fast typical
  foreach {corner libs} [list slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES) typical $::env(TYPICAL_LIB_FILES)] {
    foreach lib [concat $libs $::env(MACRO_LIB_FILES)] {
      read_liberty -corner $corner $lib
    }
  }
} else {
  read_corners
}
read_db $::env(OWN_DB)
set block [ord::get_db_block]

# SLVT SHARE
# Logic and clock cells count; taps, fillers and decaps do not.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || [regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {100.0 * $slvt / max(1, $cells)}]
if {[info exists hold_cells_limit]} {
  # The hold repair names each buffer that it adds hold<N>.
  set hold_cells 0
  foreach inst [$block getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      incr hold_cells
    }
  }
  verdict [expr {$hold_cells <= $hold_cells_limit}] hold_cells \
    [format "%d hold-repair cells (limit %d)" $hold_cells $hold_cells_limit]
}
verdict [expr {$cells > 0 && $share <= $slvt_limit_pct}] slvt_share \
  [format "%.1f%% of %d cells are SLVT (limit %.0f%%)" $share $cells $slvt_limit_pct]
if {[info exists placed_cells_limit]} {
  verdict [expr {$cells > 0 && $cells <= $placed_cells_limit}] placed_cells \
    [format "%d cells, spares included (limit %d)" $cells $placed_cells_limit]
}

# CLOCK TREE
set direct [sinks_on_clock_port]
if {$direct > 0} {
  verdict 0 clock_skew "not measured: no clock tree, the clock port drives $direct registers and clock gates"
  verdict 0 port_register_offset "not measured: no clock tree"
  foreach {key limit} {clock_insertion insertion_limit_ps clock_slew clock_slew_limit_ps} {
    if {[info exists $limit]} {
      verdict 0 $key "not measured: no clock tree"
    }
  }
  close $report
  error "figures: $failures failed"
}

# Skew and latency are taken in functional mode without uncertainty or derates, at both corners.
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]
set conditions ", [load_parasitics [file rootname $::env(OWN_REPORT)].spef]"
set corners {slow fast}

# REGISTER ARRIVALS
# Macros and clock gates are no sinks of the tree, as for the port budgets' mean arrival.
set sinks {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[regexp {^(fakeram|fakeregfile|ICG)} $master]} {
    continue
  }
  lappend sinks $pin
}
foreach corner $corners {
  set sum 0.0
  set earliest 1e9
  set latest -1e9
  foreach pin $sinks {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "figures: no rising arrival at [get_full_name $pin] in: $text"
    }
    set time [expr {($early + $late) / 2}]
    set arrival($corner,[get_full_name $pin]) $time
    set sum [expr {$sum + $time}]
    set earliest [expr {min($earliest, $time)}]
    set latest [expr {max($latest, $time)}]
  }
  set mean($corner) [expr {$sum / max(1, [llength $sinks])}]
  puts $report [format "FIGURE clock_insertion_delay %s: mean %.1f ps, %.1f to %.1f ps over %d registers (%s database%s)" \
    $corner $mean($corner) $earliest $latest [llength $sinks] $stage $conditions]
}
if {[info exists arrival_target]} {
  set text ""
  set pass [expr {[llength $sinks] > 0}]
  foreach {corner target} $arrival_target {
    set pass [expr {$pass && abs($mean($corner) - $target) <= $arrival_tolerance_ps}]
    append text [format " %s %.1f ps against %.1f ps," $corner $mean($corner) $target]
  }
  verdict $pass clock_mean_arrival [format "%s limit %.0f ps either way" [string trimleft $text] $arrival_tolerance_ps]
}
if {[info exists insertion_limit_ps]} {
  verdict [expr {[llength $sinks] > 0 && $mean(slow) <= $insertion_limit_ps}] clock_insertion \
    [format "slow mean %.1f ps over %d registers (limit %.0f ps)" $mean(slow) [llength $sinks] $insertion_limit_ps]
}

# SKEW
# Clock gates sit early in the tree on purpose, so their enable checks are left out; the skew is
# between registers joined by a path, memories included. It is taken in both senses, late launch
# against early capture (setup) and early launch against late capture (hold), at both corners, and
# the worst of the four binds.
set_disable_timing -from CLK -to ENA [get_cells -filter "ref_name =~ ICG*"]
set worst_skew 0.0
foreach corner $corners {
  foreach sense {setup hold} {
    with_output_to_variable text [list report_clock_skew -$sense -scenes $corner -digits 3]
    if {![regexp "(\[-0-9.\]+) $sense skew" $text -> skew]} {
      error "figures: no $sense skew at $corner in: $text"
    }
    set worst_skew [expr {max($worst_skew, abs($skew))}]
    append skews [format " %s %s %.1f ps," $corner $sense $skew]
  }
}
verdict [expr {$worst_skew < $skew_limit_ps}] clock_skew \
  [format "%.1f ps worst (%s limit %.0f ps)" $worst_skew [string trimleft $skews] $skew_limit_ps]

# PORT REGISTERS
set inputs [get_ports {s_axis_* rst_n}]
set outputs [get_ports {m_axis_* m_status_*}]
set port_cells {}
foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] [get_fanin -to $outputs -startpoints_only -only_cells]] {
  lappend port_cells [get_full_name $cell]
}
set port_cells [lsort -unique $port_cells]
set worst_offset 0.0
set worst_register ""
set outside 0
set port_registers 0
foreach pin $sinks {
  if {[get_full_name [get_cells -of_objects $pin]] ni $port_cells} {
    continue
  }
  incr port_registers
  set offset 0.0
  foreach corner $corners {
    set offset [expr {max($offset, abs($arrival($corner,[get_full_name $pin]) - $mean($corner)))}]
  }
  if {$offset > $offset_limit_ps} {
    incr outside
  }
  if {$offset > $worst_offset} {
    set worst_offset $offset
    set worst_register [get_full_name $pin]
  }
}
verdict [expr {$port_registers > 0 && $outside == 0}] port_register_offset \
  [format "%.1f ps worst from the mean arrival at %s, %d of %d port registers beyond %.0f ps" \
    $worst_offset $worst_register $outside $port_registers $offset_limit_ps]

# CLOCK SLEW
# The network is followed from the clock port through buffers, inverters and clock gates. The
# limit holds at the registers' clock pins, as the specification states it; the worst of the other
# inputs on the network (memories, gates and buffers) is reported beside it.
if {[info exists clock_slew_limit_ps]} {
  set nets [list [[$block findBTerm clk] getNet]]
  set seen [dict create]
  set clock_pins {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      lappend clock_pins $iterm
      set cell [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $cell] || ([string match ICG* $cell] && [[$iterm getMTerm] getName] eq "CLK")} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  set register_pins [dict create]
  foreach pin $sinks {
    dict set register_pins [get_full_name $pin] 1
  }
  set reached [dict create]
  set worst_slew 0.0
  set worst_pin ""
  set over 0
  set other_slew 0.0
  set other_pin ""
  set other_over 0
  set unmeasured {}
  foreach iterm $clock_pins {
    set pin [sta::db_to_sta_pin $iterm]
    set name [get_full_name $pin]
    dict set reached $name 1
    with_output_to_variable text [list report_slews -scenes typical -digits 3 $pin]
    if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
      lappend unmeasured $name
      continue
    }
    set slew [expr {max($rise, $fall)}]
    if {[dict exists $register_pins $name]} {
      if {$slew > $clock_slew_limit_ps} {
        incr over
      }
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin $name
      }
    } else {
      if {$slew > $clock_slew_limit_ps} {
        incr other_over
      }
      if {$slew > $other_slew} {
        set other_slew $slew
        set other_pin $name
      }
    }
  }
  # A register that the walk misses would go unmeasured, so every one must have been reached.
  set missed 0
  foreach pin $sinks {
    if {![dict exists $reached [get_full_name $pin]]} {
      incr missed
    }
  }
  set gaps {}
  if {[llength $unmeasured]} {
    lappend gaps "no typical slew at [llength $unmeasured] of [llength $clock_pins] clock network pins, the first [lindex $unmeasured 0]"
  }
  if {$missed || [llength $sinks] == 0} {
    lappend gaps "$missed of [llength $sinks] registers not reached from the clock port"
  }
  if {[llength $gaps]} {
    verdict 0 clock_slew "not measured: [join $gaps {, }]"
  } else {
    verdict [expr {$over == 0}] clock_slew [format "%.1f ps worst at TT at %s, %d of %d register clock pins beyond %.0f ps" \
      $worst_slew $worst_pin $over [dict size $register_pins] $clock_slew_limit_ps]
    puts $report [format "FIGURE clock_network_slew %.1f ps worst at TT at %s, %d of %d other clock network inputs beyond %.0f ps (%s database%s)" \
      $other_slew $other_pin $other_over [expr {[llength $clock_pins] - [dict size $register_pins]}] $clock_slew_limit_ps $stage $conditions]
  }
}

close $report
if {$failures} {
  error "figures: $failures failed"
}
