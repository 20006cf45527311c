Equalizer slice specification
=============================

The slice equalizes one polarization's alternate blocks of the 1.1 GBd stream
of a D-band backhaul modem. It takes 288-symbol blocks on an AXI4-Stream input,
transforms the 256-symbol window to the frequency domain, removes the
inter-carrier interference that phase noise causes, applies per-bin MMSE
weights, transforms back and slices. This is done in two passes per block. The
first pass removes only the common phase of the unique words. Its decisions
feed a phase estimator whose Wiener-interpolated phase gives the second pass
its deconvolution taps. The second pass's 224 symbols leave in order with
their decisions.

The block is hardened flat as ``fde_slice`` on ASAP7 with one clock ``clk`` at
909 ps (1.1 GHz, half the 2.2 GS/s converter rate). What is seen at the ports
is specified in the interface description (Equalizer slice interface). This
document fixes the function, the number formats, the schedule, the floorplan
and the clocking. The reference model in ``model/`` follows it bit for bit and
the RTL is bit-exact to the model.

Units
-----

Data flows west to east. Every unit is one module in its own file.

.. list-table::
   :header-rows: 1

   * - unit
     - instance
     - function
     - memories
   * - input stage
     - ``u_input``
     - input register, block framing, unique-word correlation, window stream
     - none
   * - configuration decoder
     - ``u_config``
     - packet parsing, weight writes, Wiener and constellation words east,
       configuration set state
     - none
   * - scheduler
     - ``u_sched``
     - slot grid, in-flight blocks and their tags, pass and output commands,
       discard decisions
     - none
   * - forward transform
     - ``u_fwd_fft``
     - 256-point radix-2\ :sup:`2` single-path delay feedback, eight ranks
     - ``FWD_DLY`` (fakeregfile_128x64)
   * - spectrum and weight stores
     - ``u_store``
     - spectrum buffers and weight tables with their channel registers
     - ``SPEC0..2``, ``WGT0..1`` (fakeram7_256x32)
   * - frequency-domain stage
     - ``u_fdstage``
     - ``ICI_TAPS``-tap complex deconvolution, then the MMSE weight
     - none
   * - inverse transform
     - ``u_inv_fft``
     - the forward module with conjugate twiddles, two passes per block
     - ``INV_DLY`` (fakeregfile_128x64)
   * - slicer and phase estimator
     - ``u_phase``
     - slicer, segment correlators, CORDIC, Wiener interpolation, taps
     - none
   * - output buffer
     - ``u_output``
     - reorder into time order, output and status registers
     - ``OUT0..1`` (fakeram7_256x32)

Memories, clock gates and the reset tree sit behind wrappers (``sram_sp``,
``sram_dly``, ``clock_gate``, ``reset_tree``).

Number formats
--------------

All values are two's complement. ``rhe(v, k)`` is v / 2\ :sup:`k` rounded to
the nearest integer, ties to the even one. ``satN(v)`` clamps v to
[-2\ :sup:`N-1`, 2\ :sup:`N-1`-1]. Every value that is stored into a register
or memory at a format boundary below is saturated.

.. list-table::
   :header-rows: 1

   * - quantity
     - bits
     - scale
   * - port I and Q
     - 12
     - integer
   * - transform I and Q
     - 14
     - the port value, sign-extended
   * - twiddles, W16 constants
     - 12, but a component of +-2048 is used exactly (see Transform)
     - 2048 is 1.0
   * - taps c0, c(-1), c(+1)
     - 12
     - 2048 is 1.0
   * - MMSE weights
     - 12
     - 1024 is 1.0
   * - Wiener coefficients
     - 12
     - 2048 is 1.0
   * - phase
     - 16
     - 65536 is one turn (2 pi)
   * - correlation sums
     - 24
     - integer

Transform
---------

Both transforms compute the same decimation-in-frequency flow graph on 256
samples with eight radix-2 ranks, grouped as the 16 x 16 decomposition of the
low-area FFT paper (Radix-4\ :sup:`2` with CSD multipliers and common
sub-expression sharing, section 3). Let ``a[i]``, i = 0..255, hold the frame in
natural order. Rank r (1 to 8) has span L = 256 / 2\ :sup:`r` and, for every i
with bit (8-r) of i clear, takes u = a[i] and v = a[i+L]:

* odd r: a[i] = sat14(u + v), a[i+L] = sat14(u - v);
* even r: a[i] = sat14(rhe(u + v, 1)), a[i+L] = sat14(rhe(u - v, 1)), since
  a difference of 16383 rounds to 8192.

