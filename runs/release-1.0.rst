Release 1.0
===========

Release 1.0 is commit 57d9a93. A clean checkout of that commit, with an
empty build folder, was built and signed off twice in a row: ``make
signoff``, then ``signoff run signoff/fde_slice.toml --release``. Both gave
SIGNOFF PASS, and the release run's report marks the release bars as met::

    make signoff
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS fde_slice: 30 passed; not applicable: frozen, antenna, levels, faults

    signoff run signoff/fde_slice.toml --release
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS fde_slice: 30 passed; not applicable: frozen, antenna, levels, faults

Every own check that ``make signoff`` runs after the command passed::

    PASS scan_shift 16 of 16 chains shift their pattern out after exactly their length (862 to 863 flops, 13795 in all; final netlist)
    PASS reset_unknowns_final edges 4 to 8507: unknown control on 0 edges, unknown data on 0 edges, 5 output blocks
    PASS power_idle_ratio 10.0% of full load (limit 15%; final netlist, TT, extracted parasitics, propagated clock)
    PASS power_half_load_ratio 56.9% of full load (limit 62%; final netlist, TT, extracted parasitics, propagated clock)
    PASS start_utilization 54.00% (cells 8817.5 um2 and macros 3019.6 um2 over a core of 21921.8 um2; target 54%)
    PASS slvt_share 14.4% of 58884 cells are SLVT (limit 35%) (final database)
    PASS clock_skew 27.3 ps worst (slow 27.2 ps, fast 27.3 ps, limit 30 ps) (final database, extracted parasitics)
    PASS port_register_offset 9.8 ps worst from the mean arrival, 0 of 78 port registers beyond 30 ps

The final DEF of the release build is the same file byte for byte as that of
the sign-off run ``signoff-clock-closed`` (commit 608af99), so every figure
equals the README's: setup +27.0 ps at SS, hold +5.6 ps at FF, local skew
27.2 ps at SS and 27.3 ps at FF, mean clock insertion 463.3 ps at SS, 58,884
placed cells, IR drop 1.92%, idle and half-load power 10.0% and 56.9% of full
load. The ``rebuilt`` check held the committed abstract and Liberty models in
``views/`` equal to the rebuilt ones, and the ``record`` check held the main
figures within 2% of ``runs/signoff.csv``. The README needed no correction.

CI (``.ci/run``) passed on a fresh clone of the same commit with an empty
HOME in about 13 minutes.

The power and IR figures rest on the memories' typical-only views and the
allowances of 1.0 and 1.6 mW per memory, so they are estimates. The DRC deck
ran on 55 of the die's 272 windows, as the command draws them. The open
weaknesses are those listed in the README.
