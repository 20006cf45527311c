Release 1.1
===========

Release 1.1 reworks the clock tree, the scan order and the hold margins of
release 1.0 at the causes that the measurements on its layout showed
(``runs/hold-and-insertion-causes.rst``), and adds spare cells. The RTL, the
bench, the outline, the pins, the memory places and the supply pins are
unchanged, and the abstract is the same file. Release 1.1 is commit
3a02c3e.

What changed
------------

- **Trunk.** Three SLVT buffers from the pin to the centre, the first beside
  the pin, then one branch buffer per half that drives four taps: five
  buffers from the pin to a tap, where release 1.0 had seven LVT ones, the
  first 42 um from the pin behind the port's weak driver.
- **Word gates.** The 184 clock gates that sit behind another gate and clock
  one register-file word of 28 registers no longer get a tree of their own.
  Each is an ICGx2 that drives one SLVT leaf buffer at the centre of its
  registers. These registers had been the latest group and had set the
  balance target for all others.
- **Scan order.** The chains are stitched again once the tree stands, by a
  walk down the tree, so that consecutive flops share a leaf where the
  placement allows.
- **Hold margins.** 0 ps before routing and 5.5 ps at the ECO stage, from
  the flow's hold slack against sign-off's on three layouts.
- **Spare cells.** 504 cells in 48 groups, inputs and clocks tied, counted
  apart and listed with their places in the integration notes.
- **Skew in both senses.** The own ``clock_skew`` check and the routed trim
  take the setup and the hold sense at both corners. The check fails on the
  release 1.0 layout (30.2 ps, hold sense at SS).

The changed plan was read before the release build by a reader who had no
part in it. Its findings C8 to C18 and what was done about each are in the
design review.

Attempts
--------

Each attempt ran the flow from the placement, or from the floorplan where
the settings changed, in the development build folder. Cells
count placed standard cells with the spares. Skew is the own check's worst of
both senses and both corners; setup and hold are sign-off's where it ran,
else the flow's on extracted wires. Power is full-load standard-cell power at
TT with the clock network's share.

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - stage reached
     - cells
     - hold cells
     - insertion at SS
     - skew
     - setup, hold
     - power
     - outcome
   * - 1
     - trunk of two LVT stages to the centre, one branch buffer per half
       driving four taps; chains by clock group; spares; margins 5 and 5 ps
     - clock tree
     - 53,568
     - 1,432 at the tree
     - 440.3 ps, estimated
     -
     -
     -
     - insertion missed. The port's weak driver took 50 ps to the first
       buffer 84 um away, and the far taps of each branch wire came late.
   * - 2
     - trunk of three SLVT stages, the first beside the pin; margins 0 and
       4.5 ps
     - final
     -
     -
     -
     -
     -
     -
     - failed. The own power simulation saw no output beat: the re-stitch
       had moved a repair buffer with functional loads onto the new last
       flop of two chains (C8). The walk back from ``scan_out`` was fixed.
   * - 3
     - as 2, re-stitch fixed
     - whole sign-off, all checks pass but the views and the record
     - 54,102
     - 2,107
     - 386.5 ps
     - 23.5 ps
     - +37.6, +8.2 ps
     - 30.86 mW, 9.31 mW (30.2%)
     - power above release 1.0's. Delay chains (641 cells, 0.86 mW) and the
       word gates' own trees (three buffers each) cost the clock power.
   * - 4
     - word gates drive their 28 registers themselves, no tree
     - final
     - 52,886
     -
     -
     - 32.3 ps
     - +1.9 ps (flow)
     -
     - skew missed. The tree builder had sized the gates up to ICGx8DC,
       whose clock pin made one delay buffer above a gate overshoot the
       balance by 16 ps either way.
   * - 5
     - as 4, gates held at ICGx4
     - clock tree
     - 52,390
     -
     - 371.9 ps, estimated
     - 29.5 ps, estimated
     -
     -
     - spread of 30 ps after the tree, since a gate that clocks registers
       directly took no leaf trim.
   * - 6
     - as 5, gates take the leaf flavour steps
     - final
     - 53,057
     - 1,838
     - 370.9 ps
     - 24.2 ps
     - +3.2, +5.5 ps (flow)
     - 29.61 mW, 8.77 mW (29.6%)
     - all targets met in the flow
   * - 7
     - as 6, ECO hold margin 5.0 ps
     - whole sign-off
     - 53,057
     -
     -
     -
     -
     -
     - sign-off failed the clock slew at TT: 67 ps at 291 register clock
       pins under RVT ICGx4 gates, against 60 ps.
   * - 8
     - ICGx5 word gates, no RVT step
     - routed and trimmed
     -
     -
     -
     - 30.5 ps
     -
     -
     - skew missed: early word groups could no longer be slowed.
   * - 9
     - each word gate an ICGx2 driving one SLVT leaf buffer
     - whole sign-off with record, SIGNOFF PASS, own checks pass
     - 53,143
     - 1,968
     - 371.1 ps
     - 23.7 ps
     - +14.9, +6.9 ps
     - 29.41 mW, 8.61 mW (29.3%)
     - all targets met. Its flow-against-sign-off table read one endpoint
       5.03 ps optimistic, above the 5.0 ps margin.
   * - 10
     - as 9, ECO hold margin 5.5 ps
     - whole sign-off with record
     - 53,169
     - 1,994
     - 371.1 ps
     - 23.7 ps
     - +14.9, +6.9 ps
     - 29.41 mW, 8.61 mW (29.3%)
     - released

