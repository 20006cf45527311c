Integration notes
=================

``fde_slice`` is a hard block for a 5:1 strip between the front end (north)
and the FEC decoder (south). Both neighbours abut it. These notes give what
the top needs to place, feed, clock and test it.

The block comes in five levels, and the views of each carry the cell name
``fde_slice``. The sections from Outline to Views as read at the top describe
release 1.2 in the strip. Each other level has a section of its own, which
gives what differs from it:

.. list-table::
   :header-rows: 1

   * - level
     - slot at the top
     - section
     - level's document
   * - ``fde_slice`` (release 1.2)
     - the 5:1 strip
     - Outline to Views as read at the top
     - ``doc/metal_eco.rst``
   * - ``fde_slice_1g25`` (release 1.3)
     - the strip, a drop-in for release 1.2
     - Speed grades
     - ``doc/grade_1g25.rst``
   * - ``fde_slice_2to1`` (release 1.4)
     - the compact top's 2:1 slot
     - Compact top
     - ``doc/derivative_2to1.rst``
   * - ``fde_slice_par`` (release 1.5)
     - the strip, with one more output pin
     - Parity derivative
     - ``doc/parity_derivative.rst``
   * - ``fde_slice_uw2`` (release 1.6)
     - the strip, with release 1.2's abstract
     - Second unique word
     - ``doc/uw2_eco.rst``

Release 1.2 is release 1.1 with one metal-only change, so that one edge of
``rst_n`` resets the block from any power-up state (see Reset). Cells,
places, pins, the outline, the clock tree and every layer except V1, M2, V2
and M3 are those of release 1.1. For the top this means:

* The abstract is the same file, so floorplan, pins and supply are unchanged.
* The timing models differ from release 1.1's by at most a tenth of a
  picosecond, from the rerouted wires near the two changed clock gates.
* ``rst_n`` needs one edge low instead of two.
* Test patterns keep their chains and order, but their expected responses
  must be simulated again (see Scan).
* Four spares are used, and 500 remain (see Spare cells).

Speed grades
------------

The block comes in two grades of one RTL, with one cell name
(``fde_slice``) and one set of ports. ``fde_slice`` is release 1.2, signed off
at 909 ps. ``fde_slice_1g25`` is the 1.25 GHz grade, signed off at 800 ps. The
top chooses a grade by the views that it reads, and nothing else in the top
changes:

.. list-table::
   :header-rows: 1

   * - grade
     - abstract
     - timing models
   * - ``fde_slice`` (909 ps)
     - ``views/fde_slice.lef``
     - ``views/fde_slice_SS.lib``, ``_TT.lib``, ``_FF.lib``
   * - ``fde_slice_1g25`` (800 ps)
     - ``views/fde_slice_1g25.lef``
     - ``views/fde_slice_1g25_SS.lib``, ``_TT.lib``, ``_FF.lib``

The two abstracts are the same file byte for byte: size, pins and their
order, the M7 supply pins and the obstructions. The die, core, memory places
and pin places are release 1.2's, and the own drop-in check holds the grade
to them on every build. The grade's spares are the same 504 cells in the same
48 groups, each within 3.67 um of its place in release 1.1, and
all of them are free.

The grades differ in timing, power and scan order only. The grade's 16
chains are stitched on its own placement, so its chain order and its test
patterns are its own (``fde_slice_1g25_scan_order.txt`` in its hand-off
folder). The port budgets are the same
330 ps in and 360 ps out, so at 800 ps the top times the front end's output
registers to the block with 800 - 330 = 470 ps and the block's outputs into
the decoder with 800 - 360 = 440 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - ``fde_slice``
     - ``fde_slice_1g25``
   * - period at SS
     - 909 ps
     - 800 ps
   * - mean clock arrival at the registers, SS and FF
     - 371.1 and 249.7 ps
     - 370.5 and 249.5 ps
   * - setup slack at SS, hold slack at FF
     - +15.0 and +6.9 ps
     - +12.9 and +8.3 ps
   * - standard-cell power at TT, full load
     - 29.41 mW
     - 33.91 mW
   * - idle and half-load ratios
     - 10.5% and 57.1%
     - 10.6% and 57.1%
   * - power for the drop analysis (cells and memory allowances, TT)
     - 63.5 mW
     - 72.4 mW
   * - supply current per rail at 0.7 V
     - 90.7 mA
     - 103.4 mA
   * - static IR drop inside the block, VDD and VSS
     - 1.96% and 2.22%
     - 2.27% and 2.01%

