fde_slice_par: parity on the weight tables
==========================================

``fde_slice_par`` is the slice with parity on its two weight tables, built
from the RTL with the define ``FDE_WGT_PARITY`` (``design_par.json``) at
909 ps. The weight tables become 34-bit memories (``fakeram7_256x34``) with
a parity bit over each half word, and every word that a block reads is
checked. A block that read a bad word leaves with ``m_status_parity`` high
on its first beat, and later starts that would take the set are discarded
until the next configuration packet. Without the define the RTL elaborates
as before, and the three other levels of release 1.5 rebuilt to their
release 1.4 DEFs.

The level is laid out afresh in the strip's die and core, with the strip's
pins and one more output pin, ``m_status_parity``. Its sign-off
configuration is ``signoff/fde_slice_par.toml``. The function is specified
in the plan (Parity on the weight tables), the ports' view of it in the
interface description (Derivative with weight parity), and what the top
needs in the integration notes (Parity derivative).

Targets and results
-------------------

Figures are from ``make signoff SIGNOFF_FLAGS=--record`` and the project's
own checks on the layout with the final DEF 2b8068cc (sha256), built at
commit 1b0322a. The release run of commit 46ff9cc, from an empty build
folder, rebuilt the same DEF and gave the same figures
(``runs/release-1.5.rst``).

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured
     - source
   * - clock at SS, 0.63 V, 100 C, 5% OCV
     - 909 ps
     - setup slack +19.9 ps (SS), hold +9.8 ps (FF), both modes
     - sign-off slack
   * - sustained rate, latency
     - one block per 512 cycles, 1,700 cycles
     - 512, 1,649
     - bench on RTL, synthesis and final netlists
   * - parity
     - every bad word read flags its block and stops the set from the specified
       edge
     - the derivative's cases and the upset test pass; ``m_status_parity`` low
       in every strip case
     - bench, ``make LEVEL=fde_slice_par parity-upset``
   * - outline and pins
     - the strip's slot, 23,653 to 23,654 um2; the strip's pins and one more
     - 23,653 um2; 109 pins as release 1.2's, ``m_status_parity`` one step east
     - sign-off goals, own drop-in check
   * - starting utilization
     - 54% within one point
     - 54.45%
     - own utilization check
   * - mean clock insertion at SS
     - 400 ps
     - 363.0 ps (243.6 ps at FF)
     - own figures
   * - local clock skew, both senses, SS and FF
     - 30 ps
     - 21.2 ps
     - own figures
   * - clock slew at the registers, TT
     - 60 ps
     - 39.3 ps; sign-off's own figure 38.9 ps
     - own figures, sign-off clocks
   * - port registers from the mean clock arrival
     - 30 ps
     - 3.8 ps
     - own figures
   * - hold-repair cells
     - 2,500
     - 1,678
     - own figures
   * - placed cells
     - 54,500
     - 53,365, of them 504 spare cells
     - own figures
   * - SLVT share
     - 35% of cells
     - 8.9%
     - own figures
   * - idle and half-load power
     - 15% and 62% of full load
     - 11.6% and 57.5% (full load 30.32 mW)
     - own power check
   * - static IR drop per rail
     - 3%
     - 1.80% VDD, 1.78% VSS (estimate)
     - sign-off ir
   * - scan
     - 16 chains
     - 16 chains of 864 or 865 flops, all shift
     - own scan check
   * - reset
     - one edge from any power-up state
     - all 575 registers that the reset clears are clocked on its first edge
     - own reset clocking check
   * - spare cells
     - 504, free, ties on M2 or M3
     - 504 in 48 groups, all free, every cell within 21.9 um of a tie, tie nets
       on M1 to M3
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
     - 100% lines, 99.7% branches, 97% and 80% of mutants
     - sign-off coverage and mutants

The parity logic itself is 44 registers, 6 clock gates and 143 logic cells
that serve nothing else, 36.9 um2 and 0.10 mW at full load, with 47.9 um2
more of weight memory outline (``make LEVEL=fde_slice_par parity-cost``).

Against release 1.2
-------------------

The strip's figures are release 1.2's record (development build of commit
1352580). The derivative's are from the layout above, its record run and
the own checks in it (``runs/release-1.5.rst``, The derivative beside
release 1.2).

