Release 1.4: the 2:1 derivative
===============================

Release 1.4 adds ``fde_slice_2to1``, the slice laid out afresh in the compact top's 216 x 108 um
slot, beside ``fde_slice`` (release 1.2) and the 1.25 GHz grade (release 1.3). The plan and its
figures are in the derivative's design note; the floorplan comparison is in
``runs/plans-2to1.rst``. This record keeps what was run.

Attempts
--------

Every run is of the same synthesis netlist (the RTL at the head, 909 ps, 46,340 cells), at 8
threads unless noted.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - 1
     - plans A and B through the tree and a global route (``make plan-compare``)
     - A chosen: 266,480 against 292,946 um of wire, -17.5 against -43.5 ps once the tree
       stands, 96 against 143 long hops
   * - 2
     - after the plan's reading: bus stages placed along their buses, unit regions for the
       placement only, spares beside macros
     - routed with setup +1.0 ps and hold +5.3 ps on the flow's extraction; 18 long hops; three
       spacing faults on M4 at one pin of ``FWD_DLY``; 8 lines of overflow report at global
       route, by the unique-word block at the north edge
   * - 3
     - unique-word registers half way at mid-height, weight stage 0 nearer the decoder, flush
       stages placed; 6 threads, to global route
     - 3 long hops; 290,163 um of wire; overflow 4 gcells, horizontal, at x = 88 um
   * - 4
     - run 3 without the stage places, in a scratch copy; 6 threads, to global route
     - 262,883 um of wire and no overflow, so the stage places cost 10% of the wire; 96 long
       hops again
   * - 5
     - ``FWD_DLY`` one site east, on the strip's alignment to the M3 tracks; tie nets held to M2
       and M3
     - routed clean; setup +4.0 ps and hold +7.7 ps on the flow's extraction; mean insertion
       329.4 ps at SS; the ECO stage found nothing to repair

In run 2 the ECO stage, taught to route again the nets of router violations, rerouted
``net1940`` and got the same three faults::

    violation type: Lef58SpacingEndOfLine
            srcs: net:net1940 inst:u_fwd_fft.u_rank1.g_macro.u_dly128.u_ram
            bbox = (14.9880, 19.3520) - (15.0040, 19.4560) on Layer M4
    violation type: Metal Spacing
            srcs: net:VDD net:net1940
            bbox = (14.9520, 19.4160) - (14.9880, 19.4400) on Layer M4

``FWD_DLY`` stood at x = 14.904 um, a whole number of M3 pitches; the strip's stands at 24.354 um,
half a pitch off, as does run 5's at 14.958 um.

Release run
-----------

Release 1.4 is commit 0bf9f4e. A clean checkout of it beside the specification's lock, with an
empty build folder, built the three levels' layouts and views side by side (6 minutes), was
signed off with ``make signoff SIGNOFF_FLAGS=--record`` (45 minutes, the three levels one after
the other), and then each level's release run was made with its own output folder::

    make signoff SIGNOFF_FLAGS=--record
    SIGNOFF PASS fde_slice: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS fde_slice_1g25: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS fde_slice_2to1: 29 passed; not applicable: frozen, antenna, levels, faults, record

    signoff run signoff/fde_slice.toml --release
    SIGNOFF PASS fde_slice: 31 passed; not applicable: antenna, levels, faults

    signoff run signoff/fde_slice_1g25.toml --release
    SIGNOFF PASS fde_slice_1g25: 30 passed; not applicable: frozen, antenna, levels, faults

    signoff run signoff/fde_slice_2to1.toml --release
    SIGNOFF PASS fde_slice_2to1: 30 passed; not applicable: frozen, antenna, levels, faults

