source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report_timing.tcl]
source [file join [file dirname [info script]] reroute.tcl]

set out $::env(ECO_DIR)
load_stage $::env(TRIM_DIR)/$::env(DESIGN_NAME).odb 1
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# VIOLATIONS ON EXTRACTED WIRES
# The kit has one set of extraction rules, the same that sign-off extracts with.
proc measure_violations {} {
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
  dict create \
    setup [ps [sta::worst_slack_scene [sta::find_scene slow] max]] \
    hold [ps [sta::worst_slack_scene [sta::find_scene fast] min]] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count]
}

set before [measure_violations]
report_stage_timing $out routed
puts "eco: before [dict map {key value} $before {format %.1f $value}]"

# ROUTER VIOLATIONS
# Signal nets that the router left in a violation are routed again with the edits.
set violation_nets {}
set report [open $::env(ROUTE_DIR)/drc.rpt]
foreach {- name} [regexp -all -inline {net:(\S+)} [read $report]] {
  set net [[ord::get_db_block] findNet $name]
  if {$net ne "NULL" && ![$net isSpecial] && $name ni $violation_nets} {
    lappend violation_nets $name
  }
}
close $report
puts "eco: [llength $violation_nets] nets in router violations"

# REPAIR
set clean [expr {[dict get $before setup] >= $::env(ECO_SETUP_MARGIN) && [dict get $before hold] >= $::env(ECO_HOLD_MARGIN)
  && [dict get $before slew] + [dict get $before capacitance] + [dict get $before fanout] == 0
  && [llength $violation_nets] == 0}]
if {$clean} {
  puts "eco: nothing to repair"
} else {
  note_layout
  remove_fillers
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  set changed [legalize_edits]
  set unwired [unwire_edits]
  foreach name $violation_nets {
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr unwired
    }
  }
  puts "eco: $changed new or resized cells, $unwired nets to route again"
  global_route -end_incremental -congestion_report_file $out/congestion.rpt
  detailed_route -output_drc $out/drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 0

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose

  set after [measure_violations]
  report_stage_timing $out repaired
  report_clock_latency $out repaired
  report_stage_cells $out repaired
  puts "eco: after [dict map {key value} $after {format %.1f $value}]"
}

save_stage $out $::env(DESIGN_NAME)
