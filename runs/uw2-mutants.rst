Mutants in the second unique word
=================================

``fde_slice_uw2`` is release 1.2 with a second unique word (the specification, Second unique
word). Its RTL change, ``eco/uw2.patch``, gives each configuration set a select that the packet
decoder takes from the header's tag and writes with the set's valid flag. The decoder also
carries the select in bit 31 of the constellation word to the phase estimator's banks. The input
stage picks the signs of UW A or UW B for the unique-word correlation, and the slicer picks the
reference of segment 7. The mutants check of sign-off draws 50 mutants over every module, and in
its run on the patched RTL one of them fell on these lines. We therefore drew mutants by hand on
the changed lines alone and ran the level's twelve bench runs on each. The RTL is the patched
copy that ``make LEVEL=fde_slice_uw2 patched`` writes at commit 5a6803b.

The draw
--------

We drew 51 mutants, each one edit of a copy of the patched RTL. They cover every line of logic
that the patch adds or changes in ``fde_config.sv``, ``fde_input.sv``, ``fde_phase_cfg.sv`` and
``fde_slicer.sv``, and the two words of UW B in ``fde_pkg.sv``:

- operators and compares, such as ``==`` made ``!=`` and ``||`` made ``&&``;
- constants, such as the tag 0xA9, one sign of UW B, and symbol 1 looked up for symbol 0;
- selects taken from the wrong set, word, axis or cycle, and inverted selects;
- register enables widened, narrowed or moved to another cycle, and a register loaded from the
  wrong signal.

The edits are sed commands in ``tests/uw2_mutants/mutants.txt``. ``tests/uw2_mutants.sh`` makes
each copy, runs the twelve runs in the simulator and prints a line per mutant.

A mutant is caught when any run fails or hangs. The runs are those of the level's design
description, in its order:

