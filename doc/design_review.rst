Design review
=============

The plan was reviewed before design work by readers who had no part in it and
were given only the requirements and the plan. Each worked concrete cases
through it and reported only faults that it could show. A second reading of
the plan and the requirements later added S1 to S3. The changed clock plan
(SLVT tree below the taps, trims at both corners, the trim after routing)
and the timed scan enable of the test mode were read the same way before the
layout was built from them, which added C1 to C7. For release 1.1 the changed
clock and scan plan (shorter SLVT trunk, chains stitched by clock group,
spare cells, measured hold margins, skew in both senses) was read once more by
a reader who had no part in it, from the plan, the flow scripts and the
tables of the causes record, which added C8 to C18. That reader ran nothing.
For release 1.2 the plan of the metal-only change was read by another reader
with no part in it, from the plan, the RTL change, the stage's script, the
sign-off configuration, the run records and the built layout files, which it
compared read-only. That added E1 to E11. The plan of the 1.25 GHz grade
was read for faults before it was filed, which added G1 to G4, and then by a
reader with no part in it, from the plan, the configurations, the flow and
check scripts and the measurement build's reports, which added H1 to H8. The
plan of the 2:1 derivative was read for faults before it was filed, which
added D1 to D5, and its floorplan plan, settings and scripts were then read,
with the built databases of both floorplans, by a reader with no part in
them, before detailed routing, which added D6 to D10. The plan of the parity
derivative was read for faults before it was filed, which added P1 to P3 and
the smaller points P4 to P8, and its specification and RTL change were then
read before layout by a reader with no part in them, who also simulated
directed cases and mutants of the change, which added Q1 to Q4. The plan of
the functional ECO with a second unique word was read for faults before it
was filed, which added U1 to U5, and its specification, RTL patch, model and
inserted logic were then read before the layout was signed off by a reader
with no part in them, who also simulated the RTL and the ECO netlist, which
added V1 to V6. The table keeps each failing case, its severity, the fix and
the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Pass 2 writes ``OUT`` bit-reversed until about t0 + 1893, and the plan
       read symbol 0 from t0 + 1865, so the single-port macro was asked to
       read and write in one cycle on 18 cycles.
     - high
     - Reading starts after the last data write. The first output beat is
       at t0 + 1936 (latency 1,649).
     - ``workload`` run (latency figure, bit-exact output); assertion that no
       single-port macro is read and written in one cycle.
   * - R2
     - Constant carrier phase of 30 degrees, no phase noise. Pass 1 removes
       it, the segment phases are about zero, and pass 2, which reads the raw
       spectrum again, used c0 = 1, so every symbol was 30 degrees off.
     - high
     - Each block keeps its unique-word phase and pass 2 uses
       c0 = rot(-(phi_1 + M)).
     - ``phase_offset`` run, whose decisions must equal the sent symbols.
   * - R3
     - At full load the input is free for 224 beats, and a packet with one
       weight a word needs 272, so every packet was cut by the next block.
     - high
     - Packets of 209 beats with weights packed four to three words, kept
       packed in ``WGT`` and unpacked on read.
     - ``config_change`` run: a change of every part between two blocks at
       full load, and a 225-beat packet that is rejected.
   * - R4
     - The plan held a block's set through its passes (to t0 + 1599) while
       pass 2 is sliced until about t0 + 1893. A packet at t0 + 1824 changed
       the constellation under the block's last symbols.
     - medium
     - A block holds its set through t0 + 1935. The least packet spacing at
       full load is four slots.
     - ``config_change`` run: packets at the least spacing (taken) and one
       slot closer (rejected).
   * - R5
     - Held side-tap operands added block n-1's last products into every bin
       of block n+1's pass 1, and after reset made the first block unknown.
     - medium
     - The side-tap operands are forced to zero in pass 1 and in idle cycles.
     - ``side_taps`` run; four-state reset simulation. The build has one
       tap, so the side-tap multipliers are not built and the isolation is
       exercised only by the unit tests of the two- and three-tap builds.
   * - R6
     - A block at 20 mV passes 3% of 0.7 V, and the drop in the top's M8 and
       M9 adds to it.
     - medium
     - No change of the limit. The 3% is the block's own share, measured
       from the crossings of its M7 straps with the top's M8 straps. The
       integration notes state the split.
     - Sign-off ir check with sources at those crossings.
   * - R7
     - The plan's 760 ps of logic left 77 ps for the scan flop's overhead and
       nothing for skew or clock OCV.
     - medium
     - About 680 ps of logic between tap regions and 700 ps within one.
     - Placed timing at SS with scan flops, clock gates, OCV and uncertainty,
       then sign-off slack.
   * - R8
     - About 1,000 flops (8.5%) stayed clocked in idle, against 3% budgeted.
     - medium
     - Gates for every macro's channel registers, the reorder and output
       registers, and the input correlator and framing. About 150 flops stay
       clocked.
     - Idle and half-load power ratio on the routed netlist.
   * - R9
     - Buses were routed "on M4 to M6 across the macros", but macros block M1
       to M4 and M5 carries their grid. Trunk taps fell inside the ``SPEC``
       and ``WGT`` footprint.
     - medium
     - Buses on M2 and M4 beside the macros or on M6 over them. Trunk
       buffers and taps in the band that no macro covers.
     - Floorplan check in CI; clock-tree skew and latency report.
   * - S1
     - QPSK on a flat channel H = j with the MMSE weight about -j. The
       unique-word phase of the raw input is 90 degrees, so pass 1 applied
       -j twice and pass 2 stayed about 79 degrees off. Bit-exact tests could
       not see it, because the model follows the same equations.
     - high
     - The constellation word carries phi_ref, the unique-word phase that
       the channel alone gives, and the taps use phi_uw - phi_ref.
     - ``phase_offset`` run with H = j, whose decisions must equal the sent
       symbols.
   * - S2
     - A block restarted at beat 100 with no gap was counted on as if its
       beats were the old block's, and a packet start inside a block fell
       under no rule.
     - medium
     - Either TUSER bit at any edge from t0 + 1 to t0 + 287 discards the
       open block (interface description, Block starts). The new start is
       then judged on its own, and one edge gives one status pulse.
     - ``discards`` run: a block cut by a block start and by a packet start.
   * - S3
     - "In flight" had no end, so a start during output readout could
       re-anchor the slot timer under a block still being read out.
     - medium
     - A block is in flight from its first beat to its last output beat
       (t0 + 2159), unless discarded.
     - ``discards`` run: off-grid starts at t0 + 2159 (discarded) and
       t0 + 2160 (taken).
   * - C1
     - Power-up reset with no traffic: registers with a reset behind a closed
       clock gate get no edge, so their reset never acts. The plan did not
       say how the gates open in reset.
     - high
     - No design change. A four-state simulation from unknown state found
       all 568 reset bits reset after two reset edges. 232 are on the
       ungated clock, 304 are the transforms' control behind gates whose
       enable the reset sets, and 32 are the output data behind a gate that
       the early reset opens. A reset of one edge after power-up can leave
       the transforms' delay pointers unaligned, so the interface
       description now asks for ``rst_n`` low on at least two edges.
     - ``reset`` run (resets of 1, 4 and 10 edges in traffic), the four-state
       reset check on the RTL and both netlists.
   * - C2
     - A flavour step after routing that slows a capture clock by up to
       8 ps at FF breaks hold on a scan hop repaired to +3 ps, and the plan
       said nothing is routed again.
     - medium
     - The ECO stage repairs setup and hold on the extracted wires of the
       trimmed tree and routes the hold buffers it adds. The plan says so.
     - Sign-off slack at every corner in both modes.
   * - C3
     - Scan flops replace plain ones after the floorplan, so an outline sized
       on the netlist of that time starts near 59%, not 54%.
     - medium
     - No change. The floorplan already counts every flop at the area of its
       scan twin. The plan now says so.
     - Utilization check in CI and the own ``start_utilization`` figure
       (54.00%).
   * - C4
     - The leaf trim aims at the median, and an untrimmed SLVT leaf cannot
       come earlier, so late leaves keep their spread.
     - low
     - Kept. Aims at the 75th and 90th percentiles were built and left the
       routed skew at 30.4 and 31.8 ps after the trim, against 27.4 ps with
       the median. The late leaves are mended by the trim after routing.
     - Run record of the clock skew work.
   * - C5
     - At FF, the hold corner, local skew taken in the setup sense can read
       less than in the hold sense (early launch against late capture).
     - low
     - The measure stays as specified, a balance target. Hold at FF is
       signed off by sign-off's slack with derates. On the trial layout the
       hold-sense skew read 30.2 ps at SS and 28.6 ps at FF.
     - Sign-off hold slack; run record of the clock skew work.
   * - C6
     - Within a tap region 700 ps of logic leaves room for only 5 ps of clock
       OCV, while two gated registers that split at the tap have about
       87 ps of clock each below the split, or 8.7 ps of OCV.
     - low
     - About 690 ps within a tap region.
     - Sign-off setup slack with 5% derates.
   * - C7
     - With ``ICI_TAPS`` = 1 no side-tap multiplier is built, yet the plan
       still forced side-tap operands to zero.
     - low
     - The operand isolation of the side taps applies to ``ICI_TAPS`` of 2
       or 3 only. The RTL builds the side taps only then.
     - Synthesized unit report.

   * - C8
     - The chain re-stitch walked back from each ``scan_out`` pin through any
       buffer, so a repair buffer on the last flop's output that also drove
       functional loads would have moved those loads to the new last flop.
     - high
     - Fixed before the reading arrived: the first routed trial failed the
       own power simulation (no output beats) for exactly this reason. The
       walk now passes only buffers that drive nothing else.
     - Sign-off ``equiv`` and ``gatesim`` on the final netlist; own power
       runs, which compare every output beat.
   * - C9
     - Twelve spare groups fell in the east unit region, which keeps other
       cells out, and several on memories.
     - high
     - Fixed. A group in a region joins it, and a grid point on a memory
       moves across the strip to free rows. The groups' places are listed in
       the integration notes.
     - ``spares.rpt`` of the final stage.
   * - C10
     - An ECO hold margin of 4.5 ps sat 0.25 ps above one maximum from one
       layout, and the counts quoted were from the clock-tree stage.
     - high
     - The margin was set to 5.0 ps, above the worst of two layouts (4.65 ps
       on the first 1.1 layout). A later 1.1 layout then read 5.03 ps at one
       endpoint, so the margin is now 5.5 ps. Before routing the margin stays
       0 ps, since the ECO repairs the spread on extracted wires. All
       figures of the release are final counts.
     - Causes tables of both layouts; release record.
   * - C11
     - The extra flops of the 16-way cut go to chains 0 to 2, so chain
       lengths, inversion and order all change, and the hand-off carried
       none of them.
     - medium
     - The integration notes list each chain's length and inversion, and the
       views folder carries the chain report and the full scan order.
     - Own ``scan_shift`` check, which shifts every chain by its length.
   * - C12
     - "Crosses one tap boundary at most" is false, since two light taps
       hold fewer flops than one chain.
     - medium
     - Reworded. Taps of equal register count were not tried in this
       release.
     - Causes tables (taps visited per chain).
   * - C13
     - The insertion target was judged on an estimate after the tree.
     - medium
     - All insertion figures of the release are taken on the extracted final
       layout.
     - Own ``clock_insertion_delay`` figure.
   * - C14
     - Spare flops and gates with tied clocks might trouble sign-off and
       equivalence; the flop had no recorded reason for being left free; the
       spare gate's test enable is tied low.
     - medium
     - Equivalence passed on the netlist with spares, and sign-off raised
       nothing on them. The flop is left free because the tree builder stops
       on a flop kept from changes; the plan says that a fix using a spare
       gate connects its test enable to ``scan_en``. One tie cell a group
       stays, since the tie has no load limit.
     - ``make equiv``; sign-off.
   * - C15
     - The skew check in both senses was not shown to read the right pins
       with the right sign of common-path credit.
     - medium-low
     - Checked by hand on the first 1.1 layout with direct gates: hold sense
       at SS, 348.6 ps early launch against 387.3 ps late capture less
       14.4 ps of credit gives -24.2 ps, as reported; setup sense 387.1 ps
       against 354.9 ps less 7.9 ps gives 24.2 ps. The SI checks carry no
       condition on SE, so the functional mode already times the shift hops.
     - Own ``clock_skew`` check, seen to fail on the release 1.0 layout
       (30.2 ps).
   * - C16
     - The hops between the west-edge scan ports and the east chains cross
       the strip and add a real functional setup path to ``scan_out``.
     - low
     - The chain report gives both hops' lengths. Sign-off times the paths.
     - Sign-off slack.
   * - C17
     - The plan still called the trunk LVT, counted the trunk stages short
       and cited a run record that was not committed.
     - low
     - Corrected, and the record is committed.
     - This review.
   * - C18
     - The re-stitch followed only buffers from ``scan_in`` and named no
       missing flops on a count mismatch.
     - low
     - It follows inverter pairs too, and the error names the flops that the
       walk missed.
     - Flow stops on a mismatch.
   * - E1
     - The plan said release 1.1's test patterns still fit. In capture the
       new enable depends on ``u_reset.unit_rst_n[k]``, a scan flop, so a
       pattern that loads it with 0 and ``control_enable`` with 0 now clocks
       the transform's 152 control registers. Roughly one random-fill pattern
       in four does so.
     - high
     - Chains and order are kept, and the expected responses must be
       simulated again. The plan and the integration notes (Scan) say so.
     - This review.
   * - E2
     - The frozen check's start is release 1.1 rebuilt by the current flow.
       An edit to a flow script would rebuild a different layout, and the
       check would pass against it. No checksum of release 1.1's layout was
       committed.
     - high
     - The stage checks the sha256 of the final DEF against release 1.1's
       before it starts. The GDS of the rebuild equals release 1.1's by a
       layout comparison (only its header dates differ). The own mask
       comparison checks every GDS layer against the start.
     - Metal-only stage; own mask comparison.
   * - E3
     - Equivalence and the RTL check start after a reset of several edges,
       so they cannot tell releases 1.1 and 1.2 apart, and the gate-level
       runs sample four starts. The plan called these a proof for every
       start.
     - medium
     - The plan names the reset clocking check as the proof for every
       power-up state, and the other checks for what they show.
     - Reset clocking check, in CI on both layouts.
   * - E4
     - The timing in the plan came from an older run, its hold figure was a
       reset path into a register and not the gate's enable, and shift mode
       and the figures before the change were missing. The slack of the
       first path group was taken for the worst.
     - medium
     - The stage reports setup and hold into each ENA and through each
       touched net, before and after, in both modes, as the worst over all
       path groups.
     - ``touched_paths.rpt``.
   * - E5
     - The plan's checks had not been run on the built files, which were
       older than the working tree.
     - medium
     - The layout, views and sign-off were built again from the committed
       files before the release.
     - The release record.
   * - E6
     - The plan named no DRC, LVS or electrical check, and two weak drivers
       now carry about 5 and 6 fF more.
     - medium
     - Sign-off's routing, DRC, LVS, antenna and electrical checks on the
       patched GDS are named as acceptance.
     - Sign-off.
   * - E7
     - The frozen check does not compare M1 to M3 wiring of untouched nets,
       and nothing enforced that only the ten nets changed.
     - medium
     - The stage fails unless the nets whose wiring differs are exactly the
       ones it routed again.
     - Metal-only stage (seen to fail on a short list).
   * - E8
     - Group 19's M4 segment stays connected whichever of its spares are
       cut, so the plan's reason for passing it over was not shown.
     - low
     - The plan now gives the trial: the router rebuilt group 19's tie net
       and dropped an M4 segment with its V3 vias, which the frozen check
       reported, because it routes whole nets.
     - Frozen check.
   * - E9
     - The plan said both transforms kept stale pointers; the record shows
       only the forward one did.
     - low
     - Corrected.
     - This review.
   * - E10
     - The committed timing models were not renewed, and the integration
       notes still said every spare output was open and named the final
       stage for the views.
     - low
     - Models renewed; the notes give the used spares, the 500 left and the
       stage of each view.
     - Sign-off's rebuilt check.
   * - E11
     - The plan gave no revision register or wafer hold point, said M1
       changed where only its via landings do, and gave group places that
       did not match the spares report.
     - low
     - The notes say that a top carrying either release must keep two reset
       edges, the plan holds wafers before V1 (M1 is unchanged at the mask),
       and the places are the lower-left corners of the report.
     - Own mask comparison.
   * - G1
     - A grade whose mean clock arrival differs from release 1.2's breaks
       the top: 29 ps later at SS is about 19 ps later at FF, and the input
       registers, repaired to about 5.5 ps of hold margin, fail by about 14
       ps in the unchanged top.
     - high
     - Root delay buffers at the clock pin bring the grade's mean arrival to
       release 1.2's, and the grade's arrival must lie within 5 ps of 371.1
       ps at SS and 249.7 ps at FF.
     - Own figures check (``clock_mean_arrival``) on the grade's final
       layout.
   * - G2
     - With the outline fixed, deriving the core from 54% utilization either
       grows the die past the locked outline (2% more cell area gives about
       23,990 um2) or fails the 0.5-point utilization check.
     - high
     - The grade takes release 1.2's core (``CORE_SIZE``), and its starting
       utilization is bounded at 57% for routability.
     - Floorplan check, own utilization check, sign-off's die-area goal.
   * - G3
     - A parameter cannot select the grade, because the benches instantiate
       the slice without one, so the grade's RTL runs would test release
       1.2's RTL while only the netlist carried the change.
     - medium
     - A define, ``FDE_1G25``, set in the grade's design description and
       handed to synthesis, the equivalence reference and every simulation.
     - The define probe of the grade's run record.
   * - G4
     - The grade's current through the top's M8 crossings rises by 14% to
       23%, which the top's own share of the drop must absorb.
     - medium
     - The integration notes give the grade's IR power and current per
       rail.
     - Sign-off's ir figures of the grade.
   * - H1
     - The arrival loop stopped within half a delay step (9 ps) of its
       target and trimmed only an added buffer, so a tree that came out 8 ps
       early would have passed to routing and failed only at sign-off.
     - medium
     - Each round adds one buffer and keeps the flavour nearest the target,
       and the rounds stop at the first that comes no nearer. A late tree is
       left for the own figures check to fail.
     - The grade's tree stage log and the own figures check.
   * - H2
     - Release 1.2's stages had not been rebuilt at the head, and the
       grade's settings file was part of every fde_slice key, so each grade
       retune rebuilt release 1.2.
     - medium
     - The grade's settings count only in the grade's keys, and release 1.2
       is rebuilt and signed off from a clean checkout of the release commit.
     - The release run of ``fde_slice``.
   * - H3
     - No source line tests ``FDE_1G25``, so no run showed the define
       arriving at any step.
     - medium
     - A one-off probe in a scratch copy inverts an output bit under the
       define and shows which runs see it.
     - The define probe of the grade's run record.
   * - H4
     - Pin places and order, supply pins and memory places were equal to
       release 1.2's only by a comparison made once, and the floorplan
       check allows ranges.
     - medium
     - An own drop-in check compares the grade's abstract with release
       1.2's committed one, and its pins, memories and spares with release
       1.1's final DEF. It is seen to fail on a moved pin shape first.
     - Own drop-in check.
   * - H5
     - The grade's views, its integration notes, its power and hold-cell
       limits and its spare groups were not planned or checked.
     - medium
     - Views committed and held by the rebuilt check, a grade section in the
       integration notes, the power and hold-cell limits in the own checks,
       and the spare groups in the drop-in check.
     - Sign-off's rebuilt check, own power, figures and drop-in checks.
   * - H6
     - The 57% utilization bound has not been run.
     - low
     - The plan derives it from the cell area outside the memories, and a
       scratch build with extra spare groups stood in for a 57% start.
     - The bound run of the grade's record (routed clean, flow's setup
       +0.7 ps); not signed off.
   * - H7
     - The area budget named two root delay buffers where the layout has one.
     - low
     - Corrected.
     - This review.
   * - H8
     - The causes table did not say how far the wire class is from 800 ps.
     - low
     - Past the 40 ps bar the report classes endpoints until each class has
       its worst, over all endpoints.
     - The setup causes reports of the grade.
   * - D1
     - The outline followed the netlist: the core was cell and macro area
       over 0.54, so the starting utilization was 54.00% by construction and
       the die moved with each synthesis. A netlist 1.07% larger gives a
       23,536 um2 die, past the window, and the top's slot is fixed.
     - high
     - The die is the top's slot, set by size (216.000 x 108.000 um, core
       211.680 x 103.680 um); the starting utilization is a result, held
       within one point of 54%.
     - Sign-off goals (die area 23,327 to 23,329 um2); own utilization
       check on the derivative's floorplan.
   * - D2
     - A 2:1 core with a 2.16 um margin gives a 213.570 x 109.080 um die
       (1.958:1), so both neighbours cannot abut it.
     - high
     - The die itself is 2:1, ten M8 pitches high and twenty M7 pitches
       wide.
     - Floorplan check of the die's width, height and aspect.
   * - D3
     - The strip's shares cannot hold plan A's macro rows: the five stores
       with channels and halos need about 70 um, but 34% to 58% of the core
       is 50 um, and the output memories need 27 um against 25 um.
     - medium
     - Plan A is stated from the rows that fit (stores at 30% to 63%, the
       output memories at the east end), and the floorplan check takes the
       derivative's own spans, places and aspect.
     - Floorplan check on the chosen floorplan.
   * - D4
     - The block takes the whole 3% IR limit, so a top that feeds two
       slices has no share left if each drops 2.9%.
     - medium
     - No change: the requirements give the block 3% per rail with M8 and
       M9 the top's. The integration notes give the block's drop, current
       per rail and current per crossing.
     - Sign-off ir; integration notes, compact top.
   * - D5
     - An example tap layout of two rows of four put three taps on macros
       and one in a pin channel, and the strip's tap placement, one height
       for each x, folds both rows onto one.
     - medium
     - Taps by explicit x and y in the rows that the macros leave free; the
       tree stage stops on a tap within a halo or channel. The insertion
       ceiling is 340 ps, with an estimate made before the tree.
     - Tree stage check, seen to stop on a tap in ``WGT1``'s channel
       (``runs/release-1.4.rst``); own clock figures.
   * - D6
     - Most of the 96 registers that reached more than 100 um had RTL stages
       that the placer gathered at one end of their bus: the three
       configuration stages (38 hops of 104 to 130 um), the two weight
       stages, the four status and three command stages of the output
       stage, and 51 unique-word hops across the 102 um between the two
       unit regions. The note had called them single hops that no
       floorplan of the outline could remove.
     - high
     - The bus stages are placed along their buses (``STAGE_PLACES``), and
       the unique-word registers half way to the phase estimator. Three
       registers reach more than 100 um: a control register inside the
       frequency-domain stage and two unit resets.
     - ``make plan-compare`` on the final settings (``runs/plans-2to1.rst``).
   * - D7
     - Plan A's spare grid left 759 cells more than 30 um from a tie (46 um
       at worst), by the output memories and between ``SPEC2`` and ``WGT0``,
       because a grid point on a macro moved across the core.
     - high
     - A point on a macro moves beside it where that is nearer
       (``SPARE_SIDEWAYS``).
     - Own spares check (24 um at worst on the tree stage's database).
   * - D8
     - Taps 6 and 7 stood in the east unit region, which is not theirs, so
       legalization moved tap 7 28 um west of its place, and the place check
       did not see it. No clock cell stood inside the east region.
     - medium
     - The unit regions steer the global placement only and are removed
       after it (``KEEP_UNIT_REGIONS``); the tree stage also stops on a
       trunk, branch or tap buffer more than 2 um from its place.
     - Tree stage check, as placed and legalized.
   * - D9
     - The floorplan check could not fail on the spacing between macros: a
       copy with ``SPEC1`` 5 um from ``SPEC0`` and ``SPEC2`` touching
       ``SPEC1`` gave the same result as the original.
     - medium
     - The check tests every pair of macros against two halos, facing pin
       edges against two channels, and south against north macros that
       overlap in x.
     - Floorplan check, seen to fail on the moved copy.
   * - D10
     - The spare groups' step away from each other never looked for macros,
       so in plan B group 42 stepped into the 4 um gap between two stores and
       was split 25.5 um across ``SPEC1``.
     - low
     - A step that would land on a macro goes the other way, or sideways.
     - Own spares check on the chosen plan; plan B was not rebuilt with it.
   * - P1
     - The injection request took header bits 23:16 of an ``0xA5`` packet,
       which the strip promises to ignore. A front end that sends
       ``0xA5_01_00D1`` would corrupt a word of the set: the first block to
       take it fails the check from about t0 + 590, two blocks leave
       flagged, and every later start is dropped until the next packet.
       The request also needs 385 codes, more than eight bits hold.
     - high
     - Test packets have tags of their own, ``0xA6`` (bit 32 inverted) and
       ``0xA7`` (bit 33 inverted), with the word's number in bits 23:16.
       ``0xA5`` packets keep bits 23:16 ignored, and the strip rejects the
       test tags.
     - The derivative's injection cases; the eleven locked cases on the
       derivative with ``m_status_parity`` low throughout.
   * - P2
     - One more pin moves every output pin: spread evenly over 0.71 to 0.95
       of the core, 38 pins step 2.141 um in place of 2.200 um, and
       ``m_status_reject`` moves 2.14 um west. The store row, centred at
       0.46, grows from 69.80 to 70.94 um, so ``SPEC0..2`` shift 0.59 um
       west.
     - high
     - The 37 outputs keep the strip's places and the flag pin takes the
       next step east; the store row starts at the strip's west x, so only
       ``WGT1`` moves, by ``WGT0``'s extra width.
     - Own drop-in check of the derivative's abstract and pins against the
       strip's, pin by pin; floorplan check of the macro places.
   * - P3
     - The constraints named ``fakeram7_256x32`` for the memories' 10%
       derate, so the 34-bit weight tables would take the 5% cell derate,
       and their reads would be timed about 11 ps optimistic at SS and
       their hold about as optimistic at FF. Naming the new master matches
       nothing on the three other levels, and the flow check fails on the
       warning.
     - medium
     - The derate names the single-port memories by a pattern that matches
       on every level; the flow check lists the derated memories of each
       level and fails on one without the derate. Every table of memory
       masters (IR allowance, simulation models, own checks' models, the
       power grid's macro list) takes the new master.
     - Flow check on all four levels, seen to fail on the derivative with
       the old name; the three other levels' final DEFs rebuilt byte for
       byte.
   * - P4
     - The output buffer's bank bit, which the RTL already calls parity,
       cannot carry the flag: three blocks are in flight at full load.
     - medium
     - The scheduler's in-flight table holds a flag for each block.
     - The injection cases with blocks in flight.
   * - P5
     - "At once" is not an edge: the check stands about 100 um from the
       configuration decoder behind registered stages.
     - medium
     - The specification gives the edge from which starts are discarded,
       and the bench checks it on every edge.
     - The upset test (Q1); the bench's cases with a detection near a block
       start and a packet's last beat show the order at the ports only
       where it is visible.
   * - P6
     - The strip's bench already has twelve runs, the plan's cap.
     - low
     - The derivative's cases come on top of the strip's cases.
     - The derivative's bench (its record gives how the runs hold them).
   * - P7
     - The own utilization check allowed one point only for the 2:1
       derivative and half a point elsewhere, but the derivative's die is
       fixed by the slot.
     - low
     - The derivative is held within one point of 54%, from its own
       netlist.
     - Own utilization check on the derivative.
   * - P8
     - ``eco/release-1.1.patch`` touches the check sections of the store,
       frequency-domain stage, output stage and scheduler, which the
       derivative also edits.
     - low
     - The derivative's RTL stands under its define, clear of the patch's
       hunks; the patch applies unchanged.
     - ``fde_slice`` rebuilt to release 1.2's final DEF through the patch.
   * - Q1
     - Nothing checked the discard edge. A bad word stored by a test packet
       is first found in pass 1, 180 cycles or more from any start on the
       grid, so a return path of 1, 3 or 150 stages gave the same port
       trace and every bench run passed on each. Only an upset between two
       passes shows it: word 134 (j = 178) gives e = t0 + 1536, the start
       of block n + 3, which the RTL discards and a 3-stage return accepts.
     - medium
     - A directed test upsets words 133, 134 and 135 of ``WGT1`` in the
       memory model between the passes and checks the drops and flags at
       the ports and the set's valid flag at edge e. A start at e - 1
       cannot occur on the grid, which the interface now says.
     - ``make LEVEL=fde_slice_par parity-upset`` in CI, seen to fail with
       the decoder's return at 3 stages (at the ports for word 134) and at
       1 stage (on the valid flag only).
   * - Q2
     - The specification said an upset in any weight stage or store write
       register is caught, but parity covers the 32 data bits only. Bit 4
       of the second weight stage's address, inverted while it held word
       26, stored the word at 10: three blocks differed from the model on
       all 672 beats with no flag and no drop.
     - low
     - The specification and interface list the address and set fields
       as unprotected. Parity over the address, or a per-set generation
       bit, was not added.
     - Not covered; listed in the README.
   * - Q3
     - The cost table counted five table flags and 44 flops; the fifth flag
       is never read and synthesis removes it.
     - low
     - The table counts four flags. The netlist has 44 flops and six clock
       gates added, which the parity cost report counts by name.
     - ``make LEVEL=fde_slice_par parity-cost``.
   * - Q4
     - The interface suggested that only a packet for the bad set ends the
       drops, and that the first detection always comes from pass 1.
     - low
     - The drops end with the next completed packet for either set, and an
       upset between reads is first found in pass 2.
     - The bench's recovery case; the upset test.

   * - U1
     - The plan kept the bench and the eleven locked cases, which send only
       ``0xA5`` (and ``0xA4`` as a bad tag), and the strip's twelve runs
       fill the bench's cap. A patch with one wrong bit of ``UW_B_I``, or
       segment 7 picked by the wrong set, passed the bench, gate simulation,
       coverage and mutants.
     - high
     - New cases from the model ride in the eleventh and twelfth runs:
       ``0xA8`` then blocks, a last beat on the edge before a start both
       ways, A to B to A in traffic, cut and discarded ``0xA8`` packets,
       reset in mid-traffic with an ``0xA8`` packet on the first edge taken,
       and UW B blocks into a UW A set. The generator checks that a wrong
       word at either end, at symbol 0 or 1 alone, or any single wrong sign
       of UW B changes the outputs.
     - The ``uw2_`` runs on RTL, synthesis and the ECO netlist (sign-off
       ``bench`` and ``gatesim``); mutants in the changed logic.
   * - U2
     - The input stage loads symbol 0's sign from ``start_next`` in the
       cycle before the start beat, while a packet whose last beat stands
       in the port register makes its set active only at the start. Where
       the words differ on one axis, symbol 0 took UW A's sign, about 0.9
       degrees of phase.
     - medium
     - Symbol 0's sign is picked in the cycle of the start beat from both
       words' constants by the select of the set that the start takes. UW
       A's lookup on ``start_next`` is left as it was.
     - ``uw2_edges`` (A to B, B to B, B to A on the edge before a start);
       the ports' timing in the views against release 1.2's.
   * - U3
     - Hanging each new register on the nearest clock net put the tag
       register on a weight-stage gate that is shut on the header edge, and
       a set's select on the other bank's gate. A register straight on a
       gate's output stands one buffer early against its partners.
     - medium
     - Each new register takes the clock net that the resynthesized netlist
       gives it, at that net's nearest leaf.
     - Sign-off ``equiv``; the own clock check of the ECO, which compares
       each new sink's gate with the resynthesized netlist's.
   * - U4
     - Copying the changed registers' fan-in cones from a new synthesis
       leaves the old tag compare unused and swept, which removes start
       cells, and duplicates the slicer's 200 gates of level slicing.
       Every free site holds fill, so each new cell removes some.
     - medium
     - The edit is insertions on named nets, synthesized as three small
       modules. The removed fill stands under the [frozen] ``except`` list
       with its reason and count.
     - Sign-off ``frozen`` and ``equiv``; the own cell count and fill list
       checks.
   * - U5
     - The criterion for UW B aimed at the smallest largest cross-correlation
       over all shifts, while the leak arrives near lag 0: the best of
       200,000 random words still had \|R(0)\| = 10.2 of 64.
     - low
     - R(0) = 0 first, then the lags of 1 to 3 symbols, then all shifts,
       with sidelobes no larger than UW A's.
     - ``model/uw_search.py`` and the model's self-test.
   * - V1
     - The ECO joined the start accept to ``_411_``, which is the input
       unit's reset, not the scheduler's accept. Every unique-word symbol
       took symbol 0's sign, and ``workload`` with ``0xA5`` packets only
       failed on the ECO netlist from its first output beat (edge 2192).
     - high
     - The join names ``_441_``, which follows the RTL's start accept on
       every edge of ``config_change``. The longer path then missed setup
       by 27.8 ps, which the stage's repair mended by sizing one new cell.
     - Sign-off ``gatesim`` and ``equiv`` on the ECO netlist.
   * - V2
     - Nothing that CI runs checks the ECO netlist's function: CI stops at
       the level's synthesis, and the first equivalence run of the ECO
       netlist ended without an answer.
     - medium
     - Sign-off checks the ECO netlist by ``equiv``, ``rtl`` and
       ``gatesim``. CI leaves it out because the strip's whole layout must
       be built first, which the README lists.
     - ``make signoff``; not covered in CI.
   * - V3
     - The plan called R(k) what a correlator gives on a shifted UW B. A
       late leak meets UW A only over the overlap, and those partial sums
       are not zero near lag 0: up to 4.47 for lags of 1 to 3 and 14.42
       over all lags, against the cyclic 0 and 12.65.
     - low
     - The plan calls R(k) the cyclic cross-correlation and gives the
       partial sums beside it, which the search now prints.
     - ``model/uw_search.py``.
   * - V4
     - The plan did not say that ``phi_ref`` of a set that selects UW B is
       measured with UW B. On the bench's channels the two references
       differ by 11 to 30 units.
     - low
     - The plan says so.
     - The bench's ``uw2_`` cases, which the model writes that way.
   * - V5
     - The plan's Test section promises chains balanced within one flop;
       the ECO adds six flops to chain 5 and two to chain 12, so shift takes
       868 cycles.
     - low
     - The ECO level's chain lengths are given with it, and its scan order
       is part of its views.
     - The own scan shift check on the ECO netlist, with the new lengths.
   * - V6
     - A block's trailing word is the next block's leading word on the link,
       so the last block before a change of word carries one word at each
       end, which the specification did not cover.
     - low
     - The plan states what that block gives and how a link avoids it.
     - ``uw2_word_change`` (A to B and B to A at full load, the last block
       of each old set ending in the new word), bit-exact against the model
       on RTL, synthesis and the ECO netlist (sign-off ``bench`` and
       ``gatesim``).

The reviews found sound the spectrum buffer lifetimes and ports, the inverse
transform's interleaving, the wrap read order, the pass 2 tap deadline, the
shared CORDIC's windows, area and utilization, the macros' fit in the
floorplan, pin counts per edge, port budgets, the SRAM read paths, the clock
gate enable paths, the half-load ratio given the idle one, and the SLVT cap.
The reading of the metal-only change found sound its logic against the RTL
and the netlist (both reset nets are their units' own, with the right
polarity), the confinement of the layout change to ten nets on V1 to M3, the
unchanged LEF and reset port path, the absence of glitches on the gated
clocks, and the spares left in groups 18 and 26. The reading of the 2:1 plan
found sound the outline (3,920 sites by 384 rows, 53.74% starting
utilization), the macro places and bands, the pin pitches (1.49, 1.41 and
2.44 um, ``clk`` at 54.0 um), the 200 VDD and 180 VSS supply crossings, the
tap places against the register clusters, the trunk estimate (72.7 ps at the
centre buffer against about 72 ps) and the tap bus of the phase estimator,
whose longest hop is 15 um.
The reading of the parity plan found sound the 34-bit memory's pins and
timing tables, the 384 reads per block, that no unwritten word is read after
reset, the latency, the start on the detection edge, the invisible
invalidation of an inactive set, and that a packet cannot write a set being
read. The reading of the parity RTL found sound the injection (only the
named word and bit, nothing from an ``0xA5`` header's bits 23:16 or a word
number above 191, nothing left armed by a cut test packet), the detection of
every one of the 384 words and halves at its edge, the table entry taken
from the block's age, a packet completing while a detection returns, the
new registers' reset and clock gating, and the RTL without the define.
The reading of the functional ECO found sound the capture of ``0xA8`` and
its select, written only on the last beat taken, packets cut on their 209th
beat (edge h + 208, h being the header's edge), discards for a wrong length or a held set, packets on consecutive
edges, bit 31 of the constellation word and header bits 23:16 ignored at the
port, symbols 0 and 1 with a packet ending just before the start both ways,
an off-grid start that cuts an open block, the trailing word's signs across
beat 255, the select's way to the phase estimator's banks (written about 5
cycles after the last beat, first read near t0 + 878), segment 7's index,
reset in mid-traffic, no X at an output in four-state runs, the scan chains'
order, and the new registers' clocks.