After the butterflies of a rank, each element is multiplied in place:

* ranks 1, 3, 5, 7: where bits (8-r) and (7-r) of i are both set, by -j
  (forward: (re, im) becomes (im, sat14(-re))) or +j (inverse: (re, im)
  becomes (sat14(-im), re));
* rank 2: by W16\ :sup:`e`, e = ((i >> 4) & 3) x (bit 7 of i + 2 x bit 6 of i);
* rank 4: by W256\ :sup:`e`, e = (i & 15) x k1, where k1 has bit 0 = bit 7 of
  i, bit 1 = bit 6, bit 2 = bit 5 and bit 3 = bit 4;
* rank 6: by W16\ :sup:`e`, e = (i & 3) x (bit 3 of i + 2 x bit 2 of i);
* rank 8: nothing.

W256\ :sup:`e` is (wr, wi) = (rne(2048 cos(2 pi e / 256)),
rne(-2048 sin(2 pi e / 256))) in the forward transform and (wr, -wi) in the
inverse, rne being rounding to nearest with ties to even. W16\ :sup:`e` is
W256\ :sup:`16e`. The exponents that occur are 0 to 225 for W256 (never 128 or
192) and 0, 1, 2, 3, 4, 6 and 9 for W16, whose constants are built from 1892,
784 and 1448. A product of (a, b) with (wr, wi) is
(sat14(rhe(a wr - b wi, 11)), sat14(rhe(a wi + b wr, 11))), with the sums
exact. Exponent 0 (the value 2048, 0) passes the sample unchanged, and -j at
rank 4 (exponent 64, the value 0, -2048) is an ordinary product. A component
of +-2048 (W256 exponents 0 and 64, W16 exponents 0 and 4, forward and
inverse) is used exactly, not saturated to 12 bits.

After rank 8, ``a[i]`` is bin bitrev8(i) of the forward transform (time sample
bitrev8(i) of the inverse). The transform emits a[0], a[1], ..., a[255] on 256
consecutive cycles, so its output order is bit-reversed. The forward input is
the 256-beat window (beats 32 to 287 of the block) with I and Q sign-extended
to 14 bits. The inverse input is the frequency-domain stage's output Y[k] for
k = 0 to 255.

The forward transform's gain is 256/16 = 16 on a tone and 1 on the mean
square of a random block, so a port signal keeps two bits of headroom through
every rank. Forward and inverse together have unit gain.

The transform is a single-path delay feedback pipeline. Rank r's feedback
delay holds L words of 28 bits. The 128-word delay is the two-port macro
(``FWD_DLY`` or ``INV_DLY``, 28 of 64 bits written, the other mask bits low),
the 64- and 32-word delays are register files with word-gated writes and a
read multiplexer, and the shorter ones are shift registers. The W16 stages are
constant multipliers in canonic signed digits with shared sub-expressions. The
W256 stage is a general 14 x 12 complex multiplier with its twiddle table.

Frequency-domain stage
----------------------

A pass reads the 256 bins X[k] of one spectrum buffer in the order 255, 0, 1,
..., 254 and keeps bins 255 and 0 for the wrap, so that it needs exactly 256
reads. It produces, for k = 0 to 255 in order,

    Z[k] = c0 X[k] + c(+1) X[k-1] + c(-1) X[k+1]     (indices modulo 256)

with each component summed exactly and stored as sat14(rhe(sum, 11)), then

    Y[k] = W[k] Z[k],   stored as sat14(rhe(product, 10)).

``ICI_TAPS`` = 1 keeps c0 only, 2 keeps c0 and c(+1), 3 keeps all three. The
build uses 1, the count nearest the planned size of about 52,000 placed cells
(see the run records). With one tap the block places about 59,000 cells,
because the phase estimator is about twice its planned size. The
phase estimator then forms only the mean M, and the sets keep only the
Wiener words that the build reads. Coefficients of side taps that are not
built are accepted and dropped. In pass 1 and in every idle
cycle the side-tap multipliers' operands are forced to zero, so their products
are exactly zero.

Weights arrive packed four to three words and stay packed in ``WGT``: weight k
is bits [24m+23 : 24m] (I in the low 12 bits, Q in the high 12 bits) of the
96-bit group formed by words 3g, 3g+1 and 3g+2 (word 3g in the low bits),
with g = k / 4 and m = k mod 4. The stage unpacks them in bin order.

