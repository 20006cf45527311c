Release 1.5: parity on the weight tables
========================================

Release 1.5 adds ``fde_slice_par``, the strip with parity on its two weight tables, beside
``fde_slice`` (release 1.2), the 1.25 GHz grade (release 1.3) and the 2:1 derivative (release
1.4). It is specified in the specification's section Parity on the weight tables and the interface
description (Derivative with weight parity); what the top sees is in the integration notes
(Parity derivative). This record keeps what was run.

RTL and verification
--------------------

- The RTL change stands under the define ``FDE_WGT_PARITY`` (commit 7184cb6): 44 flops and six
  clock gates in the netlist, ``WGT0`` and ``WGT1`` as ``fakeram7_256x34`` behind ``sram_sp34``.
  Without the define, the 2:1 derivative's and the grade's synthesis netlists and release 1.1's
  rebuilt netlist came out byte-identical to release 1.4's, and ``eco/release-1.1.patch`` applied
  unchanged, with offsets only.
- The model, the three new cases and the bench were written from the specification by another
  engineer than the RTL's (commit 721fdfa). Every case passed against the RTL at the first run.
- A reader with no part in the change read the specification and the RTL before layout and
  simulated directed cases, a sweep of all 384 words and halves, and mutants of the change. It
  found no fault in the RTL and four elsewhere, Q1 to Q4 in the design review. Q1 was that
  nothing checked the discard edge: a return path of 1, 3 or 150 stages passed every bench run.
  The directed upset test (commit b2bfae1) now checks it.

The bench against release 1.4's:

- ``+test=`` takes one case or a comma-separated list, each case from its own reset, with its own
  vectors, prediction and watchdog. A single-case run behaves as before.
- Under ``FDE_WGT_PARITY`` the bench has the new port, reads 38-bit expect lines and compares
  ``m_status_parity`` on every edge (low in the eleven locked cases), and checks that it is high
  only with ``m_axis_tvalid`` and ``m_axis_tuser``.
- The sign-off command allows twelve runs, which the strip's cases fill, so ``parity_words``,
  ``parity_other_set`` and ``parity_edges`` run after ``reset_one_edge`` in the twelfth run,
  from a random start.