Release run
-----------

Release 1.1 is commit 3a02c3e. A clean checkout of that commit beside the
specification's lock, with an empty build folder, was built and signed off
twice: ``make signoff``, then ``signoff run signoff/fde_slice.toml --release``
with its own output folder. Both gave SIGNOFF PASS, and the release run's report marks the release
bars as met::

    make signoff
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS fde_slice: 30 passed; not applicable: frozen, antenna, levels, faults

    signoff run signoff/fde_slice.toml --release
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS fde_slice: 30 passed; not applicable: frozen, antenna, levels, faults

Every own check that ``make signoff`` runs after the command passed, with the
figures below. The release build's final DEF is the same file byte for byte
as that of attempt 10 in the development build; the GDS differs only in the
date stamps of its headers. The ``rebuilt`` check held the committed models
in ``views/`` equal to the rebuilt ones, and ``lock`` held the bench, the
vectors and the limits equal to the specification's lock. CI (``.ci/run``)
passed on a fresh clone with an empty HOME in 7 minutes.

Release 1.0 stays rebuildable: a clean checkout of 57d9a93 with an empty
build folder, beside the same lock, gave SIGNOFF PASS with 30 checks and
every own check of that commit under ``make signoff``, on the final DEF of
its release record byte for byte.

Before the release runs, the layout of attempt 10 was signed off in the development build
by ``make signoff SIGNOFF_FLAGS=--record``, which renewed
``runs/signoff.csv``::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  clocks       10 of 10 items passed, 355 s
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS fde_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every own check passed there and in the release build::

    PASS scan_shift 16 of 16 chains shift their pattern out after exactly their length (862 to 863 flops, 13795 in all; final netlist)
    PASS reset_unknowns_final edges 4 to 8507: unknown control on 0 edges, unknown data on 0 edges, 5 output blocks
    PASS power_idle_ratio 10.5% of full load (limit 15%; final netlist, TT, extracted parasitics, propagated clock)
    PASS power_half_load_ratio 57.1% of full load (limit 62%; final netlist, TT, extracted parasitics, propagated clock)
    PASS slvt_share 7.6% of 53169 cells are SLVT (limit 35%) (final database)
    PASS clock_skew 23.7 ps worst (slow setup 23.7 ps, slow hold -23.1 ps, fast setup 23.3 ps, fast hold -23.7 ps, limit 30 ps)
    PASS port_register_offset 5.2 ps worst from the mean arrival, 0 of 78 port registers beyond 30 ps

Sign-off's clock check read 50.0 ps of clock slew at TT (at most 60 ps) and
20.9 ps of clock skew. The IR drop is 2.22% on VSS and 1.96% on VDD.


Release 1.0 against release 1.1
-------------------------------

Figures of release 1.0 are from its record and the causes tables on its
rebuild. Those of release 1.1 are from the release run and the own checks on
its layout, and from ``make causes`` on it.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0, 57d9a93
     - release 1.1
     - target of 1.1
   * - hold-repair cells
     - 7,302
     - 1,994
     - at most 2,500
   * - of them on scan inputs
     - 5,729
     - 269
     -
   * - mean clock insertion at SS and FF
     - 463.3 and 296.5 ps
     - 371.1 and 249.7 ps
     - at most 400 ps at SS
   * - trunk at SS, mean
     - 251.7 ps
     - 150.9 ps
     -
   * - delay-chain cells
     - 592
     - 472
     -
   * - placed cells, spares included
     - 58,884
     - 53,169, of them 504 spares
     - at most 54,500
   * - local skew, setup sense, SS and FF
     - 27.2 and 27.3 ps
     - 23.7 and 23.3 ps
     - at most 30 ps
   * - local skew, hold sense, SS and FF
     - 30.2 and 28.6 ps
     - 23.1 and 23.7 ps
     - at most 30 ps
   * - sign-off clock skew
     - 23.3 ps
     - 20.9 ps
     -
   * - full-load standard-cell power at TT
     - 30.69 mW
     - 29.41 mW
     - lower
   * - clock network, full load and idle
     - 9.08 mW (29.6%) and 2.57 mW (83.5%)
     - 8.61 mW (29.3%) and 2.60 mW (84.2%)
     - given for both
   * - setup at SS and hold at FF, functional mode
     - +27.0 and +5.6 ps
     - +14.9 and +6.9 ps
     - at least 0
   * - setup at SS and hold at FF, test mode
     - +3,166 and +5.6 ps
     - +3,163 and +6.9 ps
     - at least 0
   * - idle and half-load power
     - 10.0% and 56.9%
     - 10.5% and 57.1%
     - at most 15% and 62%
   * - IR drop, VSS and VDD
     - 1.92% and 1.81%
     - 2.22% and 1.96%
     - at most 3%
   * - SLVT share
     - 14.4%
     - 7.6%
     - at most 35%
   * - port registers from the mean arrival
     - 9.8 ps
     - 5.2 ps
     - at most 30 ps
   * - scan chain wire, pin to pin
     - 27.0 mm
     - 37.4 mm
     -
   * - consecutive flops on different leaves
     - 8,151 of 13,779
     - 907 of 13,779
     -
   * - leakage of the SS model
     - 2.45 mW
     - 2.01 mW
     -


