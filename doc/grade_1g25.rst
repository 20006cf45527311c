The 1.25 GHz grade
==================

``fde_slice_1g25`` is the speed grade of the equalizer slice for the modem's
2.5 GS/s converters. It runs at 800 ps at SS (0.63 V, 100 C, with OCV), and it
must drop into the top where release 1.2 stands: the same module and ports,
die, core, pins, supply pins, memories and mean clock arrival, and the same
values on the same port edges. The top chooses a grade by the views that it
reads. Both grades build from the same RTL, with the same flow, in
``build/fde_slice`` and ``build/fde_slice_1g25`` (``make LEVEL=...``).

Measured causes
---------------

Before any change we ran the RTL of release 1.2 through synthesis at 800 ps
and placement on release 1.2's floorplan, with scan flops, clock gates, OCV
and the uncertainty in, and then built the clock tree. The setup causes
report (``flow/report_causes.tcl``) sorts every functional endpoint within 5%
of the period (40 ps) into one class: ports, memory access, clock (the clock
takes more than 15 ps from the path after the common-path credit), wire
(wires take more than a quarter of the data delay) and logic depth.

.. list-table::
   :header-rows: 1

   * - point in the flow
     - worst setup at SS
     - endpoints under 40 ps (failing)
     - cells
     - SLVT
   * - synthesis, ideal clock, fan-out wires
     - -73.5 ps
     - not classed
     - 48,431
     - 10.6%
   * - global placement, ideal clock
     - +11.7 ps
     - 291 (0), all logic
     - not counted
     - not counted
   * - placement after repair, ideal clock
     - +13.1 ps
     - 180 (0), all logic
     - 50,912
     - 10.3%
   * - clock tree built, before repair
     - -87.3 ps
     - 810 (54)
     - not counted
     - not counted
   * - clock tree after repair
     - +9.4 ps
     - none failing
     - 53,908
     - 8.5%

At the built tree, before its repair, the classes were:

.. list-table::
   :header-rows: 1

   * - class
     - under 40 ps
     - failing
     - worst
     - stages
     - worst path
   * - ports
     - 5
     - 4
     - -87.3 ps
     - 6
     - a ``u_phase`` CORDIC flop to ``scan_out[14]``, whose functional budget
       is the outputs' 360 ps (48.6 ps of wire)
   * - memory access
     - 0
     - 0
     - +469.0 ps (worst memory read), +490.9 ps (worst write)
     - 1 and 2
     - ``u_store.u_wgt1`` read and write
   * - clock
     - 762
     - 46
     - -25.5 ps
     - 19
     - ``u_phase.u_slicer`` to ``u_phase.u_corr`` products, 21.7 ps of skew
   * - wire
     - 0
     - 0
     - no endpoint of this class
     -
     - no path gives its wires more than a quarter of its delay
   * - logic depth
     - 43
     - 4
     - -25.2 ps
     - 24
     - the forward transform's twiddle adder (``u_twiddle4``)
   * - scan (shift mode, 5 ns)
     - 0
     - 0
     - +3,038 ps
     -
     -

By unit, the failing endpoints at the built tree were 23 in ``u_phase``, 13 in
``u_inv_fft``, 10 in ``u_fwd_fft``, 4 in ``u_fdstage`` and 4 scan outputs. The
same RTL synthesized at 909 ps had 46,382 cells and 6.6% SLVT; at 800 ps
synthesis mapped the deep adder trees of the transforms, the taps and the
phase estimator to faster cells, for 170 um2 (1.6%) more cell area. The
reports are ``synth/results.rpt``, ``place/causes_*.rpt`` and
``cts/causes_cts_built.rpt`` of the measurement build.

Schedule slack
--------------

An added pipeline stage must not move a port edge. The stream has two
stretches of spare time. The spectrum buffers hold 18 cycles (the last
spectrum write is at t0 + 561 and pass 1 reads that bin first at t0 + 580),
and the output buffers hold 45 (the last pass-2 write at t0 + 1887, the first
read at t0 + 1933). Every unit on one side shares one of them, and moving the
pass-command edge in ``u_sched`` trades one against the other. Each figure
was found by simulation of a copy of the RTL with N added cycles, which passed
every bench case at N and failed at N + 1.

