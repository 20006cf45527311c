source [file join [file dirname [info script]] setup.tcl]

set out $::env(FLOORPLAN_DIR)

read_physical
read_corners
read_verilog $::env(FLOORPLAN_NETLIST)
link_design $::env(DESIGN_NAME)
read_constraints $::env(SDC_FUNC)

# OUTLINE
# Utilization counts standard cells and macros over the core, with every flop at the area of
# its scan twin, since the swap follows.
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_L$} [$master getName] -> size]} {
    set master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_L]
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_width [um [$site getWidth]]

# The core height is a whole number of row pairs, so that both supplies end on a full rail.
set row_pair [expr {2 * [um [$site getHeight]]}]
if {[info exists ::env(CORE_SIZE)]} {
  # A fixed core, in microns, whose utilization is then a result.
  lassign $::env(CORE_SIZE) core_width core_height
} else {
  set core_area [expr {($cell_area + $macro_area) / $::env(CORE_UTILIZATION)}]
  set core_width [expr {sqrt($core_area / $::env(CORE_ASPECT_RATIO))}]
  set core_height [expr {$row_pair * round($core_width * $::env(CORE_ASPECT_RATIO) / $row_pair)}]
  set core_width [expr {$site_width * round($core_area / $core_height / $site_width)}]
}
set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set utilization [expr {($cell_area + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]
set report [open $out/outline.rpt w]
puts $report [format "standard cells with scan flops %10.1f um2" $cell_area]
puts $report [format "macros                         %10.1f um2" $macro_area]
puts $report [format "core                           %10.3f x %.3f um" [um [$core dx]] [um [$core dy]]]
puts $report [format "die                            %10.3f x %.3f um" [um [[$block getDieArea] dx]] [um [[$block getDieArea] dy]]]
puts $report [format "starting utilization           %10.4f" $utilization]
close $report
odb::dbDoubleProperty_create $block starting_utilization $utilization

# MACROS AND PINS
source [file join [file dirname [info script]] macros.tcl]
source [file join [file dirname [info script]] pins.tcl]

# TAPS
# Rows are cut one halo away from every macro edge.
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# SCAN FLOPS
source [file join [file dirname [info script]] scan_swap.tcl]

# POWER GRID
source [file join [file dirname [info script]] pdn.tcl]
source [file join [file dirname [info script]] supply_pins.tcl]

save_stage $out $::env(DESIGN_NAME)
