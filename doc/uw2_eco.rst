Functional ECO: a second unique word
====================================

The level ``fde_slice_uw2`` is release 1.2 with a second unique word, UW B,
chosen per configuration set by the header tag ``0xA8``. The function is in
the plan (Second unique word) and the ports' view of it in the interface
description (Derivative with a second unique word). The strip's database is
signed off and integrated, so the change is made on release 1.2's final
database after its metal-only stage: 80 cells are added on sites that 109
filler and decap cells held, no cell of release 1.2 moves, goes or changes
size, and the die, the pins and the clock tree stay as they are.

RTL change
----------

The change is the patch ``eco/uw2.patch``, which make applies to a copy of
the RTL (``make LEVEL=fde_slice_uw2 patched``), and the level's design
description ``design_uw2.json`` names the copy. The head RTL, the bench and
the strip's vectors stay as they are, so ``fde_slice`` rebuilds to release
1.2's database and the four other levels build as before. The bench needs
one line more, the second good tag, in ``eco/uw2-bench.patch``, which make
applies to a copy of the bench.

.. list-table:: New registers
   :header-rows: 1

   * - register
     - clock
     - loads
   * - ``u_config.packet_uw_b``
     - ``clk``
     - the header's tag is ``0xA8``, on the header beat
   * - ``u_config.set_uw_b[1:0]``
     - ``clk``
     - ``packet_uw_b``, into the completed set, on its last beat
   * - ``u_input.block_uw_b``
     - framing gate
     - the select of the set that a start takes, on the start
   * - ``u_input.sign_b_i``, ``sign_b_q``
     - ``clk``
     - UW B's signs, a beat ahead, beside UW A's
   * - ``u_phase.u_cfg.g_bank[1:0].bank_uw_b``
     - each bank's gate
     - bit 31 of the constellation word, with the bank's other fields

- The decoder accepts ``0xA8`` beside ``0xA5``. A set's select travels to the
  phase estimator as bit 31 of the constellation word, which is the packet's
  last word and has no field there, through the three configuration stages
  that already carry the word. No new register is needed on the way.
- The input stage keeps UW A's sign registers and their lookup as they were,
  so no new load lands on ``start_next``, which lies on the ``s_axis_tvalid``
  and ``s_axis_tuser[0]`` arcs. UW B's signs have registers of their own, and
  the block's select picks one word after the registers. Symbol 0's sign is
  picked in the cycle of the start beat from both words' constants by the
  select of the set that the start takes (review row U2).
- The slicer picks segment 7's reference by the select of the set that the
  frame carries, read straight from the bank, since a set is only written
  while no frame holds it.

Netlist change
--------------

The change is made as insertions on named nets of release 1.2's netlist, not
by copying fan-in cones from a new synthesis (review row U4). The inserted
logic is written as three small modules, one for each unit, in
``eco/uw2_insert.sv``, synthesized alone with the block's libraries and bars
(``make LEVEL=fde_slice_uw2 insert``). Each of their ports joins release
1.2's netlist as the table ``joins`` in ``flow/eco_uw2.tcl`` says: a
register's inverted output, the net on a register's data pin, a new register,
or one of four nets found by their function in release 1.2's netlist. The
inserted logic reads the scheduler's accept of a start through one buffer of
the edit's own, so that the net gains one load instead of seven: that net
also feeds the ``s_axis_tvalid`` and ``s_axis_tuser[0]`` setup paths, and
the seven loads on it slowed its edges enough to move those arcs in the
views by 1.48 ps at SS (``runs/release-1.6.rst``, Attempts).

.. list-table:: Nets of release 1.2 that the edit joins by name
   :header-rows: 1

   * - net
     - function
     - use
   * - ``u_config._0247_``
     - header bits 31:24 equal ``0xA5``
     - an OR with ``0xA8`` takes over its one load
   * - ``u_config._0393_``
     - word taken on the last beat
     - writes a set's select
   * - ``u_config._0390_``
     - the last word
     - puts the select into bit 31 of the first configuration stage
   * - ``_441_``
     - the scheduler's accept of a start
     - symbol 0's sign, ``block_uw_b``, UW B's lookup, through one buffer

