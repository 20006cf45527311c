fde_slice_2to1: the slice in a 2:1 outline
==========================================

The compact single-polarization modem carries two slices, and its top gives each a 2:1 slot,
with the front end north and the decoder south, both abutting as in the strip. ``fde_slice_2to1``
is the slice laid out afresh for that slot: the RTL at the head with no define, the 909 ps clock,
both modes, the ports and their budgets, the cycle counts, the memories and the top's supply grid
are those of ``fde_slice``. Only the outline, the floorplan, the grid inside the block and the clock
tree differ. It is not a drop-in for the strip, and it has its own abstract and views.

The level is built with ``make LEVEL=fde_slice_2to1``. Its settings, ``flow/settings_2to1.tcl``,
hold only what differs from the strip, by stage. The specification's limits are in
``signoff/fde_slice_2to1.limits.toml``.

Outline
-------

The top's slot is fixed, so the die is fixed: 216.000 x 108.000 um (23,328 um2), exactly 2:1. Its
height is ten pitches of the top's M8 straps (10.8 um), so that the VDD and VSS pattern repeats
from edge to edge, and its width is twenty pitches of the block's M7 straps. The slot is the 2:1
rectangle nearest the strip's core area at 54% (21,922 um2).

With the strip's 2.16 um margin, a common multiple of the row height and the M4 pitch, the core is
211.680 x 103.680 um: 3,920 sites by 384 rows, 21,947 um2. The flow sets the core by size
(``CORE_SIZE``) and never derives it from utilization, so a new synthesis cannot move the outline.
The starting utilization is a result:

.. list-table::
   :header-rows: 1

   * - netlist
     - cells, with scan flops
     - macros
     - starting utilization
   * - release 1.2's netlist area
     - 8,817 um2
     - 3,020 um2
     - 53.93%
   * - synthesis at the head (floorplan ``outline.rpt``)
     - 8,775 um2
     - 3,020 um2
     - 53.74%

The own utilization check holds it within one point of 54%.

Floorplan
---------

Data flows west to east, from the input pins in the north-west to the output pins in the
south-east, over 216 um instead of 334 um and with 104 um of rows instead of 66 um. Macros stay
flush with the south or north core edge, as in the strip, so that every row between them is
whole, and pin edges that face each other stand two 5 um channels apart, other edges two 2 um
halos apart.

We drew two floorplans from the data flow and took each through placement, the clock tree and a
global route (``make plan-compare``):

- **A**, the strip's order. ``FWD_DLY`` is south-west. The five stores are south in the centre,
  with the frequency-domain stage north of them. ``INV_DLY`` and ``OUT0..1`` are north in the east,
  facing the rows where the output stage and the output pins are. The strip's shares of the width
  do not carry over: the store row with its channels and halos is 69.8 um wide (30% to 63% of the
  core) and the output row 26.7 um at the east end.
- **B**, the stores in a central column of facing pairs, three south (``SPEC0``, ``SPEC1``,
  ``WGT1``) and two north (``SPEC2``, ``WGT0``), with the forward transform west of the column and
  the inverse transform and the phase estimator east of it.

.. list-table:: The plans on the built tree, global route only
   :header-rows: 1

   * - figure
     - A
     - B
   * - wire length, global route
     - 266,480 um
     - 292,946 um
   * - worst setup at SS, global route
     - +8.2 ps
     - +7.1 ps
   * - worst setup at SS, tree built, before repair
     - -17.5 ps
     - -43.5 ps
   * - router overflow
     - none
     - none
   * - gcells over 80% of capacity on M3 and M6, our guide count
     - 2,084 and 303
     - 2,160 and 439
   * - longest register-to-register distance
     - 169.0 um
     - 182.4 um
   * - registers reaching more than 100 um
     - 96
     - 143
   * - mean clock insertion at SS, tree estimate
     - 320.3 ps
     - 323.7 ps

