# Setup causes: every functional endpoint at the slow corner whose slack is under a share of the
# period, by unit and by class, with the worst path of each class and its stages. The classes are
# taken in this order, the first that fits:
#   ports   the path starts at an input port or ends at an output port
#   memory  it starts at a memory's clock pin or ends at a memory's input
#   clock   the capture clock arrives more than CAUSES_SKEW_PS before the launch clock
#   wire    wires take more than CAUSES_WIRE_SHARE of the data delay
#   logic   the rest: the logic between two registers is too deep
# Shift-mode paths form the class scan, judged against the test clock in their own scene.
set ::causes_skew_ps 15.0
set ::causes_wire_share 0.25
set ::causes_search 20000

proc causes_class {end} {
  set start [get_property $end startpoint]
  set finish [get_property $end endpoint]
  if {[get_property $start is_port] || [get_property $finish is_port]} {
    return ports
  }
  foreach pin [list $start $finish] {
    if {[regexp {^(fakeram|fakeregfile)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      return memory
    }
  }
  lassign [causes_path $end] stages wire data skew
  if {$skew > $::causes_skew_ps} {
    return clock
  }
  if {$data > 0 && $wire / $data > $::causes_wire_share} {
    return wire
  }
  return logic
}

# Stages, wire delay, data delay and clock skew of a path end, in ps. The skew is the launch
# clock's late arrival at the start less the capture clock's early arrival at the end and less the
# common-path credit, so that a positive skew is time that the clock takes from the path.
proc causes_path {end} {
  set points [get_property $end points]
  set stages 0
  set wire 0.0
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    set time [get_property $point arrival]
    if {[get_property $pin direction] eq "output"} {
      incr stages
    } elseif {$previous ne ""} {
      set wire [expr {$wire + $time - $previous}]
    }
    set previous $time
  }
  set launch [causes_clock [get_property $end startpoint] late]
  set data [expr {$previous - $launch}]
  set credit [ps [$end check_crpr]]
  list $stages $wire $data [expr {$launch - [causes_clock [get_property $end endpoint] early] - $credit}]
}

# The clock's early or late arrival at the clock pin of a pin's register or memory, in ps; 0 with
# an ideal clock or at a port.
proc causes_clock {pin which} {
  if {[get_property $pin is_port]} {
    return 0.0
  }
  set cell [get_full_name [get_cells -of_objects $pin]]
  set clock_pin [get_pins -quiet $cell/CLK]
  if {$clock_pin eq ""} {
    set clock_pin [get_pins -quiet $cell/clk]
  }
  if {$clock_pin eq ""} {
    return 0.0
  }
  with_output_to_variable text [list report_arrival -scene slow -digits 3 $clock_pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return 0.0
  }
  return [set $which]
}

proc report_causes {dir stage {share 0.05}} {
  set period [get_property [get_clocks clk] period]
  set near [expr {$share * $period}]
  set file [open $dir/causes_$stage.rpt w]
  puts $file [format "Setup causes at %s: functional endpoints at the slow corner with slack under %.0f ps (%.0f%% of %.0f ps)" \
    $stage $near [expr {100 * $share}] $period]
  puts $file ""
  set classes {ports memory clock wire logic}
  foreach class $classes {
    set count($class) 0
    set failing($class) 0
    set worst($class) 1e9
  }
  set units {}
  # Past the bar the endpoints are only classed until every class has its worst, so that a class
  # with none under the bar still shows how far it is from the period.
  set ends [find_timing_paths -path_delay max -group_path_count $::causes_search -endpoint_path_count 1 \
    -sort_by_slack -scenes slow]
  foreach end $ends {
    set class [causes_class $end]
    set slack [get_property $end slack]
    if {$slack >= $near} {
      if {$worst($class) > 1e8} {
        set worst($class) $slack
        set worst_end($class) $end
      }
      if {[llength [lmap class $classes {expr {$worst($class) > 1e8 ? $class : [continue]}}]] == 0} {
        break
      }
      continue
    }
    set unit [unit_of [get_property $end endpoint]]
    lappend units $unit
    incr count($class)
    if {![info exists by_unit($unit,$class)]} {
      set by_unit($unit,$class) 0
      set by_unit_failing($unit,$class) 0
    }
    incr by_unit($unit,$class)
    if {$slack < 0} {
      incr failing($class)
      incr by_unit_failing($unit,$class)
    }
    if {$slack < $worst($class)} {
      set worst($class) $slack
      set worst_end($class) $end
    }
  }
  puts $file [format "%-8s %9s %9s %9s %7s %8s %8s %8s  %s" class near failing "worst ps" stages "data ps" "wire ps" "skew ps" "worst path"]
  foreach class $classes {
    if {![info exists worst_end($class)]} {
      if {[llength $ends] < $::causes_search} {
        puts $file [format "%-8s %9d %9d %9s  no endpoint of this class among all %d" $class 0 0 - [llength $ends]]
      } else {
        puts $file [format "%-8s %9d %9d %9s  none among the %d worst endpoints" $class 0 0 - $::causes_search]
      }
      continue
    }
    set end $worst_end($class)
    lassign [causes_path $end] stages wire data skew
    set start [get_property $end startpoint]
    set finish [get_property $end endpoint]
    puts $file [format "%-8s %9d %9d %9.1f %7d %8.1f %8.1f %8.1f  %s -> %s (%s -> %s)" $class $count($class) $failing($class) \
      $worst($class) $stages $data $wire $skew [get_full_name $start] [get_full_name $finish] [unit_of $start] [unit_of $finish]]
  }
  puts $file ""
  puts $file "Endpoints under the bar by unit of the endpoint and class, failing in brackets"
  puts $file [format "%-10s %s" unit [join [lmap class $classes {format %12s $class}] ""]]
  foreach unit [lsort -unique $units] {
    set row [format "%-10s" $unit]
    foreach class $classes {
      if {[info exists by_unit($unit,$class)]} {
        append row [format "%12s" "$by_unit($unit,$class) ($by_unit_failing($unit,$class))"]
      } else {
        append row [format "%12s" -]
      }
    }
    puts $file $row
  }

  # PATH GROUPS
  # The worst path of each group however far it lies from the bar, so that a class with no
  # endpoint under the bar still shows its distance from the period.
  set macros [get_cells -quiet -filter "ref_name =~ fake*"]
  set registers [all_registers -edge_triggered]
  puts $file ""
  puts $file [format "%-22s %9s %7s %8s  %s" "path group" "worst ps" stages "data ps" "worst path"]
  foreach {group from to} [list \
      "input to register" [all_inputs] $registers \
      "register to output" $registers [all_outputs] \
      "memory to register" $macros $registers \
      "register to memory" $registers $macros \
      "register to register" $registers $registers] {
    set found [find_timing_paths -path_delay max -from $from -to $to -group_path_count 1 -endpoint_path_count 1 -scenes slow]
    if {[llength $found] == 0} {
      puts $file [format "%-22s %9s" $group -]
      continue
    }
    set end [lindex $found 0]
    lassign [causes_path $end] stages wire data skew
    puts $file [format "%-22s %9.1f %7d %8.1f  %s -> %s" $group [get_property $end slack] $stages $data \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }

  # SCAN
  set shift [lsearch -inline [lmap scene [sta::scenes] {$scene name}] shift_slow]
  puts $file ""
  if {$shift eq ""} {
    puts $file "scan: no shift scene loaded"
  } else {
    set worst_shift [ps [sta::worst_slack_scene [sta::find_scene shift_slow] max]]
    puts $file [format "scan: worst shift-mode setup slack %.1f ps against the test clock" $worst_shift]
  }
  close $file
}