.. list-table::
   :header-rows: 1

   * - run
     - cases
   * - 1 to 10
     - ``workload``, ``half_load``, ``idle``, ``config_change``, ``phase_offset``, ``reset``,
       ``discards``, ``constellations``, ``corners``, ``side_taps``, one a run
   * - 11
     - ``reset_one_edge``, ``uw2_traffic``, ``uw2_edges``, and from release 1.6.2
       ``uw2_word_change``
   * - 12
     - ``reset_one_edge``, ``uw2_discards``, ``uw2_reset``, ``uw2_wrong_word``, from a random
       start (Verilator's random reset, seed 98)

Results
-------

The results below are Verilator's, with the bench built as sign-off builds it and every run
completed. Line numbers are those of the patched copy. A mutant that moves a line gives both.

.. list-table::
   :header-rows: 1

   * - mutant
     - line
     - change
     - result
   * - ``header_b_refused``
     - fde_config.sv:71
     - 0xA8 dropped from the good-header compare
     - caught by runs 11 and 12
   * - ``header_tags_and``
     - fde_config.sv:71
     - the two tag compares joined by ``&&``
     - caught by every run
   * - ``header_length_ignored``
     - fde_config.sv:72
     - length compare replaced by 1
     - caught by runs 4 and 12
   * - ``packet_select_inverted``
     - fde_config.sv:187
     - ``==`` made ``!=`` in the packet's select
     - caught by every run
   * - ``packet_select_tag_a9``
     - fde_config.sv:187
     - the select compares with 0xA9
     - caught by runs 11 and 12
   * - ``packet_select_low_bits``
     - fde_config.sv:187
     - the select compares bits 27:24 alone
     - survives, equivalent
   * - ``packet_select_on_accept``
     - fde_config.sv:186
     - enable ``packet_start`` made ``packet_accept``
     - survives, equivalent
   * - ``packet_select_every_edge``
     - fde_config.sv:186
     - enable stuck at 1
     - caught by runs 11 and 12
   * - ``set_select_last_word``
     - fde_config.sv:190
     - enable ``word_taken && last_word`` made ``last_word``
     - survives, equivalent
   * - ``set_select_at_header``
     - fde_config.sv:190
     - enable made ``packet_start``
     - caught by runs 11 and 12
   * - ``set_select_active_set``
     - fde_config.sv:191
     - written into ``active_set``, not ``inactive_set``
     - caught by runs 11 and 12
   * - ``active_select_inactive``
     - fde_config.sv:193
     - read from ``inactive_set``
     - caught by runs 11 and 12
   * - ``active_select_set_0``
     - fde_config.sv:193
     - read from set 0
     - caught by runs 11 and 12
   * - ``bank_bit_from_port``
     - fde_config.sv:314
     - bit 31 of the last word taken from the port
     - caught by runs 11 and 12
   * - ``bank_bit_inverted``
     - fde_config.sv:314
     - bit 31 of the last word inverted
     - caught by every run
   * - ``bank_bit_word_14``
     - fde_config.sv:314
     - the select put into Wiener word 14, not the last word
     - caught by runs 11 and 12
   * - ``block_select_every_edge``
     - fde_input.sv:166, moved to 161
     - ``block_uw_b`` loaded on every framing edge
     - survives, equivalent
   * - ``block_select_from_set``
     - fde_input.sv:166
     - ``block_uw_b`` loaded from ``start_set``
     - caught by every run
   * - ``symbol_1_i_from_a``
     - fde_input.sv:218
     - ``UW_B_I[1]`` made ``UW_I[1]``
     - survives, equivalent
   * - ``symbol_1_i_not_loaded``
     - fde_input.sv:218
     - start term dropped, always ``UW_B_I[following_symbol]``
     - caught by run 12
   * - ``symbol_17_i_wrong``
     - fde_input.sv:218
     - sign of symbol 17 inverted
     - caught by runs 11 and 12
   * - ``symbol_1_q_from_a``
     - fde_input.sv:219
     - ``UW_B_Q[1]`` made ``UW_Q[1]``
     - caught by runs 11 and 12
   * - ``symbol_1_q_at_pins``
     - fde_input.sv:219
     - ``start_accept`` made ``start_next``
     - survived, now caught by run 12 (new case)
   * - ``symbol_b_q_late``
     - fde_input.sv:219
     - ``following_symbol`` made ``beat_count[4:0]``
     - caught by runs 11 and 12
   * - ``term_start_at_pins``
     - fde_input.sv:223
     - ``start_accept`` made ``start_next``
     - caught by runs 11 and 12
   * - ``symbol_0_i_previous``
     - fde_input.sv:224
     - ``start_uw_b`` made ``block_uw_b``
     - caught by runs 11 and 12
   * - ``symbol_0_i_index``
     - fde_input.sv:224
     - ``UW_B_I[0]`` made ``UW_B_I[1]``
     - caught by runs 11 and 12
   * - ``symbol_0_q_from_a``
     - fde_input.sv:225
     - select dropped, ``UW_Q[0]`` alone
     - survives, equivalent
   * - ``term_select_inverted``
     - fde_input.sv:227
     - arms of the select swapped
     - caught by runs 1, 2, 4, 5, 6, 7, 8, 9, 10, 11 and 12
   * - ``term_q_from_i``
     - fde_input.sv:228
     - ``sign_b_q`` made ``sign_b_i``
     - caught by runs 11 and 12
   * - ``term_select_active_set``
     - fde_input.sv:228
     - ``block_uw_b`` made ``start_uw_b``
     - survives, equivalent
   * - ``term_re_q_from_a``
     - fde_input.sv:267
     - ``term_sign_q`` made ``sign_q``
     - caught by runs 11 and 12
   * - ``term_im_q_from_a``
     - fde_input.sv:268
     - ``term_sign_i`` made ``sign_i``
     - caught by runs 11 and 12
   * - ``term_im_i_inverted``
     - fde_input.sv:269
     - arms swapped
     - caught by every run
   * - ``term_flip_i_from_a``
     - fde_input.sv:270
     - ``term_sign_i`` made ``sign_i``
     - caught by runs 11 and 12
   * - ``term_flip_q_inverted``
     - fde_input.sv:271
     - inverted
     - caught by runs 1, 2, 4, 5, 7, 9, 10, 11 and 12
   * - ``bank_select_every_word``
     - fde_phase_cfg.sv:78, moved to 73
     - ``bank_uw_b`` loaded on every write to the bank
     - survives, equivalent
   * - ``bank_select_bit_30``
     - fde_phase_cfg.sv:78
     - bit 30 of the word
     - caught by runs 11 and 12
   * - ``bank_select_inverted``
     - fde_phase_cfg.sv:78
     - inverted
     - caught by every run
   * - ``bank_select_stuck_a``
     - fde_phase_cfg.sv:86
     - ``uw_b[b]`` stuck at 0
     - caught by runs 11 and 12
   * - ``frame_select_other_set``
     - fde_slicer.sv:126
     - ``uw_b[~frame_tag_set]``
     - caught by runs 11 and 12
   * - ``frame_select_input_tag``
     - fde_slicer.sv:126
     - ``uw_b[ifft_tag[1]]``, the frame entering the slicer
     - caught by runs 11 and 12
   * - ``frame_select_late``
     - fde_slicer.sv:126
     - ``uw_b[decision_set]``, a cycle late
     - survives, equivalent
   * - ``reference_i_inverted``
     - fde_slicer.sv:127
     - arms swapped
     - caught by every run
   * - ``reference_natural_order``
     - fde_slicer.sv:127
     - ``time_index[4:0]`` made ``sample_index[4:0]``
     - caught by runs 11 and 12
   * - ``reference_q_from_i``
     - fde_slicer.sv:128
     - ``UW_B_Q`` made ``UW_B_I``
     - caught by runs 11 and 12
   * - ``reference_30_q_wrong``
     - fde_slicer.sv:128
     - sign of symbol 30 inverted
     - caught by runs 11 and 12
   * - ``reference_re_from_q``
     - fde_slicer.sv:135
     - ``uw_sign_i`` made ``uw_sign_q``
     - caught by every run
   * - ``reference_im_inverted``
     - fde_slicer.sv:136
     - -1 and +1 swapped
     - caught by every run
   * - ``word_b_i_bit_31``
     - fde_pkg.sv:52
     - bit 31 of ``UW_B_I`` inverted
     - caught by runs 11 and 12
   * - ``word_b_q_bit_9``
     - fde_pkg.sv:53
     - bit 9 of ``UW_B_Q`` inverted
     - caught by runs 11 and 12

The simulator gave the same verdict on all 51. On seven mutants it also failed some of runs 1
to 10, where Verilator did not: ``set_select_at_header``, ``set_select_active_set``,
``active_select_inactive``, ``active_select_set_0``, ``symbol_0_i_previous``,
``term_start_at_pins`` and ``frame_select_other_set``. Each lets the first blocks read a select
register before anything has loaded it. The simulator starts such a register unknown, while
Verilator starts it at zero, which reads as UW A and matches the strip's 0xA5 packets.

Survivors
---------

The first round had 46 mutants, and ten of them survived. One was a gap in the bench, and nine
are equivalent. The five mutants of the term registers (lines 267 to 271) were drawn after it,
and all were caught. ``symbol_1_i_not_loaded`` was caught in the first round, but by run 12 alone
and by chance, as the next section explains.

The sign of symbol 1
~~~~~~~~~~~~~~~~~~~~

The input stage registers each sign a beat ahead, looked up from the beat count plus one. At a
block's start the count still holds where the previous block left it, so the start edge loads
symbol 1 of UW B outright (``sign_b_i``, ``sign_b_q``). After a whole block, or a fill to beat
287, the count stops at 288, whose low bits point the lookup at symbol 1 anyway. The outright
load only matters after a block that stopped early: one cut before its window, where no fill
follows, a fill ended by a start, or a reset. No uw2 case had such a block ahead of a UW B
block. In ``uw2_reset`` the reset stops block 5 inside its window, and the count left there
gives the wrong I sign of symbol 1 for the next block but the right Q sign. So
``symbol_1_i_not_loaded`` was caught there and ``symbol_1_q_at_pins`` was not.

We extended ``uw2_discards`` in ``model/gen_cases.py``. After block 7's hold, an 0xA8 packet
makes the set of blocks 4 to 7 use UW B again. Block 12 is cut by a gap after 13 beats and
dropped, and block 13 starts on the grid. The cut leaves the count at 14, which would give
symbol 15, and symbol 15's signs differ from symbol 1's on both axes. The generator checks that
a wrong sign of symbol 1 in the leading word alone, on either axis, changes block 13's outputs.
Negating one axis of a reference sign gives the same sum as turning that received sample a
quarter turn, so the model runs on a copy of the block with that beat turned. The run grows from
7,039 to 9,087 edges. Its first 5,776 edges and every other case's vectors are unchanged. Both
mutants are now caught by run 12, in Verilator and in the simulator.

Equivalent mutants
~~~~~~~~~~~~~~~~~~

No input can tell these from the RTL. They are listed with their reasons in
``tests/uw2_mutants/equivalent.txt``, and the script passes them only while they survive.

- ``symbol_1_i_from_a`` and ``symbol_0_q_from_a``: bit 1 of ``UW_I`` and ``UW_B_I`` are both 0,
  and so are bit 0 of ``UW_Q`` and ``UW_B_Q``. Symbol 0 of UW B is UW A's turned by +90 degrees
  and symbol 1 is turned by -90 degrees, so each of them shares one sign with UW A's.
- ``packet_select_low_bits`` and ``packet_select_on_accept``: the packet's select is read only
  while the packet it came with is open, on its last word. A packet opens only on a header with
  tag 0xA5 or 0xA8, whose low nibbles differ as well, and loads the select on that edge. Any
  later header cuts it, or opens a new one and reloads the select.
- ``set_select_last_word``: the select of the inactive set is never read. Both versions write
  the set that a completed packet makes active on the same edge and with the same value, and the
  mutant's extra writes go to the inactive set alone. After a reset both sets are invalid until
  a packet completes.
- ``block_select_every_edge`` and ``term_select_active_set``: the active set's select changes
  only when a packet completes or on a reset. A block start cuts any open packet, and a header
  cuts an open block, so no packet completes while a block takes beats. The active select
  therefore equals the block's own on every beat whose term enters the sums.
- ``bank_select_every_word``: the bank also takes bit 31 of every Wiener word, but the
  constellation word is written last, so a completed packet leaves the same select. A cut packet
  leaves its set invalid. A packet writes only a set that no block holds, so no frame reads the
  bank while it is written, as with the bank's other fields (mutant 91 of the mutants check).
- ``frame_select_late``: ``decision_set`` follows ``frame_tag_set`` one cycle later, so they
  differ only on the decision edge of a frame's first sample. That sample has time index 0, in
  segment 0, which takes its reference from the decisions and not from the word.

We gave six of them to the equivalence check, each mutant synthesized with the level's settings
and checked against the patched RTL through the layout netlist's own equivalence script (``rst_n``
low for four cycles, ``scan_en`` held at 0, 900 s budget):

