source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report_timing.tcl]
source [file join [file dirname [info script]] report_causes.tcl]

set out $::env(PLACE_DIR)
load_stage $::env(FLOORPLAN_DIR)/$::env(DESIGN_NAME).odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# UNIT REGIONS
source [file join [file dirname [info script]] regions.tcl]

# FIRST PLACEMENT
# A quick placement gives the flops the places by which the chains are stitched.
global_placement -density $::env(PLACE_DENSITY)

# BUS STAGES
if {[info exists ::env(STAGE_PLACES)]} {
  source [file join [file dirname [info script]] stage_places.tcl]
}

# SCAN STITCH
source [file join [file dirname [info script]] scan_stitch.tcl]

# SCAN ENABLE TREE
source [file join [file dirname [info script]] scan_enable.tcl]

# GLOBAL PLACEMENT
global_placement -skip_initial_place -timing_driven -routability_driven -density $::env(PLACE_DENSITY)
if {[info exists ::env(STAGE_PLACES)]} {
  stage_places_release
}
estimate_parasitics -placement
report_stage_timing $out global
report_causes $out global

# PORT BUFFERS AND DESIGN RULES
buffer_ports -inputs -outputs
repair_design
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H

# SPARE CELLS
source [file join [file dirname [info script]] spares.tcl]
detailed_placement

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage_timing $out repaired
report_causes $out repaired
report_stage_cells $out repaired
report_design_area > $out/area.rpt

# Where a level keeps its unit regions for the global placement only, they go here, so that clock
# and repair buffers are legalized beside their sinks rather than outside the regions.
if {[info exists ::env(KEEP_UNIT_REGIONS)] && !$::env(KEEP_UNIT_REGIONS)} {
  set block [ord::get_db_block]
  foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }
  puts "unit regions: removed after placement"
}

save_stage $out $::env(DESIGN_NAME)
