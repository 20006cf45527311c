Known weaknesses of every level
===============================

The five levels share the RTL, the bench, the clock tree's construction and
the test scheme, so the weaknesses below hold for each of them. The open
items of a single level are in that level's document.

- The placed design holds 53,169 cells (release 1.2), 54,278 (the grade) and
  52,319 (the 2:1 derivative), 504 of them spares, against the planned
  52,000, with one deconvolution tap, the nearest of the three counts
  (``runs/size-trial.rst``). The phase estimator is about twice the plan's
  size.
- The clock tree below the taps is SLVT, and its trims use LVT and RVT
  versions of the same buffers. The clock gates are LVT.
- Five mutants in control logic survive (``runs/mutants.rst``: 30 of 30
  caught over all modules and 15 of 20 in control logic). All five were
  worked through and cannot change an output: a CORDIC request collision
  that the schedule excludes (two of them), a bank write whose last value is
  the same, an enable that only saves power, and the zero fill of a block
  cut inside its window, which the transform does not need because it keeps
  its frame timing from its own count. These are arguments and random
  simulation, not proofs. The grade and the 2:1 derivative have the same RTL
  and draw the same mutants.
- Capture in the test mode runs at the 200 MHz test clock, and there is no
  capture at speed (integration notes, Scan).
- The hand-off constraints' budgets reference one register chosen at SS
  (integration notes, Hand-off views).
- The ECO's hold margin of 5.5 ps covers the largest difference between the
  flow's extraction and sign-off measured on three layouts of release 1.1
  (5.03 ps), on release 1.4's grade (3.89 ps) and 2:1 derivative (3.23 ps),
  and on release 1.5's parity derivative (3.94 ps, at a weight table's data
  input) (``runs/release-1.5.rst``, ECO hold margin on the grade and the 2:1
  derivative). On the parity derivative it is 1.56 ps from being used up.
- The RTL checks start three edges after the first reset edge, and the
  random-start bench run uses one seed. The reset clocking check, which
  covers every power-up state, stands for the reset
  (``runs/release-1.2.rst``, What is still open).
- The block has no revision register, so a top cannot tell release 1.1,
  release 1.2 and the grade apart, and a top that may carry release 1.1 must
  keep giving two reset edges (integration notes, Reset).
- The vectoring CORDIC always returns an even angle, so bit 0 of every phase
  is constant.