.. list-table::
   :header-rows: 1

   * - mutant
     - result
   * - ``symbol_1_i_from_a``
     - 0, equivalent (45 s)
   * - ``symbol_0_q_from_a``
     - 0, equivalent (38 s)
   * - ``packet_select_low_bits``
     - 2, no answer: the search for a relation used up its share at 834 s
   * - ``packet_select_on_accept``
     - 2, no answer, at 798 s
   * - ``term_select_active_set``
     - 2, no answer, at 827 s
   * - ``bank_select_every_word``
     - 2, no answer, at 798 s

Each run without an answer reported that paired registers differed while no port showed it. The
two constant edits are proved. The four others need the packet and block framing as invariants
that the check did not find, and all four are proved by the property checker below. We did not
give it ``set_select_last_word``, ``block_select_every_edge`` or ``frame_select_late``, which need
the same kind of invariant. On ``fde_config`` alone, with every input free, the equivalence tool
also proved ``packet_select_low_bits`` (24 s), gave no answer on ``packet_select_on_accept``
(92 s) and showed ``set_select_last_word`` to differ at ``active_uw_b`` while no set is valid, which
the slice never reads. On ``fde_slicer`` alone it showed ``frame_select_late`` to differ, since a
first sample may then come at any index.

Proofs of the equivalent mutants
--------------------------------

