Release 1.6: a second unique word as a functional ECO
=====================================================

Release 1.6 adds ``fde_slice_uw2``, release 1.2 with a second unique word chosen per configuration
set by the header tag ``0xA8``, made on release 1.2's final database (``doc/uw2_eco.rst``). This
record keeps what was built and run on the development build, and the release run of all five
levels from a clean checkout (Release run, below).

RTL, model and bench
--------------------

- The specification, the model with UW B and its search, and five bench runs were written from the
  specification, apart from the RTL (commit 2da3114). UW B is ``0x643DEE31``,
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
     - 80: 71 gates of the synthesized insertion, the start accept's buffer and 8 scan flops
   * - repair cells added
     - none; setup repair sized up one new cell and swapped two to a faster flavour, no hold
       repair was needed
   * - pins of release 1.2 moved
     - 38: the tag compare's load, 9 register data pins, the term logic's 28 loads of ``sign_i`` and
       ``sign_q``
   * - nets whose wires changed
     - 156: 80 new, 60 with other pins, 16 routed again beside them
   * - filler and decap removed
     - 109, each under a new cell (``eco/uw2_removed_fill.txt``)
   * - spare cells used
     - none, all 504 free
   * - new clock sinks
     - the 8 new registers, on 5 existing leaves: two of the free-running clock, one below the
       framing gate and one below each bank gate (``eco_uw2/new_sinks.rpt``)
   * - scan chains
     - 5 and 12 grow to 868 and 864 flops

The nets routed again beside the edit are ``_285_``, ``_298_``, ``_300_``, ``_311_``,
``clknet_leaf_0_clock_tap_6_clk``, ``net27``, ``scan_enable_1_432_net``, ``u_config._0258_``,
``u_input._0147_``, ``u_input._0366_``, ``u_input._0457_``, ``u_input._0917_``,
``u_phase._00783_``, ``u_phase._08378_``, ``u_phase._08379_`` and ``u_phase._11151_``
(``make LEVEL=fde_slice_uw2 own-eco``, wires). One is a clock leaf, whose cells and sinks stay;
the clock figures below are release 1.2's.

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

   The last is the stage's routing. Each of these runs took the cause to be coupling from new
   wires beside ``start_next`` (``_513_``); attempt 8 found another.
6. The [frozen] table listed the removed fill under ``except``; sign-off failed it, because its
   placement item does not count filler and decap and an ``except`` name must match a change. The
   list moved to ``eco/uw2_removed_fill.txt``, which the own ECO check holds to the stage's.
   After the release, the table also keeps ``base_layers``, which counts filler and decap, and the
   list stands under ``except`` with the edit's own cells (commit 13148f5; release 1.6.1).
7. The new registers first had their names unescaped in the database, and sign-off could not find
   their pins in the parasitics (``power``, ``ir`` and ``parasitics`` could not run). They now take
   the escaped names that the rest of the database uses.
8. The setup path from ``s_axis_tvalid`` was compared stage by stage on release 1.2's database and
   the ECO's, each at SS with the views' constraints and its extracted parasitics (the flow's
   timer). The worst rising path moved from ``term_enable`` (+234.57 ps) to ``sign_q``
   (+233.09 ps): 1.48 ps, on every entry of the arc's table. Along ``sign_q``'s path every wire
   and load was release 1.2's within 0.04 fF, but the slew at the output of ``u_input._1651_``
   rose from 38.1 to 42.0 ps. That NOR gate's other input is the scheduler's start accept
   (``_441_``), which the insertion had given seven loads more: its load went from 16.5 to
   20.5 fF and its slew from 114 to 135 ps, and the timer carries the worst slew of a gate's
   inputs to its output. The insertion now reads the start accept through one buffer of its
   own, placed among the loads that it drives. Before repair the new paths missed setup by
   59.8 ps; the repair, with every cell of release 1.2 dont_touch, sized up one new cell and
   swapped two to a faster flavour, and no hold repair was needed. The views then differed from
   release 1.2's by 0.48 ps at SS (``s_axis_tdata[19]`` setup), 0.38 ps at TT and 0.23 ps at FF
   (commit c486788).