.. list-table::
   :header-rows: 1

   * - figure
     - ``fde_slice`` (1.2)
     - ``fde_slice_par``
   * - setup at SS, hold at FF
     - +15.0, +6.9 ps
     - +19.9, +9.8 ps
   * - mean clock insertion at SS and FF
     - 371.1, 249.7 ps
     - 363.0, 243.6 ps
   * - local skew, worst
     - 23.7 ps
     - 21.2 ps
   * - placed cells, hold-repair cells
     - 53,169, 1,994
     - 53,365, 1,678
   * - utilization, start and final
     - 54.00%, 58.16%
     - 54.45%, 58.25%
   * - SLVT share
     - 7.6%
     - 8.9%
   * - full-load power, idle and half-load ratios
     - 29.41 mW, 10.5%, 57.1%
     - 30.32 mW, 11.6%, 57.5%
   * - IR drop, VDD and VSS
     - 1.96%, 2.22%
     - 1.80%, 1.78%
   * - wire length
     - 289,256 um
     - 289,616 um

Final layout
------------

.. image:: placement_par.png
   :alt: Final layout of fde_slice_par, cells coloured by unit

The derivative's final layout, drawn by ``flow/picture.py`` (``make
LEVEL=fde_slice_par picture``) from the final DEF 2b8068cc, with the cells
coloured by unit as in the strip's picture (integration notes, Outline). It
keeps the strip's memory places but for ``WGT1``, 0.57 um east, and has its
own spare places.

Open items
----------

- The Wiener banks and constellation registers of each set (113 flops per
  set) and the address and set fields of a weight word on its way to the
  table carry no parity. An upset in an address stores a good word in the
  wrong place and is not reported until the next packet rewrites the set.
- Only an upset between two reads can put a detection on a block start, so
  the discard edge is checked by a white-box test that upsets a word in the
  memory model (``make LEVEL=fde_slice_par parity-upset``), outside
  sign-off's bench, which cannot reach inside the design. A return path one
  stage short shows on the set's valid flag only, never at the ports.
- The sign-off command allows twelve bench runs, which the strip's cases
  fill, so the derivative's three cases run after ``reset_one_edge`` in the
  twelfth run (the one from a random start), each from its own reset, rather
  than as runs of their own.
- In a mutant draw other than sign-off's, inverting the output stage's
  parity flag register survived. It is now proven equivalent to the RTL at
  the slice's ports, in three links (``make LEVEL=fde_slice_par
  parity-flag-proof``, in CI, ``runs/parity-open-items.rst``). The
  equivalence tool proves the mutant's output stage equal to a copy whose
  flag register is read as ``read_weight_error ^ ~read_count[0]``. The
  property checker proves that a first beat is always sampled with
  ``read_count`` odd, on the output stage under two assumptions, which it
  proves on the whole slice (command spacing by PDR, the RTL's
  ``single_access`` check by 4-induction with lemmas that tie each register
  between the scheduler and the output memories to the in-flight table). The
  proof takes scan at 0, memories of any content, and clock gates as
  enables. The step from the property to the equality of the two flag inputs
  is argued in one line. The equivalence tool alone still gives no answer on
  the whole block, so ``tests/mutant_equiv.sh`` still exits 1.
- The RTL's assertions, the parity ones among them, are not compiled into
  sign-off's bench. The directed runs and the upset test exercised them.
- The scheduler finds the flagged block's table entry from its age, with a
  constant that mirrors the frequency-domain stage's pipeline, and a change
  to that pipeline must change it too. The RTL's fifth table flag is never
  read and synthesis removes it.
- Five inputs on the clock network see more than 60 ps of slew at TT: the
  output memories' clock pins (70.9 and 63.2 ps, each behind its own buffer)
  and three clock gates on one leaf net of the output stage (62.6 to
  64.3 ps). The registers see at most 39.3 ps. All five lie inside their
  cells' characterized tables at SS, TT and FF (the memory's clock pin to
  227 ps, the gate's to 320 ps), 146.6 ps or more from those limits. The
  flow gives the tree no slew limit of its own, and sign-off's 60 ps holds
  at the registers only (``runs/parity-open-items.rst``).
- The parity cost counts the logic whose every load is parity logic. Gates
  shared with the strip's logic, such as the header decode, are not in it.
- Its test patterns are its own.
