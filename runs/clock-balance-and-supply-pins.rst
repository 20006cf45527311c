Clock balance, supply pins and the ECO stage
============================================

Skew
----

The first routed layout met timing, but registers that share a path were
clocked up to 92.9 ps apart at SS (66.9 ps at FF), against the 30 ps target.
The skew report's worst pairs all had one register one or two clock gates
deep and the other on the free clock under the same trunk tap. The tree
builder builds each gated tree on its own, so gated registers arrived 35 to
45 ps after their neighbours, and memories fed by a copied leaf buffer about
40 ps late. The tap balance had only lined up the taps' averages.

We moved registers that shared a leaf with clock gates to a copy of that
leaf buffer, brought every register and memory up to the latest natural
arrival with chains of delay buffers, each placed as high in the tree as all
sinks below it allow, and trimmed the chains by swapping stages between the
LVT, RVT and SLVT versions of the same buffer.

.. list-table:: Local skew at SS, routed, extracted
   :header-rows: 1

   * - change
     - skew ps
   * - first routed layout (401dfb7)
     - 92.9
   * - delay chains only
     - 64.4
   * - plus copied leaf buffers
     - 43.8
   * - plus a second pass and trims
     - 43.3
   * - plus the scan_en tree (fewer repair moves near the clock)
     - 34.2

At clock-tree time 90% of the sinks end within 5 ps of each other. Routing
then moves whole sub-trees by 5 to 10 ps from the placement estimates that
the balance used (the seventh tap's region comes out about 9 ps early), and
the timer's early and late clock paths differ by about 2.4% even with every
derate removed, which adds about 11 ps to each pair that splits at the
trunk. The worst pair is ``u_phase.u_slicer.out_wr_data`` (tap 6) to
``u_output.write_data`` (tap 7). Running the chain correction again on
extracted wires after routing made it worse (sinks spread over 428 to
475 ps, hold -3.1 ps) and was reverted, and trimming alone after routing
gained 0.6 ps. The miss stands in ``signoff/pending``.

Supply pins
-----------

The grid generator makes each M7 strap a pin over its whole length, so the
first drop analysis fed the block all along its straps (2.05%). Each pin is
now cut to the 0.544 x 1.6 um shapes under the top's assumed M8 straps, 186
per net. The drop measured from there is 2.11% on VDD (14.7 mV) and 1.86% on
VSS.

Scan enable and ECO
-------------------

The timing-driven placer had rebuilt the scan enable into a chain of up to 29
buffer levels. It is now split by location into groups of at most 32 sinks
and left alone by repair: six levels. Sign-off read hold up to 3 ps worse
than the flow's own extraction, and the first layout with the new tree
failed hold by 2.7 ps on ``scan_in[15]``. The ECO stage now repairs hold on
extracted wires to 5 ps. In the final build it added about 1,070 hold buffers
and took hold from +0.3 ps to +6.3 ps.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - 401dfb7
     - 4edc171
   * - setup slack at sign-off, SS
     - +27.6 ps
     - +12.9 ps
   * - hold slack at sign-off, FF
     - +5.1 ps
     - +5.5 ps
   * - local skew, own check, SS
     - 92.9 ps
     - 34.2 ps
   * - port registers from the mean arrival
     - 20.1 ps
     - 16.7 ps
   * - clock slew at TT (limit 60 ps)
     - 39.9 ps
     - 49.4 ps
   * - IR drop
     - 2.05% (whole straps)
     - 2.11% (crossings)
   * - placed cells
     - 57,308
     - 60,275
   * - idle and half-load power ratio
     - 9.2% and 56.4%
     - 9.9% and 56.8%

Router and DRC violations stayed at zero, and a build from an empty folder
gave the same final netlist and DEF.
