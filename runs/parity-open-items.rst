Parity derivative: the flag register mutant and five clock inputs
=================================================================

Release 1.5 signed off ``fde_slice_par`` with two items left open in its list of known
weaknesses: a surviving mutant of the output stage's parity flag register, argued from the RTL
only, and five inputs on the clock network that see more than 60 ps of slew at TT. This record
keeps what we ran on both. The RTL is release 1.5's (commit 46ff9cc), unchanged at commit
b4ddbf8. The layout figures are from the release run's build of 46ff9cc, final DEF 2b8068cc.

The flag register mutant
------------------------

The register is ``u_output.read_weight_error``, which takes the readout command's weight error
when ``command_arrives`` and holds it otherwise, on the sequencer's gated clock. The mutant
inverts its output as the mutants check does, for every reader, so the hold path reads the
complement too. While it holds, the register toggles on every sequencer edge, and the flag logic
sees its complement. The sequencer counts ``read_count`` on the same clock and clears it on the
same edge, so from the first command on the mutant's register equals the RTL's XOR
``read_count[0]``, and the flag ``m_status_parity`` agrees exactly when ``read_count`` is odd at a
first beat. After a lone
command the first beat leaves with ``read_count`` at 3, which is the argument of release 1.5.

Two patches on ``rtl/fde_output.sv`` are kept in ``tests/mutants/``:

- ``parity_flag_inverted``, the mutant as drawn.
- ``parity_flag_toggles``, the same register toggling while it holds, with its output not
  inverted. It is a control that must differ, and the bench catches it.

What was run
~~~~~~~~~~~~

``bash tests/mutant_equiv.sh`` with an output folder of its own, at 4 threads. For the unchanged
RTL and for each patch it copies the level's RTL, applies the patch, and synthesizes the copy
with the level's settings (define ``FDE_WGT_PARITY``, 909 ps). It then runs two checks against
the unchanged RTL as reference:

- The whole block: the mutant's synthesis netlist through the layout netlist's own equivalence
  script, with ``rst_n`` low for four cycles, ``scan_en`` held at 0 and a budget of 900 s.
- The output stage alone (``fde_output``), synthesized from the same copy, with ``rst_n`` and
  ``rst_early_n`` low for four cycles. Without the scheduler in front of it, its commands may
  come in any order.

Only status 0 of the checker is a proof, 1 is a difference with a trace, and 2 is no answer.

.. list-table::
   :header-rows: 1

   * - case
     - ``fde_slice``
     - ``fde_output``
   * - RTL, unchanged copy
     - 0, equivalent (26 s)
     - 0, equivalent (2 s)
   * - ``parity_flag_inverted``
     - 2, no answer: the search for a relation used up its share at 768 s
     - 1, different, trace of 12 edges, the reset's four included
   * - ``parity_flag_toggles``
     - 2, no answer: the same, at 775 s
     - 1, different, trace of 12 edges

On the mutant the whole-block check named the flag register as the one suspect, found no run
that shows a difference at a port, and left 13,089 of the reference's registers unrelated when
its search ran out of time. An earlier run of the same two block checks, made by hand before the
script, gave the same answers (755 and 739 s).

What tells them apart
~~~~~~~~~~~~~~~~~~~~~

At the output stage's ports the mutant is not equivalent. In the checker's trace the reset holds
edges 1 to 4, readout commands come on edges 5, 7, 9, 10 and 12, and ``m_status_parity`` differs
on the first beat, at edge 12. We reduced it to two commands and simulated both versions of
``fde_output`` alone, in a scratch testbench that is not kept. Edges count from 0, and every
input not listed is 0.

.. list-table::
   :header-rows: 1

   * - edges
     - ``rst_early_n``
     - ``rst_n``
     - ``out_start``
     - ``out_weight_error``
   * - 0 to 2
     - 0
     - 0
     - 0
     - 0
   * - 3
     - 1
     - 0
     - 0
     - 0
   * - 4 to 9
     - 1
     - 1
     - 0
     - 0
   * - 10 and 11
     - 1
     - 1
     - 1
     - 0
   * - 12 on
     - 1
     - 1
     - 0
     - 0

After edge 17 the first beat is out (``m_axis_tvalid`` and ``m_axis_tuser`` high). The RTL gives
``m_status_parity`` 0 and the mutant 1, a detection that never happened. With the second command
3 edges after the first the mutant also differs, and with 2 or 4 edges between them it agrees.
The control differs after a single command.

