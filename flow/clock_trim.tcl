source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report_timing.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]

# CLOCK TRIM ON THE ROUTED WIRES
# The balance after the tree works on estimates, and the routed wires move sub-trees by a few ps
# from them. Here the local skew is measured as the specification defines it, on the extracted
# routed design at both corners, and the worst pairs are mended by the threshold flavour of the
# buffers that clock them. A flavour swap keeps the cell's outline and pins, so no wire changes and
# nothing is routed again; the ECO stage then repairs setup and hold on the result.
set out $::env(TRIM_DIR)
read_physical
read_corners
read_db $::env(ROUTE_DIR)/$::env(DESIGN_NAME).odb
set block [ord::get_db_block]
set ::clock_tree_built 1

# The measure: functional mode with propagated clocks, no uncertainty and no derates. Clock gates
# stand early in the tree on purpose, so their enable checks are left out.
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]
set_disable_timing -from CLK -to ENA [get_cells -filter "ref_name =~ ICG*"]
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

# Worst skew at a corner in both senses, late launch against early capture (setup) and early launch
# against late capture (hold): the skew, the clock pin to make earlier and the one to make later.
proc worst_skew {scene} {
  set worst {0.0 "" ""}
  foreach sense {setup hold} {
    with_output_to_variable text [list report_clock_skew -$sense -scenes $scene -digits 3]
    if {![regexp {([-0-9.]+) source latency (\S+) } $text -> - launch]
        || ![regexp {([-0-9.]+) target latency (\S+) } $text -> - capture]
        || ![regexp "(\[-0-9.\]+) $sense skew" $text -> skew]} {
      error "clock trim: no $sense skew at $scene in: $text"
    }
    # a positive skew is a launch later than its capture
    set found [expr {$skew >= 0 ? [list [expr {abs($skew)}] $launch $capture] : [list [expr {abs($skew)}] $capture $launch]}]
    if {[lindex $found 0] > [lindex $worst 0]} {
      set worst $found
    }
  }
  return $worst
}

proc worst_of_corners {} {
  set worst {0.0 "" ""}
  foreach scene {slow fast} {
    set found [worst_skew $scene]
    if {[lindex $found 0] > [lindex $worst 0]} {
      set worst $found
    }
  }
  return $worst
}

# The buffers above a clock pin, nearest first, up to the tap. Clock gates are passed, since their
# flavour is fixed.
proc buffers_above {pin_name} {
  global block
  set pin [get_pins $pin_name]
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  set found {}
  while {[llength $found] < $::env(CTS_TRIM_LEVELS)} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    set driver [clock_driver $net]
    if {$driver eq "" || [string match clock_* [$driver getName]]} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match BUF* $master]} {
      lappend found $driver
      set iterm [$driver findITerm A]
    } elseif {[string match ICG* $master]} {
      set iterm [$driver findITerm CLK]
    } else {
      break
    }
  }
  return $found
}

proc flavour_step {master direction} {
  set ladder {R L SL}
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> stem flavour]} {
    return ""
  }
  set index [expr {[lsearch -exact $ladder $flavour] + ($direction eq "faster" ? 1 : -1)}]
  if {$index < 0 || $index >= [llength $ladder]} {
    return ""
  }
  return $stem[lindex $ladder $index]
}

# LEAVES
# First the leaf buffers are brought toward the median arrivals at both corners, as after the tree.
set leaf_centre {}
measure_arrivals {}
report_balance "routed"
for {set round 1} {$round <= 4} {incr round} {
  set changed [leaf_trim $::env(CTS_LEAF_TRIM_THRESHOLD)]
  report_balance "routed leaf trim $round, $changed leaf buffers changed"
  if {$changed == 0} {
    break
  }
}

# PAIRS
# Each round takes the worst pair of either corner and sense and tries a step of each buffer above
# its later clock pin toward faster and above its earlier one toward slower. The step that lowers
# the worst of the four figures most is kept; a round with none ends the trim.
set start [worst_of_corners]
puts [format "clock trim: start %.1f ps, slow %.1f ps, fast %.1f ps" [lindex $start 0] \
  [lindex [worst_skew slow] 0] [lindex [worst_skew fast] 0]]
set current [lindex $start 0]
set kept 0
for {set round 1} {$round <= $::env(CTS_TRIM_ROUNDS)} {incr round} {
  lassign [worst_of_corners] skew late early
  set best {}
  set best_skew $skew
  foreach {pin direction} [list $late faster $early slower] {
    foreach buffer [buffers_above $pin] {
      set master [[$buffer getMaster] getName]
      set step [flavour_step $master $direction]
      if {$step eq ""} {
        continue
      }
      $buffer swapMaster [[ord::get_db] findMaster $step]
      set tried [lindex [worst_of_corners] 0]
      $buffer swapMaster [[ord::get_db] findMaster $master]
      if {$tried < $best_skew - 0.05} {
        set best [list $buffer $step]
        set best_skew $tried
      }
    }
  }
  if {$best eq ""} {
    puts [format "clock trim: round %d, %.1f ps between %s and %s, no step lowers it" $round $skew $late $early]
    break
  }
  lassign $best buffer step
  $buffer swapMaster [[ord::get_db] findMaster $step]
  incr kept
  puts [format "clock trim: round %d, %s to %s, worst skew %.1f to %.1f ps" $round [$buffer getName] $step $skew $best_skew]
}
puts [format "clock trim: %d buffers changed, worst skew %.1f ps to %.1f ps, slow %.1f ps, fast %.1f ps" $kept \
  [lindex $start 0] [lindex [worst_of_corners] 0] [lindex [worst_skew slow] 0] [lindex [worst_skew fast] 0]]

write_db $out/$::env(DESIGN_NAME).odb
write_def $out/$::env(DESIGN_NAME).def
