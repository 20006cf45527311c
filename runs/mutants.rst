Mutants and their survivors
===========================

The bench catches mutants by comparing every output on every edge with the
model's vectors. The whole sign-off run of commit 5e84862 drew 30 mutants over
all modules and 20 more in control logic, and the bench caught 29 and 15:

* 21 (all): bit 31 of the second kept Wiener word of set B stuck at 0. That
  is bit 3 of the mean weight a[5], and every packet into set B had used
  a[s] = 256, whose bit 3 is zero. The ``config_change`` run now loads set B
  with uneven mean weights (271, 245, 263, 249, 259, 253, 267, 241), and the
  mutant is caught.
* 90 and 94 (control): the CORDIC's request arbitration
  (``u_phase.grant_theta`` stuck at 1, and ``p2_request && !uw_request`` with
  the second term stuck at 1). Both change an output only if two kinds of
  CORDIC request wait in the same cycle. Each request is raised at a fixed
  offset from its block's first beat, every block whose estimator works is on
  one 512-cycle grid, and requests of different kinds are at least 19 cycles
  apart, so no input reaches the case.
* 91 (control): set A's constellation fields taken on every Wiener word
  write. The constellation word is always written last, so the bank ends
  with the same value, and no block holds or can take the set while a packet
  writes it.
* 98 (control): the scheduler's command enable held high for the whole slot.
  It gates registers that are read only on the cycle after a due edge, where
  both versions load the same value, so it only costs power.
* 110 (control): ``u_input.start_accept`` stuck at 1 as the condition that
  ends the zero fill of a block cut inside its window, so the fill never
  starts. No bench case shows it, including the gap inside a window in the
  ``discards`` run. The fill keeps the cut frame's 256 samples for the
  transform's rank timing, and the cut frame is never written to a live
  spectrum buffer. Whether some input makes it visible is not proved, so it
  stays listed.

With the new ``config_change`` vectors the mutants check on the RTL gave 30
of 30 over all modules and 15 of 20 in control logic (bars 85% and 70%), and
coverage stayed at 100% of lines and branches.