We chose A. It has 9% less wire, a quarter of B's setup misses once the tree stands, less
crowding on M6 and fewer and shorter long hops. In B the placer split the inverse transform
around the north stores, and the 16 um passage between the south and north stores carried most
of the west-to-east flow. In A the placer put the inverse transform north of the stores and the
frequency-domain stage east of them, beside ``WGT1``'s pins. The runs, pictures and congestion
maps are in ``runs/plans-2to1.rst``.

Macro places
~~~~~~~~~~~~

Lower-left corners in um from the die's origin, as placed by ``flow/macros.tcl``:

.. list-table::
   :header-rows: 1

   * - macro
     - master
     - x
     - y
     - pins face
     - share of the core width
   * - ``FWD_DLY``
     - fakeregfile_128x64
     - 14.958
     - 2.160
     - west
     - centre 0.080
   * - ``SPEC0``
     - fakeram7_256x32
     - 65.664
     - 2.160
     - east
     - 0.300 to 0.340
   * - ``SPEC1``
     - fakeram7_256x32
     - 84.024
     - 2.160
     - west
     - 0.387 to 0.426
   * - ``SPEC2``
     - fakeram7_256x32
     - 96.384
     - 2.160
     - east
     - 0.445 to 0.485
   * - ``WGT0``
     - fakeram7_256x32
     - 114.744
     - 2.160
     - west
     - 0.532 to 0.571
   * - ``WGT1``
     - fakeram7_256x32
     - 127.104
     - 2.160
     - east
     - 0.590 to 0.630
   * - ``INV_DLY``
     - fakeregfile_128x64
     - 146.124
     - 72.240
     - west
     - centre 0.700
   * - ``OUT0``
     - fakeram7_256x32
     - 187.110
     - 63.840
     - east
     - 0.874 to 0.914
   * - ``OUT1``
     - fakeram7_256x32
     - 205.470
     - 63.840
     - west
     - 0.961 to 1.000

``FWD_DLY`` stands one site east of its share's place (``0.0803``), so that its x is an odd
number of sites from the core's edge, as in the strip, and its pins meet the M3 tracks as there.
One site west, three spacing faults on M4 stood at one of its pins after routing, and routing the
net again repeated them.

Every macro leaves a band of at least 59 um of rows across the core. The global placement keeps
the input stage and configuration decoder in a north-west region under the input pins (4% to 30%
of the width, 84% to 100% of the height) and the phase estimator and output stage in the east
(78% to 100% of the width), as in the strip. The regions are removed once the cells are placed
(``KEEP_UNIT_REGIONS``), so that the clock tree's buffers and the repair's cells stand by their
sinks. With the regions kept, the legalizer had pushed every clock buffer of the east out of it,
and one tap 28 um from its place. The floorplan check holds the spans above with some room:
``FWD_DLY`` centred within 0.05 to 0.11, the stores within 0.28 to 0.65, ``INV_DLY`` centred within
0.67 to 0.73 and the output memories within 0.86 to 1.00.

Pins
~~~~

As the strip, with the spans taken as shares of the core:

.. list-table::
   :header-rows: 1

   * - pins
     - edge, layer
     - span
     - pitch
   * - 35 inputs, ``s_axis_tdata[0]`` to ``s_axis_tuser[1]``
     - north, M5
     - x 12.7 to 63.6 um (5% to 29%)
     - about 1.5 um
   * - 37 outputs, ``m_axis_tdata[0]`` to ``m_status_reject``
     - south, M5
     - x 152.5 to 203.3 um (71% to 95%)
     - about 1.4 um
   * - 35 of clock, reset, scan enable and the chains
     - west, M4
     - y 12.5 to 95.5 um (10% to 90%)
     - about 2.4 um

``clk`` is at y = 54.0 um, mid-height, with ``scan_en`` below it and ``rst_n`` above.

Supply
~~~~~~

The grid inside the block is the strip's: M1 and M2 rails, M5 straps every 10.8 um, M6 every 5.4 um
and M7 every 10.8 um, with straps over the macros on M5. The top's M8 straps run east to west, VDD
at 5.4 um above the die's south edge and VSS at 10.8 um, each net every 10.8 um, 1.6 um wide. The
block's M7 straps are its supply pins, cut to the 200 VDD and 180 VSS crossings with them; the
tenth VSS strap runs on the die's north edge, where no block strap reaches. The strip had 186 of
each. The static drop limit is 3% per rail, with M8 and M9 the top's.