The first three were found by simulating release 1.2's netlist over random
register values and comparing every net with the function. The start accept
is the data input of ``u_input.term_first`` beside the unit's reset, and it
follows the RTL's ``start_accept`` on every edge of a bench run. The
equivalence checks hold the result. The edit moves 38 pins: the tag
compare's load, the data pins of ``g_cfg_stage[0].data_q[31]`` and of ``corr_ref_re[4:1]`` and
``corr_ref_im[4:1]``, and the term logic's 28 loads of ``sign_i`` and
``sign_q``, whose scan connections stay.

Layout stage
------------

``make LEVEL=fde_slice_uw2 eco_uw2`` runs ``flow/eco_uw2.tcl`` on release
1.2's final database, which the strip's level rebuilds and whose DEF must
have release 1.2's sha256.

- The stage first reports the free room beside each unit: about 10,000 to
  13,000 sites of filler and decap within 10 um of the decoder's, the input
  stage's and the slicer's anchor registers.
- Each new cell goes to the middle of the cells that it joins, and the
  start accept's buffer to the middle of the loads that it drives. Filler and
  decap near the targets are taken out, the new cells are legalized with
  every other cell locked, and the fill that no new cell covers comes back
  under its old name, also where a later round moved a new cell away. The
  109 removed cells are listed in ``eco/uw2_removed_fill.txt`` (``make
  LEVEL=fde_slice_uw2 removed-fill`` writes the list). The [frozen] table's
  placement item does not count filler and decap, so the table also keeps the
  base layers, which do: its ``except`` names the edit's cells (``uw2_*`` and
  the 8 scan flops by their registers) and the 109 removed cells one by one,
  with the reason and counts, and sign-off fails any base-layer change that
  the list leaves out and any name that matches no change.
- Each new register hangs on the nearest leaf of the clock that the
  resynthesized netlist gives it, never on a gate's output (review row U3).
  Leaves that clock a register next to a data port are passed over, so that
  the ports' timing stays as released.
- Each new register is a scan flop stitched in after the nearest chain flop
  on its own leaf, so that the shift path sees no skew. Chains 5 and 12 grow
  by 6 and 2 flops, to 868 and 864.
- New nets are routed on M2 and M3, below the long port and trunk wires, and
  the two term selects, which reach 14 loads each across the input stage, on
  M4 and M5, where they cross ``start_next``'s net instead of running beside
  it. Nets of release 1.2 whose pins changed are routed again on any layer.
- Setup is repaired with every cell of release 1.2 dont_touch, and hold on
  paths through the new logic only, with the flow's ECO hold margin of
  5.5 ps. No spare is used: they stay free for metal-only work.

.. image:: uw2_eco_west.png
   :alt: The second unique word's edit in the decoder and input stage

.. image:: uw2_eco_east.png
   :alt: The second unique word's edit in the phase estimator

The edit, drawn by ``flow/eco_picture.py`` (``make LEVEL=fde_slice_uw2
eco-picture``) from the level's final DEF, that of the development build of
c486788, which the release run of 4947e44 reproduced. The first picture
shows the decoder and the input stage over 41 um (x 56 to 97 um, north
rows), the second the phase estimator's banks and the slicer over 51 um
(x 256 to 307 um). The 80 new cells are orange, the new nets' M2 blue and M3
red. The two term selects run on M4 and M5, which the pictures leave out.

Checks
------

The sign-off configuration ``signoff/fde_slice_uw2.toml`` has the strip's
limits and a [frozen] table against release 1.2's final DEF that keeps
ports, placement, pins, pin order and outline. Its ``equiv`` check compares
the ECO netlist with the resynthesized patched RTL, and ``rtl`` with the
patched RTL. ``make LEVEL=fde_slice_uw2 equiv`` has the equivalence tool
prove the ECO netlist equal to the patched RTL; its search runs without the
synthesis stages as hints, which lead it astray on a netlist edited after
another synthesis (``tools/README.rst``). The project's own checks hold the rest (``make
LEVEL=fde_slice_uw2 own-eco``), each seen to fail first on a faulty copy of
release 1.2's layout:

