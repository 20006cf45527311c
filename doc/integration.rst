Integration notes
=================

``fde_slice`` is a hard block for a 5:1 strip between the front end (north)
and the FEC decoder (south). Both neighbours abut it. These notes give what
the top needs to place, feed, clock and test it.

Outline
-------

The outline follows from 54% starting utilization on the synthesized
netlist with scan flops. Standard cells take 8,817.5 um\ :sup:`2` with every
flop counted at its scan-flop area, and the nine memories take 3,019.6
um\ :sup:`2` (seven at 8.36 x 42 um, two at 8.36 x 33.6 um). The core is
therefore 11,837.1 / 0.54 = 21,921 um\ :sup:`2`, which at 5:1 is about
331 x 66.2 um. The height is rounded to whole row pairs and the width to
sites, so the core is 330.048 x 66.420 um and the die 334.368 x 70.740 um
(2.16 um margin, a common multiple of the row height and the M4 pitch). These
figures are from commit 3f77096.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - span
     - layer
     - pins in order
   * - north
     - 5 to 29% of the width
     - M5
     - west to east: ``s_axis_tdata[0]`` to ``[31]``, ``s_axis_tvalid``,
       ``s_axis_tuser[0]``, ``s_axis_tuser[1]``
   * - south
     - 71 to 95% of the width
     - M5
     - west to east: ``m_axis_tdata[0]`` to ``[31]``, ``m_axis_tvalid``,
       ``m_axis_tuser``, ``m_axis_tlast``, ``m_status_drop``,
       ``m_status_reject``
   * - west
     - 10 to 90% of the height
     - M4
     - south to north: ``scan_in[0]``, ``scan_out[0]``, and so on to
       ``scan_out[7]``, then ``scan_en``, ``clk`` (at mid-height), ``rst_n``,
       then ``scan_in[8]``, ``scan_out[8]`` and so on to ``scan_out[15]``

The input pins follow the front end's bit order and the output pins the
decoder's, so the buses cross the abutment without a jog.

Port timing
-----------

Inputs are budgeted at 330 ps and outputs at 360 ps of the 909 ps period,
counted from the mean clock arrival at the block's registers. The block is
timed with a ``BUFx2_ASAP7_75t_R`` driving each input and 5 fF on each
output. Every port connects to a register within a few cells of the pin,
and the port registers are clocked within 30 ps of the mean arrival (9.8 ps
on the layout of commit 608af99).

The neighbours abut the block, so every path that crosses the abutment runs
register to register. The top should time the front end's output registers
to the block with 909 - 330 = 579 ps of its own, and the block's outputs into
the decoder with 909 - 360 = 549 ps, both counted from the block's mean clock
arrival. A top that times the block by its Liberty models gets these budgets
from the models' setup and clock-to-output arcs, as the views check below
shows.

Clock
-----

``clk`` enters at the west edge at mid-height. A buffered trunk runs to the
strip's centre and a balanced tree feeds eight taps along the length, in the
band that no macro covers. The local trees hang below the taps, and the
memories' clock pins are on the register tree. The top should treat the
block's clock pin as a sink with the insertion delay that the Liberty views
give. On the layout of commit 608af99 the mean arrival at the registers is
463 ps at SS and 297 ps at FF, and the models give 387 to 470 ps at SS, 299
to 371 ps at TT and 249 to 318 ps at FF from ``clk`` to the registers.

Power
-----

The block's supply grid ends in vertical M7 straps (0.544 um wide, 10.8 um
pitch for each net). M8 and M9 belong to the top. The block assumes that the
top's M8 straps run east to west, 1.6 um wide, with VDD and VSS alternating
and each net every 10.8 um: VDD centred 5.4 um above the die's south edge
plus multiples of 10.8 um, and VSS at multiples of 10.8 um. The block's
supply pins are the M7 shapes under those crossings, the only places where
the top can feed it. A wider M8 pitch leaves fewer feed points and raises the
block's drop.