Clock
-----

The pin is at mid-height on the west edge. The trunk is two SLVT ``BUFx16f`` buffers, the first at
the pin and the second at the core's centre, (108.0, 54.0) um, in the band that both plans leave
free between the store row and the north macros. It feeds a branch buffer in each half, and each
branch drives four taps on one net:

.. list-table:: Trunk, branch and tap places in um from the die's origin (plan A)
   :header-rows: 1

   * - buffer
     - x, y
     - buffer
     - x, y
   * - ``clock_trunk_1``
     - 2.16, 54.0
     - ``clock_trunk_2``
     - 108.0, 54.0
   * - ``clock_branch_1_0``
     - 48.0, 58.0
     - ``clock_branch_1_1``
     - 160.0, 46.0
   * - ``clock_tap_0``
     - 12.0, 60.0
     - ``clock_tap_4``
     - 124.0, 65.0
   * - ``clock_tap_1``
     - 44.0, 22.0
     - ``clock_tap_5``
     - 151.0, 16.0
   * - ``clock_tap_2``
     - 57.0, 90.0
     - ``clock_tap_6``
     - 171.0, 70.0
   * - ``clock_tap_3``
     - 81.0, 60.0
     - ``clock_tap_7``
     - 193.0, 32.0

Each tap stands at the median of one of eight clusters of the registers in the plan's first
placement, moved out of the macros' halos and pin channels where it fell in one, and every
register and clock gate joins its nearest tap. The strip's tap placement, one height for each x,
cannot serve a core this square. The tree stage stops if a trunk, branch or tap buffer stands
within a macro's halo or in the channel on its pin side, or more than 2 um from its place, both
as placed and after legalization.
Below the taps the tree is the strip's: trees per gated clock and per tap, a leaf buffer per
word gate, the memories on the register tree, balance by delay chains and the leaf trims.

The specification holds the mean insertion at SS to 340 ps, against release 1.2's 371 ps. We
estimated it from the stage arrivals of release 1.2's layout at SS, on extracted parasitics of
the release 1.3 build:

.. list-table::
   :header-rows: 1

   * - stage
     - strip, measured
     - derivative, estimate
   * - first trunk buffer, at the pin
     - 31.5 ps
     - 31.5 ps
   * - trunk to the centre
     - 101.7 ps, three buffers over 165 um
     - about 72 ps, one segment of 106 um at the strip's 35 ps per 82 um
   * - branch
     - 146.4 to 147.2 ps, 82 um of wire
     - about 112 ps, 50 to 60 um
   * - taps, before balance
     - 174.5 to 197.2 ps
     - about 142 to 157 ps, 20 to 45 um from their branch
   * - registers, mean
     - 371.1 ps, 174 ps after the latest tap
     - about 331 ps

The tree's own estimate, on placement parasitics, was 320.3 ps for plan A and 323.7 ps for plan B.

Bus registers
-------------

Buses between units stay registered at least every 100 um, and the tap bus from the phase
estimator back to the frequency-domain stage twice, with the stages that the RTL has for the
strip. The RTL does not change for this level, so the rule is met by placement alone. Left to
itself, the placer gathers a bus's stages at one end of the bus, since the wire is the same
wherever they lie between its ends: on plan A's first placement 96 registers reached another
more than 100 um away, 38 of them configuration stages and 51 the unique-word registers of the
input stage. The stages are therefore placed along their buses (``STAGE_PLACES``). Each group
stands in a block of rows from the given corner and is held there through the timing-driven
placement, then legalized and repaired with the rest.