Slicer and phase estimator
--------------------------

Every inverse-transform output sample y is first reduced to the port format,
y12 = sat12(y), for slicing and for the output.

**Slicer.** The block's constellation word gives the order (L = 2, 4, 8 or 16
levels per axis for QPSK, 16-, 64- and 256-QAM) and the step exponent s (level
spacing 2\ :sup:`s+1`). For each axis value v the level index is
``idx = clamp((v >>> (s+1)) + L/2, 0, L-1)``, the arithmetic shift rounding
down, and the decided level is the odd integer D = 2 idx - (L-1) (the point
D x 2\ :sup:`s`). The decision byte holds the I index in bits [3:0] and the Q
index in bits [7:4], the unused high bits of each index zero.

**Unique-word phase.** The input stage correlates the leading unique word
(beats 0 to 31) and the trailing one (beats 256 to 287) with the fixed word
u[t] = (uI, uQ), each +1 or -1 (bit t of ``UW_I`` and ``UW_Q`` set means -1):

    C = sum over both words of (rI uI + rQ uQ) + j (rQ uI - rI uQ).

phi_uw = vec(C), the CORDIC angle below.

**Segment correlation.** Pass 1's time samples are split into eight segments
of 32 (segment s holds t = 32s to 32s+31). For segments 0 to 6 the reference
is the decision (DI, DQ), for segment 7 the unique word (uI, uQ):

    A_s = sum of (yI dI + yQ dQ) + j (yQ dI - yI dQ),

with y = y12 and d the reference. The residual phase is theta_s = vec(A_s).

**CORDIC, vectoring.** Inputs are 24-bit and the datapath 26-bit. If x < 0,
x and y are negated and z starts at 32768, else at 0. Then for i = 0 to 15: if
y >= 0, (x, y, z) becomes (x + (y >>> i), y - (x >>> i), z + T[i]), otherwise
(x - (y >>> i), y + (x >>> i), z - T[i]). The angle is z modulo 65536 as a
signed 16-bit value. T = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20,
10, 5, 3, 1, 1, 0 (atan(2\ :sup:`-i`) in 1/65536 of a turn, rounded).

**CORDIC, rotation.** rot(a) gives exp(j a) for a 16-bit angle a. The
datapath is 16-bit, x starts at 4972, y at 0, z at a. If bits 15 and 14 of z
differ, x starts at -4972 and z becomes z + 32768 (modulo 65536). Then for
i = 0 to 15: if z >= 0, (x, y, z) becomes (x - (y >>> i), y + (x >>> i),
z - T[i]), otherwise (x + (y >>> i), y - (x >>> i), z + T[i]). The result is
(sat12(rhe(x, 2)), sat12(rhe(y, 2))).

**Wiener interpolation.** The block's 40 coefficients are a[0..7] (mean),
bmr[0..7] and bmi[0..7] (bin -1), bpr[0..7] and bpi[0..7] (bin +1):

* M = sat16(rhe(sum a[s] theta_s, 11));
* D(-1) = (sat12(rhe(sum bmr[s] theta_s, 16)), sat12(rhe(sum bmi[s] theta_s, 16)));
* D(+1) likewise from bpr and bpi.

The configuration writer scales b by 2 pi so that D is in radians x 2048.

**Taps.** phi_ref is the 12-bit reference phase of the constellation word (the
unique-word correlation phase that the channel alone gives, in 1/4096 of a
turn), and phi_1 = phi_uw - 16 phi_ref modulo 65536. Pass 1 uses
c0 = rot(-phi_1) and zero side taps. With phi_2 = phi_1 + M (modulo 65536),
pass 2 uses c0 = rot(-phi_2) and c(+-1) = -j P(+-1), where
P = (sat12(rhe(c0r Dr - c0i Di, 11)), sat12(rhe(c0r Di + c0i Dr, 11))) and
-j (p, q) = (q, sat12(-p)).

Subtracting phi_ref keeps the channel's own phase out of the taps: the MMSE
weights already remove it, so a rotated channel would otherwise be turned
back twice.

Configuration
-------------

There are two configuration sets, A (0) and B (1). Each holds a weight table
(``WGT0`` or ``WGT1``), 40 Wiener coefficients and a constellation word. A
packet writes the inactive set. When its last beat is accepted the set becomes
active and valid, and it serves every block that starts afterwards. A block
takes the active set at its first beat and holds it through cycle t0 + 1935,
after its last decision. After reset both sets are invalid and A is active.
The packet format, the least spacing of packets and the discard rules are in
the interface description.