Mutants of the derivative in sign-off's draw: 29 of 30 caught and 16 of 20 in control logic. The
four parity mutants of that draw were caught. Eight more draws, outside sign-off, found three
survivors in the parity logic. Two gained cases that catch them (the word-number compare stuck
at 1, and the scheduler's detection valid inverted). The third, the output stage's flag register
inverted, toggles while it holds and has its output inverted too, so the first beat sees the
right value; it stays listed.

Attempts
--------

Both runs are of the same synthesis netlist (47,192 cells), at 8 threads.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - 1
     - the strip's settings with the fixed core, the 34-bit masters, the store row from the
       strip's west x and the flag pin one step beyond the span
     - sign-off passed every check but the record (run without it): setup +10.0 ps, hold +5.6 ps.
       The own spares check failed: ``FAIL spare_spread 53232 placed cells within 48.11 um of a
       tie at worst (u_fdstage.hold_center\[4\]$_DFF_P_), 210 beyond 30 um, 0 not placed; 48
       ties at least 0.16 um apart (spare_17_tie and spare_1_tie)``. The strip's grid sends a
       point on a macro across the core, and two groups met.
   * - 2
     - spare points on a macro move beside it, groups at least 5 um apart (the 2:1 derivative's
       settings); the decoder's assertion flag written by one process only (simulation only)
     - routed clean, the ECO stage found nothing to repair; SIGNOFF PASS with record, setup
       +19.9 ps, hold +9.8 ps, and every own check passed, every cell within 21.9 um of a tie

The run 2 layout has the final DEF 2b8068cc (sha256) and was built at commit 1b0322a.

The other levels
----------------

The memories' derate now names ``fakeram7_256x*`` (commit 22de380). A worktree of that commit
rebuilt every stage of the three other levels from an empty folder, and their final DEFs came out
as release 1.4's: ``fde_slice`` e6421cfe... (and c705cc16... after the metal-only change),
``fde_slice_1g25`` 0a31063e..., ``fde_slice_2to1`` 6c819ee1....

Release run
-----------

Release 1.5 is commit 46ff9cc. A clean checkout of it beside the specification's lock, with an
empty build folder, built the four levels' layouts and views two at a time (23 minutes), was
signed off with ``make signoff SIGNOFF_FLAGS=--record`` (106 minutes, the four levels one after
the other), and then each level's release run was made, one at a time, with its own output
folder (25 to 29 minutes each)::

    make signoff SIGNOFF_FLAGS=--record
    SIGNOFF PASS fde_slice: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS fde_slice_1g25: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS fde_slice_2to1: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS fde_slice_par: 29 passed; not applicable: frozen, antenna, levels, faults, record

    signoff run signoff/fde_slice_par.toml --release --out build/signoff/fde_slice_par.release
    SIGNOFF PASS fde_slice_par: 30 passed; not applicable: frozen, antenna, levels, faults

    signoff run signoff/fde_slice.toml --release --out build/signoff/fde_slice.release
    SIGNOFF PASS fde_slice: 31 passed; not applicable: antenna, levels, faults

    signoff run signoff/fde_slice_1g25.toml --release --out build/signoff/fde_slice_1g25.release
    SIGNOFF PASS fde_slice_1g25: 30 passed; not applicable: frozen, antenna, levels, faults

    signoff run signoff/fde_slice_2to1.toml --release --out build/signoff/fde_slice_2to1.release
    SIGNOFF PASS fde_slice_2to1: 30 passed; not applicable: frozen, antenna, levels, faults

Every own check of the four levels passed: 82 lines in the sign-off run and 9 power lines in the
views step, which had already made the power reports, none of them FAIL. The derivative's, among
them::

    PASS clock_insertion slow mean 363.0 ps over 13839 registers (limit 400 ps) (final database, extracted parasitics)
    PASS clock_skew 21.2 ps worst (slow setup 21.2 ps, slow hold -21.2 ps, fast setup 18.0 ps, fast hold -20.2 ps, limit 30 ps) (final database, extracted parasitics)
    PASS port_register_offset 3.8 ps worst from the mean arrival at u_output.m_axis_tlast$_SDFF_PP0_/CLK, 0 of 80 port registers beyond 30 ps (final database, extracted parasitics)
    PASS clock_slew 39.3 ps worst at TT at u_phase.u_cordic.g_stage[4].x[7]$_DFF_P_/CLK, 0 of 13839 register clock pins beyond 60 ps (final database, extracted parasitics)
    PASS hold_cells 1678 hold-repair cells (limit 2500) (final database)
    PASS placed_cells 53365 cells, spares included (limit 54500) (final database)
    PASS start_utilization 54.45% (cells 8868.9 um2 and macros 3067.5 um2 over a core of 21921.8 um2; target 54% within 1 point)
    PASS dropin_pins 0 of 109 pins of the reference differ in layer, shape or place; pins more: m_status_parity (expected m_status_parity)
    PASS dropin_macros 9 memories, 0 with another master, place or orientation than the reference with 2 changes
    PASS spare_spread 53365 placed cells within 21.87 um of a tie at worst (u_fdstage.unpack_phase\[1\]$_DFF_P_), 0 beyond 30 um, 0 not placed; 48 ties at least 10.04 um apart (spare_24_tie and spare_40_tie) (limit 5 um)
    PASS power_idle_ratio 11.6% of full load (limit 15%; final netlist, TT, extracted parasitics, propagated clock)
    PASS power_half_load_ratio 57.5% of full load (limit 62%; final netlist, TT, extracted parasitics, propagated clock)

The final DEFs (sha256) are the development builds': ``fde_slice`` e6421cfe... (release 1.1's,
checked by the metal-only stage) and c705cc16... after the metal-only change, ``fde_slice_1g25``
0a31063e... (release 1.3's), ``fde_slice_2to1`` 6c819ee1... (release 1.4's) and
``fde_slice_par`` 2b8068cc... (run 2's). The record run left ``runs/signoff.csv`` unchanged, so
every level's record, the derivative's included, came out as committed.

Beside the same lock, release 1.4's commit (0bf9f4e) fails its lock check on the derivative's
limits alone (``fail files: 1 of 37 locked files are missing or changed:
signoff/fde_slice_par.limits.toml``).

CI (``make ci``) runs the four levels side by side. On this machine, from fresh clones with an
empty HOME, it took:

- 23 min 22 s at 46ff9cc, with six job slots, of which the four bench and mutant runs took four
  while two layouts waited 11 minutes for a slot;
- 22 min 10 s at cf27dfc, with the layouts in the first of eight slots and the 2:1 derivative,
  whose RTL, defines and bench are the strip's, running only its lock and design checks in CI
  (``make signoff`` still runs its bench, coverage and mutants);
- 20 min 5 s at 48e0e18, with the bench and mutant runs at a lower priority than the layouts and
  the strip's two reset checks side by side; every core was busy but in the last three minutes;
- 18 min 38 s at 3fcaa97, with the early sign-off runs at the lower priority too.

None of these commits changes a stage's inputs, so the layouts and the release run above stand
for them.

New checks seen to fail
-----------------------

- The flow check, on the derivative's placement with a copy of the constraints that names the old
  master::

      FAIL /tmp/par/cf/func_old_name.sdc: memory u_store.u_wgt0.u_ram (fakeram7_256x34) takes no early cell derate
      FAIL /tmp/par/cf/func_old_name.sdc: memory u_store.u_wgt1.u_ram (fakeram7_256x34) takes no early cell derate
      memories with the early cell derate: 7 of 9

  On the four levels' own placements it lists 9 of 9 in both senses and both modes.
- The floorplan check, on a copy of the derivative's placement with ``WGT1`` 1 um east::

      FAIL macro WGT1 at (182.080 2.160) um, target (181.080 2.160) um

- The drop-in check compares pin by pin; its self-test with the first pin shape moved fails
  before every run, as it does for the grade.
- The upset test, with the decoder's return path at 3 stages::

      FAIL parity_upset_134 word 134: 3 port mismatches (first: edge 2822 m_status_drop expected 1 seen 0), 1 white-box mismatch (first: edge 2817 set B valid flag after edge 2816 expected 0 seen 1)

  and at 1 stage on the valid flag only (``edge 2816 set B valid flag after edge 2815 expected 1
  seen 0``). On the RTL all three words pass.
- The floorplan check's test of south against north macros, left open by release 1.4, on a copy of
  the 2:1 derivative's placement with ``OUT0`` moved over ``WGT1`` and 17.28 um above it::

      FAIL macros WGT1 and OUT0 leave 17.3 um between them, target 18.0 um

  The unchanged copy passed. In the strip the two rows overlap in height, so a north macro moved
  over a south one is caught by the spacing in a row instead (``FAIL macros OUT0 and WGT1 stand
  -8.360 um apart, target 7.0 um``).

ECO hold margin on the grade and the 2:1 derivative
---------------------------------------------------

The ECO stage repairs hold to 5.5 ps on the flow's extraction, because on release 1.1 sign-off
read up to 5.03 ps worse. The causes tables (``make causes``) compared the two on release 1.4's
builds, endpoint by endpoint, for the endpoints under 20 ps at FF at sign-off. A positive
difference means sign-off is worse.

.. list-table::
   :header-rows: 1

   * - level
     - endpoints
     - mean
     - largest, at
     - 99th percentile
   * - ``fde_slice_1g25``
     - 10,623
     - +0.21 ps
     - +3.89 ps, ``u_output.write_addr[4]$_DFF_P_/D``
     - +1.18 ps
   * - ``fde_slice_2to1``
     - 10,284
     - +0.25 ps
     - +3.23 ps, ``u_inv_fft.u_rank1.g_macro.u_dly128.u_ram/wdata_in[4]``
     - +1.09 ps
   * - ``fde_slice_par``
     - 10,581
     - +0.23 ps
     - +3.94 ps, ``u_store.u_wgt1.u_ram/wd_in[7]``
     - +1.09 ps

The margin covers all three, by 1.61, 2.27 and 1.56 ps. Every sign-off endpoint under 20 ps was
in the flow's list, and both modes gave the same figures. The target read the strip's sign-off and
power folders for every level, and the causes script stopped on the grade at a kept scan-enable
buffer; both were fixed (commit 1c03b88). The grade and the 2:1 derivative were measured on
release 1.4's builds; the parity derivative on the release run's build of commit 46ff9cc (final
DEF 2b8068cc, the same as run 2's), with ``make LEVEL=fde_slice_par causes`` after its record
run. Its largest difference is at a weight table's data input, 19.8 ps of hold at sign-off.

The derivative beside release 1.2
---------------------------------

The strip's figures are release 1.2's record (development build of commit 1352580, rebuilt
unchanged at the head). The derivative's are from run 2 (commit 1b0322a, final DEF 2b8068cc), its
record run and the own checks in it.

.. list-table::
   :header-rows: 1

   * - figure
     - ``fde_slice``
     - ``fde_slice_par``
   * - setup at SS, hold at FF
     - +15.0, +6.9 ps
     - +19.9, +9.8 ps
   * - mean clock insertion at SS, FF
     - 371.1, 249.7 ps
     - 363.0, 243.6 ps
   * - local skew, worst of both senses and corners
     - 23.7 ps
     - 21.2 ps
   * - hold-repair cells, placed cells
     - 1,994, 53,169
     - 1,678, 53,365
   * - utilization, start and final
     - 54.00%, 58.16%
     - 54.45%, 58.25%
   * - SLVT share
     - 7.6%
     - 8.9%
   * - standard-cell power at full load, idle and half-load ratios (TT)
     - 29.41 mW, 10.5%, 57.1%
     - 30.32 mW, 11.6%, 57.5%
   * - power for the drop analysis
     - 63.5 mW
     - 64.3 mW
   * - static IR drop, VDD and VSS
     - 1.96%, 2.22%
     - 1.80%, 1.78%
   * - wire length
     - 289,256 um
     - 289,616 um

The parity logic's own share, from ``make LEVEL=fde_slice_par parity-cost`` on the same layout::

    registers 44, clock gates 6, logic cells 143, 193 cells in all
    cell area 36.9 um2, and 47.9 um2 more of weight memory outline
    power 0.099 mW of 30.316 mW of standard cells (0.33%)

The power is read with the full-load activity of the own power check. The logic counted is what
only the parity logic loads, so shared gates such as the header decode are left out.

Worst paths
-----------

The five worst functional paths at SS and FF of run 2's record run (``flow/paths_table.py`` on its
timing folder). Times are in ps. In the shift mode the least setup is 3,115.8 ps (``scan_en`` to a
clock gate) and the least hold 9.8 ps.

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
     - u_phase.u_cordic.g_stage[0].y[25]$_DFF_P_
     - u_phase.u_cordic.g_stage[1].y[25]$_DFF_P_
     - u_phase to u_phase
     - 19.9
     - 390.8
     - 820.1
     - 332.1
     - 42.5
     - -27.0
     - -25.8
   * - func
     - setup SS
     - u_phase.u_slicer.corr_ref_re[3]$_DFF_P_
     - u_phase.u_corr.product_im_re[15]$_DFF_P_
     - u_phase to u_phase
     - 21.4
     - 392.4
     - 812.2
     - 334.2
     - 35.5
     - -27.0
     - -25.6
   * - func
     - setup SS
     - u_phase.u_slicer.corr_ref_im[3]$_DFF_P_
     - u_phase.u_corr.product_re_im[15]$_DFF_P_
     - u_phase to u_phase
     - 23.0
     - 390.4
     - 811.3
     - 332.4
     - 35.5
     - -27.0
     - -25.2
   * - func
     - setup SS
     - u_fdstage.coef_center[0]$_DFF_P_
     - u_fdstage.u_taps.part_low[0][0][19]$_DFF_P_
     - u_fdstage to u_fdstage
     - 23.4
     - 389.5
     - 801.1
     - 335.8
     - 20.3
     - -27.0
     - -24.1
   * - func
     - setup SS
     - u_inv_fft.u_rank4.out_im[13]$_DFF_P_
     - u_inv_fft.u_twiddle4.imag_sum_q[18]$_DFF_P_
     - u_inv_fft to u_inv_fft
     - 24.5
     - 391.1
     - 800.4
     - 333.9
     - 34.6
     - -27.0
     - -34.4
   * - func
     - hold FF
     - u_input.high_save_re[3]$_DFF_P_
     - u_input.port_data[26]$_DFF_P_
     - u_input to u_input
     - 9.8
     - 224.6
     - 32.7
     - 258.9
     - -25.3
     - 8.0
     - 5.9
   * - func
     - hold FF
     - u_phase.u_wiener.phi_2[1]$_DFF_P_
     - u_phase.g_phi_1[0].phase[1]$_DFF_P_
     - u_phase to u_phase
     - 9.8
     - 221.1
     - 31.2
     - 254.2
     - -25.8
     - 8.0
     - 6.0
   * - func
     - hold FF
     - u_phase.u_wiener.g_theta[4].value[3]$_DFF_P_
     - u_phase.u_wiener.g_theta[5].value[10]$_DFF_P_
     - u_phase to u_phase
     - 9.9
     - 224.2
     - 29.6
     - 258.0
     - -28.0
     - 8.0
     - 5.8
   * - func
     - hold FF
     - u_phase.u_wiener.g_theta[7].value[4]$_DFF_P_
     - u_phase.g_phi_1[1].phase[15]$_DFF_P_
     - u_phase to u_phase
     - 10.1
     - 219.9
     - 33.1
     - 257.3
     - -28.6
     - 8.0
     - 6.3
   * - func
     - hold FF
     - u_input.uw_im[16]$_DFF_P_
     - u_input.uw_re[18]$_DFF_P_
     - u_input to u_input
     - 10.1
     - 224.3
     - 29.1
     - 262.1
     - -31.2
     - 8.0
     - 4.4

The weight words and their check, stretch by stretch (``make LEVEL=fde_slice_par parity-paths``
on run 2's final database; SS and FF each in a session of its own, scan inputs left out)::

    stretch, SS setup                 slack ps  path
    table read to read register          574.0  u_store.u_wgt1.u_ram/rd_out[32] to u_store.weight_read[1].data[32]$_DFF_P_/D
    read register to check               250.9  u_store.weight_read[1].data[1]$_DFF_P_/QN to u_fdstage.wgt_error$_SDFF_PP0_/D
    check to decoder                     558.7  u_fdstage.wgt_error$_SDFF_PP0_/QN to u_config.g_error_stage[0].u_gate.u_icg/ENA
    decoder return to set state          645.4  u_config.g_error_stage[1].valid_q$_SDFF_PP0_/QN to u_config.set_valid[0]$_SDFFE_PP0P_/D
    check to scheduler                   558.8  u_fdstage.wgt_error$_SDFF_PP0_/QN to u_sched.g_error_stage[0].u_gate.u_icg/ENA
    scheduler return to table            440.8  u_sched.g_error_stage[1].second_q$_DFF_P_/QN to u_sched.entry_weight_error[1]$_DFFE_PP_/D
    decoder parity to weight stage       327.1  u_config.word_count[5]$_SDFF_PP0_/QN to u_config.g_weight_stage[0].data_q[33]$_DFF_P_/D
    weight stage to table write          505.6  u_config.g_weight_stage[1].set_q$_DFF_P_/QN to u_store.weight_access[0]$_SDFF_PP0_/D
    store write to table                 453.7  u_store.weight_wdata[3]$_DFF_P_/QN to u_store.u_wgt0.u_ram/wd_in[3]
    flag register to pin                 246.8  u_output.m_status_parity$_SDFF_PP0_/QN to m_status_parity
    stretch, FF hold                  slack ps  path
    table read to read register          151.8  u_store.u_wgt1.u_ram/rd_out[33] to u_store.weight_read[1].data[33]$_DFF_P_/D
    read register to check                83.9  u_store.weight_read[0].data[31]$_DFF_P_/QN to u_fdstage.wgt_error$_SDFF_PP0_/D
    check to decoder                      22.4  u_fdstage.check_set$_DFF_P_/QN to u_config.g_error_stage[0].set_q$_DFF_P_/D
    decoder return to set state           36.3  u_config.g_error_stage[1].set_q$_DFF_P_/QN to u_config.set_valid[1]$_SDFFE_PP0P_/D
    check to scheduler                    29.3  u_fdstage.check_pass_two$_DFF_P_/QN to u_sched.g_error_stage[0].second_q$_DFF_P_/D
    scheduler return to table             44.1  u_sched.g_error_stage[1].valid_q$_SDFF_PP0_/QN to u_sched.entry_weight_error[3]$_DFFE_PP_/D
    decoder parity to weight stage        23.9  u_config.active_set$_SDFFE_PP0P_/QN to u_config.g_weight_stage[0].set_q$_DFF_P_/D
    weight stage to table write           17.9  u_config.g_weight_stage[1].data_q[28]$_DFF_P_/QN to u_store.weight_write_data[28]$_DFF_P_/D
    store write to table                  21.3  u_store.weight_wdata[18]$_DFF_P_/QN to u_store.u_wgt1.u_ram/wd_in[18]
    flag register to pin                  66.4  u_output.m_status_parity$_SDFF_PP0_/QN to m_status_parity

The least hold, 17.9 ps, is the weight stage's data into the store's write register; the least
setup, 246.8 ps, is the flag's register to its pin against the 360 ps output budget.
