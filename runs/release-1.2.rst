Release 1.2
===========

Release 1.2 is release 1.1 with one late functional fix, made in metal on
release 1.1's routed layout: one edge of ``rst_n`` now brings every unit to
its reset state from any power-up state. The RTL changes at one place, the
enable of each transform's control gate, and the layout gets the same
function from four spare cells and ten rerouted nets on V1, M2, V2 and M3.
Cells, places, pins, the outline, the clock tree, the chains and every other
layer are those of release 1.1. The section Release run names the commit of
release 1.2.

The fault on release 1.1
------------------------

The interface description asked for ``rst_n`` low on two consecutive edges,
because the reset sets ``control_enable`` on its first edge and a control
gate that powered up shut passes no edge until the second. We showed it
three ways before changing anything.

- **Bench case.** ``reset_one_edge`` holds ``rst_n`` low on edge 0 alone,
  then sends a configuration packet and six blocks at full load. On release
  1.1 (3a02c3e) the RTL bench passed, since it starts from zeros, and 87 of
  the 88 gate-level runs passed. The final netlist from random start 1
  failed every data beat of all six blocks::

      FAIL  gatesim      21 of 22 items passed, 185 s
              fail final/test=reset_one_edge: fails from seed1: BENCH FAIL with 20 errors, stopped early, after: edge 2192 vectors: tdata expected 33162175 seen 00c46c36

  Traced, the forward transform saw its reset on edge 3 alone with the gate
  shut, and its rank 1 read address stayed 70 words ahead of the write
  address where it must be 3 (record "Reset of one edge on release 1.1").
- **RTL from random starts.** Built with Verilator's random reset, the same
  case failed with release 1.1's transform from 3 of 30 random starts (seeds
  1, 22 and 28), and with the fix taken out of the current RTL from 4 of 40
  (1, 22, 28 and 33). With the fix all 40 pass.
- **Reset clocking check.** The new own check, a three-valued simulation of
  the netlist from an unknown state with one reset edge, failed on release
  1.1's synthesis and final netlists alike (``reset-clocking-1.1-final.rpt``
  and ``reset-clocking-1.1-synthesis.rpt`` in this folder)::

      gate u_fwd_fft.u_control_gate.u_icg
        enable net          u_fwd_fft._04813_
        latched enable      X X X X 1 X (edges 0 to 5)
        registers           152 (152 unknown edge, 0 no edge)
        reset net, edge     u_reset._13_ (u_reset.unit_rst_n[3]$_DFF_P_/QN), 3
      FAIL reset_clocking 304 registers in 2 units behind 2 gates not clocked on the reset's first acting edge, judged 568, skipped 13275 (...), final netlist

  The 264 other registers that the reset clears passed, 32 of them behind
  the output unit's gate, which the earlier reset stage opens. No other unit
  needed a change.

The fix
-------