The equivalence tool ran on the ECO netlist against the patched RTL and ended without an answer
each time: twice with its 900 s budget, on the netlist with V1 and on the mended one, once with
3,000 s, and once more, on the netlist with the start accept's buffer, with release 1.2's
synthesis stages given beside the resynthesized RTL's to guide it (900 s). The search did not take
the second set, and its step from the resynthesized netlist to the ECO netlist used up the budget.
On the same machine it proves release 1.2's netlist equal to the head RTL in 21 s. Without the
stages as hints, and with a budget of 7,000 s, it proved the ECO netlist equal to the patched RTL in
46 s, and through ``make LEVEL=fde_slice_uw2 equiv`` (commit f513042, the netlist of the release
run) in 37 s; without hints and with 900 s it gave no answer (``tools/README.rst``). On a copy of
the ECO netlist with one new inverter made a buffer, the same job gave no answer after about an hour
rather than a difference, so only its exit 0 counts. Sign-off's
``equiv`` proved the ECO netlist equal to the resynthesized patched RTL, and ``rtl`` equal to the
patched RTL.

Worst paths through the new logic
---------------------------------

``make LEVEL=fde_slice_uw2 eco-paths`` on the final database of c486788, with its extracted
parasitics, each corner in a session of its own (the flow's timer, not sign-off's):

.. list-table::
   :header-rows: 1

   * - unit
     - setup at SS, functional
     - path
     - hold at FF
     - path
   * - decoder
     - +223.8 ps
     - ``active_set`` to ``term_re_i[4]``, through the start's select
     - +15.7 ps
     - ``cfg_enable`` to ``set_uw_b[0]``/SI
   * - input stage
     - +28.8 ps
     - ``port_valid`` to ``term_re_q[12]``, through the start accept, its buffer and the term
       select
     - +20.1 ps
     - ``sign_b_q`` to ``sign_b_i``/SI
   * - phase estimator
     - +15.8 ps
     - ``sample_im[11]`` to ``corr_ref_im[4]``, through the slicer's level logic and the new select
     - +19.2 ps
     - ``g_bank[1].g_word[0].value[9]`` to ``bank_uw_b``/SI

In the shift mode every hold figure is the same, and setup has the test clock's margin. Sign-off
gave the whole block +14.955 ps of setup at SS and +6.948 ps of hold at FF, the worst paths of
release 1.2, which the edit did not touch.

The ECO level beside release 1.2
--------------------------------

Release 1.2's figures are those of its release run (``runs/release-1.5.rst``, same DEF); the ECO
level's are from the development build of c486788 with its sign-off run of e3b812a, which the
release run repeated (below).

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
     - 53,249, 1,994
   * - standard-cell power at full load, idle and half-load ratios (TT)
     - 29.41 mW, 10.5%, 57.1%
     - 29.43 mW, 10.5%, 57.1%
   * - sign-off power, macros included
     - 63.46 mW
     - 63.47 mW
   * - static IR drop, VDD and VSS (sign-off ir)
     - 1.96%, 2.22%
     - 1.96%, 2.22%
   * - wire length
     - 289,256 um
     - 289,823 um
   * - timed endpoints
     - 70,723
     - 70,763

Sign-off of the development build
---------------------------------

On the build of b11fe3a, before the start accept's buffer, ``make LEVEL=fde_slice_uw2 signoff-level
SIGNOFF_FLAGS=--record`` gave SIGNOFF PASS with 30 checks (42 min, beside other work), and every
own check passed but the Liberty comparison at SS (1.480 ps on ``s_axis_tvalid``).

On the build of c486788, with the buffer, the same run (21 min) failed one check, ``rebuilt``: the
committed views were still b11fe3a's. Every other check passed, and so did every own check::

    FAIL  rebuilt      1 of 4 items passed
    SIGNOFF FAIL fde_slice_uw2 (not signed off): 29 passed; failed: rebuilt; not applicable: antenna, levels, faults, record
    PASS liberty_compare fde_slice_uw2_SS.lib against fde_slice_SS.lib: ... largest difference 0.480 ps
         (pin s_axis_tdata[19] setup_rising from clk rise_constraint, limit 1 ps)
    PASS liberty_compare fde_slice_uw2_TT.lib ... largest difference 0.380 ps
    PASS liberty_compare fde_slice_uw2_FF.lib ... largest difference 0.230 ps

The new views and the run's record rows were committed (e3b812a), and ``--only rebuilt`` then
passed. ``make LEVEL=fde_slice_uw2 views-check`` read the new views as a top reads them: with the
block's derates on the model, input setup and hold agree with the block's own timing to 0.0 ps and
clock to output to 1.2 ps or less at SS, TT and FF, as for release 1.2; the hand-off folder's
constraints alone give +6.8 ps of setup and +18.7 ps of hold at SS in the functional mode.

Release run
-----------