Schedule
--------

Cycle t0 is the edge that samples a block's first beat. The offsets are
exact, and RTL assertions check the pass spacing.

.. list-table::
   :header-rows: 1

   * - event
     - cycles from t0
   * - leading unique word
     - 0 to 31
   * - window into the forward transform (224 data, trailing unique word)
     - 32 to 287
   * - forward transform writes ``SPEC[slot mod 3]``, address = bin
     - about 300 to 560, done before 576
   * - pass 1 reads the spectrum, weights and taps
     - 576 to 831
   * - pass 1 samples leave the inverse transform, bit-reversed
     - about 870 to 1125
   * - phase estimate and pass 2 taps ready
     - before 1300
   * - pass 2 (exactly 768 cycles after pass 1)
     - 1344 to 1599
   * - pass 2 samples sliced and written into ``OUT[slot mod 2]``, address =
       time index, unique-word samples skipped
     - about 1640 to 1900, done before 1920
   * - first output beat, then 224 in order
     - 1936
   * - configuration set released
     - after 1935
   * - block leaves flight (its last output beat)
     - 2159

Block starts lie on a 512-cycle grid, which a block start anchors when no
block is in flight. Pass 1 of block n+1 (1088 to 1343) and pass 2 of block n-1
(832 to 1087) fill the gaps, so the inverse transform and the
frequency-domain stage are busy on every cycle at full load. A spectrum buffer
is written from about 300 and last read at 1599, so three buffers cover one
block per 512 cycles. ``OUT`` is single-port, so reading starts only after the
last data write (position 254 of the bit-reversed order, t = 127). The
latency from the last input beat (287) to the first output is 1936 - 287 =
1649 cycles, within the 1,700 allowed, and the sustained rate is one block per
512 cycles.

The unique-word phase of block n is computed by about t0 + 340, so pass 1's
tap is ready at 576. Its residual phases follow pass 1 (about 1125 to 1300)
and use the same CORDIC as the unique-word phase of block n+1 (about 850),
which never overlaps. Each block keeps phi_uw until its pass 2 taps are
formed.

Reset
-----

``rst_n`` is registered at the west edge and distributed through a registered
tree, so every unit is reset exactly three cycles after ``rst_n`` is sampled
low and leaves reset three cycles after it is sampled high. One edge sampled
low is enough from any power-up state: the reset forces open every clock gate
above a register that it clears. Datapath registers have no reset. A reset discards every block and packet in flight and
invalidates both configuration sets.

Clocking, gating and power
--------------------------

There is one clock and no crossing. The clock enters at the west edge at
mid-height. A trunk of three buffers runs from the pin to the strip's centre,
the first beside the pin so that the port's driver sees one input and no
wire. At the centre it feeds a branch buffer in the middle of each half, and
each branch buffer drives the four taps of its half on one wire, a tap in the
middle of each eighth of the length, in the band that no macro covers. From
the pin to a tap's output the clock passes five buffers. The west branch
buffer stands where the second trunk buffer does, so the west half's clock
runs to the centre and back, which keeps the halves alike.

The tree builder builds only below the taps, first below the clock gates and
then over them. A gate that sits behind another gate and clocks at most 32
registers (a register-file word) gets no tree but one leaf buffer at the
centre of its registers, and stays a small gate. Those registers were two
gates and two trees deep and the latest group, so they set the balance
target. Driving the 28 clock pins from the gate itself, without the buffer,
saved another stage, but the gate then had to be large, its clock pin loaded
a delay buffer above it so much that one buffer overshot the balance either
way, and as RVT it gave up to 75 ps of clock slew at TT, where sign-off
allows 60 ps. The SRAM clock pins hang on the register tree.
Registers that share a leaf with clock gates move to a copy of that leaf
buffer. The balance target is the latest arrival of a sink that has no delay
buffer above it, and every sink is brought up to it by chains of delay
buffers placed as high in the tree as its sinks allow. The light taps, whose
trees are shallow, take their chains above the whole tap.

Targets are 30 ps of local skew, a mean insertion at SS of at most 400 ps, and
port registers within 30 ps of the mean arrival. Local skew is taken as the
timer reports it between registers joined by a path, in both senses (late
launch against early capture, and early launch against late capture), less
the common path's pessimism, at both corners without uncertainty or derates.
The worst of the four binds.