The RTL change (commit ca817f0) makes the gate's enable
``control_enable || !rst_n`` in ``fde_fft``, so the reset forces the gate
open. The RTL checks that waited for two reset edges now start three edges
after the first one, because from a random start a unit can see a stray
reset edge from its own reset register before the port's reset arrives
(commit 6e983d3). The mutation check first kept the fix itself as a survivor,
since the RTL bench starts from zeros, so a twelfth bench run repeats the
case from a random start (seed 98, one of the starts that show the fault
both in the RTL and in the mutation check's model); the mutant is now
caught.

The metal-only change, as built by the ``metal_eco`` stage from release 1.1's
final database (the description of the metal-only change has the plan and
its reasons):

.. list-table::
   :header-rows: 1

   * - gate
     - cut
     - spares used
     - joined
   * - ``u_fwd_fft.u_control_gate.u_icg``
     - ENA from ``u_fwd_fft._04813_``; ``spare_18_INVx2`` A,
       ``spare_18_OR2x2`` A and B from ``spare_18_low``
     - ``spare_18_INVx2``, ``spare_18_OR2x2``
     - ``net40`` (``unit_rst_n[3]``) to the inverter, its output
       ``eco_reset_high_0`` and ``u_fwd_fft._04813_`` to the OR gate, whose
       output ``eco_gate_enable_0`` drives ENA
   * - ``u_inv_fft.u_control_gate.u_icg``
     - ENA from ``u_inv_fft._04813_``; ``spare_26_INVx2`` A,
       ``spare_26_OR2x2`` A and B from ``spare_26_low``
     - ``spare_26_INVx2``, ``spare_26_OR2x2``
     - ``net60`` (``unit_rst_n[6]``) to the inverter, its output
       ``eco_reset_high_1`` and ``u_inv_fft._04813_`` to the OR gate, whose
       output ``eco_gate_enable_1`` drives ENA

The ten rerouted nets keep to M2 and M3 with vias onto the M1 pins. Four
masks change, V1, M2, V2 and M3, each one EUV exposure in the kit. M1 is
unchanged at the mask because the new vias land inside existing pins. The
plan was read by a reader with no part in it; its findings E1 to E11 and
their fixes are in the design review.

Checks of the change
--------------------

The stage checked the start DEF's sha256 against release 1.1's and that
exactly the ten nets it routed again differ::

    wire changes: 10 nets differ from build/fde_slice/final/fde_slice.def, 10 were routed again

Sign-off's frozen check against release 1.1's final DEF::

    PASS  frozen       21 of 21 items passed
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=10

It kept ports, base layers, placement, pins, pin order, outline and clock
tree, and every layer from V3 to Pad. The own mask comparison of the two GDS
files, layer by layer::

    PASS mask_compare 4 of 39 layers changed (M2, V1, V2, M3), 126 s, only V1 M2 V2 M3 may change

    layer     name                changed   area um2  may change
     19/0     M1 drawing                0      0.000  no
     20/0     M2 drawing               88      1.768  yes
     21/0     V1 drawing               24      0.008  yes
     25/0     V2 drawing              157      0.051  yes
     30/0     M3 drawing               73      0.632  yes
     35/0     V3 drawing                0      0.000  no

With M3 left off the allowed list the same comparison failed, naming M3.
The reset clocking check passed on the patched netlist (568 registers
judged, none failing; ``reset-clocking-1.2-patched.rpt``, and the whole mask
comparison is ``mask-compare-1.2.rpt``), and equivalence with the resynthesised RTL passed in
the equivalence tool and in sign-off. The equivalence and RTL checks start from a reset of
several edges, so they prove the patched netlist to be the new design but do
not tell it from release 1.1; the reset clocking check is the proof for
every power-up state.

Timing of the touched paths on the flow's extraction, setup at SS and hold
at FF in ps (``metal_eco/touched_paths.rpt``); the test mode gives the same
hold and 4,091 ps more setup:

.. list-table::
   :header-rows: 1

   * - pin or net
     - release 1.1 setup, hold
     - release 1.2 setup, hold
   * - ``u_fwd_fft.u_control_gate.u_icg/ENA``
     - 593.2, 90.1
     - 391.7, 140.2
   * - ``u_inv_fft.u_control_gate.u_icg/ENA``
     - 550.2, 126.0
     - 354.2, 145.7
   * - ``net40``
     - 477.6, 54.0
     - 391.7, 75.8
   * - ``net60``
     - 403.3, 67.5
     - 354.2, 79.2
   * - ``eco_reset_high_0``, ``eco_reset_high_1``
     -
     - 391.7, 174.6 and 354.2, 191.5

Sign-off
--------

The patched layout was signed off in the development build by ``make
signoff SIGNOFF_FLAGS=--record`` at commit 1352580, which renewed
``runs/signoff.csv``::

    PASS  frozen       21 of 21 items passed, 225 s
    PASS  equiv        6 of 6 items passed
    PASS  gatesim      24 of 24 items passed, 505 s
    PASS  rtl          7 of 7 items passed
    SIGNOFF PASS fde_slice: 30 passed; not applicable: antenna, levels, faults, record

Every own check passed, among them::

    PASS reset_clocking every register that the reset clears is clocked on its first acting edge, judged 568, skipped 13275 (...), metal_eco netlist
    PASS mask_compare 4 of 39 layers changed (M2, V1, V2, M3), 143 s, only V1 M2 V2 M3 may change
    PASS scan_shift 16 of 16 chains shift their pattern out after exactly their length (862 to 863 flops, 13795 in all; metal_eco netlist)
    PASS clock_skew 23.7 ps worst (slow setup 23.7 ps, slow hold -23.1 ps, fast setup 23.3 ps, fast hold -23.7 ps, limit 30 ps)

An earlier whole run on the same layout, without the record, gave SIGNOFF
PASS with 31 checks, the record among them.

Release run
-----------

Release 1.2 is commit d055370. A clean checkout of that commit beside the
specification's lock, with an empty build folder, was built and signed off
twice: ``make signoff``, then ``signoff run signoff/fde_slice.toml --release``
with its own output folder::

    make signoff
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  frozen       21 of 21 items passed, 208 s
    PASS  equiv        6 of 6 items passed, 227 s
    PASS  gatesim      24 of 24 items passed, 473 s
    PASS  rtl          7 of 7 items passed, 749 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS fde_slice: 31 passed; not applicable: antenna, levels, faults

    signoff run signoff/fde_slice.toml --release
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  frozen       21 of 21 items passed, 227 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS fde_slice: 31 passed; not applicable: antenna, levels, faults

The release run's report marks the release bars as met.

Every own check passed there, with the figures of the development build. The
build took 21 minutes. Its final DEF is release 1.1's byte for byte (the
stage checks its sha256) and its patched DEF is the development build's byte
for byte. CI (``.ci/run``) passed on a fresh clone with an empty HOME in
12 to 14 minutes (at d055370 and at f9a5a82). Since the next commit, CI
runs the bench, coverage and mutants beside the layout, and took 7 minutes
on a fresh clone.

A first clean checkout, of commit f9a5a82, failed gatesim, size, equiv and
record, and the own reset checks could not read the synthesis netlist. Since
the floorplan reads release 1.1's netlist, ``make signoff`` no longer asked
for synthesis of the current RTL, which the development build had from
earlier runs. Commit d055370 makes ``make signoff`` and the own checks that
read it build it.