Release 1.6 is commit 4947e44. A clean checkout of it beside the specification's lock, with an
empty build folder, ran ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=2``: the strip's layout
first, then each level's layout, views, release sign-off run and own checks, two levels side by
side (72 min in all)::

    SIGNOFF PASS fde_slice: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS fde_slice_1g25: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS fde_slice_2to1: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS fde_slice_par: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS fde_slice_uw2: 31 passed; not applicable: antenna, levels, faults

    make signoff exit 0, 4,321 s

Each release run held the level's record rows (``record``) and its committed views (``rebuilt``),
and nothing stood on the pending lists. Every own check of the five levels passed: 16, 23, 24, 28
and 33 PASS lines in the levels' logs (``build/signoff/LEVEL.log``), none FAIL. The ECO level's
among them::

    PASS eco_cells_added 80 logic cells added (limit 300), 8 of them registers ...; 0 repair cells
    PASS eco_nets_signal 156 of 58317 nets differ in their wiring: 80 new, 60 with other pins, 16 re-routed beside them
    PASS liberty_compare fde_slice_uw2_SS.lib against fde_slice_SS.lib: ... largest difference 0.480 ps
    PASS eco_abstract build/fde_slice_uw2/views/fde_slice_uw2.lef equals release 1.2's views/fde_slice.lef byte for byte

Sign-off's slack of each level, with its placed cells and wire length:

.. list-table::
   :header-rows: 1

   * - level
     - setup at SS
     - hold at FF
     - placed cells
     - wire length
     - sign-off power
     - IR drop, worst rail
   * - ``fde_slice``
     - +14.955 ps
     - +6.948 ps
     - 53,169
     - 289,256 um
     - 63.46 mW
     - 2.22%
   * - ``fde_slice_1g25``
     - +12.856 ps
     - +8.291 ps
     - 54,278
     - 293,028 um
     - 72.38 mW
     - 2.27%
   * - ``fde_slice_2to1``
     - +15.666 ps
     - +7.950 ps
     - 52,319
     - 286,615 um
     - 63.10 mW
     - 1.55%
   * - ``fde_slice_par``
     - +19.920 ps
     - +9.757 ps
     - 53,365
     - 289,616 um
     - 64.26 mW
     - 1.80%
   * - ``fde_slice_uw2``
     - +14.955 ps
     - +6.948 ps
     - 53,249
     - 289,823 um
     - 63.47 mW
     - 2.22%

The final DEFs, by sha256 (first 16 digits):

.. list-table::
   :header-rows: 1

   * - level
     - final DEF
     - release 1.5's
   * - ``fde_slice`` (final, then metal-only)
     - ``e6421cfef3ba1ef4``, ``c705cc160698acdf``
     - the same
   * - ``fde_slice_1g25``
     - ``0a31063eeb41a43e``
     - the same
   * - ``fde_slice_2to1``
     - ``6c819ee1bcaaa81c``
     - the same
   * - ``fde_slice_par``
     - ``2b8068cc27950a60``
     - the same
   * - ``fde_slice_uw2``
     - ``433edd03d4511cac``, as the development build of c486788
     - (new)

Release 1.5's lock check, beside the lock as it stands for release 1.6, fails on
``signoff/fde_slice_uw2.limits.toml`` alone; the older commits' lock checks were not run again.

Later commits change the records, the documents and the equivalence script of the tools, which no
stage and no sign-off run reads.

After release 1.6, commits a638ed3 to e339647 add the proof that release 1.5's surviving flag
register mutant equals the RTL (``runs/parity-open-items.rst``): new test files, a unit
equivalence script in ``tools/``, ``parity-flag-proof`` in the parity derivative's CI chain and
the formal commands in the tools check. ``tools/simulate.sh`` now takes several top modules
separated by commas; the own checks call it with one, as before. No stage input, RTL, bench,
constraint or sign-off configuration changed.

Release 1.6.1
-------------

Release 1.6.1 is commit d88c421. Its one change to a stage or a sign-off input is the ECO level's
[frozen] table (13148f5): it now keeps the base layers as well, and lists the edit's footprint under
``except``, the 109 removed filler and decap cells among it (``doc/uw2_eco.rst``). Sign-off's
placement item does not count filler and decap, and a name under ``except`` that matches no change
fails, so the list can stand only beside the base layers. The flag mutant's proof above is in it
too.

A clean checkout of d88c421 beside the specification's lock, on a replaced machine with an empty
build folder, ran ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=2`` (65 min 30 s)::

    SIGNOFF PASS fde_slice: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS fde_slice_1g25: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS fde_slice_2to1: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS fde_slice_par: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS fde_slice_uw2: 31 passed; not applicable: antenna, levels, faults

    make signoff exit 0, 3,930 s