Release 1.0 reached a mean insertion of 463 ps at SS, of which 252 ps was a
trunk of seven stages. Below the taps came the tap trees, up to two clock
gates with their trees, and 55 ps of delay chains on average. The
measurements are in the run record of the causes of hold repair and clock
insertion.

Every clock buffer, trunk and taps included, is SLVT, for two reasons. The
clock gates are LVT.

- The early and late clock paths part by the range of the pins' capacitance
  in the libraries, about 5.2% of an SLVT buffer's delay and 6.5% of an LVT
  one's. That part of the skew, below the point where two registers' clocks
  split, cannot be balanced away.
- Delay falls from the slow corner to the fast one by 0.60 to 0.62 for SLVT
  buffers, 0.56 for LVT and 0.51 for RVT. A tree of one flavour balanced at
  one corner stays nearly balanced at the other.

The balance works on wire estimates that follow the kit's extraction rules,
which came within a few ps of the routed arrivals. Chains and leaf buffers
are trimmed by flavour (LVT and RVT versions of the same cell, which step the
delay finer than one buffer) toward the median arrival at both corners. After
routing, the local skew is measured on the extracted wires and the worst
pairs are mended by further flavour steps of the buffers up to three levels
above their registers. A flavour swap keeps the cell's outline and pins, so
the swaps themselves route nothing. A step is kept only if the worst of the
two corners' skews in both senses comes down. The ECO stage then repairs
setup and hold on the extracted wires of the trimmed tree, routing the hold
buffers that it adds.

Hold is repaired to the expected slack before routing (a margin of 0 ps) and
to 5.5 ps on the extracted wires at the ECO stage. On three layouts (release
1.0 and two of release 1.1), for every endpoint within 20 ps at FF, the
placement estimates read within 0.3 ps of sign-off's hold slack on the mean,
and the flow's extraction read at most 5.03 ps more optimistic than
sign-off.

Clock gates (the kit's ICG through ``clock_gate``, test enable on
``scan_en``) cover each rank of both transforms, each pipeline stage of the
frequency-domain stage, each step of the phase estimator, each configuration
bank, every macro's channel registers, the reorder and output registers and
the input correlator and framing. Every enable is registered one cycle ahead
of its data, because the gate's clock pin sits early in a long tree. About 150
flops stay clocked: the slot timer, the input's valid and first-beat
detection, the decoder's state and the reset tree. Operand isolation holds
the slicer, correlator and twiddle-multiplier inputs when they carry no
sample. With ``ICI_TAPS`` of 2 or 3 it also forces the side-tap operands to
zero outside pass 2. With one tap no side-tap path is built.

Standard-cell power is measured at TT on the routed netlist with extracted
parasitics, from three bench runs: ``workload`` (one block per 512 cycles),
``half_load`` (every other slot empty) and ``idle`` (clock running, no
blocks). Idle must be at most 15% and half load at most 62% of full load.

Floorplan
---------

The outline is a 5:1 strip at 54% starting utilization (standard-cell plus
macro area over the core, on the synthesized netlist with every flop counted
at the area of its scan twin, which replaces it after the floorplan). The
front end is north and the FEC decoder south. Macros stand upright with their
pin edge facing the logic that uses them.

.. list-table::
   :header-rows: 1

   * - x from west
     - contents
   * - 0 to 4%
     - clock entry, reset registers, scan ports
   * - 0 to 33%, north rows
     - input registers under the input pins, unique-word correlator,
       configuration decoder
   * - 4 to 36%
     - forward transform ranks 1 to 8, ``FWD_DLY`` on the south edge at about 8%
   * - 34 to 58%
     - ``SPEC0..2`` and ``WGT0..1`` on the south edge in facing pairs, channel
       registers between them
   * - 45 to 65%
     - frequency-domain stage, north and east of its five memories
   * - 62 to 85%
     - inverse transform, ``INV_DLY`` on the north edge at about 64%
   * - 80 to 94%
     - slicer and phase estimator
   * - 88 to 100%
     - ``OUT0..1`` on the north edge, output registers in the south rows under
       the output pins

Every bus between units is registered at least every 100 um. Over a macro only
M5 and up are free, and M5 carries the macro grid, so buses run on M2 and M4
in the band of about 20 um beside the macros, or on M6 over them. Each macro
has a 5 um channel on its pin side and a 2 um halo elsewhere.

Power grid
----------

