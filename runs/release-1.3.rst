Release 1.3: the 1.25 GHz grade
===============================

Release 1.3 adds ``fde_slice_1g25``, the 1.25 GHz speed grade of the slice,
as a second signed-off level beside release 1.2. Both build from the RTL in
``rtl/``. The grade is synthesized at 800 ps and laid out afresh in release
1.2's die and core. Release 1.2's layout is still release 1.1's, now rebuilt
from release 1.1's RTL (the patch in ``eco/``) instead of a committed
netlist, and its final DEF and the patched DEF are byte-identical to the
release 1.2 build. The plan and its derivations are in the grade's design
note (The 1.25 GHz grade); this record keeps what was run.

Measured causes
---------------

The first run took release 1.2's RTL through synthesis at 800 ps and
release 1.2's floorplan, placement and clock tree, with scan, clock gates,
OCV and uncertainty in. Its setup causes, from ``place/causes_*.rpt`` and
``cts/causes_cts_built.rpt`` of the measurement build (commit a1bbb40):

.. list-table::
   :header-rows: 1

   * - point in the flow
     - worst setup at SS
     - endpoints under 40 ps (failing)
     - SLVT
   * - synthesis, ideal clock
     - -73.5 ps
     - not classed
     - 10.6% of 48,431 cells
   * - global placement
     - +11.7 ps
     - 291 (0), all logic depth
     -
   * - placement after repair
     - +13.1 ps
     - 180 (0), all logic depth
     - 10.3% of 50,912 cells
   * - tree built, before repair
     - -87.3 ps
     - 810 (54)
     -
   * - tree after repair
     - +9.4 ps
     - none failing
     - 8.5% of 53,908 cells

At the built tree the classes were::

    class         near   failing  worst ps  stages  data ps  wire ps  skew ps  worst path
    ports            5         4     -87.3       6    464.0     48.6    381.0  u_phase.u_cordic.g_stage[2].x[0]$_DFF_P_/QN -> scan_out[14]
    memory           0         0         -
    clock          762        46     -25.5      19    761.2      6.2     21.7  u_phase.u_slicer.corr_ref_im[3]$_DFF_P_/QN -> u_phase.u_corr.product_im_im[15]$_DFF_P_/D
    wire             0         0         -
    logic           43         4     -25.2      24    764.9      6.0      9.5  u_fwd_fft.u_twiddle4.real_carry_q[0]$_DFF_P_/QN -> u_fwd_fft.u_twiddle4.out_re[12]$_DFF_P_/D

    unit              ports      memory       clock        wire       logic
    top              5 (4)           -           -           -           -
    u_fdstage            -           -     102 (4)           -       7 (0)
    u_fwd_fft            -           -    252 (6)           -      17 (4)
    u_inv_fft            -           -    249 (13)           -      11 (0)
    u_phase              -           -    159 (23)           -       8 (0)

    path group              worst ps  stages  data ps
    input to register          101.0       3    987.2
    register to output         -87.3       6    464.0
    memory to register         469.0       1    242.4
    register to memory         490.9       2    191.4
    register to register       -25.5      19    761.2

    scan: worst shift-mode setup slack 3038.2 ps against the test clock

The port class's skew column is the launch arrival alone, since a port has
no capture clock. Memory access, wire and scan were 469 ps or more from the
bar. The tree's repair recovered every class in one pass (+9.4 ps), and no
class called for RTL work, so the grade keeps release 1.2's RTL and
registers. The schedule slack per unit and the area of one added stage, which
no fix used, are in the design note.