The grade's clock tree is built as release 1.2's, with one more buffer
(``BUFx2_ASAP7_75t_L``) between the pin and the trunk, which brings its mean
arrival at the registers to release 1.2's. A top balanced to release 1.2
therefore takes the grade with its tree unchanged.

The grade draws 14% more current through the top's M8
crossings, which the top's own share of the drop must absorb. The memories'
allowances are 1.14 mW for each single-port and 1.82 mW for each two-port
memory at 1.25 GHz. The figures of ``fde_slice`` are release 1.2's record,
those of the grade come from its record run (93b046f).

Compact top
-----------

The compact single-polarization top carries two slices, each in a 2:1 slot
with the front end north and the decoder south. ``fde_slice_2to1`` is the
slice for that slot: the same RTL, ports, port budgets, clock and modes as
``fde_slice``, laid out afresh in a 216.000 x 108.000 um die. It is not a
drop-in for the strip. Its views carry the cell name ``fde_slice``:

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - abstract
     - ``views/fde_slice_2to1.lef``
   * - timing models
     - ``views/fde_slice_2to1_SS.lib``, ``_TT.lib``, ``_FF.lib``
   * - layout, netlist, parasitics, constraints of both modes, power
       reports, scan order
     - ``build/fde_slice_2to1/views/`` after ``make LEVEL=fde_slice_2to1
       views``

The figures below are from the layout of release 1.4 (commit 0bf9f4e), the
same final DEF as the development build of commit 66036ae, on which the
record run, the release run and the own checks passed.

Outline and pins
~~~~~~~~~~~~~~~~

The die is 216.000 x 108.000 um and the core 211.680 x 103.680 um, at the
strip's 2.16 um margin. The pins keep the strip's edges, order and layers:

.. list-table::
   :header-rows: 1

   * - edge, layer
     - span
     - pins in order
   * - north, M5
     - x 12.7 to 63.6 um (5 to 29% of the core), about 1.49 um apart
     - west to east: ``s_axis_tdata[0]`` to ``[31]``, ``s_axis_tvalid``,
       ``s_axis_tuser[0]``, ``s_axis_tuser[1]``
   * - south, M5
     - x 152.5 to 203.3 um (71 to 95%), about 1.41 um apart
     - west to east: ``m_axis_tdata[0]`` to ``[31]``, ``m_axis_tvalid``,
       ``m_axis_tuser``, ``m_axis_tlast``, ``m_status_drop``,
       ``m_status_reject``
   * - west, M4
     - y 12.5 to 95.5 um (10 to 90%), about 2.44 um apart
     - south to north as the strip's, ``clk`` at y = 54.0 um

Supply
~~~~~~

The block assumes the strip's top grid: M8 straps east to west, 1.6 um wide,
VDD centred 5.4 um above the die's south edge and VSS 10.8 um above it, each
net every 10.8 um. The block's M7 straps (0.544 um, every 10.8 um for each
net) are its supply pins, cut to the 200 VDD and 180 VSS crossings with those
straps. The tenth VSS strap runs on the die's north edge, where no block
strap reaches.

.. list-table::
   :header-rows: 1

   * - figure
     - ``fde_slice_2to1``
     - ``fde_slice`` (release 1.2)
   * - power for the drop analysis (cells at full load and memory
       allowances, TT)
     - 63.1 mW
     - 63.5 mW
   * - supply current per rail at 0.7 V
     - 90.1 mA
     - 90.7 mA
   * - mean current per crossing, VDD and VSS
     - 0.45 and 0.50 mA
     - 0.49 mA each
   * - static IR drop inside the block, VDD and VSS
     - 1.55% and 1.31%
     - 1.96% and 2.22%

A top with two slices draws about 180 mA per rail through them. The block's
drop is its share of the 3% that the specification allows, measured from the
crossings; the top's M8 and M9 grid and bumps come on top.

Clock
~~~~~