M1 rails and M2 follow-pins, M5 vertical and M6 horizontal straps, and M7
vertical straps that are the block's supply pins. M8 and M9 are the top's.
Macro grids put M5 over each macro onto its M4 supply bars. Static IR drop is
at most 3% per rail at TT with the full-load power, fed at the crossings of
the M7 straps with the top's M8 straps. That is the block's own share of the
drop, and the integration notes state the split. Macros count 1.0 mW
(single-port) and 1.6 mW (two-port).

Test
----

Flops are swapped to scan flops after the floorplan and stitched by location
after a first global placement. Once the clock tree stands, the sixteen
chains are stitched again by clock group: the flops are taken in the order
of a walk down the tree, from the west tap to the east one, each cell's
branches nearest first and each leaf's flops by nearest neighbour, and the
walk is cut into sixteen chains balanced within one flop. A flop's successor
thus shares its leaf where it can, so a shift path has almost no clock skew
and needs no hold buffer, and each chain serves one stretch of the strip. A
chain crosses a tap boundary only where its stretch does, which happens a
few times in all because the light taps hold fewer flops than one chain. The
chains start and end at the west edge. Repair buffers the hop from each
``scan_in`` pin to its chain's stretch and the hop back to ``scan_out``, and
the chain report gives both hops' lengths. Release 1.0 stitched each chain east along the
whole strip and back through two bands of about 2 um, so that consecutive
flops sat under different leaves in 59% of the pairs and every chain crossed
all eight taps, and shift paths took 5,729 of its 7,302 hold buffers.

Clock gates pass the clock in shift through their test enable. Scan shift and
capture run at 200 MHz in mode ``shift``, in which ``scan_en`` is timed from
the tester like the scan inputs, so its buffer tree meets setup and hold at
every register and clock gate within one test cycle. In functional operation
the top holds ``scan_en`` low.

Spare cells for metal-only changes stand in 48 groups on a grid of 16
columns along the strip and 3 rows across it: in each, an inverter, a
buffer, NAND2, NOR2, AND2, OR2, AOI22, OAI22 and a scan flop, a clock gate in
every second group, and a tie cell that holds every input low. They are
about 1% of the placed cells and are counted apart. They are no sinks of the
clock tree (the spare flop's and gate's clock pins are tied) and on no scan
chain. A fix that needs a spare flop clocks it from the nearest leaf, and
one that uses a spare clock gate connects its test enable to ``scan_en``.

The bench has at most twelve runs. Each compares every output beat and status
pulse, bit for bit and cycle for cycle, with vectors that the model writes
into ``tests/cases/``.

Timing budget
-------------

At SS, 0.63 V, 100 C, of the 909 ps period 27 ps go to setup uncertainty,
about 30 ps to local skew, about 38 ps to 5% OCV on data, about 25 ps to OCV
on the clock below the trunk's common point and about 110 ps to the scan
flop's clock-to-output and setup. That leaves about 680 ps of logic on a path
between tap regions and about 690 ps within one, where about 90 ps of clock
below the split per side costs about 9 ps of OCV. A 14 x 12 multiplier takes
two stages, and a complex multiply with its sum, rounding and saturation
takes three. Each SRAM read (218 ps at TT, 10% derate on its typical-only
view) goes straight into a register, and each SRAM input comes straight from
a register. Flops and clock gates are LVT. SLVT (at most 35% of cells)
serves repair and the clock tree.

Parity on the weight tables
---------------------------

A configuration set can stay active for hours, and an upset bit in its weight
table would spoil the same bin of every block until the next packet, with
nothing at the ports to show it. The other memories are rewritten for every
block, so an upset there costs at most one block. The level ``fde_slice_par``
is the RTL built with the define ``FDE_WGT_PARITY``. It puts parity on
``WGT0`` and ``WGT1``, reports the blocks that read a bad word and stops using
the set. Without the define the RTL elaborates exactly as the strip's. What
the ports show is in the interface description (Derivative with weight
parity).

**Word format.** ``WGT0`` and ``WGT1`` become ``fakeram7_256x34`` behind the
wrapper ``sram_sp34``. Bits 31:0 hold the packed word as before. Bit 32 is
the even parity of bits 15:0 and bit 33 the even parity of bits 31:16, so a
stored word has an even number of ones in each of the two 17-bit halves. The
decoder forms both bits where it takes a weight word from the port register,
and they travel with the word through the two weight stages and the store's
write registers to the macro. An upset in the data bits of those registers
is caught as well. Their address and set fields are not covered (see below).
Every macro input still comes from a register and every read goes straight
into one.