.. list-table::
   :header-rows: 1

   * - unit
     - where a stage could go
     - slack (cycles)
     - what absorbs it
     - bus (bits)
     - area of one stage (um2)
   * - ``u_reset``
     - reset trunk or branches
     - 0
     - nothing: the interface fixes the reset at edge e + 3
     - 1 to 9
     - 0.4 to 3.3
   * - ``u_input``
     - window stream
     - 18, shared
     - the spectrum buffers
     - 30
     - 10.9
   * - ``u_fwd_fft``, ``u_inv_fft``
     - a third W256 stage
     - 18 and 45, shared
     - the buffers; the module is common to both transforms
     - 28
     - 10.2
   * - ``u_store``
     - write or read side
     - 18 or 45, shared
     - on the read side ``u_fdstage`` waits one more cycle for data
     - 41 and 28
     - 14.9 and 10.2
   * - ``u_fdstage``
     - its output
     - 45, shared
     - the output buffers
     - 30
     - 10.9
   * - ``u_phase``
     - slicer to output buffers; phase estimator
     - 45, shared; 156
     - the output buffers; nothing (at 157 the CORDIC's two users collide)
     - 42 and 40
     - 15.3 and 14.6
   * - ``u_output``
     - readout
     - 45, shared
     - ``OUTPUT_LEAD`` one larger, so that reading starts a cycle earlier
     - 36
     - 13.1
   * - ``u_output``
     - status pulses
     - 0
     - nothing: the pulses are fixed six edges after a decision
     - 2
     - 0.7
   * - ``u_config``
     - weights; other words
     - 596; 307
     - nothing
     - 42 and 38
     - 15.3 and 13.9

Areas count scan flops only (0.3645 um2 each), without clock gates or
buffers.

Plan
----

No class calls for RTL work. The deepest logic paths met 800 ps after
placement with 13.1 ps to spare, and after the tree's repair every class met
with 9.4 ps. The paths that failed at the built tree were recovered by the
repair's sizing, threshold and buffering in one pass. A pipeline stage would
cost area and a schedule change for paths that already close, so the grade
keeps release 1.2's RTL and registers exactly. The define ``FDE_1G25`` is
set in the grade's design description and reaches synthesis, the
equivalence reference, sign-off's simulations, coverage and mutants, and the
own X check, but no source line tests it, because no difference was called
for.

The physical work follows the classes:

- Logic depth and clock: synthesis targets 800 ps, which raises SLVT from
  6.6% to 10.6% of the synthesized cells, and the placement and post-tree
  repairs size and swap threshold where paths fall short. The tree and its
  balancing are release 1.2's (25 ps skew target, SLVT below the taps).
- Ports: repair buffers the scan outputs' last stage after the tree, as it
  does at 909 ps.
- Memory access, wire and scan have 469 ps or more to spare and need nothing.
- Mean arrival: at 800 ps the grade's tree came out 14.8 ps early at SS
  (356.3 against 371.1 ps) and 9.5 ps early at FF. A top balanced to release
  1.2 would then see every port register earlier than its budgets assume, so
  delay buffers at the clock pin, ahead of the trunk, shift every sink alike
  (``CTS_MEAN_ARRIVAL``, 373.2 ps on the tree's estimate, which read 2.1 ps
  over the extracted mean on release 1.2). Each round adds one buffer and
  keeps the flavour (SLVT, LVT or RVT) that brings the slow mean nearest the
  target, and the rounds stop at the first that comes no nearer. One SLVT
  buffer added 12.4 ps at SS and 8.2 ps at FF, and as LVT it gave 372.9 and
  249.8 ps. A tree that comes out late cannot be corrected this way, and the
  own figures check then fails the layout.
- Floorplan: release 1.2's die, core, macro places, pin places and grid,
  unchanged. The floorplan script takes the core size instead of deriving it
  from 54% utilization.

Utilization bound
-----------------

The core is 330.048 by 66.420 um (21,921.8 um2). The grade starts at 54.58%
(11,964 um2 of cells with scan flops and macros) against release 1.2's
54.0%. The floorplan and utilization checks hold the grade's start to at
most 57%.

The bound follows from the placer's density. The memories with their 2 um
halos take about 4,690 um2, which leaves about 17,230 um2 for standard
cells. Both layouts grew by 3.9 points from their start to the repaired tree
(release 1.2 to 57.9%, the grade to 58.5%), and both then routed with no
overflow at a placement density of 0.66. The grade's cells then fill 9,815
um2 of the free area, 57%. At a 57% start the same growth gives about 10,330
um2 of cells, 60% of the free area, which keeps six points under the
placement density.

A scratch build stood in for a 57% start: 40 by 12 spare groups instead of
16 by 3 added 4,536 unused cells (564 um2, 2.6 points, so a start of about
57.2%). It placed at 58.6%, routed with no DRC violation at 61.4%, and met
setup on the routed wires with +0.7 ps and hold with +7.6 ps in the flow's
own timing, after a tree stage at -42.8 ps that the global-route repair
recovered. It ran at four threads and was not signed off.

Area budget
-----------

.. list-table::
   :header-rows: 1

   * - item
     - area
   * - utilization bound at the floorplan (57% of 21,921.8 um2)
     - 12,495 um2
   * - grade at the floorplan
     - 11,964 um2 (531 um2 left)
   * - added registers
     - none (0 um2)
   * - cells resized or swapped by synthesis at 800 ps
     - +170 um2 over release 1.2's synthesis
   * - placement repair (grade against release 1.2)
     - 12,288.8 against 12,157.7 um2 of cells and macros (+131 um2)
   * - tree and its repair (grade against release 1.2)
     - 12,834.8 against 12,693.0 um2 (+142 um2), one root delay buffer
       included

Drop-in
-------

.. list-table::
   :header-rows: 1

   * - property
     - held by
   * - module name and ports
     - the same RTL top; equivalence of the grade's netlist with the RTL
   * - die, core, rows
     - ``CORE_SIZE``; the floorplan check and sign-off's die-area goal
       (23,653 to 23,654 um2)
   * - abstract (size, pins and their order, M7 supply pins, obstructions)
     - own drop-in check: the grade's LEF against release 1.2's committed one
   * - pins in the DEF, memory places, spare groups
     - own drop-in check against release 1.1's final DEF (spares of the same
       names and masters, none used, each within 10 um of its place)
   * - mean clock arrival within 5 ps of 371.1 ps (SS) and 249.7 ps (FF)
     - the own figures check on the grade's final layout
   * - same values on the same port edges
     - the locked bench on the grade's RTL, synthesis and final netlists
   * - local skew, clock slew, port-register offsets, SLVT share
     - own figures check and sign-off's clocks, as for ``fde_slice``
   * - idle and half-load ratios, full-load power at most 36.8 mW
     - own power check at 800 ps
   * - at most 2,500 hold-repair cells
     - own figures check
   * - one reset edge
     - own reset clocking check on the grade's netlists