The slice's inputs cannot produce that pattern. The mutant shows only where a first beat finds
``read_count`` even, which needs one of two things:

- Two readout commands 1 or 3 edges apart. ``out_start`` is the registered ``out_due``, which is
  high only for a block in table entry 3 at slot phase 390. The phase advances by one a cycle,
  and an anchoring start, which sets it back to 1, needs entries 1 to 4 empty. A reset clears
  the table. Commands therefore come at least 512 edges apart.
- A gap in a readout, which only a pass-2 write meeting a read on one output memory can make.
  A block's pass-2 writes end before its readout of the same memory starts, and the next block
  to use that memory is two slots later. The RTL's ``single_access`` assertion checks it.

No bench case can be written at the ports of ``fde_slice`` from this sequence. The bench agrees.
We ran its three parity cases on each patched copy in the simulator, with the RTL's assertions
compiled::

    bash tools/simulate.sh fde_slice_tb sim/asap7_icg.v sim/fakeram7_256x32.v \
      sim/fakeram7_256x34.v sim/fakeregfile_128x64.v +define+FDE_WGT_PARITY RTL... tb/fde_slice_tb.sv \
      +test=parity_words,parity_other_set,parity_edges +period_ns=0.909

They pass on the mutant as on the RTL. The control fails them, first at edge 2192 of
``parity_words``::

    edge 2192 vectors: parity expected 1 seen 0
    case parity_words: 8063 edges, 8059 checked, 8 vector mismatches, 8 rule errors, 0 protocol errors, 8 output blocks

Conclusion
~~~~~~~~~~

Before the proof below, the item was not settled. The checker gave no answer for the whole block on the mutant
and on the control alike, so at this budget it does not tell an equivalent mutant from a wrong
one. A proof needs the scheduler's command spacing and the separation of writes and reads as
invariants, which the checker did not find and which were not supplied. The argument is now
exact: the mutant changes ``m_status_parity`` only under the two conditions above, which the
output stage alone meets within a few edges of a reset. The mutant stays on the survivor list
with that reason. ``tests/mutant_equiv.sh`` repeats the six checks in about 27 minutes and exits
1 until the whole-block check proves the mutant equivalent and tells the control apart.

The checker proved the ECO level's netlist once its search ran without the synthesis stages as
hints and with a budget of 7,000 s (``runs/release-1.6.rst``). The same job was tried here:
``EQUIV_HINTS=none EQUIV_BUDGET_S=7000 THREADS=4 bash tests/mutant_equiv.sh`` (commit a57e3c8)
proved the unchanged RTL's netlist equal for the whole block and for the output stage, and the
output stage's mutant different, but on the mutant's whole block it again gave no answer: the
search for a relation used up its share at 4,531 s. The control case was not run.

The proof
~~~~~~~~~

A later attempt split the claim into links that each tool can settle, and proved it.
``tests/parity_flag_proof.sh`` (``make LEVEL=fde_slice_par parity-flag-proof``) runs them; the
figures below are from its run at commit e339647, which took about 10 s.

The recoded copy (``tests/parity_proof/recoded.patch``) is the RTL with its flag register read as
``read_weight_error ^ ~read_count[0]``. From the first command on, the mutant's register equals
the RTL's XOR ``read_count[0]`` (see above), so:

1. **Output stage, mutant against recoded.** The equivalence checker proves the mutant's
   ``fde_output``, synthesized, equal to the recoded ``fde_output``'s reference, in mode replace,
   from one edge of ``rst_n`` with every other input free (``tools/unit_equiv.sh``): exit 0 in
   about 2 s. A copy recoded with the other polarity gives exit 1, not equivalent.
2. **Recoded against the RTL.** The two flag inputs differ only where ``beat_valid`` and
   ``!m_axis_tvalid`` are sampled with ``read_count`` even. Property ``FIRST_BEAT_ODD`` says that
   this never happens once the unit has been reset. On the output stage alone, with every input
   free, PDR finds a run that breaks it; under two assumptions, ``COMMAND_SPACING`` (no command
   arrives within three edges of another) and ``SINGLE_ACCESS`` (the RTL's ``single_access``
   check: no read and write meet on one memory), PDR proves it.
3. **The assumptions on the slice.** On the whole slice, with scan held at 0, the port reset low
   for one edge and every input free after it (resets included), and the nine memories' read
   data free, PDR proves ``COMMAND_SPACING``. ``SINGLE_ACCESS`` is proved by 4-induction with the
   lemmas of ``tests/parity_proof/slice_lemmas.sv``.