``clk`` enters at the west edge at mid-height. Two trunk buffers, at the pin
and at the core's centre, feed a branch buffer in each half and eight taps
placed at the register clusters; the trees below the taps are the strip's.
The mean arrival at the registers is 329.3 ps at SS and 216.4 ps at FF, from
the own checks on extracted parasitics (the strip's: 371.1 and 249.7 ps).
A top that balanced its tree to the strip must therefore give the derivative
about 42 ps more insertion of its own at SS and 33 ps at FF, or read the
models, which give the arrival at every corner. Local skew is 21.4 ps and the
slowest register clock edge 38.5 ps at TT.

Spare cells
~~~~~~~~~~~

The derivative carries the strip's 504 spare cells in 48 groups, on a grid of
12 columns and 4 rows over the core, all free. Every placed cell is within
24.3 um of a group. The tie nets run on M2 and M3 only, so that a
metal-only change can take a spare's input off its tie on the layers that it
may change. The places are the lower-left corners of each group's cells, as
the final stage reports them (``final/spares.rpt``):

=====  =======  ======  ====  =====  =======  ======  ====
group  x, um    y, um   gate  group  x, um    y, um   gate
=====  =======  ======  ====  =====  =======  ======  ====
0      10.530   14.580  yes   24     10.206   66.690  yes
1      28.134   14.580  no    25     28.350   66.420  no
2      45.738   14.580  yes   26     45.738   66.420  yes
3      60.912   14.580  no    27     63.180   66.960  no
4      80.352   14.580  yes   28     80.784   66.690  yes
5      108.432  14.580  no    29     98.712   66.150  no
6      110.106  24.840  yes   30     116.424  66.420  yes
7      139.050  14.580  no    31     133.812  66.420  no
8      151.740  14.310  yes   32     151.362  66.420  yes
9      169.398  14.580  no    33     169.074  66.420  no
10     186.516  14.580  yes   34     182.034  66.420  yes
11     204.444  14.580  no    35     200.772  66.150  no
12     10.476   40.500  yes   36     10.746   92.340  yes
13     28.026   39.150  no    37     28.080   92.340  no
14     45.630   40.500  yes   38     45.576   92.340  yes
15     61.128   40.500  no    39     62.694   92.340  no
16     80.298   40.230  yes   40     80.622   92.610  yes
17     98.766   47.790  no    41     98.604   92.340  no
18     109.890  40.500  yes   42     116.154  91.800  yes
19     138.942  40.500  no    43     133.704  92.340  no
20     150.930  40.500  yes   44     158.004  92.340  yes
21     169.020  40.230  no    45     169.290  92.340  no
22     186.786  40.500  yes   46     182.034  92.340  yes
23     204.174  40.770  no    47     201.042  92.340  no
=====  =======  ======  ====  =====  =======  ======  ====

Parity derivative
-----------------

``fde_slice_par`` is the strip with parity on the weight tables: the RTL
built with the define ``FDE_WGT_PARITY`` at 909 ps, laid out afresh in the
strip's die and core. It drops into the strip's slot with one more output
pin. Its views carry the cell name ``fde_slice``:

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - abstract
     - ``views/fde_slice_par.lef``
   * - timing models
     - ``views/fde_slice_par_SS.lib``, ``_TT.lib``, ``_FF.lib``
   * - layout, netlist, parasitics, constraints of both modes, power
       reports, scan order
     - ``build/fde_slice_par/views/`` after ``make LEVEL=fde_slice_par
       views``

The figures below are from the layout with the final DEF 2b8068cc (sha256),
built at commit 1b0322a.

Pins and supply
~~~~~~~~~~~~~~~

Every pin of the strip keeps its place, size and layer, and the supply pins
are the strip's 186 VDD and 186 VSS crossings. The own drop-in check compares
the abstract and the DEF pins with release 1.2's pin by pin. The new output
``m_status_parity`` is on M5 at the south edge, x = 317.916 um, the next
2.208 um step east of ``m_status_reject`` (315.708 um). The decoder's
``m_status_parity`` input must stand at that x, with one more net across the
abutment. Inside the block only ``WGT1`` has moved, 0.57 um east, and the
spare groups stand at their own places (table below).

Power for the drop analysis is 64.3 mW (cells at full load and memory
allowances, TT), 91.8 mA per rail at 0.7 V, or 0.49 mA per crossing. The
static drop inside the block is 1.80% on VDD and 1.78% on VSS.

Clock and port timing
~~~~~~~~~~~~~~~~~~~~~

The clock tree is built as the strip's. The mean arrival at the registers is
363.0 ps at SS and 243.6 ps at FF (the strip's: 371.1 and 249.7 ps), and the
port registers stand within 3.8 ps of it. A top balanced to the strip gives
the derivative 8 ps of insertion at SS and 6 ps at FF more than it needs,
which the port budgets absorb, or reads the models. ``m_status_parity`` has
the ``m_*`` budget of 360 ps and leaves from a register of the output stage,
as ``m_status_reject`` does.

Error policy
~~~~~~~~~~~~

The block reports and stops, and the top decides:

- A block that leaves with ``m_status_parity`` high on its first beat read a
  weight word with bad parity. Its 224 symbols are spoiled in one or more
  bins, and the decoder should erase the whole block.
- After a detection every block start that would take the set is discarded
  with ``m_status_drop``, as when no valid set is active. The drops continue
  until a configuration packet completes. The top should therefore answer a
  flag or a run of drops by sending the set again. A packet for the bad set
  restores it, and a packet for the other set ends the drops too.
- Every block in flight that holds the bad set is flagged, so at full load
  the two blocks that started before the first detection leave flagged, and
  the third start is discarded.

Test packets
~~~~~~~~~~~~

The header tags ``0xA6`` and ``0xA7`` store one word of the table with bit 32
or bit 33 inverted, the word's number (0 to 191) in header bits 23:16. They
let a top or a tester check the whole path at bring-up: the first block that
takes the set and the next one in flight are flagged, and later starts are
discarded until the next packet. The top must not send these tags in
traffic. The strip rejects both with ``m_status_reject``. On ``0xA5``
packets bits 23:16 stay ignored, on every level.

Not protected
~~~~~~~~~~~~~

Parity covers the 32 data bits of each weight word from the decoder to the
table and back. It does not cover the Wiener banks and constellation
registers of each set (113 flops per set), nor the address and set fields of
a weight word on its way to the table, whose upset stores a good word in the
wrong place without a report. The transforms' delays and the spectrum and
output buffers are rewritten for every block.

Spare cells
~~~~~~~~~~~

The derivative carries the strip's 504 spare cells in 48 groups on the
strip's grid of 16 columns and 3 rows, all free. A grid point on a macro
moves beside it, so every placed cell is within 30 um of a group. The tie
nets run on M2 and M3 only. The places are the lower-left corners of each
group's cells, as the final stage reports them (``final/spares.rpt``):

=====  =======  ======  ====  =====  =======  ======  ====
group  x, um    y, um   gate  group  x, um    y, um   gate
=====  =======  ======  ====  =====  =======  ======  ====
0      12.150   12.960  yes   24     176.958  47.520  yes
1      36.180   12.690  no    25     196.614  35.370  no
2      52.974   12.960  yes   26     221.184  35.100  yes
3      73.926   12.960  no    27     239.004  34.290  no
4      94.500   12.960  yes   28     259.632  34.830  yes
5      115.236  12.690  no    29     280.098  34.830  no
6      132.570  12.960  yes   30     300.618  34.830  yes
7      161.676  12.960  no    31     319.302  34.830  no
8      163.566  22.680  yes   32     11.718   57.240  yes
9      197.586  12.960  no    33     32.454   56.970  no
10     218.376  12.960  yes   34     52.758   55.890  yes
11     238.626  12.960  no    35     73.116   56.970  no
12     259.632  12.420  yes   36     93.366   56.160  yes
13     279.774  12.960  no    37     115.074  57.510  no
14     300.618  12.690  yes   38     135.432  57.240  yes
15     320.814  12.420  no    39     156.438  57.240  no
16     11.988   35.100  yes   40     177.120  56.970  yes
17     36.450   35.100  no    41     197.208  57.240  no
18     53.298   35.100  yes   42     221.184  57.240  yes
19     73.764   35.100  no    43     238.518  57.240  no
20     93.960   35.100  yes   44     259.632  56.970  yes
21     114.642  34.290  no    45     278.910  56.970  no
22     132.462  35.100  yes   46     299.214  56.700  yes
23     161.838  35.100  no    47     319.086  56.700  no
=====  =======  ======  ====  =====  =======  ======  ====

Second unique word
------------------

``fde_slice_uw2`` is release 1.2 with a second unique word, made as a
functional ECO on release 1.2's final layout (``doc/uw2_eco.rst``). It takes
the strip's slot as it is: its abstract is release 1.2's byte for byte, so
the top's floorplan, pins, supply and routing need no change. Its views
carry the cell name ``fde_slice``:

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - abstract
     - ``views/fde_slice_uw2.lef``, equal to ``views/fde_slice.lef``
   * - timing models
     - ``views/fde_slice_uw2_SS.lib``, ``_TT.lib``, ``_FF.lib``
   * - layout, netlist, parasitics, constraints of both modes, power
       reports, scan order
     - ``build/fde_slice_uw2/views/`` after ``make LEVEL=fde_slice_uw2
       views``

Configuration. A configuration packet with the header tag ``0xA8`` writes a
set that uses UW B, and one with ``0xA5`` a set that uses UW A. The link
moves its second polarization to UW B, so the top sends ``0xA8`` packets to
the two slices of that polarization and ``0xA5`` packets to the other two,
and the constellation word's ``phi_ref`` of a UW B set is the reference
measured with UW B. Bit 31 of that word is still ignored at the port.

.. list-table::
   :header-rows: 1

   * - word
     - ``UW_I``
     - ``UW_Q``
   * - UW A, tag ``0xA5``
     - ``0x52E6B438``
     - ``0xF2A74DE4``
   * - UW B, tag ``0xA8``
     - ``0x643DEE31``
     - ``0x5D977106``

Bit t set means -1 for symbol t, on each axis.

Older releases. Release 1.2 and the other levels treat ``0xA8`` as a bad
tag: the packet is rejected with ``m_status_reject`` and writes nothing, so
the active set stays as it was. A top that mixes releases must send ``0xA8``
only to ``fde_slice_uw2`` slices. With ``0xA5`` packets alone the ECO level
is cycle for cycle release 1.2 on all 37 outputs.

Footprint of the edit. 80 cells are added (71 gates, one buffer and 8
registers) on sites that 109 filler and decap cells held, and no cell of
release 1.2 moves, goes or changes size. Eight registers hang on existing
clock leaves, no clock-tree cell is added, and chains 5 and 12 grow to 868
and 864 flops, so shift takes 868 cycles and the ECO level's test patterns
are its own. The 504 spare cells are all free. The views' port timing is
within 0.48 ps of release 1.2's at SS, 0.38 ps at TT and 0.23 ps at FF, and
the abstract is release 1.2's byte for byte.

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

.. figure:: placement.png
   :alt: Final layout of fde_slice, cells coloured by unit

   The final layout of release 1.2, drawn by ``flow/picture.py`` (``make
   picture``) from the final DEF of release 1.1 (3a02c3e), whose placement
   release 1.2 keeps.

West to east, the picture shows the forward transform (blue) with its delay
memory on the south edge, the input stage and decoder (red, green) in the
north rows under the input pins, the spectrum and weight memories on the
south edge, the inverse transform (cyan) with its delay memory on the north
edge, the frequency-domain stage (purple), and the phase estimator
(magenta) and output buffer (lime) beside the output memories. Grey cells
are clock, scan, hold, repair and spare cells. The other levels' pictures,
in their documents, use the same colours.

The main layout figures of the strip and the 2:1 derivative follow. Those
of release 1.2 are from the records of releases 1.1 and 1.2 (3a02c3e and
1352580), which share the placement and the clock tree, and those of the
grade and the derivative from the runs of 93b046f and 0bf9f4e.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 334.368 x 70.740 um (23,653 um2); 216.000 x 108.000 um (23,328 um2) for
       the derivative
   * - core
     - 330.048 x 66.420 um; 211.680 x 103.680 um for the derivative
   * - memories
     - 7 x fakeram7_256x32, 2 x fakeregfile_128x64
   * - deconvolution taps (``ICI_TAPS``)
     - 1, chosen from the trial synthesis (``runs/size-trial.rst``)
   * - clock latency at SS
     - 371 ps mean at the registers (362 to 380) in release 1.2, 370.5 ps in
       the grade, 329.3 ps in the derivative
   * - spare cells
     - 504 in 48 groups, listed under Spare cells; 500 free after release
       1.2, all 504 free in the grade and in the derivative
   * - flops
     - 13,795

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
and the port registers are clocked within 30 ps of the mean arrival (5.2 ps
on the layout of commit 2a12236, release 1.1).

The neighbours abut the block, so every path that crosses the abutment runs
register to register. The top should time the front end's output registers
to the block with 909 - 330 = 579 ps of its own, and the block's outputs into
the decoder with 909 - 360 = 549 ps, both counted from the block's mean clock
arrival. A top that times the block by its Liberty models gets these budgets
from the models' setup and clock-to-output arcs, as the views check below
shows.

Clock
-----

``clk`` enters at the west edge at mid-height, into a buffer beside the pin.
A trunk of three buffers runs to the strip's centre, and two branch buffers
feed eight taps along the length, in the band that no macro covers. The local
trees hang below the taps, and the memories' clock pins are on the register
tree. The top should treat the block's clock pin as a sink with the insertion
delay that the Liberty views give.

Release 1.1 changed the block's clock for the top in timing only. On the
layout of commit 2a12236 the mean arrival at the registers is 371 ps at SS
and 250 ps at FF (463 and 297 ps in release 1.0), and the models give 340 to
378 ps at SS, 267 to 301 ps at TT and 227 to 262 ps at FF from ``clk`` to the
registers. A top that balanced its registers to release 1.0 must take about
90 ps less at SS and 45 ps less at FF. The outline, pins, memory places and
supply pins are those of release 1.0, and the abstract is the same file.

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
On the layout of commit 2a12236 the drop is 2.22% on VSS (15.5 mV) and 1.96% on VDD,
at 63.5 mW in the ``workload`` run at TT.

Standard-cell power at TT on the extracted final netlist is 29.41 mW at full
load (30.69 mW in release 1.0), 16.78 mW at half load (57.1%) and 3.08 mW
idle (10.5%). The clock network (buffers, gates and their wires) takes
8.61 mW of it at full load and 2.60 mW idle. The Liberty models give a
leakage of 1.27 mW at TT and 2.01 mW at SS. The reports are in
the hand-off folder. The memories have typical views only, and their power is the 1.0 and
1.6 mW allowances, so every total that includes them, and the drop, are
estimates. The standard-cell figures and the ratios do not include the
memories.

Scan
----

Sixteen chains run from ``scan_in[k]`` to ``scan_out[k]``, both at the west
edge. Since release 1.1 they are stitched by clock group once the clock tree
stands: each chain serves one stretch of the strip, west to east, and a
flop's successor shares its clock leaf wherever the placement allows. Chains
0 to 2 hold 863 flops and the others 862. ASAP7 scan flops have only an
inverted output, so a chain of odd length inverts the shifted data. Shift
runs at 200 MHz with ``scan_en`` high. Every clock gate passes the clock while
``scan_en`` is high. Reset is synchronous, so it needs no bypass in test.

The chains differ from release 1.0 in length, inversion and order, so test
patterns must be generated again. Release 1.2 keeps release 1.1's chains,
order and inversion, so its patterns load and unload unchanged. Their
expected responses must be simulated again on the release 1.2 netlist. In
capture the transforms' control gates now also open when a pattern loads a 0
into the unit's reset register (``u_reset.unit_rst_n[3]`` or ``[6]``), and
their 152 control registers then capture reset values where release 1.1
held them. The hand-off folder carries the chain report
and the full order (one line per flop: chain, position from ``scan_in``,
instance). The table is from the layout of the release 1.1 record; the hops
are the Manhattan lengths from the pin to the first flop and from the last
flop to the pin.

=====  =====  =======  =============  ============  ==========  ===========
chain  flops  inverts  first flop in  last flop in  hop in, um  hop out, um
=====  =====  =======  =============  ============  ==========  ===========
0      863    yes      u_fwd_fft      u_fwd_fft     59          27
1      863    yes      u_fwd_fft      u_fwd_fft     26          18
2      863    yes      u_fwd_fft      u_fwd_fft     17          83
3      862    no       u_fwd_fft      u_fwd_fft     83          97
4      862    no       u_fwd_fft      u_fwd_fft     94          103
5      862    no       u_fwd_fft      u_fwd_fft     97          115
6      862    no       u_fwd_fft      u_inv_fft     117         223
7      862    no       u_inv_fft      u_inv_fft     223         200
8      862    no       u_inv_fft      u_inv_fft     191         167
9      862    no       u_inv_fft      u_fdstage     163         232
10     862    no       u_fdstage      u_inv_fft     233         244
11     862    no       u_inv_fft      u_inv_fft     244         102
12     862    no       u_inv_fft      u_phase       104         269
13     862    no       u_phase        u_phase       268         304
14     862    no       u_phase        u_phase       303         319
15     862    no       u_phase        u_output      320         334
=====  =====  =======  =============  ============  ==========  ===========

Capture also runs at the 200 MHz test clock, with ``scan_en`` low, and there
is no capture at speed. The test mode (``shift`` constraints) times
``scan_en`` like the scan inputs: it may change up to 1 ns after a test-clock
edge and must be held until that edge, so the tester can switch it between
any two test cycles. Its buffer tree is built and signed off for setup and
hold at every register and clock gate within one 5 ns cycle. In functional
operation the top must hold ``scan_en`` low, as the functional constraints
assume.

Spare cells
-----------

The block carries 504 spare cells for metal-only changes, about 1% of its placed
cells, in 48 groups on a grid of 16 columns along the strip and 3 rows across
it. Each group holds INVx2, BUFx2, NAND2x1, NOR2x1, AND2x2, OR2x2, AOI22x1,
OAI22x1 and SDFHx1, every second group an ICGx1, and a TIELOx1 that ties every
input low. All are LVT and their outputs are open. The flop's and the gate's
clock pins are tied too, so they are no sinks of the clock tree, and the flops
are on no chain. A fix that uses a spare flop clocks it from the nearest clock
leaf, and one that uses a spare gate connects its test enable to ``scan_en``.
Names are ``spare_<group>_<cell>``. The places below are the lower-left corners
of each group's cells, as the final stage reports them (``spares.rpt``), on the
layout of the release 1.1 record.

Release 1.2 uses the inverter and the OR gate of groups 18 and 26 for the
one-edge reset (see the description of the metal-only change). Those two
groups keep their AND2, AOI22, BUF, NAND2, NOR2, OAI22, flop and clock gate,
and the other 46 groups are complete, 500 cells in all. The metal-only stage
lists the free cells of every group in ``metal_eco/spares.rpt``. The 1.25 GHz
grade carries the same 504 cells in the same groups, all free, each within
3.67 um of its place in the table.

=====  =======  ======  ====  =====  =======  ======  ====
group  x, um    y, um   gate  group  x, um    y, um   gate
=====  =======  ======  ====  =====  =======  ======  ====
0      11.772   12.960  yes   24     176.364  47.250  yes
1      32.238   39.420  no    25     197.640  34.830  no
2      52.380   12.960  yes   26     217.674  30.510  yes
3      73.602   12.960  no    27     239.166  35.100  no
4      94.500   12.690  yes   28     259.632  34.830  yes
5      115.020  12.960  no    29     280.152  34.830  no
6      135.000  47.250  yes   30     300.402  34.560  yes
7      156.222  47.520  no    31     320.706  21.870  no
8      176.634  47.250  yes   32     11.772   57.240  yes
9      197.424  12.420  no    33     32.454   56.700  no
10     218.106  12.960  yes   34     53.190   56.700  yes
11     238.842  12.690  no    35     73.440   56.970  no
12     259.632  12.420  yes   36     93.420   56.430  yes
13     279.720  12.690  no    37     115.074  57.240  no
14     300.780  12.690  yes   38     135.594  57.240  yes
15     321.030  12.960  no    39     155.682  57.510  no
16     11.664   35.100  yes   40     176.904  56.430  yes
17     32.400   39.150  no    41     196.992  56.970  no
18     53.190   34.830  yes   42     217.836  30.510  yes
19     73.548   35.100  no    43     238.896  56.970  no
20     93.852   35.100  yes   44     259.632  56.970  yes
21     114.858  35.100  no    45     280.476  56.970  no
22     135.540  47.520  yes   46     300.564  56.970  yes
23     156.276  47.520  no    47     320.976  22.140  no
=====  =======  ======  ====  =====  =======  ======  ====

Reset
-----

One clock edge with ``rst_n`` low brings every unit to its reset state from
any power-up state. The reset acts three edges after the port, and it forces
open the clock gates above the registers that it clears. Release 1.1 needed
the reset low on two consecutive edges, because the transforms' control gates
opened only from the second one. The block has no revision register, so a top
that may carry either release must keep giving two edges.

Hand-off views
--------------

``make views`` writes the block's views into ``build/fde_slice/views`` from
the routed database of the metal-only change (stage ``metal_eco``), which is
release 1.1's final database with the two reset edits. Each corner's timing
model is written in a layout session that loads that corner alone, with
propagated clocks, the extracted parasitics and the functional constraints
without their driving cells. The slow session also writes the abstract and
the standalone constraints.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - stage and corner
     - written by
   * - ``fde_slice.gds``
     - layout merged with the standard cells
     - metal_eco
     - ``make metal_eco`` (``flow/gds.py``), copied by ``make views``
   * - ``fde_slice.lef``
     - abstract: outline, signal pins on M4 and M5, supply pins on M7,
       obstructions on M1 to M7; the same file as in release 1.1
     - metal_eco
     - ``make views`` (``flow/views.tcl``)
   * - ``fde_slice_SS.lib``, ``fde_slice_TT.lib``, ``fde_slice_FF.lib``
     - timing model: input setup and hold, clock-to-output, clock insertion,
       outline area and leakage
     - metal_eco, extracted, at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
       (0.77 V, 0 C)
     - ``make views`` (``flow/views.tcl``, one session a corner)
   * - ``fde_slice.v``
     - netlist without tap cells
     - metal_eco
     - ``make metal_eco`` (``flow/metal_eco.tcl``), copied by ``make views``
   * - ``fde_slice.spef``
     - extracted parasitics
     - metal_eco
     - ``make metal_eco`` (``flow/metal_eco.tcl``), copied by ``make views``
   * - ``fde_slice_func.sdc``, ``fde_slice_shift.sdc``
     - constraints of both modes, with the port budgets against a reference
       register
     - metal_eco, reference register chosen at SS
     - ``make views`` (``flow/views.tcl``)
   * - ``fde_slice_scan_chains.rpt``, ``fde_slice_scan_order.txt``
     - each chain's length, ends and port hops; every flop in chain order
     - clock tree
     - ``make cts`` (``flow/scan_order.tcl``), copied by ``make views``
   * - ``workload.power``, ``half_load.power``, ``idle.power``
     - standard-cell and memory power of the three bench runs
     - metal_eco netlist, extracted, TT
     - ``make own-power`` (``signoff/own/power.tcl``), copied by ``make views``
   * - ``power_ratios.txt``
     - idle and half-load power as shares of full load
     - metal_eco netlist, extracted, TT
     - ``make own-power`` (``signoff/own/power_ratio.py``), through
       ``make views``
   * - ``log/``
     - session logs, the tool's own abstract and the constraints that the
       models were timed with; not for hand-off
     - metal_eco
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

Figures are from ``make views-check`` on the final layout of commit 2a12236.
All times are in ps, counted from the clock edge at the block's ``clk`` pin,
worst port first.

.. list-table::
   :header-rows: 1

   * - figure
     - corner
     - block
     - top, model
     - top, model derated
   * - input setup
     - SS / TT / FF
     - 4.7 / -42.2 / -69.5
     - 4.7 / -42.2 / -69.5
     - 4.7 / -42.2 / -69.5
   * - input hold
     - SS / TT / FF
     - 275.9 / 227.5 / 208.6
     - 275.9 / 227.5 / 208.6
     - 275.9 / 227.5 / 208.6
   * - clock to output, latest
     - SS / TT / FF
     - 753.7 / 565.7 / 461.5
     - 718.8 / 539.2 / 440.0
     - 754.7 / 566.2 / 462.0
   * - clock to output, earliest
     - SS / TT / FF
     - 454.1 / 346.2 / 287.1
     - 477.9 / 364.2 / 302.0
     - 454.0 / 346.0 / 286.9
   * - clock insertion, earliest
     - SS / TT / FF
     - 323.0 / 254.1 / 215.7
     - 340.0 / 267.4 / 227.1
     - 340.0 / 267.4 / 227.1
   * - clock insertion, latest
     - SS / TT / FF
     - 396.8 / 316.1 / 274.8
     - 377.9 / 301.1 / 261.7
     - 377.9 / 301.1 / 261.7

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
6.8 ps of setup slack and 18.7 ps of hold slack, and the test mode 3,148 ps
and 18.7 ps. Sign-off, which extracts the layout afresh, reads 14.9 ps of
setup slack for the functional mode at SS.