**Check.** The frequency-domain stage checks every word it reads, 192 per
pass and 384 per block, one cycle after the store's read data register. The
result is registered there. A word is bad when either half has odd parity.
Word w (0 to 191) is read at read position j = 4 floor(w / 3) + (w mod 3) of
the pass, since every fourth bin reads nothing. For a block that starts at
t0, the times below are edges of ``clk``, with p = 0 in pass 1 and p = 1 in
pass 2.

.. list-table::
   :header-rows: 1

   * - event for word w
     - edge
   * - macro read
     - t0 + 585 + j + 768 p
   * - read data register
     - t0 + 586 + j + 768 p
   * - check register
     - t0 + 587 + j + 768 p
   * - set invalid in the decoder, flag set in the scheduler's table
     - t0 + 590 + j + 768 p

The first read (word 0 of pass 1) is checked at t0 + 587 and the last (word
191 of pass 2, j = 254) at t0 + 1609, well before the first output beat at
t0 + 1936.

**Return path.** The check stands about 100 um from the decoder and about
150 um from the scheduler, so a detection goes back to each through two
registered stages, as the weight writes and the pass commands come out. The
decoder then clears the set's valid flag, exactly as a cut packet does, and
every later start that would take the set is discarded with
``m_status_drop``. The scheduler marks the block whose pass read the word.
The block's age is fixed at 589 + j + 768 p when the detection reaches the
scheduler, and that gives its table entry: entry 1 in pass 1, and in pass 2
entry 2 up to j = 178 and entry 3 after. At j = 178 the table shifts on the
same edge, so the flag is written into the shifted entry.

**Flag per block.** Each entry of the scheduler's in-flight table gets one
more bit, cleared when a start is accepted into it and shifted with the
entry. At full load three of them are live at once (blocks n to n + 2, since
block n + 2's pass 1 ends before block n's first output beat). The entry's
bank bit, which the RTL calls parity, is the output buffer select and is not
used for this. The output command carries the flag through the output
stage's three command stages, and the output register raises
``m_status_parity`` with ``m_axis_tuser``. Cycle counts, the 512-cycle slot
and the latency of 1,649 cycles stay the strip's.

**Test packets.** Two header tags inject a bad word: ``0xA6`` stores one word
with bit 32 inverted and ``0xA7`` one with bit 33 inverted, the word's number
in header bits 23:16. The inversion is applied where the parity is formed,
so the bad parity also passes through the weight stages. The interface
description gives the packet rules.

**Not protected.** The Wiener banks and the constellation registers of the
phase estimator hold a set's other words. With ``ICI_TAPS`` = 1 they are 113
flops per set (three Wiener words and 17 constellation bits), and 497 per set
with three taps. The address and set fields of the weight stages and of the
store's write registers carry no parity either, so an upset there writes a
good word to another place and leaves the stale word where it should have
gone, with nothing reported until the next packet for that set. The
transforms' delays, the spectrum buffers and the output buffers are
rewritten for every block.

**Cost.** The change adds 44 flops and six clock gates in the netlist, and the
two wider macros add 48 um\ :sup:`2` of outline. The scheduler's table has a
fifth flag in the RTL, which nothing reads, so synthesis removes it. The
parity logic's own cells, area and power on the final layout are given by
``make LEVEL=fde_slice_par parity-cost``.

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - flops
   * - decoder
     - parity bits of the two weight stages, injection word and half, two
       return stages
     - 18
   * - stores
     - parity bits of the write request and channel registers and of both
       read data registers
     - 8
   * - frequency-domain stage
     - check register, its set and pass tags
     - 3
   * - scheduler
     - two return stages, flag gate enable, four table flags
     - 10
   * - output stage
     - flag in the three command stages and the sequencer, ``m_status_parity``
     - 5

RTL assertions check that a detection names a block in flight and arrives
before that block's output command, that it never names the set that an open
packet is writing, and that ``m_status_parity`` is high only with
``m_axis_tuser``.

Second unique word
------------------

The modem's two polarizations share one symbol clock, and until now they
also shared the unique word, so a slice's unique-word correlation picked up
the other polarization's word through cross-polar leakage. The level
``fde_slice_uw2`` is release 1.2 with one functional change: the second
polarization sends a unique word of its own, UW B, and each configuration set
says which word its blocks carry. The existing word (``UW_I``, ``UW_Q``) is
UW A. Cycle counts, the 512-cycle slot and the latency of 1,649 cycles stay
release 1.2's. What the ports show is in the interface description (Derivative
with a second unique word).

