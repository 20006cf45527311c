Release 1.6 in work: a second unique word as a functional ECO
=============================================================

Release 1.6 adds ``fde_slice_uw2``, release 1.2 with a second unique word chosen per configuration
set by the header tag ``0xA8``, made on release 1.2's final database (``doc/uw2_eco.rst``). This
record keeps what was built and run on the development build. The release run of all five levels
from a clean checkout has not been made yet.

RTL, model and bench
--------------------

- The specification, the model with UW B and its search, and five bench runs were written from the
  specification by another engineer than the RTL's (commit 2da3114). UW B is ``0x643DEE31``,
  ``0x5D977106``: zero cross-correlation with UW A at lag 0 and at lags of 1 to 3, 12.65 of 64 over
  all cyclic lags, sidelobes 20.00 against UW A's 21.54.
- The RTL change is ``eco/uw2.patch`` on a copy of the RTL; the bench takes ``0xA8`` as a good tag
  through ``eco/uw2-bench.patch``. Every case of the strip and the five new runs pass on the patched
  RTL; on release 1.2's RTL every run with an ``0xA8`` packet fails on its reject pulse, and the
  run of UW B blocks into a UW A set passes.
- 51 mutants in the changed logic: 42 caught, 9 equivalent (two proved by the equivalence tool,
  seven argued), after one survivor gained a case (``runs/uw2-mutants.rst``).
- A reader with no part in the change read the specification, the patch, the model and the
  inserted logic and simulated them; it found V1 to V6 in the design review. V1 was a fault of the
  edit itself: the start accept was joined to the input unit's reset net, and every block's
  outputs differed on the ECO netlist. No fault was found in the RTL.

The edit
--------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - logic cells added
     - 79: 71 gates of the synthesized insertion and 8 scan flops
   * - repair cells added
     - none; setup repair sized up one new cell, no hold repair was needed
   * - pins of release 1.2 moved
     - 38: the tag compare's load, 9 register data pins, the term logic's 28 loads of ``sign_i`` and
       ``sign_q``
   * - nets whose wires changed
     - 153: 79 new, 62 with other pins, 12 routed again beside them
   * - filler and decap removed
     - 107, each under a new cell (``eco/uw2_removed_fill.txt``)
   * - spare cells used
     - none, all 504 free
   * - new clock sinks
     - the 8 new registers, on 6 existing leaves of the clock, the framing gate and the two bank
       gates
   * - scan chains
     - 5 and 12 grow to 868 and 864 flops

The nets routed again beside the edit are ``_285_``, ``_298_``, ``_300_``, ``_311_``,
``scan_enable_1_432_net``, ``u_config._0258_``, ``u_config._0394_``, ``u_input._0287_``,
``u_input._0366_``, ``u_input._0768_``, ``u_input._0975_`` and ``u_phase._11151_``.

Attempts
--------

Each attempt is the ECO stage on release 1.2's final database, about two minutes, then the views.

1. UW B's sign took the place of UW A's in the input stage's sign registers, with a select after
   their old data logic. The ``s_axis_tuser[0]`` and ``s_axis_tvalid`` setup arcs grew by 39 ps,
   because ``start_next`` feeds that logic. UW B's signs got registers of their own, with the
   select after the registers, and the RTL was changed to match.
2. The decoder's new registers hung on the leaf that clocks ``port_data[31:28]``, whose hold arcs
   moved by 4 ps. Leaves that clock a register next to a data port are now passed over.
3. A new register stitched after the nearest chain flop on another leaf missed hold on the shift
   path by 28.7 ps. It now follows a chain flop on its own leaf, and no hold repair was needed.
4. The first equivalence runs and the reader's gate simulation showed the start accept joined to
   ``_411_``, the input unit's reset (V1). Joined to ``_441_``, the start accept's path to the term
   registers missed setup by 27.8 ps; the stage's repair, with every cell of release 1.2
   dont_touch, sized up the new term select.
5. Port timing in the views, largest difference from release 1.2's at SS, TT and FF:

   .. list-table::
      :header-rows: 1

      * - routing of the new nets
        - SS
        - TT
        - FF
        - nets routed again beside them
      * - any layer
        - 2.65 ps
        - 0.83 ps
        - 0.61 ps
        - not counted
      * - M2 to M4 at twice the spacing, nets of release 1.2 too
        - 2.98 ps
        - 1.48 ps
        - 1.25 ps
        - 329
      * - twice the spacing, new nets only
        - 3.92 ps
        - 7.94 ps
        - 8.75 ps
        - not counted
      * - M4 to M7
        - 3.29 ps
        - 0.85 ps
        - 0.63 ps
        - not counted
      * - M2 and M3
        - 2.02 ps
        - 0.68 ps
        - 0.43 ps
        - not counted
      * - M2 and M3, the two term selects on M4 and M5
        - 1.48 ps
        - 0.28 ps
        - 0.17 ps
        - 12

   The last is the stage's routing. What remains is on ``s_axis_tvalid`` and
   ``s_axis_tuser[0]``, whose paths run through ``start_next`` (``_513_``) beside the new logic:
   its capacitance grew by 0.04 fF, the path by 0.2 ps at the nominal point and by 1.48 ps at the
   table's slowest input transition. It stays a miss of the ECO's 1 ps bar at SS.