Outcome
-------

The plan was built as written, with no RTL change. At commit 93b046f, built
from a clean checkout, the grade gave SIGNOFF PASS with setup +12.9 ps at SS
and hold +8.3 ps at FF, and its mean arrival came to 370.5 ps at SS and
249.5 ps at FF. The record of the release keeps the attempts and the figures
of both grades.

Targets and results
-------------------

Figures are from ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout
of commit 93b046f with an empty build folder, and from the project's own
checks on that layout (``runs/release-1.3.rst``, Release run).

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured
     - source
   * - clock at SS, 0.63 V, 100 C, 5% OCV
     - 800 ps
     - setup slack +12.9 ps (SS), hold +8.3 ps (FF), both modes
     - sign-off slack
   * - sustained rate, latency
     - one block per 512 cycles, 1,700 cycles
     - 512, 1,649, as release 1.2 on every port edge
     - bench, all twelve runs on RTL, synthesis and final netlists
   * - mean clock arrival at the registers
     - within 5 ps of 371.1 ps (SS) and 249.7 ps (FF)
     - 370.5 and 249.5 ps
     - own figures
   * - abstract, pins, memories, spare groups
     - release 1.2's
     - the same LEF byte for byte; pins and memories unchanged; 504 spares in
       the same groups, all free
     - own drop-in check
   * - full-load standard-cell power, TT
     - 36.8 mW
     - 33.91 mW
     - own power check
   * - idle and half-load power
     - 15% and 62% of full load
     - 10.6% and 57.1%
     - own power check
   * - static IR drop per rail
     - 3%
     - 2.27% VDD, 2.01% VSS (estimate)
     - sign-off ir
   * - SLVT share
     - 35% of cells
     - 8.1%
     - own figures
   * - starting utilization
     - at most 57% (routability)
     - 54.58%
     - own utilization check
   * - outline
     - 23,653 to 23,654 um2
     - 23,653 um2
     - sign-off goals
   * - hold-repair cells
     - 2,500
     - 1,440
     - own figures
   * - local clock skew, both senses
     - 30 ps
     - 20.1 ps
     - own figures
   * - port registers from the mean clock arrival
     - 30 ps
     - 5.6 ps
     - own figures
   * - scan
     - 16 chains at 200 MHz
     - 16 chains, all shift
     - own scan check
   * - reset
     - one edge from any power-up state
     - all 568 registers that the reset clears are clocked on its first edge
     - own reset clocking check
   * - DRC and LVS
     - clean
     - clean
     - sign-off drc, lvs