The seven argued mutants are now proved by the property checker (Yosys and SymbiYosys) in
``tests/uw2_mutant_proof.sh`` (``make LEVEL=fde_slice_uw2 uw2-mutant-proof``, in CI). Six of them
are proved by PDR on one or two units, and ``bank_select_every_word`` by k-induction on the whole
slice (next section). Each job is a miter: the patched RTL and a mutant copy of one unit, on the
same free inputs, with the reset low on the first edge and ``scan_en`` at 0. Registers without a
reset power up apart in the two copies, so every valid flag is compared on every edge and each
payload with its flag. Clock gates are modelled as enables and the transform's memories are left
free, as in the parity flag proof.

.. list-table::
   :header-rows: 1

   * - miter
     - units and inputs
     - proved
     - must break
   * - decoder
     - ``fde_config``, every input free; the active select compared while the active set is valid,
       since the slice reads it only on an accepted start
     - ``packet_select_low_bits`` (6 s), ``packet_select_on_accept`` (4 s),
       ``set_select_last_word`` (5 s)
     - ``packet_select_tag_a9``, ``set_select_active_set``: broken
   * - front end
     - ``fde_input`` with the ``fde_config`` that gives it the active select; the start accepted as
       ``block_start & active_valid`` and a free term, as the accept job proves; the term registers
       compared in place of the sums
     - ``block_select_every_edge`` (43 s), ``term_select_active_set`` (60 s)
     - ``block_select_from_set``, ``term_select_inverted``: broken
   * - slicer
     - ``fde_slicer``, every input free but the framing: a first sample has index 0 and comes ahead
       of every other sample since the reset
     - ``frame_select_late`` (2 s)
     - the same mutant without the framing assumption, ``frame_select_other_set``: broken
   * - transform
     - the inverse ``fde_fft`` alone, every input free: the framing holds from the edge after its
       reset
     - the framing (1 s)
     - a copy whose index runs one ahead of its first flag: broken
   * - accept
     - ``fde_sched`` alone, every input free: ``start_accept`` implies ``port_valid``,
       ``port_user[0]`` and ``active_valid``
     - the accept (under 1 s)
     - a copy whose ``start_accept`` drops ``block_start & active_valid``: broken
   * - bank
     - the whole slice and a mutant copy of ``fde_phase_cfg`` beside it, every input free after the
       first edge
     - ``bank_select_every_word`` (3 s, 4-induction)
     - a decoder that opens a packet on a held set, and a scheduler that lets a set go 256 cycles
       early: the induction fails

