source [file join [file dirname [info script]] setup.tcl]

set views $::env(VIEWS_DIR)
set out $::env(VIEWS_CHECK_DIR)
set design $::env(DESIGN_NAME)
set view $::env(VIEW_NAME)
set corner $::env(VIEW_CORNER)
set side $::env(VIEW_SIDE)

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# Lines of the hand-off constraints whose commands are named, so that the block and the top are
# timed under the same clock, loads and case analysis.
proc handoff_lines {mode commands} {
  global views design view
  set kept {}
  foreach line [split [read_text $views/${view}_$mode.sdc] \n] {
    if {[lindex [regexp -inline {^\w+} $line] 0] in $commands || [string match "set clock_period *" $line]} {
      lappend kept $line
    }
  }
  return [join $kept \n]
}

# Slack of every port at each end; a port that no path reaches is left out.
proc port_slacks {ports} {
  set found {}
  foreach port $ports {
    set late [get_property $port slack_max]
    set early [get_property $port slack_min]
    if {abs($late) < 1e20 && abs($early) < 1e20} {
      dict set found [get_full_name $port] [list $late $early]
    }
  }
  return $found
}

# Earliest and latest clock arrival at the register clock pins, from the timer's own report.
proc clock_insertion {args} {
  with_output_to_variable text {report_clock_latency {*}$args -digits 2}
  if {![regexp -line {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency$} $text -> early late]} {
    error "views check: no latency in: $text"
  }
  list $early $late
}

# The figures that the top reads at its ports, with the port delays at zero against the clock pin:
# setup and hold before and after the edge, and the clock-to-output range.
proc port_figures {period} {
  set inputs [port_slacks [all_inputs -no_clocks]]
  set outputs [port_slacks [all_outputs]]
  set figures {}
  dict for {name slacks} $inputs {
    dict set figures setup $name [expr {$period - [lindex $slacks 0]}]
    dict set figures hold $name [expr {-[lindex $slacks 1]}]
  }
  dict for {name slacks} $outputs {
    dict set figures output_max $name [expr {$period - [lindex $slacks 0]}]
    dict set figures output_min $name [lindex $slacks 1]
  }
  return $figures
}