The properties are a patch on a copy (``tests/parity_proof/properties.patch``); the RTL is
unchanged. The formal model is read by Yosys, flattened, and each clock gate becomes the enable
of the flip-flops behind it (``tests/parity_proof/ungate.py``), which is what a clock gate does
in a synchronous design; the script stops on any gate output that reaches something other than a
clock pin.

The lemmas tie every register on the way from the scheduler to the output memories to the
in-flight table, by block age (512 times the entry plus the slot phase): the pass pipeline, the
frequency-domain stage's read sequence, valid and first chains and tags, the inverse transform's
count, windows and tag queue, the slicer's frame tags and write flag, and the output stage's
command pipeline and sequencer. From them, a pass-2 write takes place at ages 1631 to 1886 of its
block, in table entry 3, on the buffer of that entry's parity, and a readout at ages 1931 to 2154,
in entries 3 and 4. In entry 3 the two are at different slot phases; a readout in entry 4 is of
the block before, whose parity is the other one. PDR had run 20 minutes on ``SINGLE_ACCESS``
without an answer, and ABC's other engines (interpolation, ``dprove``) gave none either; with
the lemmas, k-induction proves it in about 3 s.

.. list-table:: Jobs of the run at commit e339647
   :header-rows: 1

   * - job
     - method
     - expected
     - result
   * - output stage, mutant against recoded
     - equivalence checker
     - equivalent
     - equivalent (exit 0)
   * - output stage, mutant against the wrong polarity
     - equivalence checker
     - different
     - not equivalent (exit 1)
   * - ``FIRST_BEAT_ODD``, output stage, inputs free
     - PDR
     - broken
     - broken
   * - ``FIRST_BEAT_ODD``, output stage, under both assumptions
     - PDR
     - proved
     - proved
   * - ``COMMAND_SPACING``, slice
     - PDR
     - proved
     - proved
   * - ``SINGLE_ACCESS`` and the lemmas, slice
     - 4-induction
     - proved
     - proved
   * - the same, reads taking the other buffer (``read_buffer_wrong.patch``)
     - 4-induction
     - fails
     - fails at ``single_access``
   * - the lemmas, bench case ``workload``
     - simulator
     - no failure
     - 8,058 edges checked, 2,688 with a write, 2,688 reading, 121 both
   * - the lemmas, ``reset_one_edge`` and the three parity cases
     - simulator
     - no failure
     - 31,735 edges checked, 6,944 with a write, 6,944 reading, 176 both

Checks made once by hand, not kept in the script: the induction fails on the output command's
lemma when the scheduler's ``out_buf`` is inverted; the simulation fails when the readout's
lemma is moved by one edge; BMC finds an assertion ``edges < 3`` false at step 4 of the same
model, so the model's assumptions leave its runs open. A run of the same lemmas on a second
model, with a latch model of the clock gate and two steps per clock, passed, but it passed that
false assertion too, so it proved nothing and is not counted.

What the proof covers: every run of the slice that starts with the port reset low for one edge,
with ``scan_en`` at 0, any inputs after that and any memory content; the outputs are compared
from the unit's first reset on, as in the equivalence checks. What it leaves to argument: link 2's
step from ``FIRST_BEAT_ODD`` to the equality of the two flag inputs, which is the one line above;
and that the clock gates act as enables, which is the design's own timing assumption.

The mutant is equivalent to the RTL at the slice's ports, so no bench case can kill it. It stays
a survivor of that draw, now with a proof rather than an argument. ``tests/mutant_equiv.sh`` is
unchanged and still exits 1, since the whole-block equivalence check alone gives no answer.

Clock slew at five network inputs
---------------------------------

The own figures check of the release run reported::

    PASS clock_slew 39.3 ps worst at TT at u_phase.u_cordic.g_stage[4].x[7]$_DFF_P_/CLK, 0 of 13839 register clock pins beyond 60 ps (final database, extracted parasitics)
    FIGURE clock_network_slew 70.9 ps worst at TT at u_output.u_out0.u_ram/clk, 5 of 2233 other clock network inputs beyond 60 ps (final database, extracted parasitics)

It names only the worst of the five. We measured all 2233 inputs with the check's own method,
the walk from the clock port through buffers and clock gates and the slew at each input, on the
same final database and extraction, at TT, SS and FF. The script was a scratch copy and is not
kept. At TT it gave the check's figures (39.3 and 70.9 ps, 5 inputs over 60 ps). Sign-off's own
timing lists the memories' clock pins among the registers, with its own extraction, but not the
clock gates.