The plan was read by a reader with no part in it, which gave H1 to H8 of the
design review, and G1 to G4 came with the job. The fixes are in the review
table.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - change and reason
     - result
   * - 1, measurement
     - release 1.2's flow on the grade's netlist, core fixed
     - flow's setup +8.8 ps and hold +6.8 ps on the routed wires; mean
       arrival 356.3 ps at SS and 240.2 ps at FF on the tree's estimate,
       14.8 and 9.5 ps early against release 1.2
   * - 2
     - one SLVT delay buffer after the first trunk buffer, to bring the mean
       arrival to release 1.2's
     - stopped at the tree: the buffer drove the 82 um trunk wire and added
       45 ps at SS and 22 ps at FF
   * - 3
     - the delay buffer at the pin, ahead of the trunk, driving only the
       trunk buffer's input
     - 368.7 and 248.4 ps estimated, 4.5 ps short of the target at SS; flow's
       setup +4.3 ps and hold +7.0 ps
   * - 4, commit a1bbb40
     - the last delay buffer's flavour (SLVT, LVT or RVT) chosen for the
       slow mean
     - one LVT buffer, 372.9 and 249.8 ps estimated. Sign-off on the
       development build passed every check but ``rebuilt`` (views not yet
       committed) and ``record`` (no record yet): setup +11.4 ps at SS, hold
       +7.8 ps at FF, extracted mean arrival 369.6 and 248.7 ps
   * - 5, commit 02c9b5b
     - after the review (H1), the arrival is steered in rounds that stop at
       the first that comes no nearer
     - the same choice (one LVT buffer, 372.9 ps estimated); flow's setup
       +5.9 ps and hold +8.1 ps

No attempt missed 800 ps at sign-off.

Utilization bound
-----------------

The grade's floorplan and utilization checks allow a start of at most 57%.
A scratch build of commit 02c9b5b stood in for it, with 40 by 12 spare groups
in place of 16 by 3 (4,536 more unused cells, 564 um2, about 2.6 points of the
core), at four threads:

.. list-table::
   :header-rows: 1

   * - stage
     - grade
     - at the bound
   * - utilization after placement
     - 56.1%
     - 58.6%
   * - setup after placement, ideal clock
     - +13.1 ps
     - +10.9 ps
   * - setup after the tree's repair
     - +9.4 ps
     - -42.8 ps
   * - setup at global route
     - +6.8 ps
     - -42.0 ps
   * - setup and hold on the routed wires (flow)
     - +5.9 and +8.1 ps
     - +0.7 and +7.6 ps
   * - utilization routed, DRC
     - 58.7%, none
     - 61.4%, none

It routed clean, and the global-route repair recovered what the tree's
repair left. It was not signed off, and the tree stage's miss at the bound
is not explained.

Define probe
------------

No source line tests ``FDE_1G25``, so a one-off probe in a scratch clone
(commit a1bbb40, not committed) inverted bit 0 of ``m_axis_tdata`` under the
define in ``fde_output``, to show which runs see it.

.. list-table::
   :header-rows: 1

   * - run
     - expected
     - result
   * - grade's design and bench (sign-off)
     - bench fails
     - 0 of 12 runs pass, each on bit 0 (``tdata expected 01e7af82 seen
       01e7af83``); the Verilator line carries ``-DFDE_1G25``
   * - ``fde_slice``'s design and bench
     - bench passes
     - 15 of 15; the define appears nowhere in its folder
   * - grade's coverage and mutants
     - fail
     - both stop at their run with no mutant on (``BENCH FAIL``); the define
       is on the coverage build and in the mutants' Yosys script
   * - synthesis of each level, and of the grade with ``RTL_DEFINES=``
     - bit 0 differs
     - only the driver of ``m_axis_tdata[0]`` differs (``OA331x1`` in the
       grade, ``OAI22x1`` in ``fde_slice`` and in the grade without the
       define)
   * - equivalence of the grade's netlist with the RTL, with the define
     - proof
     - EQUIVALENT (exit 0) in 18 s
   * - the same without the define
     - no proof
     - INCONCLUSIVE (exit 2) after 718 s, its diagnosis naming
       ``u_output.m_axis_tdata[0]``; not a proven difference
   * - own X check, RTL run
     - carries the define
     - the simulator's line carries ``+define+FDE_1G25``; the check looks
       for unknowns only, so it cannot show the inverted bit

The run without the define ended without a verdict, because the first
differing beat reaches the port only 2,192 edges after reset. A second probe
(commit 107666f, not committed either) set the idle value of the same bit to 1
under the define, so that the port differs from the first edge after reset.
The grade's synthesis of it was then proven equal to the RTL with the define
(EQUIVALENT, exit 0) and found different from the RTL without it in 93 s::

    diagnosis: suspect: u_output.m_axis_tdata[0]$_SDFF_PP1_ (DFFHQNx1_ASAP7_75t_L) net at its data,
      should be the complement of the golden's _4370_[0]; a change here can mend all
    Verdict: NOT-EQUIVALENT (exit 1)

Rebuilds of older releases
--------------------------

