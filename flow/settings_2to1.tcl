# Settings of the 2:1 derivative fde_slice_2to1, which flow/settings.tcl sources after its own: only
# what differs from the strip, by stage. FLOORPLAN_PLAN picks one of the two floorplans that the
# derivative's plan compares; the other stays here so that the comparison can be run again.
set plan [expr {[info exists ::env(FLOORPLAN_PLAN)] ? $::env(FLOORPLAN_PLAN) : "A"}]
if {$plan ni {A B}} {
  error "settings: FLOORPLAN_PLAN is A or B, not $plan"
}

# FLOORPLAN
# The die is the compact top's slot, 216.000 x 108.000 um, and the core keeps the strip's 2.16 um
# margin: 3,920 sites by 384 rows. The starting utilization is a result.
set ::env(CORE_SIZE) {211.680 103.680}
set ::env(CORE_ASPECT_RATIO) 0.5

# Macros stay flush with the south or north core edge, centred at a share of the core width.
# A: the strip's order. The forward delay memory is south-west, the five stores south in the centre
#    with the frequency-domain stage north of them, the inverse delay memory and the output
#    memories north in the east, facing the rows where the output stage and the pins are.
# B: the stores in a central column of facing pairs, three south and two north, the forward
#    transform west of it, the inverse transform and the phase estimator east of it.
switch $plan {
  A {
    set macro_rows {
      south 0.0803 {FWD_DLY}
      south 0.465 {SPEC0 SPEC1 SPEC2 WGT0 WGT1}
      north 0.70 {INV_DLY}
      north 1.00 {OUT0 OUT1}
    }
  }
  B {
    set macros {
      FWD_DLY fakeregfile_128x64 *u_fwd_fft*u_dly128*  west
      SPEC0   fakeram7_256x32    *u_store*u_spec0*     east
      SPEC1   fakeram7_256x32    *u_store*u_spec1*     west
      WGT1    fakeram7_256x32    *u_store*u_wgt1*      east
      SPEC2   fakeram7_256x32    *u_store*u_spec2*     east
      WGT0    fakeram7_256x32    *u_store*u_wgt0*      west
      INV_DLY fakeregfile_128x64 *u_inv_fft*u_dly128*  west
      OUT0    fakeram7_256x32    *u_output*u_out0*     east
      OUT1    fakeram7_256x32    *u_output*u_out1*     west
    }
    set macro_rows {
      south 0.08 {FWD_DLY}
      south 0.50 {SPEC0 SPEC1 WGT1}
      north 0.50 {SPEC2 WGT0}
      north 0.76 {INV_DLY}
      north 1.00 {OUT0 OUT1}
    }
  }
}

# PLACEMENT
# The bus stages between units, which the placer gathers at one end of their bus, are placed along
# it, each in a block of rows whose lower-left corner is given here in um. The last stages of the
# output stage's buses stay in its region, by the memories and the output pins. The hops that
# remain are given in the derivative's design note.
set ::env(STAGE_PLACES) {
  {^u_config\.g_cfg_stage\[0\]\.}             92.0 86.0
  {^u_config\.g_cfg_stage\[1\]\.}            120.0 74.0
  {^u_config\.g_cfg_stage\[2\]\.}            150.0 60.0
  {^u_config\.g_weight_stage\[0\]\.}          72.0 76.0
  {^u_config\.g_weight_stage\[1\]\.}         108.0 50.0
  {^u_output\.(drop|reject)_stage\[0\]}        95.0 80.0
  {^u_output\.(drop|reject)_stage\[1\]}       125.0 62.0
  {^u_output\.(drop|reject)_stage\[2\]}       158.0 40.0
  {^u_output\.g_command_stage\[0\]\.}        102.0 70.0
  {^u_output\.g_command_stage\[1\]\.}        140.0 64.0
  {^u_sched\.flush_stage\[0\]}                 98.0 66.0
  {^u_sched\.flush_stage\[1\]}                130.0 70.0
  {^u_input\.uw_}                              116.0 80.0
  {^u_reset\.port_rst_n}                       100.0 52.0
}
# The regions steer the global placement only, so that clock and repair buffers stand by their sinks.
set ::env(KEEP_UNIT_REGIONS) 0
# A group of spares at each point of a 12 by 4 grid, 48 groups as in the strip. A point on a macro
# moves beside it where that is nearer than across the core.
set ::env(SPARE_COLUMNS) 12
set ::env(SPARE_ROWS) 4
set ::env(SPARE_MIN_GAP) 5.0                  ;# um between groups
set ::env(SPARE_SIDEWAYS) 1

# CLOCK TREE
# Places in um from the die's origin. The pin is at mid-height on the west edge; the first trunk
# buffer stands at it and the second at the core's centre, in the band that both plans leave free.
set ::env(CTS_TRUNK_STAGES) 2
set ::env(CTS_TRUNK_PLACES) {2.16 54.0 108.0 54.0}
# Eight taps, one at the median of each of eight clusters of the registers in the plan's first
# placement, moved out of the macros' halos and pin channels. A branch buffer in each half stands
# at the centre of its four taps.
switch $plan {
  A {
    set ::env(CTS_TAPS) {
      48.0 58.0 {12.0 60.0 44.0 22.0 57.0 90.0 81.0 60.0}
      160.0 46.0 {124.0 65.0 151.0 16.0 171.0 70.0 193.0 32.0}
    }
  }
  B {
    set ::env(CTS_TAPS) {
      47.0 58.0 {14.0 71.0 37.0 27.0 61.0 87.0 77.0 46.0}
      165.0 55.0 {134.0 77.0 153.0 26.0 178.0 84.0 193.0 32.0}
    }
  }
}

# ROUTING
# The spare groups' tie nets keep to M2 and M3, which a metal-only change may cut and join again.
set ::env(SPARE_TIE_LAYERS) M2-M3
