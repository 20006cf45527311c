# Settings of the parity derivative fde_slice_par, which flow/settings.tcl sources after its own:
# only what differs from the strip, by stage.

# FLOORPLAN
# The derivative drops into the strip's slot: the same die and core, so its utilization is a result.
set ::env(CORE_SIZE) {330.048 66.420}

# The weight tables are the 34-bit macro, 0.57 um wider than the 32-bit one, with the same pins.
set macros {
  FWD_DLY fakeregfile_128x64 *u_fwd_fft*u_dly128*  west
  SPEC0   fakeram7_256x32    *u_store*u_spec0*     east
  SPEC1   fakeram7_256x32    *u_store*u_spec1*     west
  SPEC2   fakeram7_256x32    *u_store*u_spec2*     east
  WGT0    fakeram7_256x34    *u_store*u_wgt0*      west
  WGT1    fakeram7_256x34    *u_store*u_wgt1*      east
  INV_DLY fakeregfile_128x64 *u_inv_fft*u_dly128*  west
  OUT0    fakeram7_256x32    *u_output*u_out0*     east
  OUT1    fakeram7_256x32    *u_output*u_out1*     west
}
# The store row starts at the strip's west edge, 119.070 um from the die's origin, so that the
# spectrum buffers and WGT0 keep their places and only WGT1 moves east, by WGT0's extra width.
set macro_row_west {SPEC0 119.070}

# PINS
# The 37 outputs keep the strip's places, and the parity flag takes the next step east of
# m_status_reject.
set output_pins_beyond {m_status_parity}

# PLACEMENT
# The strip's spare grid sends a point on a macro across the core, which put two groups at one place
# and left cells by the store row more than 30 um from a tie. A point on a macro moves beside it
# where that is nearer, and groups keep apart, as in the 2:1 derivative.
set ::env(SPARE_MIN_GAP) 5.0                  ;# um between groups
set ::env(SPARE_SIDEWAYS) 1

# ROUTING
# The spare groups' tie nets keep to M2 and M3, which a metal-only change may cut and join again.
set ::env(SPARE_TIE_LAYERS) M2-M3