Release 1.2's layout was rebuilt at the head from committed files. The
``released`` stage synthesized the patched copy of the RTL to the same
netlist as release 1.1's (byte for byte, the tool's banner aside), the final
DEF matched release 1.1's sha256 (e6421cfe...), and the patched DEF matched
the release 1.2 build's (c705cc16...).

Older releases build from their own commits. Beside the specification's lock
as it stands for release 1.3, their lock checks list as missing only the files
locked after them::

    d055370 (1.2)  fail files: 1 of 38 locked files are missing or changed: signoff/fde_slice_1g25.limits.toml
    3a02c3e (1.1)  fail files: 5 of 38 locked files are missing or changed: signoff/fde_slice_1g25.limits.toml,
                   tests/cases/README.rst, tests/cases/reset_one_edge/expect.hex,
                   tests/cases/reset_one_edge/length.hex, tests/cases/reset_one_edge/stim.hex
    57d9a93 (1.0)  the same five files as 1.1

Release run
-----------

Release 1.3 is commit 93b046f. A clean checkout of it beside the
specification's lock, with an empty build folder, was built and signed off
with ``make signoff SIGNOFF_FLAGS=--record`` (both levels, 43 minutes), and
then each level's release run was made with its own output folder::

    make signoff SIGNOFF_FLAGS=--record
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  frozen       21 of 21 items passed, 188 s
    PASS  equiv        6 of 6 items passed, 202 s
    PASS  gatesim      24 of 24 items passed, 476 s
    PASS  rtl          7 of 7 items passed, 698 s
    SIGNOFF PASS fde_slice: 30 passed; not applicable: antenna, levels, faults, record
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  equiv        6 of 6 items passed, 158 s
    PASS  slack        36 of 36 items passed, 178 s
    PASS  gatesim      24 of 24 items passed, 446 s
    PASS  rtl          7 of 7 items passed, 731 s
    SIGNOFF PASS fde_slice_1g25: 29 passed; not applicable: frozen, antenna, levels, faults, record

    signoff run signoff/fde_slice.toml --release
    PASS  frozen       21 of 21 items passed, 238 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS fde_slice: 31 passed; not applicable: antenna, levels, faults

    signoff run signoff/fde_slice_1g25.toml --release
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS fde_slice_1g25: 30 passed; not applicable: frozen, antenna, levels, faults

Every own check of both levels passed in the same run, among them the
grade's::

    PASS clock_mean_arrival slow 370.5 ps against 371.1 ps, fast 249.5 ps against 249.7 ps, limit 5 ps either way
    PASS hold_cells 1440 hold-repair cells (limit 2500)
    PASS power_full_load 33.91 mW of standard cells (limit 36.8 mW)
    PASS dropin_abstract 0 lines of 2922 differ from views/fde_slice.lef
    PASS dropin_spares 504 spare cells against 504, 0 missing or of another master, 0 driving a net, each within 3.67 um of its place in the reference (limit 10 um)

The record of ``fde_slice`` came out unchanged and the grade's rows were
added to ``runs/signoff.csv``. The grade's final DEF was the same file in
this checkout, in an earlier clean checkout and in the development build
(sha256 0a31063e...). The earlier clean checkout, of the same commit, lost
its ``fde_slice`` sign-off to files that a stopped run had left in the
output folder (SIGNOFF ERROR), and was not used for the record.

The two grades
--------------

Release 1.2's figures are its record (development build of commit 1352580,
unchanged at the head); the grade's are from ``make signoff
SIGNOFF_FLAGS=--record`` on a clean checkout of commit 93b046f with an empty
build folder, and from the own checks of that run.

