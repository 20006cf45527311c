Local clock skew at its causes
==============================

The layout of commit 5e84862 gave SIGNOFF PASS, but the project's own
``clock_skew`` check read 36.9 ps at SS and 30.4 ps at FF against the
specification's 30 ps. The check takes the worst setup skew that the timer
reports between registers joined by a path (late launch against early
capture, less the common path's pessimism) at both corners, without
uncertainty or derates. We went back to the three causes that the earlier
records named and measured each on that layout before changing anything.

Causes as measured
------------------

- **Routing did not move the sub-trees, the estimates were off.** The
  arrivals that the balance used came from the platform's wire values, with
  clock wires priced at M5. Against the arrivals extracted after routing they
  were 39 ps late on average with a standard deviation of 3.2 ps (range -54 to
  -30 ps). Estimates made from the kit's extraction rules on the same
  database came within 0.95 ps (standard deviation, range -7 to +4 ps).
  Estimates at global route gained nothing over those at placement (0.88
  against 0.95 ps with the rules, 3.9 against 3.2 ps with the platform's
  values).
- **The early and late clock paths part by about 6% of the depth, not 2.4%.**
  Without any derate, the timer's early and late arrivals at a leaf differed
  by 25 to 29 ps at SS. The libraries give every input pin a range of
  capacitance, and the timer uses its low end for early paths and its high
  end for late ones. Per stage this is 5.2% of an SLVT buffer's delay, 6.5%
  of an LVT one's, 7.7% of an RVT one's and about 9% of a clock gate's. Only
  the part below the point where two registers' clocks split counts, and for
  a pair that splits at the trunk that was 16 to 18 ps of the 30.
- **Corners track differently by cell.** Delay falls from SS to FF by 0.60 to
  0.62 for SLVT buffers, 0.56 for LVT and 0.51 for RVT, and less for wires. A
  fit of each register's fast-corner deviation against the cells on its
  clock path explained most of the spread (standard deviation 9.1 ps, 2.6 ps
  left over). A tree that mixed flavours and chain lengths and was balanced
  at SS was 27 ps wide at FF.

Attempts
--------

Each attempt ran from the placement of the first one in a build folder of its
own. Skews are the own check's measure; where a layout was not routed they
are the same measure on the estimates after the tree.

1. ``trial_a``: estimates from the extraction rules and both modes timed in
   the flow. The balance oscillated between rounds and its trims, and left a
   leaf group 25 ps early (40.4 ps estimated at SS).
2. ``trial_b``: trims that widen the spread are taken back, and each leaf
   buffer is trimmed by flavour toward the median. SS spread after the tree
   fell from 32 to 11 ps, but FF stayed 27 ps wide, and routed the layout
   read 33.1 ps at SS and 35.8 ps at FF.
3. ``trial_c``: SLVT delay chains under the mixed tree, leaves judged at both
   corners. Wider at SS (21 ps), not routed.
4. ``trial_d``: every tree buffer made LVT, as the plan then asked. Routed
   35.5 ps. The new trim after routing, which mends the worst pairs by
   flavour steps of the buffers above them on the extracted wires, brought
   it to 29.7 ps, and stopped there.
5. ``trial_e``: every buffer below the taps and every delay chain SLVT, the
   trunk and taps LVT. Routed 30.2 ps, after the trim 27.4 ps, and 27.3 ps
   on the final database.
6. ``trial_f075`` and ``trial_f09``: the leaf trim aimed at the 75th and 90th
   percentile instead of the median, since an SLVT leaf can only be slowed.
   After the trim 30.4 and 31.8 ps, so the median stayed.

.. list-table:: Attempts, SS and FF
   :header-rows: 1

   * - layout
     - own skew SS / FF, ps
     - insertion SS / FF, ps
     - setup, ps
     - hold, ps
     - hold buffers
     - idle power
   * - 5e84862
     - 36.9 / 30.4
     - 456.8 / 282.4
     - +23.7
     - +6.0
     - 7,115
     - 10.1%
   * - ``trial_a``, after the tree
     - 40.4 / 31.3 (estimate)
     - 487.0 / 303.2
     - +9.7 (flow)
     - +5.7 (flow)
     - not routed
     - not measured
   * - ``trial_b``, final
     - 33.1 / 35.8
     - 483.8 / 303.3
     - +3.8 (flow)
     - +6.1 (flow)
     - 8,343
     - not measured
   * - ``trial_d``, routed and trimmed
     - 29.4 / 29.7
     - 486.0 / 301.5 (before the trim)
     - +3.3 (flow, before the trim)
     - not repaired
     - 6,914 before the ECO
     - not measured
   * - ``trial_e``, final
     - 27.2 / 27.3
     - 463.3 / 296.5
     - +27.0
     - +5.6
     - 7,302
     - 10.0%
   * - 608af99, from an empty folder
     - 27.2 / 27.3
     - 463.3 / 296.5
     - +27.0
     - +5.6
     - 7,302
     - 10.0%

Setup and hold of 5e84862, ``trial_e`` and 608af99 are sign-off's (timing
checks alone for ``trial_e``), the others the flow's on its own extraction.
Insertion is the mean arrival at the registers. The layout of ``trial_e`` was
built again from an empty folder at commit 608af99, with the same scripts and
thread count, and its final DEF is the same file byte for byte. The whole
sign-off of that layout is in ``signoff-clock-closed``.

What limits it
--------------

The early and late spread stays about 20 ps at SS for a pair of registers
whose clocks split at the trunk, so the balance has about 10 ps to spend,
and the trim after routing ends where every flavour step that mends one
pair harms another. The skew in the hold sense (early launch, late capture)
read 30.2 ps at SS and 28.6 ps at FF on ``trial_e``. The hold buffers, about
7,000 of the 59,000 placed cells, were not a target of this work.

Not checked: the trim after routing looks three buffers up and takes one
step a round, so a better optimum may exist. The idle power of the failed
attempts was not measured.