The specification allows 3% static IR drop per rail. We read this as the
block's own share: it is measured from those crossings, and the drop in the
top's M8 and M9 grid and bumps adds to it. The top must budget its own share
separately, so that the two together stay within its chip-level limit.

For the drop analysis each single-port memory counts 1.0 mW and each
two-port memory 1.6 mW, on top of the standard cells' power at full load.
On the layout of commit 608af99 the drop is 1.92% on VSS (13.4 mV) and
1.81% on VDD, at 64.4 mW in the ``workload`` run at TT.

Standard-cell power at TT on the extracted final netlist is 30.69 mW at full
load, 17.46 mW at half load (56.9%) and 3.08 mW idle (10.0%). The Liberty
models give a leakage of 1.33 mW at TT and 2.45 mW at SS. The reports are in
the hand-off folder. The memories have typical views only, and their power is the 1.0 and
1.6 mW allowances, so every total that includes them, and the drop, are
estimates. The standard-cell figures and the ratios do not include the
memories.

Scan
----

Sixteen chains of balanced length (862 or 863 flops each) run from
``scan_in[k]`` to ``scan_out[k]``, both at the west edge. ASAP7 scan flops
have only an inverted output, so a chain of odd length inverts the shifted
data. Shift runs at 200 MHz with ``scan_en`` high. Every clock gate passes
the clock while ``scan_en`` is high. Reset is synchronous, so it needs no
bypass in test.

Capture also runs at the 200 MHz test clock, with ``scan_en`` low, and there
is no capture at speed. The test mode (``shift`` constraints) times
``scan_en`` like the scan inputs: it may change up to 1 ns after a test-clock
edge and must be held until that edge, so the tester can switch it between
any two test cycles. Its buffer tree is built and signed off for setup and
hold at every register and clock gate within one 5 ns cycle. In functional
operation the top must hold ``scan_en`` low, as the functional constraints
assume.

Reset
-----

``rst_n`` must be low on at least two consecutive clock edges. After
power-up a reset of one edge can leave the transforms' delay pointers
unaligned, because their control registers sit behind a clock gate that the
reset opens from its second edge.

Hand-off views
--------------

``make views`` writes the block's views into ``build/fde_slice/views`` from
the final routed database. Each corner's timing model is written in a layout
session that loads that corner alone, with propagated clocks, the extracted
parasitics and the functional constraints without their driving cells. The
slow session also writes the abstract and the standalone constraints.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - stage and corner
     - written by
   * - ``fde_slice.gds``
     - layout merged with the standard cells
     - final
     - ``make final`` (``flow/gds.py``), copied by ``make views``
   * - ``fde_slice.lef``
     - abstract: outline, signal pins on M4 and M5, supply pins on M7,
       obstructions on M1 to M7
     - final
     - ``make views`` (``flow/views.tcl``)
   * - ``fde_slice_SS.lib``, ``fde_slice_TT.lib``, ``fde_slice_FF.lib``
     - timing model: input setup and hold, clock-to-output, clock insertion,
       outline area and leakage
     - final, extracted, at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
       (0.77 V, 0 C)
     - ``make views`` (``flow/views.tcl``, one session a corner)
   * - ``fde_slice.v``
     - netlist without tap cells
     - final
     - ``make final`` (``flow/final.tcl``), copied by ``make views``
   * - ``fde_slice.spef``
     - extracted parasitics
     - final
     - ``make final`` (``flow/final.tcl``), copied by ``make views``
   * - ``fde_slice_func.sdc``, ``fde_slice_shift.sdc``
     - constraints of both modes, with the port budgets against a reference
       register
     - final, reference register chosen at SS
     - ``make views`` (``flow/views.tcl``)
   * - ``workload.power``, ``half_load.power``, ``idle.power``
     - standard-cell and memory power of the three bench runs
     - final netlist, extracted, TT
     - ``make own-power`` (``signoff/own/power.tcl``), copied by ``make views``
   * - ``power_ratios.txt``
     - idle and half-load power as shares of full load
     - final netlist, extracted, TT
     - ``make own-power`` (``signoff/own/power_ratio.py``), through
       ``make views``
   * - ``log/``
     - session logs, the tool's own abstract and the constraints that the
       models were timed with; not for hand-off
     - final
     - ``make views``