Release 1.1 against release 1.2
-------------------------------

Both columns are sign-off's and the own checks' figures on each release's
layout: release 1.1 from its release build of 3a02c3e, release 1.2 from
the development build's record run, whose patched DEF the release build
reproduced byte for byte.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1, 3a02c3e
     - release 1.2, d055370
   * - cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
   * - nets rerouted
     -
     - 10
   * - placed cells, spares included
     - 53,169, 504 spares
     - 53,169, 500 spares free
   * - hold-repair cells, of them on scan inputs
     - 1,994, 269
     - 1,994, 269
   * - trunk at SS, delay-chain cells, flops on other leaves than their chain successor
     - 150.9 ps, 472, 907 of 13,779
     - unchanged
   * - scan chain wire, pin to pin
     - 37.4 mm
     - unchanged
   * - setup at SS and hold at FF, functional mode
     - +14.945 and +6.948 ps
     - +14.955 and +6.948 ps
   * - setup at SS and hold at FF, test mode
     - +3,161.1 and +6.9 ps
     - +3,161.0 and +6.9 ps
   * - mean clock insertion at SS and FF
     - 371.1 and 249.7 ps
     - 371.1 and 249.7 ps
   * - local skew, both senses, worst
     - 23.7 ps
     - 23.7 ps
   * - sign-off clock skew and clock slew at TT
     - 20.904 and 50.0 ps
     - 20.906 and 50.0 ps
   * - port registers from the mean arrival
     - 5.2 ps
     - 5.2 ps
   * - full-load standard-cell power at TT, clock network
     - 29.41 mW, 8.61 mW (29.3%)
     - 29.41 mW, 8.61 mW (29.3%)
   * - idle and half-load power
     - 10.5% and 57.1%
     - 10.5% and 57.1%
   * - sign-off power at SS, macros included
     - 63.4554 mW
     - 63.4557 mW
   * - IR drop, VSS
     - 2.22%
     - 2.22%
   * - SLVT share
     - 7.6%
     - 7.6%
   * - wire length, M2 and M3
     - 289,134 um; 54,080 and 92,340 um
     - 289,256 um; 54,171 and 92,371 um
   * - vias
     - 477,518
     - 477,651
   * - leakage of the SS model
     - 2.0138 mW
     - 2.0135 mW
   * - one-edge reset from any power-up state
     - no: 304 registers not clocked
     - yes: all 568 clocked
   * - bench runs, gate-level starts
     - 10 runs, 80 gate-level runs
     - 12 runs, 96 gate-level runs

The figures marked unchanged were not measured again: they follow from the
cells, places, clock tree and chains, which the frozen check holds equal to
release 1.1's. The synthesis netlist of the current RTL, which equivalence
takes as its reference, has 46,373 cells against 46,905 for release 1.1's, since a new
synthesis draws its own structure. The layout's cells are release 1.1's.

Worst paths
-----------

The five worst setup paths at SS and hold paths at FF of each mode, from the
reports of the development build's record run (``flow/paths_table.py`` on its
timing folder). Times are in ps. The launch clock is the arrival at the
start, the capture clock the arrival at the end less the edge, and CRPR the
common-path credit. The paths are release 1.1's, one for one, with slacks
within 0.2 ps of its own; no touched path is among them.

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
     - 15.0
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
     - 265.4
     - -30.9
     - 8.0
     - 5.1
   * - shift
     - setup SS
     - scan_en
     - u_inv_fft.u_control_gate.u_icg
     - port to u_inv_fft
     - 3161.0
     - 1435.9
     - 492.6
     - 210.5
     - 0.0
     - -27.0
     - -93.9
   * - shift
     - setup SS
     - scan_en
     - u_output.g_channel[0].u_channel_gate.u_icg
     - port to u_output
     - 3176.4
     - 1435.9
     - 522.9
     - 262.4
     - 0.0
     - -27.0
     - -100.1
   * - shift
     - setup SS
     - scan_en
     - u_output.u_write_gate.u_icg
     - port to u_output
     - 3176.9
     - 1435.9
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
     - 3179.1
     - 1435.9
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
     - 3180.4
     - 1435.9
     - 507.1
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
     - 265.4
     - -30.9
     - 8.0
     - 5.1


What is still open
------------------

- Release 1.1's test patterns load and unload unchanged, but their expected
  responses must be simulated again on the release 1.2 netlist (integration
  notes, Scan). No patterns exist in the project.
- The forward edit takes about 90 um of new wire, because the spare group
  nearest the gate has its tie net on M4.
- The RTL checks start three edges after the first reset edge, so a
  protocol fault in the first two cycles after a one-edge reset would go
  unseen by them; the bench compares the outputs from edge 4 on.
- The random-start bench run uses one seed. From random starts the fault
  showed in about one start in ten, so a later change that broke the reset
  again could pass the bench; the reset clocking check, which covers every
  start, stands for it.
- Equivalence and the RTL check do not distinguish the releases, as above.
- Everything listed open for release 1.1 stands (README).
