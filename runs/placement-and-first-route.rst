Placement, first clock tree and first route
===========================================

Three taps (RTL 1fcd6a4)
------------------------

The first placement on the designed floorplan, with scan flops swapped in and
clock gates in place, missed by 40.5 ps after global placement. The worst
paths ran from the partial-product registers of the tap multipliers
(``u_fdstage.u_taps``) into their sum registers. Smaller misses were the
inverse transform's twiddle multiplier (``u_inv_fft.u_twiddle4``, -25.9 ps)
and the configuration bus from ``u_config`` into the phase estimator's bank
write stage (-33.1 ps). The bus registers had been held in the north-west
region with the decoder, so the last hop crossed the strip in one cycle. We
let those stages leave the region, and placement repair then met every path
with 20 to 25 ps to spare.

The stock clock tree on that placement put 1,827 clock buffers over 15,180
sinks, spread arrivals over 199 ps at SS and left 8,400 hold buffers after
repair (setup +17.7 ps, hold +0.1 ps). The memories were on a macro tree of
their own, clocked well ahead of their registers. Their clock pins now come
off the clock net before the tree is built and join the register tree
afterwards, and the planned trunk (pin to centre, balanced tree to eight
taps in the band that no macro covers) replaces the stock root.

One tap (RTL 3f77096)
---------------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS ps
     - setup TNS ps
     - hold WNS ps
     - cells (with taps)
     - utilization
   * - global placement
     - +3.6
     - 0
     - -11.8 (ideal clock)
     -
     -
   * - placement repair
     - +27.2
     - 0
     - -12.2 (ideal clock)
     - 49,238
     - 55.3%
   * - clock tree built
     - -30.1
     - -99.4
     - -88.3
     -
     -
   * - clock tree repaired
     - +16.8
     - 0
     - +5.1
     -
     -
   * - global route
     - +16.1
     - 0
     - -2.4
     -
     -
   * - routed, extracted
     - +22.4
     - 0
     - +5.3
     - 57,308
     - 60.4%

The routed design has 53,903 cells besides 3,405 tap cells, 9.5% of them
SLVT. The router left no violation. An earlier run of the same flow left
three M4 end-of-line markers at ``INV_DLY``'s ``rdata_out[18]``, next to the
memory's own VDD bar, which rerouting did not clear. That pin is watched in
later runs.

Port registers sit within 20.2 ps of the mean clock arrival (target 30 ps).
Local skew between registers on the worst paths is 83.8 ps at SS and 61.7 ps
at FF against the 30 ps target: gated branches one or two clock gates deep
arrive later than free ones under the same tap. That miss stands open.