- cells: every cell of release 1.2 with its master, place and status, at
  most 300 logic cells added, repair cells counted apart, fill removed only
  under new cells;
- clock: clock-tree cells and places unchanged, the new registers the only
  new sinks, each on a leaf of the gate that the resynthesized netlist gives
  it;
- wires: every net whose wires changed, as new, with other pins, or routed
  again beside them;
- the committed list of removed fill equal to the stage's;
- the abstract equal to release 1.2's byte for byte, and the ports' timing
  in the Liberty views within 1 ps of release 1.2's.

The level's bench runs the strip's cases and six cases of its own, whose
names begin with ``uw2_`` (listed in ``tests/cases/README.rst``). Since
release 1.6.2, ``uw2_word_change`` sends what a link sends where it changes
word with the set, from A to B and from B to A at full load: the last block
of each old set ends in the new word, which is the next block's leading
word. Its outputs match the model bit for bit on the patched RTL, its
synthesis and the ECO netlist. The model's symbol errors after pass 2 show
the degradation that the plan describes (Second unique word, A change of
word in a stream): 73 of 224 in the 16-QAM block that ends in UW B, none in
the QPSK block that ends in UW A.

Results
-------

The figures are from the release run of commit 4947e44 from a clean
checkout with an empty build folder: the ECO stage on release 1.2's final
database, its views, its sign-off run with ``--release`` and its own checks
(``runs/release-1.6.rst``). The worst paths through the new logic and the
views' check are from the development build of the same layout (commit
c486788, same DEF).

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured
     - source
   * - clock at SS, 0.63 V, 100 C, 5% OCV
     - 909 ps
     - setup slack +15.0 ps (SS), hold +6.9 ps (FF), both modes, as release 1.2
     - sign-off slack
   * - paths through the new logic
     - met
     - setup +15.8 ps at SS, hold +15.7 ps at FF (flow's extraction)
     - ``make LEVEL=fde_slice_uw2 eco-paths``
   * - sustained rate, latency
     - one block per 512 cycles, 1,700 cycles
     - 512, 1,649
     - bench, all twelve runs on RTL, synthesis and the ECO netlist
   * - [frozen] against release 1.2's final DEF
     - ports, placement, pins, pin order, outline
     - all kept
     - sign-off frozen
   * - logic cells added
     - 300
     - 80 (71 gates, the start accept's buffer, 8 scan flops), no repair cell
     - own ECO cell check
   * - cells of release 1.2
     - none moved, removed or resized
     - none
     - own ECO cell check
   * - clock tree
     - cells and places unchanged, new registers the only new sinks, each on a
       leaf of its gate
     - 2,053 clock cells unchanged; 8 new sinks, each on a leaf of the gate
       that the resynthesized netlist gives it
     - own ECO clock check
   * - abstract
     - release 1.2's byte for byte
     - the same
     - own ECO check
   * - port timing in the Liberty views
     - within 1 ps of release 1.2's
     - 0.48 ps at SS, 0.38 ps at TT, 0.23 ps at FF
     - own Liberty comparison
   * - equivalence
     - ECO netlist equal to the patched RTL
     - proved by sign-off (equiv against the resynthesized RTL, rtl against the
       RTL) and by the equivalence tool against the patched RTL (37 s)
     - sign-off equiv and rtl, ``make LEVEL=fde_slice_uw2 equiv``
   * - mean clock insertion at SS
     - 400 ps
     - 371.1 ps (249.7 ps at FF)
     - own figures
   * - local clock skew, both senses
     - 30 ps
     - 23.7 ps
     - own figures
   * - clock slew at the registers, TT
     - 60 ps
     - 49.9 ps
     - own figures
   * - port registers from the mean clock arrival
     - 30 ps
     - 5.2 ps
     - own figures
   * - hold-repair cells
     - 2,500
     - 1,994
     - own figures
   * - placed cells
     - 54,500
     - 53,249, of them 504 spare cells, all free
     - own figures, own ECO cell check
   * - SLVT share
     - 35% of cells
     - 7.6%
     - own figures
   * - idle and half-load power
     - 15% and 62% of full load
     - 10.5% and 57.1% (full load 29.43 mW)
     - own power check
   * - static IR drop per rail
     - 3%
     - 1.96% VDD, 2.22% VSS (estimate), as release 1.2
     - sign-off ir
   * - routing layers
     - M1 to M7
     - M2 to M7, no violation
     - sign-off routing
   * - scan
     - 16 chains
     - 16 chains of 862 to 868 flops, all shift
     - own scan check
   * - reset
     - one edge from any power-up state
     - all 568 registers that the reset clears are clocked on its first edge
     - own reset clocking check
   * - DRC and LVS
     - clean
     - clean
     - sign-off drc, lvs
   * - bench coverage and mutants
     - 90%, 85% and 70%
     - 100% lines, 99.7% branches, 97% and 75% of mutants
     - sign-off coverage and mutants, ``runs/uw2-mutants.rst``

The release run gave SIGNOFF PASS with 31 checks, its record rows and
committed views among them, and every own check of the level passed. The
equivalence tool proves the ECO netlist equal to the patched RTL when its
search runs without the synthesis stages as hints (``tools/README.rst``).
With them it gave no answer in four runs.

Against release 1.2
-------------------

Release 1.2's figures are those of its release run (``runs/release-1.5.rst``,
same DEF). The ECO level's are from the development build of c486788 with
its sign-off run of e3b812a, which the release run repeated
(``runs/release-1.6.rst``, The ECO level beside release 1.2).

.. list-table::
   :header-rows: 1

   * - figure
     - ``fde_slice`` (1.2)
     - ``fde_slice_uw2``
   * - setup at SS, hold at FF
     - +15.0, +6.9 ps
     - +15.0, +6.9 ps
   * - mean clock insertion at SS and FF
     - 371.1, 249.7 ps
     - 371.1, 249.7 ps
   * - local skew, worst
     - 23.7 ps
     - 23.7 ps
   * - placed cells, hold-repair cells
     - 53,169, 1,994
     - 53,249, 1,994
   * - full-load power, idle and half-load ratios
     - 29.41 mW, 10.5%, 57.1%
     - 29.43 mW, 10.5%, 57.1%
   * - IR drop, VDD and VSS
     - 1.96%, 2.22%
     - 1.96%, 2.22%
   * - wire length
     - 289,256 um
     - 289,823 um

Open items
----------

- CI does not build the ECO level's layout, because it needs the strip's
  whole layout first, which would take CI over its time. CI runs the level's
  lock, design and bench checks on the patched copy, its synthesis with
  equivalence, the early run on that netlist and the mutant proof. The ECO
  netlist's function is checked by ``make signoff`` only (equiv, rtl,
  gatesim).
- The four named nets of release 1.2 that the edit joins were found by
  simulating the netlist against their functions. Their names hold only for
  release 1.2's netlist, which the stage checks by the DEF's sha256.
- The [frozen] table's placement item does not count filler and decap, so
  the table keeps the base layers too, and lists the edit's cells and the
  109 removed filler and decap cells under ``except``. The list is also in
  ``eco/uw2_removed_fill.txt``, held by the own ECO check.
- Nine of 51 mutants in the changed logic are equivalent
  (``runs/uw2-mutants.rst``). Two are proved by the equivalence tool and
  seven by the property checker (``make LEVEL=fde_slice_uw2
  uw2-mutant-proof``, in CI): six as miters of one or two units, with the
  scheduler's start accept proved on its own, and ``bank_select_every_word``
  by 4-induction with lemmas on the whole slice. Three steps are argued in
  one line each, not run: from the input stage's terms to its sums, from
  equal bank selects at every decision to the equivalence of the bank
  mutant, and that the miters' payloads other than the active select are
  read only with their valid flags. The wiring in the phase estimator and
  the top and the bench patch were not mutated.
- Chains 5 and 12 hold 868 and 864 flops, so shift takes 868 cycles, and the
  level's test patterns are its own.
