Runs
====

Each row is one run of the flow or of sign-off that decided something. Setup
is at SS and hold at FF, in ps. Cells count placed standard cells without
fill and decap. The record of each run is in the file named in the first
column.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - setup WNS
     - setup TNS
     - hold WNS
     - overflow
     - DRC
     - area um2
     - cells
   * - ``size-trial``
     - 1fcd6a4
     - synthesis, 1 to 3 taps
     -
     -
     -
     -
     -
     - 11,274 to 11,915
     - 49,560 to 54,002
   * - ``placement-and-first-route``, three taps
     - 1fcd6a4
     - clock tree
     - +17.7
     - 0
     - +0.1
     -
     -
     - 14,584
     - 65,348
   * - ``placement-and-first-route``, one tap
     - 3f77096
     - routed
     - +22.4
     - 0
     - +5.3
     - 0
     - 0
     - 13,246
     - 57,308
   * - ``signoff-first-whole-run``
     - 401dfb7
     - whole sign-off
     - +27.6
     - 0
     - +5.1
     - 0
     - 0
     - 13,147
     - 57,308
   * - ``clock-balance-and-supply-pins``
     - 4edc171
     - whole sign-off
     - +12.9
     - 0
     - +5.5
     - 0
     - 0
     - 13,492
     - 60,275
   * - ``signoff-region-layout``
     - 5e84862
     - whole sign-off, SIGNOFF PASS
     - +23.7
     - 0
     - +6.0
     - 0
     - 0
     - 13,286
     - 59,101

   * - ``clock-skew-at-cause``, ``trial_b``
     - 3a87d01 (working copy)
     - final
     - +3.8 (flow)
     - 0
     - +6.1 (flow)
     -
     - 0
     -
     -
   * - ``clock-skew-at-cause``, ``trial_d``
     - 3a87d01 (working copy)
     - routed and trimmed
     - +3.3 (flow)
     - 0
     - not repaired
     -
     - 0
     -
     -
   * - ``clock-skew-at-cause``, ``trial_e``
     - 3a87d01 (working copy)
     - final, timing checks of sign-off
     - +27.0
     - 0
     - +5.6
     - 0
     - 0
     - 13,280
     - 58,884
   * - ``signoff-clock-closed``
     - 608af99
     - whole sign-off, SIGNOFF PASS, own checks pass
     - +27.0
     - 0
     - +5.6
     - 0
     - 0
     - 13,280
     - 58,884
   * - ``release-1.0``
     - 57d9a93
     - whole sign-off and release run, clean checkout, SIGNOFF PASS
     - +27.0
     - 0
     - +5.6
     - 0
     - 0
     - 13,280
     - 58,884
   * - ``hold-and-insertion-causes``
     - 57d9a93
     - final, rebuilt from a clean checkout, measured
     - +27.0
     - 0
     - +5.6
     - 0
     - 0
     - 13,280
     - 58,884
   * - ``release-1.1``, attempt 3
     - 54c7131 (working copy)
     - whole sign-off, all but views and record pass
     - +37.6
     - 0
     - +8.2
     - 0
     - 0
     - 12,972
     - 54,102
   * - ``release-1.1``, attempt 9
     - 2a12236
     - whole sign-off with record, SIGNOFF PASS
     - +14.9
     - 0
     - +6.9
     - 0
     - 0
     - 12,648
     - 53,143
   * - ``release-1.1``, attempt 10
     - ecb2fe5
     - whole sign-off with record, SIGNOFF PASS, own checks pass
     - +14.9
     - 0
     - +6.9
     - 0
     - 0
     - 12,650
     - 53,169
   * - ``release-1.1``
     - 3a02c3e
     - whole sign-off and release run, clean checkout, SIGNOFF PASS
     - +14.9
     - 0
     - +6.9
     - 0
     - 0
     - 12,650
     - 53,169
   * - ``reset-one-edge-1.1``
     - 3a02c3e
     - gate-level simulation with the one-edge reset case, 1 of 88 runs fails
     -
     -
     -
     -
     -
     -
     -
   * - ``release-1.2``, development build
     - 1352580
     - metal-only change, whole sign-off with record, SIGNOFF PASS
     - +15.0
     - 0
     - +6.9
     - 0
     - 0
     - 12,650
     - 53,169
   * - ``release-1.2``
     - d055370
     - whole sign-off and release run, clean checkout, SIGNOFF PASS
     - +15.0
     - 0
     - +6.9
     - 0
     - 0
     - 12,650
     - 53,169
   * - ``release-1.3``, grade, measurement
     - a1bbb40
     - clock tree, setup causes
     - +9.4
     - 0
     - +6.3
     -
     -
     - 12,835
     - 53,908
   * - ``release-1.3``, grade, attempt 4
     - a1bbb40
     - whole sign-off, SIGNOFF FAIL on rebuilt and record only
     - +11.4
     - 0
     - +7.8
     - 0
     - 0
     - 12,766
     - 54,288
   * - ``release-1.3``, grade at the utilization bound (scratch)
     - 02c9b5b
     - routed, flow's timing
     - +0.7
     - 0
     - +7.6
     -
     - 0
     - 13,451
     - 58,758
   * - ``release-1.3``, ``fde_slice``, development build
     - 02c9b5b
     - whole sign-off, SIGNOFF FAIL on rebuilt only (a view glob)
     - +15.0
     - 0
     - +6.9
     - 0
     - 0
     - 12,650
     - 53,169
   * - ``release-1.3``, ``fde_slice``
     - 93b046f
     - whole sign-off with record and release run, clean checkout, SIGNOFF PASS
     - +15.0
     - 0
     - +6.9
     - 0
     - 0
     - 12,650
     - 53,169
   * - ``release-1.3``, ``fde_slice_1g25``
     - 93b046f
     - whole sign-off with record and release run, clean checkout, SIGNOFF PASS
     - +12.9
     - 0
     - +8.3
     - 0
     - 0
     - 12,765
     - 54,278
   * - ``plans-2to1``, plan A
     - 4617efe
     - tree and global route
     - +8.2
     - 0
     - +6.4
     - 0
     -
     - 12,631
     - 51,890
   * - ``plans-2to1``, plan B
     - 4617efe
     - tree and global route
     - +7.1
     - 0
     - +6.1
     - 0
     -
     - 12,637
     - 51,857
   * - ``release-1.4``, run 2, derivative
     - draft of 66036ae
     - routed, flow's timing
     - +1.0
     - 0
     - +5.5
     - 8 report lines
     - 3
     - 12,677
     - 52,464
   * - ``release-1.4``, run 3, derivative (6 threads)
     - draft of 66036ae
     - tree and global route
     - +6.0
     - 0
     -
     - 4 gcells
     -
     - 12,640
     - 52,051
   * - ``release-1.4``, run 4, derivative without stage places (scratch, 6 threads)
     - draft of 66036ae
     - tree and global route
     - -2.4
     - -2.4
     -
     - 0
     -
     - 12,626
     - 51,658
   * - ``release-1.4``, run 5, derivative, development build
     - 66036ae
     - whole sign-off, SIGNOFF FAIL on record only (no record yet)
     - +15.7
     - 0
     - +8.0
     - 0
     - 0
     - 12,649
     - 52,319
   * - ``release-1.4``, ``fde_slice``
     - 0bf9f4e
     - whole sign-off with record and release run, clean checkout, SIGNOFF PASS
     - +15.0
     - 0
     - +6.9
     - 0
     - 0
     - 12,650
     - 53,169
   * - ``release-1.4``, ``fde_slice_1g25``
     - 0bf9f4e
     - whole sign-off with record and release run, clean checkout, SIGNOFF PASS
     - +12.9
     - 0
     - +8.3
     - 0
     - 0
     - 12,765
     - 54,278
   * - ``release-1.4``, ``fde_slice_2to1``
     - 0bf9f4e
     - whole sign-off with record and release run, clean checkout, SIGNOFF PASS
     - +15.7
     - 0
     - +8.0
     - 0
     - 0
     - 12,649
     - 52,319
   * - ``release-1.5``, ``fde_slice_par``, run 1
     - 7184cb6
     - whole sign-off without record, own spares check failed on tie spread
     - +10.0
     - 0
     - +5.6
     - 0
     - 0
     - 12,724
     - 53,232
   * - ``release-1.5``, ``fde_slice_par``, run 2
     - 1b0322a
     - whole sign-off with record, SIGNOFF PASS, own checks pass
     - +19.9
     - 0
     - +9.8
     - 0
     - 0
     - 12,769
     - 53,365
   * - ``release-1.6``, ``fde_slice_uw2``
     - 4947e44
     - functional ECO on release 1.2's final database, whole sign-off with the release bars, clean checkout, SIGNOFF PASS, own checks pass
     - +15.0
     - 0
     - +6.9
     - 0
     - 0
     - 12,659
     - 53,249

Areas are cell and macro area. The three-tap clock-tree row counts the tap
cells too.
