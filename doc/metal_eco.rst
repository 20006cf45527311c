Metal-only change for the one-edge reset
========================================

Release 1.2 is release 1.1 with one functional fix made in metal. Each
transform's control gate (``u_control_gate`` in ``fde_fft``) now opens while
its unit's reset is asserted, so the registers behind it are cleared by the
first reset edge whatever their power-up state. In the RTL the gate's enable
becomes ``control_enable || !rst_n``. In the layout the same function is built
from spare cells and new wires on M2 and M3 with their vias, and every cell of
release 1.1 keeps its master, place and orientation.

Why
---

Release 1.1 needed ``rst_n`` low on two consecutive edges. The reset sets
``control_enable`` on its first edge, so a gate that powered up shut passes no
edge until the second one. The bench case ``reset_one_edge`` failed on the
final netlist of release 1.1 from one of four starts, with the forward
transform's delay pointers left where they powered up, and the reset clocking check
reported 304 registers (152 in each transform) not clocked on the reset's
first acting edge. No other unit has a register that the reset clears behind
a gate that the reset does not open. The runs are in the records "Reset of
one edge on release 1.1" and the two reset clocking reports of release 1.1.

The edits
---------

Each edit uses two spares of one group: the inverter turns the unit's reset
active high, and the OR gate joins it to the gate's old enable.

.. list-table::
   :header-rows: 1

   * - gate
     - old enable (cut at ENA)
     - group
     - reset net (active low)
     - new nets
   * - ``u_fwd_fft.u_control_gate.u_icg`` (80.1, 34.0)
     - ``u_fwd_fft._04813_``, from ``u_fwd_fft._15688_``
     - 18 (53.2, 34.8)
     - ``net40``, a leaf of ``u_reset.unit_rst_n[3]``
     - ``eco_reset_high_0``, ``eco_gate_enable_0``
   * - ``u_inv_fft.u_control_gate.u_icg`` (222.3, 36.7)
     - ``u_inv_fft._04813_``, from ``u_inv_fft._15668_``
     - 26 (217.7, 30.5)
     - ``net60``, a leaf of ``u_reset.unit_rst_n[6]``
     - ``eco_reset_high_1``, ``eco_gate_enable_1``

Places are in um, the gate's origin and the group's lower-left corner. For
each row:

- ``spare_N_INVx2``: A moves from ``spare_N_low`` to the reset net, and Y
  drives ``eco_reset_high_k``.
- ``spare_N_OR2x2``: A moves from ``spare_N_low`` to the old enable, B to
  ``eco_reset_high_k``, and Y drives ``eco_gate_enable_k``.
- The gate's ENA moves from the old enable to ``eco_gate_enable_k``.

The old enable keeps its driver, the inverter after ``control_enable``, and
now feeds the OR gate alone. Ten nets are routed again: the four new ones,
the two old enables, the two reset nets, which each gain one load, and the
two tie nets, which lose three loads each.

.. image:: metal_eco_forward.png
   :alt: The forward transform's edit

.. image:: metal_eco_inverse.png
   :alt: The inverse transform's edit

The two edits as built, drawn by ``flow/eco_picture.py`` (``make
eco-picture``). The first picture is the west edit, spares 18 and the forward
transform's control gate over 34 um. The second is the east edit, spares 26
and the inverse transform's gate over 16 um. The used spares and the gate
are orange, the rerouted nets' M2 blue, M3 red and their vias black.

Cells, layers and masks
-----------------------

No cell is added, removed, resized or moved, and the fill stays, so the base
layers are those of release 1.1. The touched nets are held to M2 and M3, and
the stage checks before routing that each of them, the tie nets included,
already keeps to M3 and below. The router routes whole nets again, so a
touched net with wire above M3 would change that layer too. Group 19 stands
7 um from the forward gate, but its tie net climbs to M4, and in a trial with
group 19 the router rebuilt that tie net and dropped one M4 segment with its
V3 vias, which the frozen check reported. Group 18, 27 um away, and group 26
have tie nets on M2 and M3 only, and so have both reset nets and both old
enables. The forward edit takes about 90 um of new wire on M2 and M3 for
this.

The new wires reach the M1 pins by V1 vias, whose M1 landing lies inside the
pins, so the M1 mask is unchanged. Four masks change: V1, M2, V2 and M3, which
the kit's design rule manual (section Back-End-of-Line Layer Information)
gives one EUV single exposure each. The own mask comparison shows this on the
GDS, layer by layer. Wafers for the change must be held before V1. A change
that reached M4 would have added V3 and M4, and M4's self-aligned double
patterning takes more than one mask.

What the top sees
-----------------

- Pins, abstract and outline are unchanged, so the LEF is the same file.
- The timing models differ from release 1.1's by at most 0.09 ps, in about
  two thirds of their values, from the extracted wires around the changed
  nets. Leakage falls by 0.02%, since the used spares' inputs are no longer
  tied low.
- ``rst_n`` needs one edge low, from any power-up state. The block has no
  revision register, so a top that may carry either release must keep
  giving two.