Worst paths
-----------

The five worst setup paths at SS and hold paths at FF of each mode, from the
reports of the release run (``flow/paths_table.py`` on its timing folder).
Times are in ps. The launch clock is the arrival at the start, the capture
clock the arrival at the end less the edge, and CRPR the common-path credit.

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
     - u_fdstage.sample_center[14]$_DFF_P_
     - u_fdstage.u_taps.part_high[0][1][18]$_DFF_P_
     - u_fdstage to u_fdstage
     - 14.9
     - 396.5
     - 807.1
     - 335.3
     - 19.9
     - -27.0
     - -18.6
   * - func
     - setup SS
     - u_fwd_fft.u_twiddle4.wr_digits[17]$_DFF_P_
     - u_fwd_fft.u_twiddle4.real_sum_q[19]$_DFF_P_
     - u_fwd_fft to u_fwd_fft
     - 15.7
     - 400.0
     - 824.3
     - 339.2
     - 52.2
     - -27.0
     - -33.4
   * - func
     - setup SS
     - u_fdstage.sample_center[17]$_DFF_P_
     - u_fdstage.u_taps.part_low[0][3][19]$_DFF_P_
     - u_fdstage to u_fdstage
     - 18.4
     - 397.3
     - 798.5
     - 335.6
     - 19.9
     - -27.0
     - -23.3
   * - func
     - setup SS
     - u_fwd_fft.u_rank6.out_im[3]$_DFF_P_
     - u_fwd_fft.u_twiddle6.imag_sum_q[16]$_DFF_P_
     - u_fwd_fft to u_fwd_fft
     - 19.2
     - 398.3
     - 802.6
     - 338.5
     - 29.9
     - -27.0
     - -30.2
   * - func
     - setup SS
     - u_phase.u_slicer.corr_ref_im[2]$_DFF_P_
     - u_phase.u_corr.product_im_im[14]$_DFF_P_
     - u_phase to u_phase
     - 19.4
     - 397.9
     - 800.5
     - 333.0
     - 33.2
     - -27.0
     - -30.4
   * - func
     - hold FF
     - u_phase.u_cordic.z_input[0]$_DFF_P_
     - u_phase.u_cordic.g_stage[0].g_control.valid$_SDFF_PP0_
     - u_phase to u_phase
     - 6.9
     - 229.4
     - 29.5
     - 263.0
     - -25.1
     - 8.0
     - 6.0
   * - func
     - hold FF
     - u_phase.u_corr.g_sum[4].value_re[10]$_DFF_P_
     - u_phase.u_corr.g_sum[4].value_re[11]$_DFF_P_
     - u_phase to u_phase
     - 10.2
     - 230.8
     - 29.5
     - 272.1
     - -36.2
     - 8.0
     - 6.2
   * - func
     - hold FF
     - u_store.frame_live$_DFF_P_
     - u_store.spec_write_addr[0]$_DFF_P_
     - u_store to u_store
     - 10.8
     - 224.8
     - 27.5
     - 260.2
     - -30.9
     - 8.0
     - 4.2
   * - func
     - hold FF
     - u_inv_fft.u_twiddle2.real_carry_q[17]$_DFF_P_
     - u_inv_fft.u_twiddle2.out_re[3]$_DFF_P_
     - u_inv_fft to u_inv_fft
     - 11.0
     - 230.0
     - 28.7
     - 266.7
     - -31.6
     - 8.0
     - 4.7
   * - func
     - hold FF
     - u_inv_fft.u_rank4.g_shift.line[9][7]$_DFF_P_
     - u_inv_fft.u_rank4.g_shift.line[8][7]$_DFF_P_
     - u_inv_fft to u_inv_fft
     - 11.0
     - 230.0
     - 28.5
     - 265.3
     - -30.9
     - 8.0
     - 5.1
   * - shift
     - setup SS
     - scan_en
     - u_inv_fft.u_control_gate.u_icg
     - port to u_inv_fft
     - 3161.1
     - 1435.7
     - 492.7
     - 210.5
     - 0.0
     - -27.0
     - -93.9
   * - shift
     - setup SS
     - scan_en
     - u_output.g_channel[0].u_channel_gate.u_icg
     - port to u_output
     - 3176.6
     - 1435.7
     - 523.0
     - 262.4
     - 0.0
     - -27.0
     - -100.1
   * - shift
     - setup SS
     - scan_en
     - u_output.u_write_gate.u_icg
     - port to u_output
     - 3177.1
     - 1435.7
     - 523.1
     - 263.2
     - 0.0
     - -27.0
     - -100.3
   * - shift
     - setup SS
     - scan_en
     - u_output.g_channel[1].u_channel_gate.u_icg
     - port to u_output
     - 3179.3
     - 1435.7
     - 521.1
     - 263.0
     - 0.0
     - -27.0
     - -99.9
   * - shift
     - setup SS
     - scan_en
     - u_phase.u_corr.g_sum[3].u_gate.u_icg
     - port to u_phase
     - 3180.5
     - 1435.7
     - 507.2
     - 249.4
     - 0.0
     - -27.0
     - -99.0
   * - shift
     - hold FF
     - u_phase.u_cordic.z_input[0]$_DFF_P_
     - u_phase.u_cordic.g_stage[0].g_control.valid$_SDFF_PP0_
     - u_phase to u_phase
     - 6.9
     - 229.4
     - 29.5
     - 263.0
     - -25.1
     - 8.0
     - 6.0
   * - shift
     - hold FF
     - u_phase.u_corr.g_sum[4].value_re[10]$_DFF_P_
     - u_phase.u_corr.g_sum[4].value_re[11]$_DFF_P_
     - u_phase to u_phase
     - 10.2
     - 230.8
     - 29.5
     - 272.1
     - -36.2
     - 8.0
     - 6.2
   * - shift
     - hold FF
     - u_store.frame_live$_DFF_P_
     - u_store.spec_write_addr[0]$_DFF_P_
     - u_store to u_store
     - 10.8
     - 224.8
     - 27.5
     - 260.2
     - -30.9
     - 8.0
     - 4.2
   * - shift
     - hold FF
     - u_inv_fft.u_twiddle2.real_carry_q[17]$_DFF_P_
     - u_inv_fft.u_twiddle2.out_re[3]$_DFF_P_
     - u_inv_fft to u_inv_fft
     - 11.0
     - 230.0
     - 28.7
     - 266.7
     - -31.6
     - 8.0
     - 4.7
   * - shift
     - hold FF
     - u_inv_fft.u_rank4.g_shift.line[9][7]$_DFF_P_
     - u_inv_fft.u_rank4.g_shift.line[8][7]$_DFF_P_
     - u_inv_fft to u_inv_fft
     - 11.0
     - 230.0
     - 28.5
     - 265.3
     - -30.9
     - 8.0
     - 5.1


