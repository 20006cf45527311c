First whole sign-off run
========================

We ran every sign-off check once on the first routed layout (commit 401dfb7,
one tap), in both modes and at every corner. It took about 15 minutes and
ended ``SIGNOFF FAIL`` with 27 checks passed and two failed::

    PASS  slack        36 of 36 items passed, 222 s
    PASS  clocks       10 of 10 items passed, 434 s
    PASS  gatesim      20 of 20 items passed, 548 s
    PASS  ir           2 of 2 items passed, 651 s
    PASS  rtl          7 of 7 items passed, 793 s
    ERROR coverage     1 of 2 items passed, 72 s
            error run: run test=workload of fde_slice_tb does not pass: BENCH FAIL with 20 errors
    ERROR record       0 of 1 items passed, 0 s

The bench passed in the same run, so the coverage failure came from the
coverage build itself. Built with line coverage, and only then, the
workload's first block came out a few LSB off. Switching coverage off file by
file and then line by line narrowed it to the two constant functions of the
Wiener step (``group_of`` and ``dest_used``): with coverage on, the
simulator returned wrong values from them. Commit cee654c replaces them with
localparams and an inline expression of the same logic, and coverage then
passes at 100% of lines (1,201) and branches (393). The ``record`` failure
only asks for the run's figures to be recorded, which waits for the final
layout.

.. list-table:: Main figures
   :header-rows: 1

   * - figure
     - value
   * - setup slack, SS
     - +27.6 ps
   * - hold slack, FF
     - +5.1 ps
   * - clock latency, SS
     - 452 ps
   * - clock skew (sign-off)
     - 105.5 ps
   * - port skew
     - 26.6 ps
   * - clock slew
     - 39.9 ps
   * - IR drop
     - 2.05% (14.3 mV)
   * - power, workload
     - 63.8 mW, of which 40.3 mW in the memories
   * - mutants caught
     - 96.7% of 30, 75% of 20 in control logic
   * - DRC markers judged
     - 0 (17,589 in rules that stock blocks also break)

The IR figure feeds each net along the whole length of its M7 straps, which
is kinder than the top's M8 crossings. The local skew misses the project's
30 ps target (``clock_skew`` in ``signoff/pending``).