- The scan chains keep their cells, order and inversion, and the spare flops
  stay off them, so release 1.1's test patterns load and unload unchanged.
  Their expected responses must be simulated again: in capture, ENA now also
  depends on the unit's reset register ``u_reset.unit_rst_n[k]``, which is a
  scan flop, so a pattern that loads a 0 there while ``control_enable`` is 0
  clocks the 152 control registers of that transform, which release 1.1 held.
- Groups 18 and 26 keep their other spares (AND2, AOI22, BUF, NAND2, NOR2,
  OAI22, the flop and the clock gate). The other 46 groups are untouched.

Timing
------

The new paths run from the unit's reset register and from ``control_enable``
into the gates' ENA pins, register to clock gate within one cycle. The
stage reports setup at SS and hold at FF, in both modes, into each ENA and
through every touched net, before and after the change
(``metal_eco/touched_paths.rpt``). On the flow's extraction ENA setup falls
from 593 and 550 ps to 392 and 354 ps, and ENA hold rises from 90 and 126 ps
to 140 and 146 ps, in both modes. The reset paths through ``net40`` and
``net60`` keep at least 75 ps of hold. The design's worst setup and hold slack
do not move. The clock gates latch ENA while the clock is low, so a glitch on
the OR gate's output cannot reach the gated clock.

Checks
------

- The stage starts only from release 1.1's final DEF, by its sha256, and
  fails unless the nets whose wiring differs are exactly the ten that it
  routed again.
- The frozen check against that DEF keeps ports, base layers, placement,
  pins, pin order, outline and clock tree, and every layer from V3 up.
- The own mask comparison of the two GDS files allows changes on V1, M2, V2
  and M3 only.
- The reset clocking check, a three-valued simulation from an unknown state,
  proves for every power-up state that one reset edge reaches all 568
  registers that the reset clears. It passes on the patched netlist and fails
  on release 1.1's with 304 registers.
- Equivalence with the resynthesised RTL, and the RTL check, prove the
  patched netlist to be the new design after a reset. They start from a
  reset of several edges, under which releases 1.1 and 1.2 behave alike, so
  they do not show the fix.
- The gate-level runs, the one-edge reset among them, pass from three random
  starts and from all ones on both netlists. These are samples: release 1.1
  failed from one start in four.
- Routing, DRC, LVS, antenna and electrical checks of sign-off run on the
  patched GDS.

Release 1.2 against release 1.1
-------------------------------

Release 1.1's figures are from its release build of 3a02c3e. Release 1.2's
are from the record run of commit 1352580, whose patched DEF the release
build of d055370 reproduced byte for byte (``runs/release-1.2.rst``, Release
1.1 against release 1.2). The gate enable slacks are the stage's report on
the flow's extraction (see Timing).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
   * - nets rerouted, masks changed
     -
     - 10; V1, M2, V2, M3
   * - setup at SS, hold at FF, functional
     - +14.945, +6.948 ps
     - +14.955, +6.948 ps
   * - forward and inverse gate enable, setup at SS (flow's extraction)
     - +593.2, +550.2 ps
     - +391.7, +354.2 ps
   * - forward and inverse gate enable, hold at FF (flow's extraction)
     - +90.1, +126.0 ps
     - +140.2, +145.7 ps
   * - wire length
     - 289,134 um
     - 289,256 um
   * - full-load standard-cell power, TT
     - 29.41 mW
     - 29.41 mW
   * - idle and half-load ratios
     - 10.5%, 57.1%
     - 10.5%, 57.1%
   * - IR drop
     - 2.22%
     - 2.22%
   * - registers that one reset edge reaches
     - 264 of 568
     - 568 of 568
   * - spare cells free
     - 504
     - 500

Freeze
------

The RTL was frozen as of commit 5e84862, and its assertions changed in
commit cb3cd16. Release 1.2 changes it at one place, for a failing test and a
report. The bench case ``reset_one_edge`` failed on release 1.1's final
netlist from one of four starts, and the reset clocking check reported 304
registers behind the transforms' control gates that one reset edge does not
reach (``runs/reset-one-edge-1.1.rst``,
``runs/reset-clocking-1.1-final.rpt``). Commit ca817f0 makes the control
gate's enable ``control_enable || !rst_n``, and commit 6e983d3 starts the RTL
checks three edges after the first reset edge.

The layout is frozen too. Release 1.2's layout is release 1.1's final
layout, rebuilt from release 1.1's RTL (``rtl/`` with
``eco/release-1.1.patch`` applied to a copy, ``release/README.rst``), with
the metal-only change of the ``metal_eco`` stage. The bench and all eleven
cases' vectors are locked with both levels' limits, and ``signoff lock``
holds them unchanged.

Open items
----------

- Of the 1,994 hold-repair cells, about 800 serve the memories' inputs,
  whose hold time no clock change removes, and about 170 the input ports,
  whose budget allows a zero minimum delay at the mean clock arrival.
- Setup slack at SS is +15.0 ps, against 27.0 ps in release 1.0.
- Release 1.1's test patterns load and unload unchanged in release 1.2, but
  their expected responses must be simulated again (integration notes,
  Scan).
- The forward transform's edit takes about 90 um of new wire, because the
  spare group beside its gate has its tie net on M4.
- Equivalence and the RTL check start from a reset of several edges, so they
  prove release 1.2's netlist to be the new design but do not tell it from
  release 1.1's.