What is still open
------------------

- Setup slack at SS fell from +27.0 to +14.9 ps. The five worst paths are
  the frequency-domain stage's tap products, the forward transform's twiddle
  sums and the phase estimator's correlator, each with 800 to 825 ps of data
  path at SS. The frequency-domain stage also led release 1.0's list.
- The IR drop rose from 1.92% to 2.22% on VSS. Its peak is in the inverse
  transform near tap 5 (206 um, 37 um), that on VDD at a delay buffer of
  tap 5's tree.
- The chains' wire grew from 27.0 to 37.4 mm, 5.4 mm of it in the hops
  between the west-edge ports and the east chains, and it loads functional
  nets, since every QN also feeds its function.
- The delay chains still add 68 ps at SS on average. The light taps 0, 2 and
  3 arrive 100 to 160 ps ahead of tap 5, whose word registers set the target.
  Taps of equal register count, which the review suggested, were not tried.
- About 800 hold cells serve the memories' inputs and about 170 the input
  ports; no clock change removes them.
- The ECO hold margin covers the largest difference seen between the flow's
  extraction and sign-off on three layouts (5.03 ps). A later layout with a
  larger outlier would fail hold at sign-off and need the margin raised.
- Test patterns of release 1.0 do not fit: the chains' lengths, inversion
  and order changed (integration notes).
- The weaknesses of release 1.0 that this release did not address stand in
  the README.