The ECO level's frozen item read ``7 of 7 items passed`` with ``frozen.except allows 312 changes``
on the base layers. Every own check passed: 16, 23, 24, 28 and 34 PASS lines in the levels' logs,
none FAIL. All six final DEFs came out with release 1.6's sha256, listed above.

Release 1.6.2
-------------

Release 1.6.2 is commit d5a9084. It changes no RTL, constraint, flow setting or limit of a
signed-off level. The ECO level's design description changes in its bench's case lists alone: run
11 gains ``uw2_word_change`` (d79e814), a block across a change of unique word in each direction
(``doc/uw2_eco.rst``, Checks). The ECO level's mutant proof gains the start accept and
``bank_select_every_word`` (d5a9084, ``runs/uw2-mutants.rst``), and the README is now a short
hand-off page whose per-level tables moved to the levels' documents (f46bd2f). Neither is read by a
stage or a sign-off run.

A clean checkout of d5a9084 beside the specification's lock, with an empty build folder, ran
``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=2`` (66 min 8 s)::

    SIGNOFF PASS fde_slice: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS fde_slice_1g25: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS fde_slice_2to1: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS fde_slice_par: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS fde_slice_uw2: 31 passed; not applicable: antenna, levels, faults

    make signoff exit 0, 3,968 s

The ECO level's checks that read the new case, from its log::

    PASS  bench        15 of 15 items passed, 78 s
    PASS  coverage     3 of 3 items passed, 159 s
    PASS  gatesim      24 of 24 items passed, 437 s
    PASS  mutants      2 of 2 items passed, 476 s

``uw2_word_change`` gave ``6527 edges, 6523 checked, 0 vector mismatches`` in all nine of its
runs: the bench on the patched RTL, and the gate simulation's four starts each on the patched
synthesis and on the ECO netlist. Coverage stayed at 100 % of lines and 99.742 % of branches, the
mutants at 97 % and 75 %, as in release 1.6. Every own check passed: 16, 23, 24, 28 and 34 PASS
lines in the levels' logs, none FAIL. All six final DEFs came out with release 1.6's sha256
(``e6421cfef3ba1ef4``, ``c705cc160698acdf``, ``0a31063eeb41a43e``, ``6c819ee1bcaaa81c``,
``2b8068cc27950a60``, ``433edd03d4511cac``).

CI
--

``make ci`` runs the five levels side by side, with the model check among them: it writes the
vectors again in a copy under ``build/``, so that the benches beside it read the committed ones.
For the ECO level CI runs its lock, design and bench checks on the patched copy, its synthesis,
that netlist's equivalence (proved in under a minute) and the early run on it, and, from the
commit after be6b594, the proof of its equivalent mutants (``runs/uw2-mutants.rst``). From fresh clones
with an empty HOME on this machine:

- 25 min 27 s at aa7eb09, exit 0, while a sign-off run and an equivalence run shared the machine;
- 18 min 21 s at ae6e8d4, exit 0, with the tail of one sign-off run beside it;
- 11 min 24 s at 8c7e4c7, exit 0, with a three-minute equivalence run of two threads at low
  priority beside its start;
- 16 min 41 s at f745743, exit 0, with two equivalence runs of 12 threads in all at the lowest
  priority beside it.
- 15 min 38 s at d9f442e, exit 0, with a two-minute sign-off probe beside its start and the
  flag mutant's proof in its chain (nine PASS lines).
- 9 min 54 s at be6b594, exit 0, on the replaced machine with nothing beside it.
- 9 min 46 s at e98f187, exit 0, with nothing beside it and the ECO level's mutant proof in its
  chain (14 PASS lines).
- 11 min 15 s at d79e814, exit 0, with the bank proof's scratch runs of at most four threads
  beside it and ``uw2_word_change`` in the ECO level's bench. This clone did not stand beside the
  specification's lock, so its lock items read N/A and compared nothing.
- 10 min 25 s at 7a77295, exit 0, beside the lock (ten lock items passed), with nothing beside
  it, the new case and the ECO level's mutant proof in its chain (22 PASS lines). The one FAIL
  line is the reset clocking check on release 1.1's final netlist, which CI requires to fail.

What was not run
----------------

- CI leaves out the ECO level's layout, views, coverage and mutants: the layout needs the strip's
  whole layout first, and the head RTL's bench has coverage and mutants in CI; ``make signoff``
  runs them all on the patched copy and the ECO netlist.