Every own check of the three levels passed in the same run (88 lines), among them the
derivative's::

    PASS clock_insertion slow mean 329.3 ps over 13795 registers (limit 340 ps)
    PASS clock_skew 21.4 ps worst (slow setup 21.4 ps, slow hold -20.7 ps, fast setup 18.2 ps, fast hold -16.2 ps, limit 30 ps)
    PASS clock_slew 38.5 ps worst at TT at u_fwd_fft.u_rank2.g_regfile.u_delay.g_word[23].word[19]$_DFF_P_/CLK, 0 of 13795 register clock pins beyond 60 ps
    PASS hold_cells 1364 hold-repair cells (limit 2500)
    PASS placed_cells 52319 cells, spares included (limit 54500)
    PASS start_utilization 53.74% (cells 8774.5 um2 and macros 3019.6 um2 over a core of 21947.0 um2; target 54% within 1 point)
    PASS spare_spread 52319 placed cells within 24.25 um of a tie at worst (u_inv_fft._17346_), 0 beyond 30 um, 0 not placed; 48 ties at least 11.66 um apart

The final DEFs are the files of the development builds: ``fde_slice`` e6421cfe... (release
1.1's, checked by the metal-only stage) and c705cc16... after the metal-only change,
``fde_slice_1g25`` 0a31063e... (release 1.3's), ``fde_slice_2to1`` 6c819ee1... (run 5's, and
the CI clone's). The records of ``fde_slice`` and the grade came out unchanged, and the
derivative's rows were added to ``runs/signoff.csv``. CI from a fresh clone with an empty HOME
passed at commit fa4f3ce in 9 min 24 s.

The derivative beside the strip
-------------------------------

The strip's figures are release 1.2's record (development build of commit 1352580, unchanged at
the head and rebuilt by this release run); the derivative's are from this release run (commit
0bf9f4e) and the own checks in it.

.. list-table::
   :header-rows: 1

   * - figure
     - ``fde_slice``
     - ``fde_slice_2to1``
   * - die, core
     - 334.368 x 70.740 um, 330.048 x 66.420 um
     - 216.000 x 108.000 um, 211.680 x 103.680 um
   * - setup at SS, hold at FF
     - +15.0, +6.9 ps
     - +15.7, +8.0 ps
   * - mean clock insertion at SS, FF
     - 371.1, 249.7 ps
     - 329.3, 216.4 ps
   * - local skew, worst of both senses and corners
     - 23.7 ps
     - 21.4 ps
   * - hold-repair cells, placed cells
     - 1,994, 53,169
     - 1,364, 52,319
   * - utilization, start and final
     - 54.00%, 58.16%
     - 53.74%, 57.64%
   * - SLVT share
     - 7.6%
     - 8.6%
   * - standard-cell power at full load, idle and half-load ratios (TT)
     - 29.41 mW, 10.5%, 57.1%
     - 28.92 mW, 10.8%, 57.2%
   * - power for the drop analysis, current per rail
     - 63.5 mW, 90.7 mA
     - 63.1 mW, 90.1 mA
   * - static IR drop, VDD and VSS
     - 1.96%, 2.22%
     - 1.55%, 1.31%
   * - wire length
     - 289,256 um
     - 286,615 um

Worst paths
-----------

The five worst paths of each check, mode and corner of the derivative's record run
(``flow/paths_table.py`` on its timing folder). Times are in ps.

.. list-table::
   :header-rows: 1

   * - mode
     - check
     - start
     - end
     - units
     - slack
     - launch clock
     - data
     - capture clock
     - CRPR
     - uncertainty
     - library
   * - func
     - setup SS
     - u_fwd_fft.u_rank6.out_re[6]$_DFF_P_
     - u_fwd_fft.u_twiddle6.real_sum_q[21]$_DFF_P_
     - u_fwd_fft to u_fwd_fft
     - 15.7
     - 350.6
     - 805.0
     - 297.3
     - 20.6
     - -27.0
     - -28.7
   * - func
     - setup SS
     - u_fwd_fft.u_rank4.out_im[13]$_DFF_P_
     - u_fwd_fft.u_twiddle4.imag_sum_q[23]$_DFF_P_
     - u_fwd_fft to u_fwd_fft
     - 17.1
     - 353.5
     - 805.3
     - 299.5
     - 27.5
     - -27.0
     - -33.1
   * - func
     - setup SS
     - u_fwd_fft.u_rank6.out_im[0]$_DFF_P_
     - u_fwd_fft.u_twiddle6.imag_sum_q[19]$_DFF_P_
     - u_fwd_fft to u_fwd_fft
     - 17.7
     - 352.9
     - 805.8
     - 298.9
     - 20.6
     - -27.0
     - -25.2
   * - func
     - setup SS
     - u_fdstage.u_weight.part_low[0][1][17]$_DFF_P_
     - u_fdstage.u_weight.sum_re[26]$_DFF_P_
     - u_fdstage to u_fdstage
     - 18.5
     - 351.2
     - 805.8
     - 303.1
     - 15.0
     - -27.0
     - -24.6
   * - func
     - setup SS
     - u_fwd_fft.u_rank6.out_im[0]$_DFF_P_
     - u_fwd_fft.u_twiddle6.real_sum_q[18]$_DFF_P_
     - u_fwd_fft to u_fwd_fft
     - 19.2
     - 352.9
     - 799.2
     - 297.3
     - 20.6
     - -27.0
     - -28.7
   * - func
     - hold FF
     - u_inv_fft.u_rank2.g_regfile.u_delay.g_word[48].word[21]$_DFF_P_
     - u_inv_fft.u_rank2.g_regfile.u_delay.g_word[41].word[25]$_DFF_P_
     - u_inv_fft to u_inv_fft
     - 7.9
     - 196.5
     - 31.2
     - 231.7
     - -25.8
     - 8.0
     - 5.9
   * - func
     - hold FF
     - u_fwd_fft.u_rank2.g_regfile.u_delay.g_word[42].word[4]$_DFF_P_
     - u_fwd_fft.u_rank2.g_regfile.u_delay.g_word[43].word[13]$_DFF_P_
     - u_fwd_fft to u_fwd_fft
     - 8.8
     - 196.7
     - 29.3
     - 231.1
     - -28.1
     - 8.0
     - 6.2
   * - func
     - hold FF
     - u_fdstage.spec_rd_buf[1]$_DFFE_PP_
     - u_fdstage.read_pending$_SDFF_PP0_
     - u_fdstage to u_fdstage
     - 8.9
     - 196.8
     - 28.4
     - 228.2
     - -24.7
     - 8.0
     - 4.8
   * - func
     - hold FF
     - u_input.term_enable$_SDFF_PP0_
     - u_input.beat_count[4]$_SDFF_PP0_
     - u_input to u_input
     - 8.9
     - 197.0
     - 29.7
     - 230.3
     - -25.1
     - 8.0
     - 4.6
   * - func
     - hold FF
     - u_inv_fft.u_rank2.g_regfile.u_delay.g_word[42].word[3]$_DFF_P_
     - u_inv_fft.u_rank2.g_regfile.u_delay.g_word[43].word[19]$_DFF_P_
     - u_inv_fft to u_inv_fft
     - 9.1
     - 196.6
     - 30.3
     - 229.3
     - -25.8
     - 8.0
     - 6.4
   * - shift
     - setup SS
     - scan_en
     - u_inv_fft.g_segment[1].u_gate.u_icg
     - port to u_inv_fft
     - 3198.6
     - 1367.9
     - 477.5
     - 162.1
     - 0.0
     - -27.0
     - -91.1
   * - shift
     - setup SS
     - scan_en
     - u_inv_fft.g_segment[3].u_gate.u_icg
     - port to u_inv_fft
     - 3200.1
     - 1367.9
     - 475.7
     - 161.4
     - 0.0
     - -27.0
     - -90.8
   * - shift
     - setup SS
     - scan_en
     - u_store.weight_read[0].u_gate.u_icg
     - port to u_store
     - 3211.0
     - 1367.9
     - 518.7
     - 217.3
     - 0.0
     - -27.0
     - -92.7
   * - shift
     - setup SS
     - scan_en
     - u_fdstage.u_hold_gate.u_icg
     - port to u_fdstage
     - 3215.4
     - 1367.9
     - 516.7
     - 220.9
     - 0.0
     - -27.0
     - -93.9
   * - shift
     - setup SS
     - scan_en
     - u_inv_fft.g_segment[4].u_gate.u_icg
     - port to u_inv_fft
     - 3228.9
     - 1367.9
     - 480.7
     - 198.8
     - 0.0
     - -27.0
     - -94.3
   * - shift
     - hold FF
     - u_inv_fft.u_rank2.g_regfile.u_delay.g_word[48].word[21]$_DFF_P_
     - u_inv_fft.u_rank2.g_regfile.u_delay.g_word[41].word[25]$_DFF_P_
     - u_inv_fft to u_inv_fft
     - 7.9
     - 196.5
     - 31.2
     - 231.7
     - -25.8
     - 8.0
     - 5.9
   * - shift
     - hold FF
     - u_fwd_fft.u_rank2.g_regfile.u_delay.g_word[42].word[4]$_DFF_P_
     - u_fwd_fft.u_rank2.g_regfile.u_delay.g_word[43].word[13]$_DFF_P_
     - u_fwd_fft to u_fwd_fft
     - 8.8
     - 196.7
     - 29.3
     - 231.1
     - -28.1
     - 8.0
     - 6.2
   * - shift
     - hold FF
     - u_fdstage.spec_rd_buf[1]$_DFFE_PP_
     - u_fdstage.read_pending$_SDFF_PP0_
     - u_fdstage to u_fdstage
     - 8.9
     - 196.8
     - 28.4
     - 228.2
     - -24.7
     - 8.0
     - 4.8
   * - shift
     - hold FF
     - u_input.term_enable$_SDFF_PP0_
     - u_input.beat_count[4]$_SDFF_PP0_
     - u_input to u_input
     - 8.9
     - 197.0
     - 29.7
     - 230.3
     - -25.1
     - 8.0
     - 4.6
   * - shift
     - hold FF
     - u_inv_fft.u_rank2.g_regfile.u_delay.g_word[42].word[3]$_DFF_P_
     - u_inv_fft.u_rank2.g_regfile.u_delay.g_word[43].word[19]$_DFF_P_
     - u_inv_fft to u_inv_fft
     - 9.1
     - 196.6
     - 30.3
     - 229.3
     - -25.8
     - 8.0
     - 6.4

Long hops
---------

Registers that reach another register more than 100 um away on the final layout, between cell
centres (``flow/plan_figures.py``'s measure, on the final DEF)::

    159.8 um  u_fdstage.tag_pass_two -> u_fdstage.hold_center[12]
    123.3 um  u_reset.unit_rst_n[1] -> u_config.g_cfg_stage[2].valid_q
    123.1 um  u_reset.unit_rst_n[4] -> u_store.weight_select[0]
    108.9 um  u_reset.unit_rst_n[8] -> u_output.m_axis_tuser
    107.1 um  u_store.weight_write_addr[4] -> u_store.weight_channel[0].addr[4]
    106.4 um  u_store.weight_write_addr[2] -> u_store.weight_channel[0].addr[2]
    102.6 um  u_store.weight_wdata[21] -> u_store.u_wgt1.u_ram
    102.5 um  u_store.weight_wdata[28] -> u_store.u_wgt1.u_ram
    102.3 um  u_store.weight_write_addr[6] -> u_store.weight_channel[0].addr[6]
    101.6 um  u_store.weight_write_addr[3] -> u_store.weight_channel[0].addr[3]
    101.4 um  u_store.weight_wdata[10] -> u_store.u_wgt1.u_ram
    101.0 um  u_store.weight_write_addr[5] -> u_store.weight_channel[0].addr[5]
    100.7 um  u_store.weight_write_addr[0] -> u_store.weight_channel[0].addr[0]
    100.0 um  u_store.weight_write_addr[1] -> u_store.weight_channel[0].addr[1]

Tap check
---------

The tree stage was run once on a scratch copy whose tap 5 was given at (131.0, 20.0) um, inside
``WGT1``'s pin channel, and stopped::

    clock tree: clock_tap_5 at 131.000 20.000 um within the halo or pin channel of u_store.u_wgt1.u_ram (as placed)
    Error: cts.tcl, 154 clock tree: 1 trunk, branch or tap buffers within a macro's halo or pin channel (as placed)

The check was then widened to a given place missed by more than 2 um, and run once more on a
scratch copy of the final settings with the unit regions kept (``KEEP_UNIT_REGIONS 1``), which
pushes the taps in the east region out of it. It stopped after legalization::

    clock tree: clock_tap_6 at 165.078 70.200 um, 6.1 um from its place (legalized)
    clock tree: clock_tap_7 at 165.078 31.590 um, 28.3 um from its place (legalized)
    Error: cts.tcl, 549 clock tree: 2 trunk, branch or tap buffers within a macro's halo or pin channel or off their places (legalized)

New and widened checks
----------------------

Each new or widened own check of the derivative was run once on an input that must fail. The
runs were made on the development builds of this release, in output folders of their own:

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - lines
   * - ``clock_insertion``, ``clock_slew``
     - release 1.2's layout (``metal_eco``) checked as the derivative
     - ``FAIL clock_insertion slow mean 371.1 ps over 13795 registers (limit 340 ps)``;
       the network-wide slew, which the check first measured, gave
       ``FAIL clock_slew 100.7 ps worst at TT at u_out1.u_ram/clk``
   * - ``hold_cells``, ``placed_cells``, ``clock_insertion``
     - an uncommitted copy of the figures script with the limits lowered to 1,000 cells,
       50,000 cells and 320 ps, on plan A's tree stage
     - ``FAIL hold_cells 1092 hold-repair cells (limit 1000)``,
       ``FAIL placed_cells 51896 cells, spares included (limit 50000)``,
       ``FAIL clock_insertion slow mean 329.4 ps over 13795 registers (limit 320 ps)``
   * - ``start_utilization``
     - the strip's tree stage database
     - ``FAIL start_utilization 57.45% (...; target 54% within 1 point)``
   * - floorplan check, derivative targets
     - the strip's placed database
     - ``FAIL die 334.368 x 70.740 um, target 216.000 x 108.000 um``,
       ``FAIL die aspect 4.727, target 2.0``,
       ``FAIL macro INV_DLY is centred at 0.640 of the width, target 0.67-0.73``
   * - floorplan check, macro spacing
     - a copy of plan A's floorplan with ``SPEC1`` 5 um from ``SPEC0`` and ``SPEC2`` against
       ``SPEC1``
     - ``FAIL macros SPEC0 and SPEC1 stand 5.000 um apart, target 10.0 um``,
       ``FAIL macros SPEC1 and SPEC2 stand 0.000 um apart, target 4.0 um``
   * - ``spares``
     - built in: a copy of the DEF with ``spare_0_AND2x2/Y`` joined to ``spare_0_low``, on every run
     - ``PASS spare_selftest spare_0_AND2x2/Y joined to spare_0_low fails spare_free``
   * - ``spare_ties``
     - a copy of run 5's DEF with one tie net's M3 wire moved to M4
     - ``FAIL spare_ties tie nets on M1 M2 M3 M4 V1 V2, 1 of them above M3 (spare_5_low on M4)``
   * - ``spare_spread``
     - plan A's first placement, before spares moved beside macros
     - ``FAIL spare_spread ... 45.36 um of a tie at worst, 482 beyond 30 um``

Not seen to fail: the floorplan check's test of south against north macros that overlap in x
(plan B, the only layout with such a pair, leaves 19.7 um against 18), the clock slew check's
"not measured" path, and the check of the flow's core size on the derivative.

The clock slew limit of the specification holds at the registers' clock pins, at TT. The check
first measured every input of the clock network; it now judges the registers and reports the
rest as a figure. On run 5 the registers' worst is 38.5 ps, and three leaf buffers behind one of
the inverse transform's clock gates see 63.3 ps at their inputs. On release 1.2's layout the same
figure is 100.7 ps, at ``OUT1``'s clock pin.

Older releases beside today's lock
----------------------------------

``signoff lock`` was run in a checkout of each earlier release beside the specification's lock as
it stands for release 1.4. Each lists as missing or changed only files locked after it:

.. code-block:: text

    93b046f (1.3)  1 of 39: signoff/fde_slice_2to1.limits.toml
    d055370 (1.2)  2 of 39: signoff/fde_slice_1g25.limits.toml, signoff/fde_slice_2to1.limits.toml
    3a02c3e (1.1)  6 of 39: the two above, tests/cases/README.rst and the three files of reset_one_edge
    57d9a93 (1.0)  the same six as 1.1
