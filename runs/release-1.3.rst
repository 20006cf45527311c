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

The run without the define ended without a verdict, so equivalence is shown
to read the define only by the proof with it: the probed netlist matched the
reference only because the reference carried the inversion.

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