The links between the miters and the slice are these:

- The front-end miter compares the term registers and their flags, not the correlation sums. Both
  copies form the sums and the result pipeline with the same logic, started by ``term_first`` and
  loaded from the term registers on ``term_valid``, so equal terms give equal sums. This step is
  argued, not run: with the sums in the miter, PDR gave no answer within 600 s, not even on a mutant
  that breaks it.
- The slicer's framing assumption is proved on the inverse transform from its reset. The transform
  and the slicer take the same stage of the reset tree, so from the port's fourth edge on both have
  been reset on the same edge.
- The decoder, input stage and scheduler take the same reset stage too, and the front-end miter
  gives them one reset.
- The front-end miter accepts a start as ``port_valid & port_user[0] & active_valid`` and a free
  term. The scheduler's ``start_accept`` is ``block_start & active_valid`` and a term of its own
  state, and the accept job proves that it implies the first three. The free term can therefore
  take the value of ``start_accept`` on every edge, and the miter covers the slice's accept.

The times in the table are those of the run at e988d89, without the 3 to 5 s that each job takes to
build its model. The miters read internal registers of the two copies by hierarchical name, which
the control mutants show to be live: ``term_select_inverted`` changes only the terms, and the miter
breaks on it.

The bank select mutant
~~~~~~~~~~~~~~~~~~~~~~

