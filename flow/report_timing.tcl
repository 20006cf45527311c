# Setup is judged at the slow corner and hold at the fast one. Failing endpoints are grouped by
# the unit of their register, which synthesis keeps as the first part of every cell name.
proc unit_of {pin} {
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell eq ""} {
    return port
  }
  set unit [lindex [split [get_full_name $cell] ./] 0]
  expr {$unit in $::env(UNIT_INSTANCES) ? $unit : "top"}
}

# The timer's own functions answer in seconds.
proc ps {seconds} {
  expr {$seconds * 1e12}
}

proc report_stage_timing {dir stage} {
  set file [open $dir/timing_$stage.rpt w]
  set setup_wns [ps [sta::worst_slack_scene [sta::find_scene slow] max]]
  set setup_tns [ps [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]]
  set hold_wns [ps [sta::worst_slack_scene [sta::find_scene fast] min]]
  set hold_tns [ps [sta::total_negative_slack_scene_cmd [sta::find_scene fast] min]]
  puts $file [format "%-14s %10s %12s" check "worst ps" "total ps"]
  puts $file [format "%-14s %10.1f %12.1f" "setup slow" $setup_wns $setup_tns]
  puts $file [format "%-14s %10.1f %12.1f" "hold fast" $hold_wns $hold_tns]
  puts $file ""

  set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -corner slow]
  foreach end $ends {
    set to [unit_of [[$end vertex] pin]]
    set from [unit_of [[[$end path] start_path] pin]]
    set slack [ps [$end slack]]
    if {![info exists failing($to)]} {
      set failing($to) 0
      set worst($to) $slack
      set route($to) "$from -> $to"
    }
    incr failing($to)
    if {$slack < $worst($to)} {
      set worst($to) $slack
      set route($to) "$from -> $to"
    }
  }
  puts $file [format "%-10s %9s %10s  %s" unit failing "worst ps" "worst path"]
  foreach unit [lsort [array names failing]] {
    puts $file [format "%-10s %9d %10.1f  %s" $unit $failing($unit) $worst($unit) $route($unit)]
  }
  close $file

  report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $dir/paths_$stage.rpt
  puts "timing $stage: setup [format %.1f $setup_wns] ps (total [format %.1f $setup_tns]), hold [format %.1f $hold_wns] ps"
}

# Cell counts by threshold flavour, without taps, and the utilization of the core by cells, taps
# and macros.
proc report_stage_cells {dir stage} {
  set block [ord::get_db_block]
  foreach flavour {L R SL other} {
    set count($flavour) 0
  }
  set area 0.0
  set cells 0
  set spares 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
      continue
    }
    incr cells
    if {[string match spare_* [$inst getName]]} {
      incr spares
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
      incr count($flavour)
    } else {
      incr count(other)
    }
  }
  set core [$block getCoreArea]
  set file [open $dir/cells_$stage.rpt w]
  puts $file [format "%-22s %8d" "standard cells" $cells]
  puts $file [format "%-22s %8d" "of them spare cells" $spares]
  foreach flavour {L R SL} {
    puts $file [format "%-22s %8d %6.1f%%" "flavour $flavour" $count($flavour) [expr {100.0 * $count($flavour) / $cells}]]
  }
  puts $file [format "%-22s %8.1f um2" "cell and macro area" $area]
  puts $file [format "%-22s %8.1f%%" "utilization" [expr {100 * $area / ([um [$core dx]] * [um [$core dy]])}]]
  close $file
}

# Clock arrival at the registers in ps, clock gates and macros aside, by the procedure that the
# constraints source. Port registers are those that ports feed or that feed ports. Local skew is
# taken on the worst setup path into every register from another register.
proc report_clock_latency {dir stage} {
  set port_cells {}
  set inputs [get_ports {s_axis_* rst_n}]
  foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend port_cells [get_full_name [get_cells -of_objects [[$end vertex] pin]]]
  }
  set outputs [get_ports {m_axis_* m_status_*}]
  foreach end [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    lappend port_cells [get_full_name [get_cells -of_objects [[[$end path] start_path] pin]]]
  }
  set port_cells [lsort -unique $port_cells]

  set file [open $dir/latency_$stage.rpt w]
  puts $file [format "%-6s %8s %8s %8s %8s %8s %10s %10s" corner sinks "min ps" "mean ps" "max ps" spread "port off" "local skew"]
  dict for {scene pins} [::clock_arrival::sinks clk] {
    set latency {}
    dict for {pin time} $pins {
      dict set latency [get_full_name [get_cells -of_objects $pin]] $time
    }
    set values [dict values $pins]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set off 0.0
    foreach cell $port_cells {
      if {[dict exists $latency $cell]} {
        set off [expr {max($off, abs([dict get $latency $cell] - $mean))}]
      }
    }
    set skew 0.0
    foreach end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -corner $scene] {
      set to [get_full_name [get_cells -quiet -of_objects [[$end vertex] pin]]]
      set from [get_full_name [get_cells -quiet -of_objects [[[$end path] start_path] pin]]]
      if {[dict exists $latency $to] && [dict exists $latency $from]} {
        set skew [expr {max($skew, abs([dict get $latency $to] - [dict get $latency $from]))}]
      }
    }
    puts $file [format "%-6s %8d %8.1f %8.1f %8.1f %8.1f %10.1f %10.1f" $scene [llength $values] \
      [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values] \
      [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] $off $skew]
  }
  close $file
}