6. The [frozen] table listed the removed fill under ``except``; sign-off failed it, because its
   placement item does not count filler and decap and an ``except`` name must match a change. The
   list moved to ``eco/uw2_removed_fill.txt``, which the own ECO check holds to the stage's.
7. The new registers first had their names unescaped in the database, and sign-off could not find
   their pins in the parasitics (``power``, ``ir`` and ``parasitics`` could not run). They now take
   the escaped names that the rest of the database uses.

The equivalence tool ran twice on the ECO netlist against the patched RTL, with its 900 s budget,
and ended without an answer both times: the first on the netlist with V1, the second on the mended
one ("no relation between the registers was found"). Sign-off's ``equiv`` proved the mended netlist
equal to the resynthesized patched RTL.

Worst paths through the new logic
---------------------------------

``make LEVEL=fde_slice_uw2 eco-paths`` on the final database of b11fe3a, with its extracted
parasitics, each corner in a session of its own (the flow's timer, not sign-off's):

.. list-table::
   :header-rows: 1

   * - unit
     - setup at SS, functional
     - path
     - hold at FF
     - path
   * - decoder
     - +220.4 ps
     - ``active_set`` to ``term_re_i[4]``, through the start's select
     - +15.7 ps
     - ``cfg_enable`` to ``set_uw_b[0]``/SI
   * - input stage
     - +26.5 ps
     - ``port_valid`` to ``term_re_q[12]``, through the start accept and the term select
     - +18.1 ps
     - ``block_spec_buf[1]`` to ``block_uw_b``/SI
   * - phase estimator
     - +16.0 ps
     - ``sample_im[11]`` to ``corr_ref_im[4]``, through the slicer's level logic and the new select
     - +18.9 ps
     - ``g_bank[1].g_word[0].value[9]`` to ``bank_uw_b``/SI

In the shift mode every hold figure is the same, and setup has the test clock's margin. Sign-off
gave the whole block +14.955 ps of setup at SS and +6.948 ps of hold at FF, the worst paths of
release 1.2, which the edit did not touch.

The ECO level beside release 1.2
--------------------------------

Release 1.2's figures are those of its release run (``runs/release-1.5.rst``, same DEF); the ECO
level's are from the development build of b11fe3a.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - ``fde_slice_uw2``
   * - setup at SS, hold at FF (sign-off)
     - +14.955, +6.948 ps
     - +14.955, +6.948 ps
   * - mean clock insertion at SS and FF
     - 371.1, 249.7 ps
     - 371.1, 249.7 ps
   * - local skew, worst of both senses and corners
     - 23.7 ps
     - 23.7 ps
   * - placed cells, hold-repair cells
     - 53,169, 1,994
     - 53,248, 1,994
   * - standard-cell power at full load, idle and half-load ratios (TT)
     - 29.41 mW, 10.5%, 57.1%
     - 29.43 mW, 10.5%, 57.1%
   * - sign-off power, macros included
     - 63.46 mW
     - 63.47 mW
   * - wire length
     - 289,256 um
     - 289,850 um
   * - timed endpoints
     - 70,723
     - 70,763

Sign-off of the development build
---------------------------------

On the build of b11fe3a, ``make LEVEL=fde_slice_uw2 signoff-level SIGNOFF_FLAGS=--record`` (42 min,
beside other work)::

    PASS  frozen       5 of 5 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  rtl          7 of 7 items passed, 2103 s
    SIGNOFF PASS fde_slice_uw2: 30 passed; not applicable: antenna, levels, faults, record

The own checks passed but one::

    FAIL liberty_compare fde_slice_uw2_SS.lib against fde_slice_SS.lib: ... largest difference
         1.480 ps (pin s_axis_tvalid setup_rising from clk rise_constraint, limit 1 ps)
    PASS liberty_compare fde_slice_uw2_TT.lib ... largest difference 0.280 ps
    PASS liberty_compare fde_slice_uw2_FF.lib ... largest difference 0.170 ps

``make LEVEL=fde_slice_uw2 views-check`` read the views as a top reads them: with the block's
derates on the model, input setup and hold agree with the block's own timing to 0.0 ps and clock to
output to 1.2 ps or less at SS, TT and FF, as for release 1.2; the hand-off folder's constraints
alone give +6.8 ps of setup and +18.7 ps of hold at SS in the functional mode.

The stage keys of the four older levels (synthesis to views) are the same with this commit's
Makefile as with release 1.5's, so their stages are not run again; their DEFs are not yet shown on
a clean build.

CI
--

``make ci`` now runs the five levels side by side, with the model check among them: it writes the
vectors again in a copy under ``build/``, so that the benches beside it read the committed ones.
For the ECO level CI runs its lock, design and bench checks on the patched copy, its synthesis,
that netlist's equivalence (proved in under a minute) and the early run on it. From fresh clones
with an empty HOME on this machine:

- 25 min 27 s at aa7eb09, exit 0, while a sign-off run and an equivalence run shared the machine;
- 18 min 21 s at ae6e8d4, exit 0, with the tail of one sign-off run beside it.

What was not run
----------------

- The release run: ``make signoff`` of all five levels from a clean checkout with an empty build
  folder, the record, and each level's ``--release`` run. The four older levels' inputs are
  unchanged, so their DEFs are expected to be release 1.5's, but that is not yet shown by sha256
  on a clean build.