**Select per set.** A packet with the header tag ``0xA8`` is an ``0xA5``
packet in every respect (length, contents, cut, discard and hold rules), except
that the set it writes uses UW B. An ``0xA5`` packet makes its set use UW A.
The select is one bit per set, written with the set's valid flag on the
packet's last beat, so a cut or discarded packet changes no select that a
block can use. After reset both sets are invalid, so the selects need no
reset.

**Where the word is used.** A block takes the active set at its first beat,
as before, and its set's word takes the place of u[t] in both uses:

* the unique-word phase, over both unique words (beats 0 to 31 and 256 to
  287), which gives pass 1 its phase;
* the reference of segment 7, the trailing unique word, in the segment
  correlation.

A packet whose last beat is sampled on the edge before a block's first beat
gives that block its word, although release 1.2's input stage looks up the
sign of symbol 0 one cycle ahead of the start decision. That sign must follow
the set that the start takes, and the bench case ``uw2_edges`` checks it in
both directions.

**UW B.** UW B is a 32-symbol QPSK word in UW A's convention (bit t of
``UW_B_I`` and ``UW_B_Q`` set means -1 for symbol t), chosen by a search in
the model (``model/uw_search.py``). With a the symbols of UW A and b those of
UW B, the cross-correlation at lag k is

    R(k) = sum over t of b[(t + k) mod 32] conj(a[t]),

the cyclic cross-correlation. The words are ranked by these rules, in this
order:

1. R(0) is exactly zero, because the leakage arrives near lag 0;
2. the largest \|R(k)\| for k = +-1 to +-3 (cyclic) is as small as possible;
3. the largest \|R(k)\| over all 32 lags is as small as possible;
4. in every case UW B's cyclic autocorrelation sidelobes are no larger than
   UW A's.

The search is a tabu search over the 64 sign bits from a fixed seed (seed 1,
12 starts of 1,200 steps, about 10 s), which holds rule 4 at every step. It
reaches zero on rules 1 and 2. On rule 3 its result is the best it found, not
a proven minimum. A turn of UW B by a multiple of 90 degrees changes no
figure, and the word is turned so that its symbol 0 is UW A's turned by +90
degrees. Of words that are equal on every rule, the search keeps one whose
symbol 1 is also a quarter turn from UW A's. The input stage looks up symbols
0 and 1 apart from the others, and a test sees a wrong word there only where
the two words differ by a quarter turn, since on a noise-free channel a half
turn of one symbol only scales the correlation.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - ``UW_B_I``, ``UW_B_Q``
     - ``0x643DEE31``, ``0x5D977106``
   * - \|R(0)\|
     - 0
   * - largest \|R(k)\| for k = +-1 to +-3
     - 0
   * - largest \|R(k)\| over all lags
     - 12.65, 14.1 dB below the peak of 64
   * - largest cyclic autocorrelation sidelobe of UW B
     - 20.00 (10.1 dB below)
   * - the same for UW A
     - 21.54 (9.5 dB below)
   * - largest partial sum over the overlap, k = +-1 to +-3
     - 4.47 (23.1 dB below)
   * - largest partial sum over the overlap, any lag
     - 14.42 (12.9 dB below)

The figures are those that ``python3 model/uw_search.py`` prints. The model's
self-test computes them again from the words and repeats the search. A leak
that arrives k symbols late meets UW A only where the two words overlap, and
data symbols fill the rest of the window, so what a correlator for UW A sees
of it is the partial sum over the overlap plus terms in the data. The cyclic
figures rank the words, and the partial sums are given beside them.

**Phase reference of a set.** ``phi_ref`` in a set's constellation word is
the unique-word phase that the set's own word gives on the link, so a set
that selects UW B carries a reference measured with UW B.

**A change of word in a stream.** A block's trailing unique word is the next
block's leading word on the link, and both of a block's words are taken from
the block's own set. Where the link changes word, the last block of the old
set therefore receives its trailing word in the new word, which both of its
correlations compare with the old one. Its pass 1 phase, which sums both of
its words, then rests on the leading word alone, and the phase of segment 7
is no measurement of the channel, so that block is degraded in both passes.
The output of every block keeps its place and format. A link that needs every block at full quality changes the
word and the set between bursts.

**Release 1.2.** The strip and the other levels reject ``0xA8`` with
``m_status_reject``, as every header other than ``0xA5``. With ``0xA5``
packets alone the new level is cycle for cycle equal to release 1.2 on all
37 outputs, so every case of the strip passes on it unchanged.
