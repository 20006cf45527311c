Design review
=============

The plan was reviewed before design work by readers who had no part in it and
were given only the requirements and the plan. Each worked concrete cases
through it and reported only faults that it could show. A second reading of
the plan and the requirements later added S1 to S3. The changed clock plan
(SLVT tree below the taps, trims at both corners, the trim after routing)
and the timed scan enable of the test mode were read the same way before the
layout was built from them, which added C1 to C7. The table keeps each
failing case, its severity, the fix and the test or run that covers it.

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
     - Either TUSER bit before a block's 288th beat discards the open block.
       The new start is then judged on its own, and one edge gives one
       status pulse.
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

The reviews found sound the spectrum buffer lifetimes and ports, the inverse
transform's interleaving, the wrap read order, the pass 2 tap deadline, the
shared CORDIC's windows, area and utilization, the macros' fit in the
floorplan, pin counts per edge, port budgets, the SRAM read paths, the clock
gate enable paths, the half-load ratio given the idle one, and the SLVT cap.