``bank_select_every_word`` needs the fact that no frame reads a set's bank while a packet writes
that set. The fact ties the scheduler's hold of a set to every frame in the two transforms, so it
has to be proved on the whole slice. Two attempts gave no answer: the equivalence tool on the whole
block (798 s, above), and PDR on the whole slice in a scratch run on the patched RTL of e98f187
(1,500 s, files not kept), with the property that at every decision of a pass 1 sample in segment
7 the last write to the bank of the frame's set was its constellation word.

The third attempt splits the fact into lemmas, as the parity flag proof did for its
``single_access`` property, and proves them by 4-induction with Yices in 3 s. The model
(``tests/uw2_mutants/proof/bank_top.sv``) is the slice with the port reset low on the first edge,
every input free after it (resets included), ``scan_en`` at 0, the memories free and the clock
gates as enables. Beside it stands a copy of ``fde_phase_cfg`` with the mutant's edit, fed with the
slice's ``cfg_valid``, ``cfg_set``, ``cfg_index`` and ``cfg_data`` and the phase estimator's reset.
The property is checked from the fourth edge on: on every edge where the slicer's ``input_valid``
is high, the mutant copy's ``uw_b[frame_tag_set]`` equals the slice's own.

A block in table entry e at slot phase p has age 512 e + p, and a block holds its set from age 1
to 1935. A write is on its way to a bank in one of four positions: the decoder's three word stages
and the banks' write stage. We call a set settled when the youngest write to it on its way is the
constellation word (index 15), or, with none on its way, when the two selects of the set are equal.
The lemmas of ``tests/uw2_mutants/proof/bank_lemmas.sv`` are:

.. list-table::
   :header-rows: 1

   * - group
     - lemma
   * - scheduler
     - entry parity, table enable, flush, command enable, and the pass pipeline's valid flags and
       tags {pass 2, set, parity}, each tied to the block of its age
   * - frequency-domain stage
     - start, read window and address, valid and first chains, and tags, at ages 576 to 845
   * - inverse transform
     - first flag, windows, count, control enable, and the input, middle and output tags, at ages
       591 to 1115
   * - slicer
     - ``input_valid`` and the frame tags, at ages 861 to 1116 for pass 1 and 768 more for pass 2
   * - decoder
     - ``cfg_enable`` equals ``packet_open`` with a word count of 192 or more; no packet is open on
       an inactive set that a block holds; the active set, while valid, is settled
   * - banks
     - the two copies' write flags are equal, and so are their write stages while a flag is set
   * - held sets
     - every block from age 1 to 1935 holds a settled set, and no write to its set is in a position
       younger than its age

The lemmas of the first four groups are those of the parity flag proof with the set added to every
tag, without those of the output stage. The constellation word is the last of a packet and enters
the first stage on the edge the packet completes, when its set becomes active. A block takes the
active set from the next edge on, so at age 4 the word has been written and the two selects agree. A
packet opens only on an inactive set that no block holds, and no block takes the inactive set while
the packet is open. The induction step fails at depths 1 to 3.

