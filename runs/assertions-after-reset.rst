RTL assertions from any start state
===================================

The slice carries 13 concurrent assertions in seven modules: the pass
spacing in the scheduler, single access to every single-port macro, the
transform's frame grid and input stream, the side-tap operands, the CORDIC
arbitration and the Wiener estimates. Each was disabled only while its
unit's reset was low (``rst_n !== 1'b1``). A simulation that starts every
register at one has the reset tree high for its first three edges, so the
units' checks run on power-up state before any reset has acted.

Cause
-----

We ran the bench from a start of all ones in the ``fde_slice`` instance, on
the ``phase_offset`` and ``reset`` vectors at commit 3a87d01. Both runs passed
the port comparison, but 9 of the 13 assertions failed on edges 0
and 1 (16 failures in each run). From random start states 6 of 8 seeds
failed in the same way.

Random start states also showed that a reset of a single edge is not enough.
The transform's control registers sit behind a gate that the reset opens only
on the following edge, so one reset edge from an arbitrary state leaves the
frame windows as they were.

Fix
---

Each of the seven modules gained a flag, ``reset_seen``, behind
```ifndef SYNTHESIS``. It is set once ``rst_n`` has been low on two
consecutive edges, and every assertion is disabled until then. The flag is
read through ``$sampled`` because a disable condition is evaluated after the
edge's updates, while the property sees the values from before the edge.
Synthesis never sees the flag. The design elaborated by the synthesis tool is
byte for byte the same as before the change.

The same race made the transform's input check fire on a legal input. When a
block is cut inside its window and another start anchors the grid during the
zero fill, the input stops one edge before the flush clears the window, and
the disable term ``flush`` already read low again on that edge. The check now
disables on ``$sampled(flush)``. A random stimulus found this (a block
accepted at edge 833 with nothing in flight, a gap at edge 989, a start at
edge 1015), and no bench case contains the sequence.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - before
     - after
   * - ``phase_offset``, all ones
     - 16 failures, BENCH PASS
     - no failure, BENCH PASS
   * - ``reset``, all ones
     - 16 failures, BENCH PASS
     - no failure, BENCH PASS
   * - ``phase_offset``, random starts
     - 6 of 8 seeds fail
     - 24 of 24 seeds clean
   * - all ten runs from an unknown start
     - BENCH PASS, no failure
     - BENCH PASS, no failure
   * - 48 random stimuli of 12,000 edges with many cut blocks
     - 17 fail (transform input check)
     - 48 clean, same port outputs

The clean runs used ``tools/simulate.sh fde_slice_tb`` on the design's
sources, the three models in ``sim/`` and the testbench, with seed 1,
``+test=phase_offset`` or ``+test=reset``, and the simulator's all-ones start
for the ``fde_slice`` part. All ten runs also pass in the bench build that
sign-off uses.

To see that the checks still act after a reset, we copied the RTL, the
testbench and the ``phase_offset`` vectors to ``/tmp/assert_probe`` and added
a block to the testbench that forces ``u_store.spec_write_request[1]`` and
``u_store.spec_read_request[1]`` high for one cycle at 1 ns, before the reset
acts, and for one cycle at edge 1000. The command was
``tools/simulate.sh fde_slice_tb -f /tmp/assert_probe/files.f
+test=phase_offset``, seed 1, with the same all-ones start. Only the second force was
reported, and the run exited with status 1::

    ERROR: /tmp/assert_probe/rtl/fde_store.sv:374: fde_store: SPEC1 read and written in one cycle
           Time: 909455  Scope: fde_slice_tb.dut.u_store.spec_check[1]

Not checked
-----------

- The side-tap assertions were compiled and run only with ``ICI_TAPS`` set to
  3 in a copy, on the ``side_taps`` stimulus, where the vectors no longer
  match. None of them fired.
- The two-edge minimum is a property of the checks, not of the design. The
  interface description does not state how long ``rst_n`` must be held when
  the slice starts from an unknown state, and the bench always holds it for
  eight edges.
