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
the RTL (``make LEVEL=fde_slice_uw2 patched``). The head RTL, the bench and
the strip's vectors stay as they are, and ``fde_slice`` rebuilds to release
1.2's database. The bench needs one line more, the second good tag, in
``eco/uw2-bench.patch``, which make applies to a copy of the bench.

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