switch $side {
  block {
    # BLOCK ON ITS FINAL DATABASE
    read_physical
    foreach lib [concat $::env(VIEW_LIBS) $::env(MACRO_LIB_FILES)] {
      read_liberty $lib
    }
    read_db $::env(LAYOUT_DIR)/$design.odb
    read_spef $::env(LAYOUT_DIR)/$design.spef

    # The model was written with the block's derates and without driving cells, and the top adds
    # its own uncertainty, so both sides are timed without it.
    eval [handoff_lines func {create_clock set_timing_derate set_case_analysis set_load}]
    set_propagated_clock [all_clocks]
    set_input_delay 0 -clock clk [all_inputs -no_clocks]
    set_output_delay 0 -clock clk [all_outputs]

    set period [get_property [get_clocks clk] period]
    set report [open $out/block_$corner.txt w]
    puts $report [list period $period insertion [clock_insertion] ports [port_figures $period]]
    close $report
  }

  top {
    # TOP WITH THE BLOCK AS A MACRO
    # A top that only passes every port of the block through to its own.
    set netlist [open $views/$design.v]
    set declarations {}
    set names {}
    while {[gets $netlist line] >= 0} {
      if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
        lappend declarations "  $direction $range$name;"
        lappend names $name
      } elseif {[regexp {^\s*(wire|endmodule)\M} $line]} {
        break
      }
    }
    close $netlist
    set top_file $out/top_$corner.v
    set file [open $top_file w]
    puts $file "module ${design}_top ([join $names {, }]);"
    puts $file [join $declarations \n]
    puts $file "  $design u_block ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
    puts $file "endmodule"
    close $file

    read_lef $::env(TECH_LEF)
    read_lef $views/$view.lef
    read_liberty $views/${view}_$corner.lib
    read_verilog $top_file
    link_design ${design}_top

    # The abstract as the top sees it.
    set master [[ord::get_db] findMaster $design]
    set obstructed [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
    set supply_shapes 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        foreach mpin [$mterm getMPins] {
          incr supply_shapes [llength [$mpin getGeometry]]
        }
      }
    }

    # Derates are left out, since the model already holds the block's.
    eval [handoff_lines func {create_clock set_case_analysis set_load}]
    set_propagated_clock [all_clocks]
    set_input_delay 0 -clock clk [all_inputs -no_clocks]
    set_output_delay 0 -clock clk [all_outputs]

    set period [get_property [get_clocks clk] period]
    set top_ports [port_figures $period]
    set top_insertion [clock_insertion -include_internal_latency]
    with_output_to_variable power_text {report_power -digits 6}
    regexp -line {^Total\s+\S+\s+\S+\s+(\S+)} $power_text -> leakage_watts

    # The same with the block's own cell and net derates put on the model's arcs, as a top that
    # derates every cell would time it. The memories' lines name cells that the top does not have.
    foreach line [split [handoff_lines func {set_timing_derate}] \n] {
      if {![string match *get_lib_cells* $line]} {
        eval $line
      }
    }
    set derated_ports [port_figures $period]
    set derated_insertion [clock_insertion -include_internal_latency]

    # COMPARISON
    set block_figures [read_text $out/block_$corner.txt]
    set block_ports [dict get $block_figures ports]
    set block_insertion [dict get $block_figures insertion]
    set report [open $out/compare_$corner.rpt w]
    puts $report "Views at $corner: the block on its final database, the top with the views, and the top"
    puts $report "with the block's derates on the model"
    puts $report [format "%-28s %9s %9s %9s %9s %9s" figure block top diff derated diff]
    foreach {label kind pick} {
      "input setup, worst"     setup      max
      "input hold, worst"      hold       max
      "clock to output, max"   output_max max
      "clock to output, min"   output_min min
    } {
      set block_values [dict get $block_ports $kind]
      set line [format "%-28s %9.1f" "$label (ps)" [tcl::mathfunc::$pick {*}[dict values $block_values]]]
      set gaps {}
      foreach top_ports_of_kind [list [dict get $top_ports $kind] [dict get $derated_ports $kind]] {
        if {[dict size $top_ports_of_kind] != [dict size $block_values]} {
          error "views check: [dict size $block_values] ports with $kind in the block, [dict size $top_ports_of_kind] at the top"
        }
        set worst_gap 0.0
        dict for {name value} $block_values {
          if {![dict exists $top_ports_of_kind $name]} {
            error "views check: $name has no $kind arc in the $corner model"
          }
          set gap [expr {[dict get $top_ports_of_kind $name] - $value}]
          if {abs($gap) > abs($worst_gap)} {
            set worst_gap $gap
          }
        }
        set top_worst [tcl::mathfunc::$pick {*}[dict values $top_ports_of_kind]]
        append line [format " %9.1f %9.1f" $top_worst [expr {$top_worst - [tcl::mathfunc::$pick {*}[dict values $block_values]]}]]
        lappend gaps $worst_gap
      }
      puts $report $line
      puts $report [format "%-28s %9s %9s %9.1f %9s %9.1f" "  largest port difference" "" "" \
        [lindex $gaps 0] "" [lindex $gaps 1]]
    }
    foreach {label index} {"clock insertion, min" 0 "clock insertion, max" 1} {
      set block_value [lindex $block_insertion $index]
      set top_value [lindex $top_insertion $index]
      set derated_value [lindex $derated_insertion $index]
      puts $report [format "%-28s %9.1f %9.1f %9.1f %9.1f %9.1f" "$label (ps)" $block_value $top_value \
        [expr {$top_value - $block_value}] $derated_value [expr {$derated_value - $block_value}]]
    }
    puts $report "ports timed: [dict size [dict get $block_ports setup]] inputs, [dict size [dict get $block_ports output_max]] outputs"
    puts $report [format "leakage of the model: %.4f mW" [expr {$leakage_watts * 1e3}]]
    puts $report "abstract: [$master getWidth] x [$master getHeight] dbu,\
      [llength [$master getMTerms]] pins, $supply_shapes supply shapes, obstructions on [join $obstructed {, }]"
    close $report
  }

  handoff {
    # HAND-OFF NETLIST, PARASITICS AND CONSTRAINTS ALONE
    foreach lib [concat $::env(VIEW_LIBS) $::env(MACRO_LIB_FILES)] {
      read_liberty $lib
    }
    read_verilog $views/$design.v
    link_design $design
    read_spef $views/$design.spef
    set mode $::env(VIEW_MODE)
    read_sdc $views/${view}_$mode.sdc

    with_output_to_variable setup {report_worst_slack -max -digits 1}
    with_output_to_variable hold {report_worst_slack -min -digits 1}
    set report [open $out/handoff_${mode}_$corner.rpt w]
    puts $report "$mode constraints at $corner from the hand-off folder alone: [string trim $setup], [string trim $hold]"
    close $report
  }
}
