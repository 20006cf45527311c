Whole sign-off with the local skew closed
=========================================

The layout of commit 608af99 (SLVT clock tree below the taps, trims at both
corners and after routing, scan enable timed in the test mode) was built
from an empty build folder and signed off with ``make signoff
SIGNOFF_FLAGS=--record``, which runs the sign-off command on every check in
both modes and at every corner, then the project's own checks. The command
wrote its main figures to ``runs/signoff.csv``::

    PASS  placement    4 of 4 items passed, 22 s
    PASS  equiv        6 of 6 items passed, 116 s
    PASS  slack        36 of 36 items passed, 135 s
    PASS  lvs          7 of 7 items passed, 222 s
    PASS  routing      6 of 6 items passed, 254 s
    PASS  exceptions   3 of 3 items passed, 314 s
    PASS  sdc          20 of 20 items passed, 315 s
    PASS  clocks       10 of 10 items passed, 315 s
    PASS  gatesim      20 of 20 items passed, 354 s
    PASS  drc          3 of 3 items passed, 398 s
    PASS  mutants      2 of 2 items passed, 441 s
    PASS  ir           2 of 2 items passed, 530 s
    PASS  rtl          7 of 7 items passed, 664 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fde_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed on the same final database::

    PASS scan_shift 16 of 16 chains shift their pattern out after exactly their length (862 to 863 flops, 13795 in all; final netlist)
    PASS reset_unknowns_final edges 4 to 8507: unknown control on 0 edges, unknown data on 0 edges, 5 output blocks
    PASS power_idle_ratio 10.0% of full load (limit 15%; final netlist, TT, extracted parasitics, propagated clock)
    PASS power_half_load_ratio 56.9% of full load (limit 62%; final netlist, TT, extracted parasitics, propagated clock)
    PASS start_utilization 54.00% (cells 8817.5 um2 and macros 3019.6 um2 over a core of 21921.8 um2; target 54%)
    PASS slvt_share 14.4% of 58884 cells are SLVT (limit 35%) (final database)
    FIGURE clock_insertion_delay slow: mean 463.3 ps, 454.9 to 472.3 ps over 13795 registers
    FIGURE clock_insertion_delay fast: mean 296.5 ps, 284.0 to 309.1 ps over 13795 registers
    PASS clock_skew 27.3 ps worst (slow 27.2 ps, fast 27.3 ps, limit 30 ps) (final database, extracted parasitics)
    PASS port_register_offset 9.8 ps worst from the mean arrival, 0 of 78 port registers beyond 30 ps

``make signoff`` exited 0, so the block is signed off on this layout. The
trim after routing changed three buffers and took the worst pair from 30.2 to
27.4 ps on the flow's extraction::

    clock trim: start 30.2 ps, slow 30.2 ps, fast 28.3 ps
    clock trim: 3 buffers changed, worst skew 30.2 ps to 27.4 ps, slow 27.2 ps, fast 27.4 ps

The test mode now times ``scan_en`` from the tester at 5 ns: setup slack is
+3,166 ps at SS and hold +5.6 ps at FF in that mode, the same hold as the
functional mode, and the ``exceptions`` check counts one exception (the
functional mode's case analysis on ``scan_en``) where it counted two.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - 5e84862
     - 608af99
   * - setup slack at sign-off, SS
     - +23.7 ps
     - +27.0 ps
   * - hold slack at sign-off, FF
     - +6.0 ps
     - +5.6 ps
   * - local skew, own check, SS and FF
     - 36.9 and 30.4 ps
     - 27.2 and 27.3 ps
   * - sign-off clock skew
     - 28.8 ps
     - 23.3 ps
   * - clock insertion at SS, mean
     - 456.8 ps
     - 463.3 ps
   * - port registers from the mean arrival
     - 14.9 ps
     - 9.8 ps
   * - placed cells
     - 59,101
     - 58,884
   * - hold buffers
     - 7,115
     - 7,302
   * - SLVT share
     - 9.4%
     - 14.4%
   * - IR drop, worst rail
     - 2.13% (VDD)
     - 1.92% (VSS, 13.4 mV)
   * - idle and half-load power ratio
     - 10.1% and 57.0%
     - 10.0% and 56.9%

The power and IR figures rest on the memories' typical-only views and the
allowances of 1.0 and 1.6 mW per memory, so they are estimates. The DRC deck
ran on 55 of the die's 272 windows, as the command draws them, and its 15,307
markers lie in the 12 rules that stock blocks break too. The views were built
by the same run and checked as the top reads them (``make views-check``, in
the integration notes).
