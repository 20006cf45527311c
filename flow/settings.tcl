# GENERAL
set ::env(PLACE_SITE) asap7sc7p5t
set ::env(TAP_CELL_NAME) TAPCELL_ASAP7_75t_L
set ::env(MIN_ROUTING_LAYER) M2
set ::env(MAX_ROUTING_LAYER) M7
set ::env(MIN_CLK_ROUTING_LAYER) M4

# FLOORPLAN
set ::env(CORE_UTILIZATION) 0.54
set ::env(CORE_ASPECT_RATIO) 0.2              ;# height over width
# The margin is a common multiple of the row height and the M4 pitch, so that macros flush with the
# south core edge have their M4 pins on tracks.
set ::env(CORE_MARGIN) 2.16

# Macros by name, master, instance pattern and the side that their pins face. Each row of macros
# is flush with the south or north core edge, centred at a share of the core width and kept inside
# the core. Pin edges that face each other stand two channels apart, other edges two halos apart.
set macro_channel 5.0
set macro_halo 2.0
set macros {
  FWD_DLY fakeregfile_128x64 *u_fwd_fft*u_dly128*  west
  SPEC0   fakeram7_256x32    *u_store*u_spec0*     east
  SPEC1   fakeram7_256x32    *u_store*u_spec1*     west
  SPEC2   fakeram7_256x32    *u_store*u_spec2*     east
  WGT0    fakeram7_256x32    *u_store*u_wgt0*      west
  WGT1    fakeram7_256x32    *u_store*u_wgt1*      east
  INV_DLY fakeregfile_128x64 *u_inv_fft*u_dly128*  west
  OUT0    fakeram7_256x32    *u_output*u_out0*     east
  OUT1    fakeram7_256x32    *u_output*u_out1*     west
}
set macro_rows {
  south 0.08 {FWD_DLY}
  south 0.46 {SPEC0 SPEC1 SPEC2 WGT0 WGT1}
  north 0.64 {INV_DLY}
  north 1.00 {OUT0 OUT1}
}
set macro_row_west {}                          ;# first macro of a row and the row's west x in um, in place of its centre

# Pins by edge, as shares of the core: inputs on the north edge's western third and outputs on
# the south edge's eastern third, both west to east in the neighbours' bit order.
set ::env(IO_PLACER_H) M4
set ::env(IO_PLACER_V) M5
set input_pin_span {0.05 0.29}
set output_pin_span {0.71 0.95}
set output_pins_beyond {}                     ;# outputs placed east of the span at the same step
set west_pin_span {0.10 0.90}

# POWER GRID
set ::env(PDN_M5_PITCH) 10.8
set ::env(PDN_M6_PITCH) 5.4
set ::env(PDN_M7_PITCH) 10.8

# The top's M8 straps run east to west and feed the block where they cross its M7 straps. VDD and
# VSS alternate, each net every 10.8 um, centred at these heights above the die's south edge.
set top_strap_pitch 10.8
set top_strap_width 1.6
set top_strap_offsets {VDD 5.4 VSS 10.8}

# PLACEMENT
# The placer finds the transforms and the frequency-domain stage near their memories by itself.
# Inclusive regions, which must not overlap, hold the input stage and the decoder in the north rows
# under the input pins and the phase estimator and output buffer to the east, as shares of the core
# width and height. The placer keeps other cells out of a region, so the north-west one is only as
# large as its units need; at half the core's height it left a fifth of the west third empty. The
# east span is wider than the plan's 80 to 94%, which holds the estimator at its synthesized size
# only above the placement density.
set unit_regions {
  north_west {u_input u_config} 0.04 0.30 0.84 1.00
  east       {u_phase u_output} 0.78 1.00 0.00 1.00
}
set region_free_cells {*g_cfg_stage*}          ;# the configuration bus stages, which span the strip
set ::env(TAP_DISTANCE) 25
set ::env(PLACE_DENSITY) 0.66
set ::env(SCAN_CHAINS) 16
set ::env(SCAN_ENABLE_BUFFER) BUFx4_ASAP7_75t_L
set ::env(SCAN_ENABLE_FANOUT) 32
# Spare cells: a group at each point of a grid over the core, its clock gate in every second group.
set ::env(SPARE_COLUMNS) 16
set ::env(SPARE_ROWS) 3
set ::env(SPARE_GROUP) {INVx2_ASAP7_75t_L BUFx2_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L
  AND2x2_ASAP7_75t_L OR2x2_ASAP7_75t_L AOI22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L SDFHx1_ASAP7_75t_L}