.. list-table:: Stage places, lower-left corners in um
   :header-rows: 1

   * - registers
     - from, to
     - places
   * - configuration stages 0, 1, 2 (39 each)
     - configuration decoder, phase estimator
     - (92, 86), (120, 74), (150, 60)
   * - weight stages 0, 1 (43 each)
     - configuration decoder, ``WGT0`` and ``WGT1``
     - (72, 76), (108, 50)
   * - status stages 0, 1, 2 (drop and reject)
     - scheduler and decoder, ``m_status_*`` pins
     - (95, 80), (125, 62), (158, 40)
   * - command stages 0, 1
     - scheduler, output stage
     - (102, 70), (140, 64)
   * - flush stages 0, 1
     - scheduler, inverse transform
     - (98, 66), (130, 70)
   * - unique-word registers (51)
     - input stage, phase estimator
     - (116, 80)
   * - reset port register
     - ``rst_n``, the eight reset branches
     - (100, 52)

The last status and command stages stay in the output stage's placement, by its memories and the
output pins. The unique-word registers have no stage between the input stage and the phase
estimator, so they stand half way, about 90 um from either end.

On the final layout 14 registers reach more than 100 um, none of them on a bus between units
(``runs/release-1.4.rst``, Long hops): the stores' eight weight-write address and three data
registers, which the placer put by the configuration decoder, 100.0 to 107.1 um from the weight
memories; one control register of the frequency-domain stage (160 um); and three unit reset
registers, whose fan-out spans their unit (109 to 123 um). Every one meets timing. The stage
blocks cost wire: a build without them had 262,883 um after global route against 290,163 um
with them, 10% less, and no overflow.

Test and spares
---------------

Sixteen chains are stitched by clock group after the tree, as in release 1.1. 504 spare cells
stand in 48 groups on a 12 x 4 grid over the core. A grid point on a macro moves beside it
(``SPARE_SIDEWAYS``) or across the core, whichever is nearer, and where two points move to one
place the second steps on by 10 um, away from macros (``SPARE_MIN_GAP``), so that no two groups
stand within 5 um. Every placed cell is then within 24.3 um of a spare tie. The tie nets are
routed on M2 and M3 only (``SPARE_TIE_LAYERS``), so that a metal-only change can cut a spare's
input from its tie and join it elsewhere on the layers that it may change. In the strip, 24 of
the 48 tie nets use M4.

Outcome
-------

The layout of commit 66036ae (``runs/release-1.4.rst``, run 5) routed without a violation and
needed no repair after routing. Release 1.4 (commit 0bf9f4e) builds the same final DEF from an
empty build folder, and on it the record run, the release run and every own check passed. The
figures below are from ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
0bf9f4e with an empty build folder, and from the project's own checks on that layout
(``runs/release-1.4.rst``, Release run).

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured
     - source
   * - clock at SS, 0.63 V, 100 C, 5% OCV
     - 909 ps
     - setup slack +15.7 ps (SS), hold +8.0 ps (FF), both modes
     - sign-off slack
   * - sustained rate, latency
     - one block per 512 cycles, 1,700 cycles
     - 512, 1,649
     - bench, all twelve runs on RTL, synthesis and final netlists
   * - outline
     - 216.000 x 108.000 um, 23,327 to 23,329 um2
     - 23,328 um2
     - sign-off goals, own floorplan check
   * - starting utilization
     - 54% within one point
     - 53.74%
     - own utilization check
   * - mean clock insertion at SS
     - 340 ps
     - 329.3 ps (216.4 ps at FF)
     - own figures
   * - local clock skew, both senses, SS and FF
     - 30 ps
     - 21.4 ps
     - own figures
   * - clock slew at the registers, TT
     - 60 ps
     - 38.5 ps; sign-off's own figure 33.8 ps
     - own figures, sign-off clocks
   * - port registers from the mean clock arrival
     - 30 ps
     - 5.0 ps
     - own figures
   * - hold-repair cells
     - 2,500
     - 1,364
     - own figures
   * - placed cells
     - 54,500
     - 52,319, of them 504 spare cells
     - own figures
   * - SLVT share
     - 35% of cells
     - 8.6%
     - own figures
   * - idle and half-load power
     - 15% and 62% of full load
     - 10.8% and 57.2% (full load 28.92 mW)
     - own power check
   * - static IR drop per rail
     - 3%
     - 1.55% VDD, 1.31% VSS (estimate)
     - sign-off ir
   * - scan
     - 16 chains ordered by clock group
     - 16 chains of 862 or 863 flops, all shift
     - own scan check
   * - reset
     - one edge from any power-up state
     - all 568 registers that the reset clears are clocked on its first edge
     - own reset clocking check
   * - spare cells
     - 504 in groups over the core, free, ties on M2 or M3
     - 504 in 48 groups, all free, every cell within 24.3 um of a tie, tie nets on M1 to M3
     - own spares check
   * - routing layers
     - M1 to M7
     - M2 to M7, no violation
     - sign-off routing
   * - DRC and LVS
     - clean
     - clean
     - sign-off drc, lvs
   * - bench coverage and mutants
     - 90%, 85% and 70%
     - 100% lines, 99.7% branches, 100% and 75% of mutants
     - sign-off coverage and mutants