The grade against release 1.2
-----------------------------

Release 1.2's figures are its record (development build of commit 1352580),
the grade's those of the table above (``runs/release-1.3.rst``, The two
grades).

.. list-table::
   :header-rows: 1

   * - figure
     - ``fde_slice`` (1.2)
     - ``fde_slice_1g25``
   * - setup at SS, hold at FF
     - +15.0, +6.9 ps
     - +12.9, +8.3 ps
   * - mean clock insertion at SS and FF
     - 371.1, 249.7 ps
     - 370.5, 249.5 ps
   * - local skew, worst
     - 23.7 ps
     - 20.1 ps
   * - placed cells, hold-repair cells
     - 53,169, 1,994
     - 54,278, 1,440
   * - utilization, start and final
     - 54.00%, 58.16%
     - 54.58%, 58.68%
   * - SLVT share
     - 7.6%
     - 8.1%
   * - full-load power, idle and half-load ratios
     - 29.41 mW, 10.5%, 57.1%
     - 33.91 mW, 10.6%, 57.1%
   * - IR drop, worst rail
     - 2.22%
     - 2.27%
   * - wire length
     - 289,256 um
     - 293,028 um

Final layout
------------

.. image:: placement_1g25.png
   :alt: Final layout of fde_slice_1g25, cells coloured by unit

The grade's final layout, drawn by ``flow/picture.py`` (``make
LEVEL=fde_slice_1g25 picture``) from the final DEF of the development build
of commit 02c9b5b (``runs/release-1.3.rst``, attempt 5), which the release
build reproduced. The cells are coloured by unit as in release 1.2's picture
(integration notes, Outline), and the memories, pins and supply pins are in
release 1.2's places.

Open items
----------

- The define ``FDE_1G25`` selects no RTL line, because no path called for an
  RTL change. Probes in scratch copies showed it reaching synthesis, the
  bench, coverage, mutants, equivalence (a probed netlist proven equal with
  the define and different without it) and the own X check
  (``runs/release-1.3.rst``). No committed run shows it.
- The 57% bound on the starting utilization is derived, and one scratch
  build that stood in for it (extra spare groups) routed clean with +0.7 ps
  of setup in the flow's timing. It was not signed off.
- The root delay buffers bring the slow corner's mean arrival to its target,
  and the fast one follows (it lands 0.2 ps under release 1.2's). A tree that
  comes out late cannot be corrected by them, and the own figures check
  would then fail the layout.
- The grade's test patterns are its own. Its scan chains are stitched on its
  own placement and differ from release 1.2's.
- Setup slack at SS is +12.9 ps, against +15.0 ps in release 1.2 at 909 ps.
