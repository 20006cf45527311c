Whole sign-off run on the layout with the north-west region
===========================================================

The layout of commit 5e84862 (balanced clock, supply pins at the top's M8
crossings, ECO stage, north-west region in the north rows) was built from an
empty build folder with ``make final views`` and signed off with ``signoff
run signoff/fde_slice.toml --record``, every check in both modes and at
every corner. The run's figures are in ``runs/signoff.csv``::

    PASS  coverage     3 of 3 items passed, 126 s
    PASS  equiv        6 of 6 items passed, 146 s
    PASS  slack        36 of 36 items passed, 157 s
    PASS  lvs          7 of 7 items passed, 214 s
    PASS  routing      6 of 6 items passed, 265 s
    PASS  clocks       10 of 10 items passed, 321 s
    PASS  gatesim      20 of 20 items passed, 425 s
    PASS  drc          3 of 3 items passed, 442 s
    PASS  mutants      2 of 2 items passed, 486 s
    PASS  ir           2 of 2 items passed, 581 s
            note: static, with ideal supplies: VDD over its 186 pin shapes on M7; VSS over its 186 pin shapes on M7
    PASS  rtl          7 of 7 items passed, 802 s
    SIGNOFF PASS fde_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks ran on the same final database (``make own-checks
OWN_STAGE=final``)::

    PASS scan_shift 16 of 16 chains shift their pattern out after exactly their length (862 to 863 flops, 13795 in all; final netlist)
    PASS reset_unknowns_final edges 4 to 8507: unknown control on 0 edges, unknown data on 0 edges, 5 output blocks
    PASS power_idle_ratio 10.1% of full load (limit 15%; final netlist, TT, extracted parasitics, propagated clock)
    PASS power_half_load_ratio 57.0% of full load (limit 62%; final netlist, TT, extracted parasitics, propagated clock)
    PASS slvt_share 9.4% of 59101 cells are SLVT (limit 35%) (final database)
    FAIL clock_skew 36.9 ps worst (slow 36.9 ps, fast 30.4 ps, limit 30 ps) (final database, extracted parasitics)
    PASS port_register_offset 14.9 ps worst from the mean arrival, 0 of 78 port registers beyond 30 ps

Sign-off's own ``clock_skew_ns`` figure is 28.8 ps. The project's check is
stricter: it takes the worst pair of registers joined by a path with the
timer's early and late clock paths, which differ by about 2.4% even without
derates. The design therefore is not signed off: the sign-off command passes
and one of the project's own checks misses by 6.9 ps.

.. list-table:: Before and after the region change
   :header-rows: 1

   * - figure
     - 4edc171
     - 5e84862
   * - setup slack at sign-off, SS
     - +12.9 ps
     - +23.7 ps
   * - hold slack at sign-off, FF
     - +5.5 ps
     - +6.0 ps
   * - local skew, own check, SS and FF
     - 34.2 and 33.5 ps
     - 36.9 and 30.4 ps
   * - sign-off clock skew
     - 33.9 ps
     - 28.8 ps
   * - port registers from the mean arrival
     - 16.7 ps
     - 14.9 ps
   * - placed cells
     - 60,275
     - 59,101
   * - IR drop, VDD
     - 2.11%
     - 2.13% (14.9 mV)
   * - idle and half-load power ratio
     - 9.9% and 56.8%
     - 10.1% and 57.0%

The region change was judged on a trial build in a separate folder first
(routed setup +19.5 ps against +9.0 ps on the flow's extracted wires), and
the whole run above repeats it from an empty build folder. The power and IR
figures rest on the memories' typical-only views and the allowances of 1.0 and
1.6 mW per memory, so they are estimates.

The run was repeated with ``make signoff`` at commit f4fe2c8, after the
``config_change`` vectors gained uneven mean weights. Its stages were up to
date, so it signed off the same layout, and its figures agreed with the
record::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS fde_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks gave the same figures as above, and ``make signoff`` exits
non-zero on the clock skew miss.