The estimate of 331 ps before the tree came within 2 ps of the extracted mean.

Against release 1.2
~~~~~~~~~~~~~~~~~~~

The strip's figures are release 1.2's record (development build of commit 1352580), the
derivative's those of the release run of 0bf9f4e. The comparison with its run and commit for each
figure is in ``runs/release-1.4.rst`` (The derivative beside the strip).

.. list-table::
   :header-rows: 1

   * - figure
     - ``fde_slice`` (1.2)
     - ``fde_slice_2to1``
   * - die
     - 334.368 x 70.740 um
     - 216.000 x 108.000 um
   * - setup at SS, hold at FF
     - +15.0, +6.9 ps
     - +15.7, +8.0 ps
   * - mean clock insertion at SS and FF
     - 371.1, 249.7 ps
     - 329.3, 216.4 ps
   * - local skew, worst
     - 23.7 ps
     - 21.4 ps
   * - placed cells, hold-repair cells
     - 53,169, 1,994
     - 52,319, 1,364
   * - utilization, start and final
     - 54.00%, 58.16%
     - 53.74%, 57.64%
   * - SLVT share
     - 7.6%
     - 8.6%
   * - full-load power, idle and half-load ratios
     - 29.41 mW, 10.5%, 57.1%
     - 28.92 mW, 10.8%, 57.2%
   * - IR drop, VDD and VSS
     - 1.96%, 2.22%
     - 1.55%, 1.31%
   * - supply current per rail, supply crossings
     - 90.7 mA, 186 and 186
     - 90.1 mA, 200 and 180
   * - wire length
     - 289,256 um
     - 286,615 um

Final layout
~~~~~~~~~~~~

.. image:: placement_2to1.png
   :alt: Final layout of fde_slice_2to1, cells coloured by unit

The derivative's final layout, drawn by ``flow/picture.py`` (``make LEVEL=fde_slice_2to1
picture``) from the final DEF of commit 66036ae (run 5), the same file as release 1.4's. The cells
are coloured by unit as in the strip's picture (integration notes, Outline). The forward transform
fills the west, and the stores stand on the south edge in the centre with the frequency-domain
stage east of them. The inverse transform is north of the stores, and the phase estimator and
output stage take the east beside the output memories. The small blocks in the inverse
transform's area are the bus stages, placed along their buses.

Open items
----------

- 14 registers reach another more than 100 um away, against the plan's rule of a register every
  100 um on the buses between units: the stores' weight-write registers (100.0 to 107.1 um to the
  weight memories, inside their unit), one control register of the frequency-domain stage
  (160 um) and three unit reset registers, whose fan-out spans their unit. All meet timing. The
  bus stages are held to their places by settings in um, which a changed netlist or floorplan
  must revisit.
- The placed bus stages cost about 10% of the wire (262,883 against 290,163 um at global route in
  two scratch builds) and left four gcells of overflow at global route, which detailed routing
  cleared.
- Three leaf buffers behind one of the inverse transform's clock gates see 63.3 ps of slew at TT,
  over the 60 ps that the specification sets at the registers. The registers see at most
  38.5 ps.
- Its test patterns are its own.
