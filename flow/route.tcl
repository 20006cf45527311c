source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report_timing.tcl]

set out $::env(ROUTE_DIR)
load_stage $::env(CTS_DIR)/$::env(DESIGN_NAME).odb 1
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# SPARE TIES
# Where a level asks for it, the spare groups' tie nets keep to the layers that a metal-only change
# may cut and join again.
if {[info exists ::env(SPARE_TIE_LAYERS)]} {
  set_net_routing -layers $::env(SPARE_TIE_LAYERS) [get_nets spare_*_low]
}

# GLOBAL ROUTE
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
global_route -congestion_report_file $out/congestion.rpt
estimate_parasitics -global_routing
report_stage_timing $out global_route

repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $out/congestion_repaired.rpt

# DETAILED ROUTE
detailed_route -output_drc $out/drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 0

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# TIMING ON EXTRACTED WIRES
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_stage_timing $out routed
report_clock_latency $out routed
report_stage_cells $out routed

save_stage $out $::env(DESIGN_NAME)