set ::env(SPARE_CLOCK_GATE) ICGx1_ASAP7_75t_L
set ::env(SPARE_TIE) TIELOx1_ASAP7_75t_L
# Hold margins follow the flow's hold slack against sign-off's on the same layout, endpoint by
# endpoint, for those within 20 ps at FF, on three layouts (release 1.0 and two of 1.1). The
# placement estimates read within 0.3 ps of sign-off on the mean, so the stages before routing
# repair to the expected slack and leave the spread to the ECO stage, where the extracted wires read
# at most 5.03 ps optimistic. On release 1.0 and on the release 1.1 layout the largest difference is
# at the same register of the output stage.
set ::env(HOLD_SLACK_MARGIN) 0.0                 ;# ps, placement and global-route estimates
set ::env(SETUP_SLACK_MARGIN) 0.0                ;# ps

# CLOCK TREE
# The trunk is SLVT like the trees below it, the fastest flavour, and scales between corners as they do.
set ::env(CTS_TRUNK_BUFFER) BUFx16f_ASAP7_75t_SL
set ::env(CTS_TRUNK_STAGES) 3                 ;# buffers from the pin to the centre, at least two
set ::env(CTS_ROOT_BUFFER) BUFx12_ASAP7_75t_L
set ::env(CTS_BUFFERS) {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set ::env(CTS_DIRECT_GATE_SINKS) 32            ;# registers of a word gate behind another gate
set ::env(CTS_WORD_GATE) ICGx2_ASAP7_75t_L
set ::env(CTS_WORD_LEAF) BUFx12f_ASAP7_75t_SL
set ::env(CTS_CLUSTER_SIZE) 20
set ::env(CTS_CLUSTER_DIAMETER) 40
set ::env(CTS_MAX_SKEW) 25                    ;# ps, under the 30 ps local skew target
# The delay buffer is SLVT like the trees below the taps, so that its delay falls from the slow
# corner to the fast one as theirs does.
set ::env(CTS_DELAY_BUFFER) BUFx2_ASAP7_75t_SL
set ::env(CTS_DELAY_STEP) 18                  ;# ps, one delay buffer at the slow corner
set ::env(CTS_BALANCE_ROUNDS) 10
# Each trim flavour of the delay buffer with the ps it adds to a stage at the slow corner.
set ::env(CTS_DELAY_TRIM) {BUFx2_ASAP7_75t_L 2.6 BUFx2_ASAP7_75t_R 10.4}
set ::env(CTS_LEAF_TRIM_THRESHOLD) 2.0         ;# ps from the median arrival before a leaf buffer is trimmed
# After routing, the worst pairs are mended by the flavour of the buffers up to this many levels above
# their registers, one step a round.
set ::env(CTS_TRIM_LEVELS) 3
set ::env(CTS_TRIM_FAST_ALLOWANCE) 4.0        ;# ps of fast-corner deviation that a leaf may keep beyond the slow one's
set ::env(CTS_TRIM_ROUNDS) 150

# ROUTING
set ::env(ROUTING_LAYER_ADJUSTMENT) 0.25
# Each flavour has its own implant, so every gap is filled with a cell of its neighbours' flavour.
set ::env(FILL_CELLS) {}
foreach flavour {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend ::env(FILL_CELLS) ${cell}_ASAP7_75t_$flavour
  }
}

# ECO
# Slack that the routed design must have on extracted wires, or the ECO repairs it. Sign-off read
# hold at most 5.03 ps worse than this flow's extraction (see the hold margins).
set ::env(ECO_SETUP_MARGIN) 0.0                  ;# ps
set ::env(ECO_HOLD_MARGIN) 5.5                   ;# ps

# LEVEL
# The 1.25 GHz grade and the 2:1 derivative take these settings and then their own.
if {[info exists ::env(LEVEL)] && $::env(LEVEL) eq "fde_slice_1g25"} {
  source [file join [file dirname [info script]] settings_1g25.tcl]
}
if {[info exists ::env(LEVEL)] && $::env(LEVEL) eq "fde_slice_2to1"} {
  source [file join [file dirname [info script]] settings_2to1.tcl]
}
if {[info exists ::env(LEVEL)] && $::env(LEVEL) eq "fde_slice_par"} {
  source [file join [file dirname [info script]] settings_par.tcl]
}