The link from the fact to the mutant's equivalence is this. The mutant slice differs from the RTL
only in the load enable of the two ``bank_uw_b`` registers. Their one reader is the slicer's
``frame_uw_b``, which enters only the segment 7 reference (``corr_ref_re``, ``corr_ref_im``), loaded
on the decision edges. Take the two slices on the same inputs, from the same power-up state but for
the two selects. While every decision finds the two selects of its set equal, every other register
is the same in both slices, so the words reaching the banks are the same and the copy in the model
holds exactly the mutant slice's selects. The property covers every decision, so by induction over
the edges the two slices agree at every port. This step is argued from the RTL, not run.

Two copies must break the induction, and do:

.. list-table::
   :header-rows: 1

   * - copy
     - edit
     - where the step fails
   * - ``decoder_ignores_hold``
     - ``fde_config`` without ``& ~set_held[inactive_set]`` in ``packet_accept``
     - the decoder's lemma that no packet is open on a held set
   * - ``hold_ends_early``
     - ``fde_sched`` with the hold ending at age 1679, 256 cycles early
     - a held set is settled

Both are failures of the induction step, not traces from the reset. They show that the lemmas need
the hold, not that a decision goes wrong. A trace would need about 1,100 edges (a packet of 209
beats and a block to its first decision at age 861). ABC's BMC on the unchanged model reached 260
edges in 300 s, so we did not look for one. By hand, the step also fails at the property when it is
inverted, and at the held sets' settled lemma when the mutant copy is replaced by
``bank_select_inverted``.

The lemmas are also checked on every edge of bench runs 11 and 12 in the simulator, with the mutant
copy beside the slice (``bank_sim.sv``), as the script's last three jobs:

.. list-table::
   :header-rows: 1

   * - run
     - edges checked
     - decisions
     - pass 1 in segment 7 (UW B)
     - edges with the two selects of a bank apart
   * - 11
     - 27,127
     - 19,456
     - 1,216 (576)
     - 102
   * - 12
     - 24,932
     - 14,396
     - 928 (320)
     - 90
   * - 11, ``bank_select_inverted`` in place of the mutant
     - fails the settled lemma of the active set
     -
     -
     -

The mutant's select does differ from the RTL's on the bench, while a packet rewrites a set, but
never at a decision.

Coverage and the mutants check
------------------------------

Sign-off's run of lock, design, bench, coverage and mutants on the patched RTL, with the
extended ``uw2_discards``, ended ``SIGNOFF PARTIAL`` with all five checks passed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench
     - 15 of 15 items, 80 s; latency 1,649 cycles, block interval 512
   * - coverage, lines
     - 100 %, 1,173 of 1,173
   * - coverage, branches
     - 99.742 %, 386 of 387; not ``fde_wiener.sv:384``, the saturating arm of
       ``tap_negated``
   * - mutants, all modules
     - 29 of 30 caught (bar 85 %), 2 set aside by rule and redrawn (17, 19)
   * - mutants, control logic
     - 15 of 20 caught (bar 70 %), 1 set aside by rule and redrawn (96)

Every line and branch of the change is covered. The one branch missed is outside it. Mutant 7,
``uw_b[1]`` stuck at 0 where the slicer reads ``uw_b[frame_tag_set]``, is the draw's only mutant
on the changed lines, and run 12 caught it. The survivors are:

- 90, 91, 94, 98 and 110, in control logic. These are the strip's known survivors, whose reasons
  are in the record Mutants and their survivors.
- 27, over all modules: ``!rst_n`` stuck at 0 in the enable of the inverse transform's control
  gate (``fde_fft.sv:130``). It is part of the one-edge reset fix and outside this change. It
  also passes all twelve runs in the simulator, from an unknown start. We did not look into it
  further.

What was run
------------

- ``make LEVEL=fde_slice_uw2 patched``.
- ``python3 model/gen_cases.py`` (28 s). Against a copy of ``tests/cases`` taken before, only
  the three files of ``uw2_discards`` and the row of ``uw2_discards`` in the folder's README
  changed.
