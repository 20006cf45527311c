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
and the port registers are clocked within 30 ps of the mean arrival.

Clock
-----

``clk`` enters at the west edge at mid-height. A buffered trunk runs to the
strip's centre and a balanced tree feeds eight taps along the length, in the
band that no macro covers. The local trees hang below the taps, and the
memories' clock pins are on the register tree. The top should treat the
block's clock pin as a sink with the insertion delay that the Liberty views
give (461 ps at SS on the layout of commit 5e84862).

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

Scan
----

Sixteen chains of balanced length (862 or 863 flops each) run from
``scan_in[k]`` to ``scan_out[k]``, both at the west edge. ASAP7 scan flops
have only an inverted output, so a chain of odd length inverts the shifted
data. Shift runs at 200 MHz with ``scan_en`` high. Every clock gate passes
the clock while ``scan_en`` is high. Reset is synchronous, so it needs no
bypass in test. The tester must hold ``scan_en`` stable for at least five
clock cycles on either side of a capture, since the layout times
``scan_en`` as a multicycle path to keep its buffer tree small.
