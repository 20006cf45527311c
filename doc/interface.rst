Equalizer slice interface
=========================

The slice has one clock, ``clk``, and every port is sampled or driven on its
rising edge. Cycle numbers below count edges. "Sampled at edge x" means the
value present just before edge x. There is no back-pressure on either stream.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - use
   * - ``clk``
     - in
     - 1
     - west
     - 1.1 GHz clock
   * - ``rst_n``
     - in
     - 1
     - west
     - synchronous reset, active low
   * - ``s_axis_tdata``
     - in
     - 32
     - north, western third
     - a block symbol or a configuration word
   * - ``s_axis_tvalid``
     - in
     - 1
     - north, western third
     - beat valid
   * - ``s_axis_tuser``
     - in
     - 2
     - north, western third
     - [0] first beat of a block, [1] first beat of a configuration packet
   * - ``m_axis_tdata``
     - out
     - 32
     - south, eastern third
     - equalized symbol and decision, zero while ``m_axis_tvalid`` is low
   * - ``m_axis_tvalid``
     - out
     - 1
     - south, eastern third
     - beat valid
   * - ``m_axis_tuser``
     - out
     - 1
     - south, eastern third
     - first symbol of a block, low while ``m_axis_tvalid`` is low
   * - ``m_axis_tlast``
     - out
     - 1
     - south, eastern third
     - last symbol of a block, low while ``m_axis_tvalid`` is low
   * - ``m_status_drop``
     - out
     - 1
     - south, eastern third
     - one-cycle pulse when a block is discarded
   * - ``m_status_reject``
     - out
     - 1
     - south, eastern third
     - one-cycle pulse when a configuration packet is discarded
   * - ``scan_en``
     - in
     - 1
     - west
     - scan shift enable, low in functional mode
   * - ``scan_in``
     - in
     - 16
     - west
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - west
     - scan chain outputs

The input pins follow the front end's order and the output pins the decoder's,
as the integration notes list them.

Word formats
------------

.. list-table:: Block symbol (``s_axis_tdata``)
   :header-rows: 1

   * - bits
     - field
   * - [11:0]
     - I, two's complement
   * - [23:12]
     - Q, two's complement
   * - [31:24]
     - ignored

.. list-table:: Output beat (``m_axis_tdata``)
   :header-rows: 1

   * - bits
     - field
   * - [11:0]
     - equalized I
   * - [23:12]
     - equalized Q
   * - [27:24]
     - decided I level index
   * - [31:28]
     - decided Q level index

