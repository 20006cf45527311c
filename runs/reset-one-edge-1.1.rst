Reset of one edge on release 1.1
================================

The interface description (section Reset) asks for ``rst_n`` low on at least
two consecutive edges. Each transform clocks its control registers (the
sample count, the frame windows, the write and read addresses of the rank 1
delay memory and the word enables of the rank 2 and rank 3 register files)
through ``u_control_gate``. The reset sets the gate's enable,
``control_enable``, on its first edge, so the gate passes a reset edge only
from the second one on, unless it was already open. We added a bench case
that breaks the rule on purpose and ran it on the netlists of release 1.1
(commit 3a02c3e, whose RTL is unchanged on the main line).

The case
--------

``reset_one_edge`` holds ``rst_n`` low on edge 0 alone. A configuration
packet for the 16-QAM link of the ``workload`` case follows at edge 16, then
six blocks at full load, one every 512 edges from edge 256. The run is 4,991
edges long and its expected outputs come from the model, as for every other
case. The reset reaches the units at edge 3, so the bench still compares the
outputs from edge 4 on. The RTL run took 0.27 s and all eleven RTL runs
3.7 s together.

What was run
------------

- ``python3 model/gen_cases.py`` twice. Both runs wrote identical files, and
  the vectors of the ten earlier cases did not change.
- ``signoff run signoff/fde_slice.toml --only design,bench``: 14 of 14 items
  in each check, ``reset_one_edge`` included. The RTL bench starts every
  register at zero, reset tree included, so the units see ``rst_n`` low on
  edges 0 to 3 and the control gate is open from edge 1. No assertion fired.
- The gate-level check on the release 1.1 synthesis netlist and on the
  final netlist read from its DEF::

      signoff run COPY -j 8 --only gatesim --out OUT

  ``COPY`` is ``signoff/fde_slice.toml`` with its three ``[files]`` paths
  set to the release 1.1 build (``synth/fde_slice.v``,
  ``final/fde_slice.def``, ``final/fde_slice.gds``) and nothing else
  changed. It was kept out of the repository. The check took 185 s.

Results
-------

Each run was started from three random states (seed 1 to 3) and from all
ones. The random state is drawn for each netlist, so a seed gives different
start states on the two netlists.

.. list-table::
   :header-rows: 1

   * - run
     - synthesis, seeds 1 to 3
     - synthesis, ones
     - final, seed 1
     - final, seeds 2 and 3
     - final, ones
   * - the ten earlier runs
     - pass
     - pass
     - pass
     - pass
     - pass
   * - ``reset_one_edge``
     - pass
     - pass
     - **fail**
     - pass
     - pass

The sign-off summary was::

    FAIL  gatesim      21 of 22 items passed, 185 s
            fail final/test=reset_one_edge: fails from seed1: BENCH FAIL with 20 errors, stopped early, after: edge 2192 vectors: tdata expected 33162175 seen 00c46c36

and the run's log begins::

    edge 2192 vectors: tdata expected 33162175 seen 00c46c36
    edge 2193 vectors: tdata expected 13f7f17e seen 00da5c64
    edge 2194 vectors: tdata expected 31175fa5 seen 00cbcbec

Edge 2192 is the first output beat of the first block (t0 256 plus 1936).
The control outputs were right, and the bench stops after 20 errors. Run again
with the error limit lifted, in a copy of the testbench, the same start gave
1,344 vector mismatches, every data beat of all six blocks, with no rule or
protocol error. The netlists carry no RTL assertions, and no log shows an
assertion or ``$error``.

Cause
-----

We built the final netlist's simulation again from the sign-off command
files, with a copy of the testbench that prints the reset tree and each
transform's control registers after every edge. The failing start reproduced
exactly. For the forward transform (``u_fwd_fft``) it showed, by the edge
that samples the value:

.. list-table::
   :header-rows: 1

   * - edge
     - unit ``rst_n``
     - ``control_enable``
     - write, read address
     - rank 2 word enables
   * - 0
     - 1
     - 1
     - 78, 20
     - ``15bba07b02ce304d``
   * - 1 and 2
     - 1
     - 0
     - 79, 21
     - ``2b7740f6059c609a``
   * - 3
     - 0
     - 0
     - 79, 21
     - ``2b7740f6059c609a``
   * - 4
     - 1
     - 1
     - 79, 21
     - ``2b7740f6059c609a``
   * - 5 on
     - 1
     - 0
     - 80, 22
     - ``16ee81ec0b38c135``

The unit saw the reset on edge 3 alone. Its windows had emptied at edge 0, so
``control_enable`` was already low and the gate stayed shut on the reset
edge. The reset set the enable, and the one control edge that followed found
``rst_n`` high and advanced the registers as they were. The rank 1 read address
stayed 70 words ahead of the write address, where it must be 3, and 29 of
the 62 rank 2 word enables and 14 of the 30 rank 3 ones were set, where one
must be. The forward transform's inputs equalled those of a passing start
(seed 2) in all 1,536 samples of the six frames, and its outputs differed in
all 1,536. Every output block then came out wrong. The inverse transform had
been reset with its gate open at edge 0, by the reset tree's own power-up
state, and its pointers were aligned.

The other starts pass because some unit edge was a reset edge with the gate
open. A zero in the reset tree's power-up state acts as an extra reset edge
at the units, and from all ones ``control_enable`` stays high from power-up
through edge 3 in both transforms.

.. list-table::
   :header-rows: 1

   * - netlist, start
     - forward: reset edges, gate open at
     - inverse: reset edges, gate open at
     - outcome
   * - final, seed 1
     - 3, none
     - 0 1 3, 0 1
     - fail
   * - final, seed 2
     - 1 2 3, 2 3
     - 0 2 3, 2 3
     - pass
   * - final, seed 3
     - 1 2 3, 1 2 3
     - 0 1 2 3, 1 2 3
     - pass
   * - final, ones
     - 3, 3
     - 3, 3
     - pass
   * - synthesis, seed 1
     - 0 2 3, 2 3
     - 0 2 3, 0 3
     - pass
   * - synthesis, seed 2
     - 1 3, 1
     - 1 3, 1
     - pass
   * - synthesis, seed 3
     - 0 2 3, 0 3
     - 0 2 3, 0 3
     - pass
   * - synthesis, ones
     - 3, 3
     - 3, 3
     - pass

The fault is the one the interface description warns about, and it shows from
one of the eight starts. With the case in the bench list, the gate-level check
fails on release 1.1 until the design or the case changes.

Not checked
-----------

- The RTL was not run from random or all-ones starts.
- No fix was tried, and the current build's netlists were not run with the
  case.
- Seeds beyond the four starts of the check were not run, so we do not know
  how often a start shows the fault.
- The stale-window hazard did not show. In the failing start the forward
  windows were empty before the reset acted.
