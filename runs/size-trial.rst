Trial synthesis and the number of deconvolution taps
====================================================

The plan leaves ``ICI_TAPS`` open between 1 and 3 and asks for the value
that comes nearest about 52,000 placed cells. We synthesized the full slice
at 909 ps (SS, LVT then RVT and SLVT, registers kept by name, scan flops not
yet swapped in) three times from commit 1fcd6a4, changing only the package
value.

.. list-table:: Synthesized cells and flops by unit
   :header-rows: 1

   * - unit
     - cells, 1 tap
     - cells, 2 taps
     - cells, 3 taps
     - flops, 3 taps
   * - ``u_input``
     - 1,052
     - 1,051
     - 1,053
     - 382
   * - ``u_config``
     - 493
     - 506
     - 496
     - 213
   * - ``u_sched``
     - 198
     - 199
     - 197
     - 51
   * - ``u_fwd_fft``
     - 13,975
     - 14,181
     - 13,941
     - 4,599
   * - ``u_store``
     - 759
     - 759
     - 759
     - 375
   * - ``u_fdstage``
     - 5,188
     - 7,430
     - 9,646
     - 1,239
   * - ``u_inv_fft``
     - 13,984
     - 14,188
     - 13,998
     - 4,599
   * - ``u_phase``
     - 13,292
     - 13,442
     - 13,292
     - 3,437
   * - ``u_output``
     - 561
     - 563
     - 562
     - 257
   * - total (with reset tree and top)
     - 49,560
     - 52,377
     - 54,002
     - 15,171

With three taps the placed design (scan flops in, placement repair done)
held 53,387 cells besides 3,555 tap cells, and the first clock tree with its
hold repair added 8,400 more. Each side tap costs about 2,200 cells in the
frequency-domain stage, so one tap gives the count nearest 52,000 at every
stage, and the build uses ``ICI_TAPS`` = 1.

With one tap the phase estimator still formed D(-1), D(+1) and the side
taps, and kept all fifteen Wiener words per set, although nothing read
them (``u_phase`` is 13,292 cells for every value). That logic is built only
for the tap count that uses it.

The transforms (28,000 cells, 9,200 flops together) and the phase
estimator (twice the plan's 6,500 cells) are the large units. The plan's
estimate of 48,000 synthesized cells was low by about 6,000 with three
taps.