A block is 288 beats: the 32-symbol unique word, 224 data symbols, and the
next unique word. The unique word is fixed (``UW_I`` and ``UW_Q`` in the RTL
package: bit t set means the symbol's I or Q is negative). Each block gives
224 output beats, the data symbols in time order.

Configuration packet
--------------------

A packet is exactly 209 beats on consecutive edges, the first one flagged by
``s_axis_tuser[1]``.

.. list-table::
   :header-rows: 1

   * - beat
     - content
   * - 0
     - header: [31:24] = 0xA5, [15:0] = 209 (the length in beats), other bits
       ignored
   * - 1 to 192
     - the 256 MMSE weights, four packed into three words (see the
       specification, frequency-domain stage)
   * - 193 to 207
     - the 40 Wiener coefficients, coefficient j in bits [12j+11 : 12j] of the
       480 bits that the 15 words form, the first word lowest; order a[0..7],
       bmr[0..7], bmi[0..7], bpr[0..7], bpi[0..7]
   * - 208
     - constellation word

.. list-table:: Constellation word
   :header-rows: 1

   * - bits
     - field
   * - [1:0]
     - order: 0 QPSK, 1 16-QAM, 2 64-QAM, 3 256-QAM
   * - [6:4]
     - step exponent s: levels at odd multiples of 2\ :sup:`s`
   * - [27:16]
     - reference phase phi_ref, in 1/4096 of a turn
   * - others
     - ignored

Normal operation
----------------

Blocks start on a 512-cycle grid. Let t0 be the edge that samples a block's
first beat. Its 224 output beats are sampled at edges t0 + 1936 to
t0 + 2159, with ``m_axis_tuser`` on the first and ``m_axis_tlast`` on the
last. Blocks leave in the order they started. At one block per 512 cycles the
output is sustained at the same rate. The latency from the last input beat
(t0 + 287) to the first output beat is 1,649 cycles.

A block is *open* from its first beat to its 288th and *in flight* from its
first beat to its last output beat (t0 + 2159), unless it is discarded. A
packet is open from its header to its 209th beat.

A packet writes the inactive configuration set. On its last beat that set
becomes valid and active, and every block whose first beat is sampled after
that edge takes it. A block holds its set through edge t0 + 1935.

Block starts
------------

A beat with ``s_axis_tvalid`` and ``s_axis_tuser[0]`` high is a block start
(``s_axis_tuser[1]`` is then ignored). At that edge, first any open block or
packet is cut short as described below. The start is then discarded when

* the active configuration set is not valid (as after reset), or
* a block is in flight and the edge is not on the grid, that is
  (edge - anchor) mod 512 is not zero.

Otherwise the block is accepted. When no block is in flight, it becomes the
anchor of the grid.

An open block is discarded when, at any edge from t0 + 1 to t0 + 287,
``s_axis_tvalid`` is low (a gap) or either ``s_axis_tuser`` bit is high (a new
start). A discarded block produces no output and leaves flight at once.

Packet starts
-------------

A beat with ``s_axis_tvalid`` and ``s_axis_tuser[1]`` high and
``s_axis_tuser[0]`` low is a packet header. Any open block or packet is first
cut short. The packet is then discarded when its header is not 0xA5 with the
length 209, or when the inactive set is held, that is some block in flight
that took it has t0 + 1935 at or after this edge. A discarded packet writes
nothing. The beats that follow it, up to the next start, are ignored.

An open packet is discarded when, at any edge from h + 1 to h + 208, h being
the header's edge, ``s_axis_tvalid`` is low or either ``s_axis_tuser`` bit is
high. Its set is then invalid until a
later packet completes.

At full load the inactive set is held until t0 + 1935 of the last block that
took it. A packet that starts at the beginning of the gap after that block
(t0 + 288) is followed at the least by the next packet four slots later
(2,048 cycles), at the start of the gap after block n + 4. A packet one slot
closer is discarded. A packet that fits the free 224 beats between two blocks
therefore changes the configuration without giving up a block slot.

Beats with ``s_axis_tvalid`` high and both ``s_axis_tuser`` bits low that
belong to no open block or packet are ignored.

Status pulses
-------------

.. list-table::
   :header-rows: 1

   * - output
     - high for one cycle, sampled at edge d + 6, when edge d
   * - ``m_status_drop``
     - discards one or more blocks
   * - ``m_status_reject``
     - discards one or more packets

Edge d is the block start, the gap, or the start that cuts an open block or
packet. One edge that discards both an open block and the new start gives one
pulse.

Reset
-----

``rst_n`` sampled at edge e acts on every unit at edge e + 3. One edge
sampled low is enough from any power-up state, because the reset also forces
open every clock gate above a register that it clears.

* A beat sampled at edge x is taken only if ``rst_n`` was high at edge x - 3.
  The first beat taken after a reset is therefore the one sampled three edges
  after the first edge that samples ``rst_n`` high.
* The outputs sampled from edge e + 4 on are zero, so a status pulse due then
  for an earlier edge is lost. Output beats come again only from blocks that
  start after the reset, and discards of beats taken after it give their
  pulses as usual.
* Blocks and packets open or in flight are lost, and both configuration sets
  become invalid, with A active. A block that starts on the first edge after
  reset is therefore discarded with ``m_status_drop``, and a packet that
  starts there is taken.

Shared resources
----------------

* ``SPEC0..2`` are single-port. A block writes buffer (slot mod 3) from about
  t0 + 300 and reads it in both passes until t0 + 1599. No other block touches
  it in that time.
* ``WGT0..1`` are single-port. A packet writes only a set that no block holds,
  and a pass reads only the set its block holds, so a weight table is never
  read and written in one cycle.
* ``OUT0..1`` are single-port. Pass 2 writes buffer (slot mod 2) before
  t0 + 1920, and the output reads it from t0 + 1936. The block two slots later
  writes it from t0 + 2660.
* ``FWD_DLY`` and ``INV_DLY`` never read and write one address in one cycle.

RTL assertions check that no single-port macro sees a read and a write in one
cycle and that pass 2 starts exactly 768 cycles after pass 1.

Derivative with weight parity
-----------------------------

The level ``fde_slice_par`` (the RTL with the define ``FDE_WGT_PARITY``) has
every port, format and timing above, and one more output.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - use
   * - ``m_status_parity``
     - out
     - 1
     - south, eastern third, next east of ``m_status_reject``
     - high with ``m_axis_tuser`` on the first output beat of a block that
       read a bad weight word

Each word of a weight table carries two parity bits, and every word that a
block reads is checked, 192 words in each pass. The rules below fix what the
ports show when a check fails.

**Detection.** Take a block accepted at edge t0 that holds set S, and a word
w (0 to 191) of S's table that is stored with bad parity. The block reads w
in both passes. Its read position in a pass is j = 4 floor(w / 3) + (w mod
3), and each read is a detection at edge

    e = t0 + 590 + j + 768 p,

with p = 0 for pass 1 and p = 1 for pass 2. Every start sampled at edge e or
later that would take S is discarded with ``m_status_drop`` at its edge + 6,
as when the active set is not valid. The drops end when a packet completes,
for either set, since the completed packet's set becomes active and valid.
A start sampled at edge e - 1 is accepted, though on the 512-cycle grid no
start can fall there. For a word stored bad by a test packet, the first
detection comes from the pass 1 read of its lowest bad word by the first
block that takes the set, so the earliest is t0 + 590 (word 0) and the
latest t0 + 844 (word 191). A word upset in the macro between two reads is
first detected at a pass 2 read where the formula gives it, and only such a
detection can fall on a block start (word 134, j = 178 of pass 2, gives
t0 + 1536, the start of block n + 3).

**Flagged blocks.** A block is flagged when any of its own reads, in either
pass, finds a bad word in the set it holds. Since every block reads all 192
words, every accepted block that holds a set with a bad word is flagged,
including blocks that started before the first detection. A flagged block
leaves as usual with all 224 beats, and ``m_status_parity`` is high at edge
t0 + 1936 only, with ``m_axis_tuser``. Otherwise it is low. At full load a
packet that makes a bad set active before block n gives blocks n and n + 1
flagged, and every start from block n + 2 on is discarded until the next
packet completes.

**Sets that are not active.** A detection in a set that is no longer active
(a packet for the other set has completed since the block took it) marks
that set invalid too. This is not visible at the ports, because a set becomes
active only through a packet that writes it, which makes it valid again. The
blocks that read it are still flagged.

**Recovery.** A packet that completes makes the set it wrote valid and active
as usual, and every start sampled after its last beat takes it. The bad set
stays invalid until a packet writes it.

**Test packets.** Two more header tags store one word with bad parity. Every
other beat is as in a normal packet, and the packet is accepted, cut or
discarded by the same rules.

.. list-table::
   :header-rows: 1

   * - header bits
     - ``0xA5`` packet
     - ``0xA6`` or ``0xA7`` packet
   * - [31:24]
     - 0xA5
     - 0xA6 (bit 32 of the word inverted) or 0xA7 (bit 33 inverted)
   * - [23:16]
     - ignored
     - the word's number, 0 to 191
   * - [15:0]
     - 209
     - 209

* A word number above 191 inverts no word, and the packet is stored as a
  normal one.
* A test packet that is cut is discarded with ``m_status_reject`` and leaves
  its set invalid like any cut packet, so the bad word is never read.
* Without the define, ``0xA6`` and ``0xA7`` headers are rejected with
  ``m_status_reject``, as every header other than ``0xA5`` is.

A table that holds only normal packets never fails its check, so every case
of the strip gives the same 37 output bits on the derivative, with
``m_status_parity`` low throughout.

**Not protected.** The Wiener coefficients and the constellation word of
each set are held in registers without parity, and an upset there is not
reported. The address and set of a weight word in flight to the table carry
no parity either, so an upset in them stores a good word in the wrong place
without a report.

Derivative with a second unique word
------------------------------------

The level ``fde_slice_uw2`` has every port, format and timing above. Each
configuration set also selects the unique word that its blocks carry, UW A
(``UW_I``, ``UW_Q``) or UW B (``UW_B_I``, ``UW_B_Q``, given with their
derivation in the specification, Second unique word). A block uses its set's
word for both of its unique words, in the phase of pass 1 and as the
reference of the trailing word.

.. list-table::
   :header-rows: 1

   * - header bits [31:24]
     - outcome on this level
     - on release 1.2 and the other levels
   * - 0xA5
     - the set it writes uses UW A
     - the same
   * - 0xA8
     - the set it writes uses UW B
     - discarded, ``m_status_reject`` at the header's edge + 6

Every other header bit and beat of an ``0xA8`` packet is as in an ``0xA5``
packet, and it is accepted, cut or discarded by the same rules.

**Which word a block takes.** A block whose first beat is sampled at edge t0
uses the word of the set that is active at t0, that is the set of the last
packet whose last beat was sampled before t0. A packet whose last beat is
sampled at t0 - 1 therefore gives its word to the block that starts at t0,
and a block holds its word through t0 + 1935 with its set.

**Cut and discarded packets.** The word is written with the set's valid
flag, on the packet's last beat, so a packet that writes nothing changes no
block's word:

* An ``0xA8`` packet cut by a gap or a start is discarded with
  ``m_status_reject`` and leaves its set invalid, like any cut packet. The
  active set keeps its word.
* An ``0xA8`` packet whose inactive set is held, or whose length field is not
  209, is discarded at its header. The held set keeps its word for the blocks
  in flight that hold it.
* After a reset both sets are invalid until a packet completes, so no block
  uses a word written before the reset.

A block sent with the other word than its set's is equalized with its set's
word, and its outputs are what the specification gives for that word. With
``0xA5`` packets alone the level gives the same 37 outputs as release 1.2,
edge for edge.
