Release 1.4: the 2:1 derivative
===============================

Release 1.4 adds ``fde_slice_2to1``, the slice laid out afresh in the compact top's 216 x 108 um
slot, beside ``fde_slice`` (release 1.2) and the 1.25 GHz grade (release 1.3). The plan and its
figures are in the derivative's design note; the floorplan comparison is in
``runs/plans-2to1.rst``. This record keeps what was run.

Attempts
--------

Every run is of the same synthesis netlist (the RTL at the head, 909 ps, 46,340 cells), at 8
threads unless noted.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - 1
     - plans A and B through the tree and a global route (``make plan-compare``)
     - A chosen: 266,480 against 292,946 um of wire, -17.5 against -43.5 ps once the tree
       stands, 96 against 143 long hops
   * - 2
     - after the plan's reading: bus stages placed along their buses, unit regions for the
       placement only, spares beside macros
     - routed with setup +1.0 ps and hold +5.3 ps on the flow's extraction; 18 long hops; three
       spacing faults on M4 at one pin of ``FWD_DLY``; 8 lines of overflow report at global
       route, by the unique-word block at the north edge
   * - 3
     - unique-word registers half way at mid-height, weight stage 0 nearer the decoder, flush
       stages placed; 6 threads, to global route
     - 3 long hops; 290,163 um of wire; overflow 4 gcells, horizontal, at x = 88 um
   * - 4
     - run 3 without the stage places, in a scratch copy; 6 threads, to global route
     - 262,883 um of wire and no overflow, so the stage places cost 10% of the wire; 96 long
       hops again
   * - 5
     - ``FWD_DLY`` one site east, on the strip's alignment to the M3 tracks; tie nets held to M2
       and M3
     - routed clean; setup +4.0 ps and hold +7.7 ps on the flow's extraction; mean insertion
       329.4 ps at SS; the ECO stage found nothing to repair

In run 2 the ECO stage, taught to route again the nets of router violations, rerouted
``net1940`` and got the same three faults::

    violation type: Lef58SpacingEndOfLine
            srcs: net:net1940 inst:u_fwd_fft.u_rank1.g_macro.u_dly128.u_ram
            bbox = (14.9880, 19.3520) - (15.0040, 19.4560) on Layer M4
    violation type: Metal Spacing
            srcs: net:VDD net:net1940
            bbox = (14.9520, 19.4160) - (14.9880, 19.4400) on Layer M4

``FWD_DLY`` stood at x = 14.904 um, a whole number of M3 pitches; the strip's stands at 24.354 um,
half a pitch off, as does run 5's at 14.958 um.

Tap check
---------

The tree stage was run once on a scratch copy whose tap 5 was given at (131.0, 20.0) um, inside
``WGT1``'s pin channel, and stopped::

    clock tree: clock_tap_5 at 131.000 20.000 um within the halo or pin channel of u_store.u_wgt1.u_ram (as placed)
    Error: cts.tcl, 154 clock tree: 1 trunk, branch or tap buffers within a macro's halo or pin channel (as placed)

The check was then widened to a given place missed by more than 2 um, and run once more on a
scratch copy of the final settings with the unit regions kept (``KEEP_UNIT_REGIONS 1``), which
pushes the taps in the east region out of it. It stopped after legalization::

    clock tree: clock_tap_6 at 165.078 70.200 um, 6.1 um from its place (legalized)
    clock tree: clock_tap_7 at 165.078 31.590 um, 28.3 um from its place (legalized)
    Error: cts.tcl, 549 clock tree: 2 trunk, branch or tap buffers within a macro's halo or pin channel or off their places (legalized)

New and widened checks
----------------------

Each new or widened own check of the derivative was run once on an input that must fail. The
runs were made on the development builds of this release, in output folders of their own:

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - lines
   * - ``clock_insertion``, ``clock_slew``
     - release 1.2's layout (``metal_eco``) checked as the derivative
     - ``FAIL clock_insertion slow mean 371.1 ps over 13795 registers (limit 340 ps)``;
       the network-wide slew, which the check first measured, gave
       ``FAIL clock_slew 100.7 ps worst at TT at u_out1.u_ram/clk``
   * - ``hold_cells``, ``placed_cells``, ``clock_insertion``
     - an uncommitted copy of the figures script with the limits lowered to 1,000 cells,
       50,000 cells and 320 ps, on plan A's tree stage
     - ``FAIL hold_cells 1092 hold-repair cells (limit 1000)``,
       ``FAIL placed_cells 51896 cells, spares included (limit 50000)``,
       ``FAIL clock_insertion slow mean 329.4 ps over 13795 registers (limit 320 ps)``
   * - ``start_utilization``
     - the strip's tree stage database
     - ``FAIL start_utilization 57.45% (...; target 54% within 1 point)``
   * - floorplan check, derivative targets
     - the strip's placed database
     - ``FAIL die 334.368 x 70.740 um, target 216.000 x 108.000 um``,
       ``FAIL die aspect 4.727, target 2.0``,
       ``FAIL macro INV_DLY is centred at 0.640 of the width, target 0.67-0.73``
   * - floorplan check, macro spacing
     - a copy of plan A's floorplan with ``SPEC1`` 5 um from ``SPEC0`` and ``SPEC2`` against
       ``SPEC1``
     - ``FAIL macros SPEC0 and SPEC1 stand 5.000 um apart, target 10.0 um``,
       ``FAIL macros SPEC1 and SPEC2 stand 0.000 um apart, target 4.0 um``
   * - ``spares``
     - built in: a copy of the DEF with ``spare_0_AND2x2/Y`` joined to ``spare_0_low``, on every run
     - ``PASS spare_selftest spare_0_AND2x2/Y joined to spare_0_low fails spare_free``
   * - ``spare_ties``
     - a copy of run 5's DEF with one tie net's M3 wire moved to M4
     - ``FAIL spare_ties tie nets on M1 M2 M3 M4 V1 V2, 1 of them above M3 (spare_5_low on M4)``
   * - ``spare_spread``
     - plan A's first placement, before spares moved beside macros
     - ``FAIL spare_spread ... 45.36 um of a tie at worst, 482 beyond 30 um``

Not seen to fail: the floorplan check's test of south against north macros that overlap in x
(plan B, the only layout with such a pair, leaves 19.7 um against 18), the clock slew check's
"not measured" path, and the check of the flow's core size on the derivative.

The clock slew limit of the specification holds at the registers' clock pins, at TT. The check
first measured every input of the clock network; it now judges the registers and reports the
rest as a figure. On run 5 the registers' worst is 38.5 ps, and three leaf buffers behind one of
the inverse transform's clock gates see 63.3 ps at their inputs. On release 1.2's layout the same
figure is 100.7 ps, at ``OUT1``'s clock pin.

Older releases beside today's lock
----------------------------------

``signoff lock`` was run in a checkout of each earlier release beside the specification's lock as
it stands for release 1.4. Each lists as missing or changed only files locked after it:

.. code-block:: text

    93b046f (1.3)  1 of 39: signoff/fde_slice_2to1.limits.toml
    d055370 (1.2)  2 of 39: signoff/fde_slice_1g25.limits.toml, signoff/fde_slice_2to1.limits.toml
    3a02c3e (1.1)  6 of 39: the two above, tests/cases/README.rst and the three files of reset_one_edge
    57d9a93 (1.0)  the same six as 1.1