- ``THREADS=6 bash tests/uw2_mutants.sh OUT`` with an output folder of its own: 51 mutants and
  the unchanged copy, 624 runs on one thread each, 57 s. It printed ``uw2_mutants: 51 mutants, 42 caught, 9
  equivalent, 0 missed or wrongly listed`` and exited 0. Before the new case it reported
  ``symbol_1_q_at_pins`` and the nine equivalent mutants as surviving.
- Verilator, with sign-off's build command and models and ``-O1``, one build a mutant: 31 to 51 s
  to build at 2 threads and 1 to 9 s for the twelve runs. The unchanged copy passed every run.
- ``signoff run signoff/fde_slice_uw2.toml --only lock,design,bench,coverage,mutants -j 4`` with
  an output folder of its own: design 35 s, bench 80 s, coverage 83 s, mutants 533 s.
- The six equivalence runs above, at 2 threads each.
- ``THREADS=3 bash tests/uw2_mutants.sh OUT`` at e988d89 with ``uw2_word_change`` added to run 11
  in the working tree (the content of d79e814): ``uw2_mutants: 51 mutants, 42 caught, 9
  equivalent, 0 missed or wrongly listed``, exit 0.
- ``make LEVEL=fde_slice_uw2 uw2-mutant-proof`` at abaf035: 14 jobs, two at a time,
  78 s, 14 PASS lines, exit 0.
- ``make LEVEL=fde_slice_uw2 uw2-mutant-proof`` at e988d89, with the accept and bank jobs and
  the new case ``uw2_word_change`` in run 11 in the working tree: 19 property jobs two at a time on one thread each, then the three bench runs one at
  a time on one thread, 96 s, 22 PASS lines, no FAIL line, exit 0. With the two accept jobs alone
  it gave 16 PASS lines in 80 s.
- By hand, in a scratch folder at e988d89, on the bank model, at most four jobs at a time on one
  thread each: the induction at depths 1, 2 and 3 (the step fails at each), the property inverted
  (the step fails at the property), ``bank_select_inverted`` in place of the mutant (the step fails
  at the held sets' settled lemma), each in 7 to 9 s with the model, and ABC's BMC looking for the
  first pass 1 decision in segment 7, which we stopped at 260 edges after 300 s. Before the script
  had its bench jobs, the simulator ran the inverted mutant by hand on ``reset_one_edge`` and
  ``uw2_traffic``, and it failed the active set's settled lemma, as in the script. All of this, with
  five runs of the make target, took about 13 minutes of wall time and 20 minutes of processor time.
- The equivalence tool on one unit (``tools/unit_equiv.sh``, reset low for one edge, every other
  input free), at 2 threads each, run by hand and not in a script: ``fde_config`` against
  ``packet_select_low_bits``, ``packet_select_on_accept``, ``set_select_last_word``,
  ``packet_select_tag_a9`` and ``set_select_active_set`` (the last two differ), and ``fde_slicer``
  against ``frame_select_late`` and ``frame_select_other_set`` (both differ).

What was not checked:

- The wiring of the select through ``fde_phase.sv`` and ``fde_slice.sv`` and the bench patch
  were not mutated.
- The simulator's runs compile the RTL's assertions and Verilator's runs do not, as in sign-off.
  No assertion fired on any mutant.
- ``tests/uw2_mutants.sh`` is not yet called by the Makefile or by CI.
- The miters compare a payload only while its valid flag is high. That its readers read it only
  then is taken from their RTL, not proved, except for the active select, whose reader is the
  scheduler's accept (the accept job).
- The step from equal terms to equal sums in the front-end miter is argued in one line, and so is
  the step from equal selects at every decision to the equivalence of ``bank_select_every_word``.
- The bank proof models the clock gates as enables, as the parity flag proof does, and starts its
  property on the fourth edge, when every unit has been reset. Its breaking copies fail the
  induction step, which shows that the lemmas need the hold, and no trace of a wrong decision was
  sought.