Each LEF, Liberty and SDC file opens with a comment that names ``make views``.

The memories have abstract views only, so the GDS holds
``fakeram7_256x32`` (seven instances) and ``fakeregfile_128x64`` (two) as
empty cells without shapes. The top must replace them with the memories'
layouts before DRC and LVS. The GDS database unit is 0.25 nm.

The abstract closes every routing layer from M1 to M7, since the top routes
over the block on M8 and M9 only. Each pin shape is cut out of the
obstruction on its layer with one minimum spacing around it, so that the
top's router and grid can reach it. The supply pins are the 186 pieces of
M7 strap for each net that lie under the top's M8 straps (see Power).

The standalone constraints are the project's constraints of each mode with
two changes. The project's budgets count from the register nearest the mean
clock arrival, which the sign-off helpers find when the constraints are read.
In the hand-off copies that register's clock pin is written in as the
``-reference_pin`` of every budget, so they read no file outside the folder.
They also propagate the clock, since the tree is built.

``scan_en`` has no arc in the timing models, because the functional
constraints hold it low by case analysis. Its test-mode timing is in
``fde_slice_shift.sdc``.

Views as read at the top
------------------------

``make views-check`` reads the views as the top would. A top netlist that
only passes every port of ``fde_slice`` through is linked against the
abstract and one corner's model, with the clock on the top's ``clk`` and
zero input and output delays. The same figures are taken from the block's
final database with its SPEF at the same corner, under the block's clock,
derates, loads and case analysis. Uncertainty and driving cells are left out
on both sides. A third column puts the block's 5% cell and net derates on
the model's arcs at the top.

Figures are from ``make views-check`` on the final layout, built from an
empty folder at commit 608af99. All times are in ps, counted from the clock
edge at the block's ``clk`` pin, worst port first.

.. list-table::
   :header-rows: 1

   * - figure
     - corner
     - block
     - top, model
     - top, model derated
   * - input setup
     - SS / TT / FF
     - -126.4 / -129.4 / -127.2
     - -126.4 / -129.4 / -127.1
     - -126.4 / -129.4 / -127.1
   * - input hold
     - SS / TT / FF
     - 329.4 / 268.9 / 235.9
     - 329.4 / 268.9 / 235.9
     - 329.4 / 268.9 / 235.9
   * - clock to output, latest
     - SS / TT / FF
     - 737.2 / 545.6 / 437.4
     - 702.8 / 519.9 / 416.9
     - 737.9 / 545.9 / 437.7
   * - clock to output, earliest
     - SS / TT / FF
     - 502.3 / 382.8 / 315.5
     - 528.7 / 402.9 / 332.1
     - 502.3 / 382.8 / 315.5
   * - clock insertion, earliest
     - SS / TT / FF
     - 386.7 / 298.9 / 249.3
     - 407.0 / 314.6 / 262.4
     - 407.0 / 314.6 / 262.4
   * - clock insertion, latest
     - SS / TT / FF
     - 470.3 / 371.4 / 318.0
     - 447.9 / 353.7 / 302.9
     - 447.9 / 353.7 / 302.9

All 52 timed inputs and 53 outputs have their arcs in every model. The
setup and hold arcs equal the block's own figures port by port within
0.1 ps, derates included. The clock-to-output arcs and the clock insertion
in the models are nominal. A top that puts the block's 5% derate on the
model's cell delays gets the block's clock-to-output within 1.2 ps on every
port. The insertion delays in the models are not derated at all, so a top
that balances its tree to the block should take 0.95 and 1.05 times the
models' figures, as the block's own latencies show.

The hand-off netlist, SPEF and constraints also time alone, without the
sign-off helpers: at SS, with the flow's SPEF, the functional mode has
22.7 ps of setup slack and 15.7 ps of hold slack, and the test mode 3,151 ps
and 15.7 ps. Sign-off, which extracts the layout afresh, reads 27.0 ps and
13.6 ps for the functional mode at SS.