.. list-table:: Slew in ps, the worse of rise and fall
   :header-rows: 1

   * - input
     - cell
     - driver, wire
     - TT
     - SS
     - FF
     - sign-off TT, SS, FF
   * - ``u_output.u_out0.u_ram/clk``
     - ``fakeram7_256x32``
     - ``macro_clock_0``, BUFx8 LVT, 55.3 um
     - 70.9
     - 80.4
     - 66.2
     - 67.8, 77.5, 63.1
   * - ``u_output.u_out1.u_ram/clk``
     - ``fakeram7_256x32``
     - ``macro_clock_1``, BUFx8 LVT, 64.8 um
     - 63.2
     - 73.6
     - 58.2
     - 60.5, 71.3, 55.4
   * - ``u_output.g_command_stage[1].u_gate.u_icg/CLK``
     - ``ICGx8DC_ASAP7_75t_L``
     - ``clkbuf_leaf_6_clock_tap_7_clk``, BUFx12 SLVT, 63.8 um, three gates
     - 64.3
     - 66.6
     - 66.5
     - not listed
   * - ``u_output.u_sequencer_gate.u_icg/CLK``
     - ``ICGx8DC_ASAP7_75t_L``
     - the same net
     - 63.2
     - 65.6
     - 65.3
     - not listed
   * - ``u_output.g_command_stage[2].u_gate.u_icg/CLK``
     - ``ICGx8DC_ASAP7_75t_L``
     - the same net
     - 62.6
     - 65.1
     - 64.6
     - not listed

The limits that apply:

.. list-table::
   :header-rows: 1

   * - limit
     - memory clock pin
     - clock gate ``CLK``
   * - characterized input transition
     - 9 to 227 ps, one view for every corner
     - 5 to 320 ps at TT, SS and FF
   * - Liberty ``max_transition``
     - 227 ps, the library's default, and none on the pin
     - 320 ps on the pin at TT, SS and FF
   * - the flow's tree builder and repair
     - none of their own, so the libraries'
     - the same
   * - the specification's clock slew
     - 60 ps at TT at the registers' clock pins
     - the same

The memory's tables are flat in the clock's transition: read delay 218 ps and setup and hold
50 ps at both 9 and 227 ps. The clock gate's tables vary with it, and every figure above falls
between their 40 and 80 ps points. The tree builder is called with a skew limit and cluster
sizes but no slew limit, the constraints set no ``set_max_transition``, and repair runs with no
slew margin, so the libraries' limits are the only ones that the flow gave. Sign-off's
electrical check held every pin to them, with no pin over at any corner. Sign-off applies its
60 ps clock-slew bar to the 13,839 register clock pins, and the memories and clock gates are not
among them.

.. list-table:: Margins
   :header-rows: 1

   * - input
     - inside the tables at every corner
     - to the Liberty limit, worst corner
     - to 60 ps at TT
   * - ``u_out0`` clock pin
     - yes
     - 146.6 ps (SS)
     - 10.9 ps over
   * - ``u_out1`` clock pin
     - yes
     - 153.4 ps (SS)
     - 3.2 ps over
   * - ``g_command_stage[1]`` gate
     - yes
     - 253.4 ps (SS)
     - 4.3 ps over
   * - ``u_sequencer_gate``
     - yes
     - 254.4 ps (SS)
     - 3.2 ps over
   * - ``g_command_stage[2]`` gate
     - yes
     - 254.9 ps (SS)
     - 2.6 ps over

All three drivers stand in the top rows at about x = 259 um, and their loads at 314 to 324 um,
by the top edge of the output memories. The tree hangs each memory on a copy of its nearest leaf
buffer, placed first on the memory's clock pin, and the copies now stand 55 and 65 um west of
it, beside the tree builder's leaf buffer for the three gates. Each memory pin loads its buffer
with 25 fF and 7.5 or 8.1 fF of wire, and the three gates load theirs with 11.5 to 18.5 fF and
8.2 fF of wire.

No input is extrapolated at any corner, and every one keeps more than 140 ps to its Liberty
limit. All five exceed the 60 ps figure, which the specification states at the registers and
sign-off does not apply to them. The registers see at most 39.3 ps (38.9 ps in sign-off's own
timing). We changed nothing in the layout. The memories' single view is typical only, so their
SS and FF figures rest on the same tables as TT.