.. list-table::
   :header-rows: 1

   * - figure
     - ``fde_slice`` (1.2)
     - ``fde_slice_1g25``
   * - period at SS
     - 909 ps
     - 800 ps
   * - setup at SS and hold at FF, functional
     - +14.955 and +6.948 ps
     - +12.856 and +8.291 ps
   * - setup at SS and hold at FF, shift
     - +3,161.0 and +6.9 ps
     - +3,075.3 and +8.3 ps
   * - mean clock insertion at the registers, SS and FF
     - 371.1 and 249.7 ps
     - 370.5 and 249.5 ps
   * - local skew, both senses, worst (own); sign-off's clock skew
     - 23.7 ps; 20.9 ps
     - 20.1 ps; 18.3 ps
   * - clock slew at TT
     - 50.0 ps
     - 44.2 ps
   * - synthesized cells, placed cells
     - 46,373; 53,169
     - 48,422; 54,278
   * - hold-repair cells
     - 1,994
     - 1,440
   * - utilization, start and final
     - 54.00%, 58.16%
     - 54.58%, 58.68%
   * - SLVT share
     - 7.6%
     - 8.1%
   * - standard-cell power at TT: full load, idle, half load
     - 29.41 mW, 10.5%, 57.1%
     - 33.91 mW, 10.6%, 57.1%
   * - power for the drop analysis, IR drop VDD and VSS
     - 63.5 mW; 1.96% and 2.22%
     - 72.4 mW; 2.27% and 2.01%
   * - wire length, vias
     - 289,256 um; 477,651
     - 293,028 um; 488,413

The grade's full-load power is 15.3% above release 1.2's for 13.6% more
clock edges, so its energy per block is 1.5% above release 1.2's, within the
10% that the 36.8 mW limit allows. The grade's layout needed 554 fewer
hold-repair cells; the causes of that difference were not analysed.

Worst paths
-----------

The five worst setup paths at SS and hold paths at FF of each mode at 800 ps,
from the grade's record run (``flow/paths_table.py`` on its timing folder).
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
     - u_inv_fft.u_rank5.out_re[1]$_DFF_P_
     - u_inv_fft.u_rank6.out_re[12]$_DFF_P_
     - u_inv_fft to u_inv_fft
     - 12.9
     - 397.9
     - 711.6
     - 335.2
     - 40.7
     - -27.0
     - -26.6
   * - func
     - setup SS
     - u_fdstage.coef_center[9]$_DFF_P_
     - u_fdstage.u_taps.part_high[0][3][13]$_DFF_P_
     - u_fdstage to u_fdstage
     - 14.9
     - 394.8
     - 706.3
     - 336.8
     - 34.6
     - -27.0
     - -28.5
   * - func
     - setup SS
     - u_phase.u_cordic.y_input[9]$_DFF_P_
     - u_phase.u_cordic.g_stage[0].x[25]$_DFF_P_
     - u_phase to u_phase
     - 15.3
     - 394.1
     - 714.6
     - 332.9
     - 41.1
     - -27.0
     - -23.0
   * - func
     - setup SS
     - u_inv_fft.u_rank2.out_im[2]$_DFF_P_
     - u_inv_fft.u_twiddle2.real_sum_q[10]$_DFF_P_
     - u_inv_fft to u_inv_fft
     - 15.7
     - 398.5
     - 703.0
     - 336.6
     - 29.0
     - -27.0
     - -21.5
   * - func
     - setup SS
     - u_fdstage.sample_center[15]$_DFF_P_
     - u_fdstage.u_taps.part_high[0][1][12]$_DFF_P_
     - u_fdstage to u_fdstage
     - 15.7
     - 398.8
     - 710.3
     - 334.2
     - 44.4
     - -27.0
     - -26.7
   * - func
     - hold FF
     - u_phase.u_cordic.g_stage[1].g_control.valid$_SDFF_PP0_
     - u_phase.u_cordic.g_stage[0].g_control.valid$_SDFF_PP0_
     - u_phase to u_phase
     - 8.3
     - 222.7
     - 31.0
     - 260.3
     - -29.5
     - 8.0
     - 6.5
   * - func
     - hold FF
     - u_inv_fft.u_rank2.g_regfile.u_delay.g_word[39].word[3]$_DFF_P_
     - u_inv_fft.u_rank2.g_regfile.u_delay.g_word[38].word[3]$_DFF_P_
     - u_inv_fft to u_inv_fft
     - 8.4
     - 229.1
     - 29.7
     - 266.7
     - -31.1
     - 8.0
     - 6.8
   * - func
     - hold FF
     - u_fwd_fft.u_rank2.g_regfile.u_delay.g_word[13].word[3]$_DFF_P_
     - u_fwd_fft.u_rank2.g_regfile.u_delay.g_word[12].word[3]$_DFF_P_
     - u_fwd_fft to u_fwd_fft
     - 8.5
     - 226.0
     - 31.4
     - 264.9
     - -30.5
     - 8.0
     - 6.5
   * - func
     - hold FF
     - u_inv_fft.u_rank2.g_regfile.u_delay.g_word[27].word[3]$_DFF_P_
     - u_inv_fft.u_rank2.g_regfile.u_delay.g_word[28].word[3]$_DFF_P_
     - u_inv_fft to u_inv_fft
     - 8.6
     - 226.3
     - 29.1
     - 263.3
     - -30.3
     - 8.0
     - 5.7
   * - func
     - hold FF
     - u_inv_fft.u_rank3.g_regfile.u_delay.g_word[26].word[21]$_DFF_P_
     - u_inv_fft.u_rank3.g_regfile.u_delay.g_word[24].word[21]$_DFF_P_
     - u_inv_fft to u_inv_fft
     - 8.9
     - 222.6
     - 29.9
     - 259.7
     - -30.3
     - 8.0
     - 6.1
   * - shift
     - setup SS
     - scan_en
     - u_inv_fft.g_segment[1].u_gate.u_icg
     - port to u_inv_fft
     - 3075.3
     - 1407.1
     - 587.7
     - 190.0
     - 0.0
     - -27.0
     - -92.9
   * - shift
     - setup SS
     - scan_en
     - u_output.u_write_gate.u_icg
     - port to u_output
     - 3111.5
     - 1407.1
     - 606.5
     - 253.1
     - 0.0
     - -27.0
     - -100.9
   * - shift
     - setup SS
     - scan_en
     - u_inv_fft.g_segment[3].u_gate.u_icg
     - port to u_inv_fft
     - 3119.2
     - 1407.1
     - 566.2
     - 210.2
     - 0.0
     - -27.0
     - -90.7
   * - shift
     - setup SS
     - scan_en
     - u_output.g_channel[1].u_channel_gate.u_icg
     - port to u_output
     - 3125.6
     - 1407.1
     - 605.9
     - 265.5
     - 0.0
     - -27.0
     - -100.0
   * - shift
     - setup SS
     - scan_en
     - u_output.g_channel[0].u_channel_gate.u_icg
     - port to u_output
     - 3126.3
     - 1407.1
     - 605.5
     - 266.4
     - 0.0
     - -27.0
     - -100.5
   * - shift
     - hold FF
     - u_phase.u_cordic.g_stage[1].g_control.valid$_SDFF_PP0_
     - u_phase.u_cordic.g_stage[0].g_control.valid$_SDFF_PP0_
     - u_phase to u_phase
     - 8.3
     - 222.7
     - 31.0
     - 260.3
     - -29.5
     - 8.0
     - 6.5
   * - shift
     - hold FF
     - u_inv_fft.u_rank2.g_regfile.u_delay.g_word[39].word[3]$_DFF_P_
     - u_inv_fft.u_rank2.g_regfile.u_delay.g_word[38].word[3]$_DFF_P_
     - u_inv_fft to u_inv_fft
     - 8.4
     - 229.1
     - 29.7
     - 266.7
     - -31.1
     - 8.0
     - 6.8
   * - shift
     - hold FF
     - u_fwd_fft.u_rank2.g_regfile.u_delay.g_word[13].word[3]$_DFF_P_
     - u_fwd_fft.u_rank2.g_regfile.u_delay.g_word[12].word[3]$_DFF_P_
     - u_fwd_fft to u_fwd_fft
     - 8.5
     - 226.0
     - 31.4
     - 264.9
     - -30.5
     - 8.0
     - 6.5
   * - shift
     - hold FF
     - u_inv_fft.u_rank2.g_regfile.u_delay.g_word[27].word[3]$_DFF_P_
     - u_inv_fft.u_rank2.g_regfile.u_delay.g_word[28].word[3]$_DFF_P_
     - u_inv_fft to u_inv_fft
     - 8.6
     - 226.3
     - 29.1
     - 263.3
     - -30.3
     - 8.0
     - 5.7
   * - shift
     - hold FF
     - u_inv_fft.u_rank3.g_regfile.u_delay.g_word[26].word[21]$_DFF_P_
     - u_inv_fft.u_rank3.g_regfile.u_delay.g_word[24].word[21]$_DFF_P_
     - u_inv_fft to u_inv_fft
     - 8.9
     - 222.6
     - 29.9
     - 259.7
     - -30.3
     - 8.0
     - 6.1
