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
  starts. No input can make it visible at the ports, as worked out below.

With the new ``config_change`` vectors the mutants check on the RTL gave 30
of 30 over all modules and 15 of 20 in control logic (bars 85% and 70%), and
coverage stayed at 100% of lines and branches.

Mutant 110
----------

The mutant turns ``fill_sample`` into a constant zero. The fill flag
``zero_fill``, the beat counter, the clock enables of the input stage and the
drop pulse are computed without ``fill_sample`` and stay as they were. The
only signal that changes is ``fwd_valid`` on the edges of a fill, that is
from the edge that cuts a block at beat 33 or later until its beat 287 or an
accepted start, whichever comes first. ``fwd_first`` is low on those edges in
both versions.

In the forward transform ``in_valid`` does two things. It enables the clock
of the input register (``sample_re``, ``sample_im``), and with ``in_first``
it starts a frame. Frame starts are unchanged, and the frame windows run on
the transform's own count, not on ``in_valid``. So the only difference
inside the transform is that after the cut the input register holds the
last sample taken instead of loading zeros, for the rest of the cut frame's
window.

These values cannot reach another frame:

* Rank 1 stores the input register only in the cut frame's window, because
  its delay macro is written only in a window. The next frame's first sample
  is loaded with ``in_valid`` and ``in_first`` before rank 1 reads it.
* Every rank's output inside the next rank's window depends only on samples
  of the same frame. The first half passes through the delay, the butterfly
  joins it with the second half, and the differences leave the delay in the
  following span. What the delay holds outside a window is never taken into
  a window.
* No other frame can enter the transform while the cut frame's window runs.
  With other blocks in flight a start is accepted only on the grid, at
  t0 + 512 or later, after the window ended at t0 + 287. With none in flight
  the start anchors the grid, and the scheduler flushes the transform, which
  clears every window and the tag queue before the new frame's first sample
  arrives at t0' + 32.

The cut frame's own bins therefore differ, and they can only be written into
``SPEC[b]``, the buffer of the cut block's slot. The input stage marks every
frame live, so without a flush all 256 bins are written from about t0 + 300
to t0 + 557. A pass reads ``SPEC[b]`` only for a block in flight that holds
``b``. The cut block has left flight at the cut. The block three slots
earlier did its last read at its own t0 + 1599, which is the cut block's
t0 + 63. The next block given ``b`` is either three or more slots later or
anchored after a flush, and its own frame writes all 256 addresses (one
address per bin, bit-reversed) before its pass 1 reads from t0 + 576. That
frame cannot be cut or flushed without the block leaving flight. Nothing
else in the slice reads the transform's input register or the cut frame's
bins. The unique-word sums, the scheduler, the output buffer and the status
pulses do not use ``fwd_valid``.

Hence every pass reads the same spectra in both versions, and every output
is equal on every edge. The fill is redundant in this RTL because the
transform keeps its frame timing from its own count. The mutants check
did not decide the mutant in its time, most likely because a proof has to
follow the spectrum memories over several slots.

We checked the argument by simulation on a copy of the RTL with the mutant
applied, against the unmutated RTL:

* All ten bench runs match their vectors on the mutant, as in the sign-off
  check.
* 48 random stimuli of 12,000 edges each, with blocks cut at random beats by
  gaps, starts and packet headers, starts on and off the grid, and packets.
  They hold 270 fills, 248 of them run to beat 287 and 22 ended by an
  anchoring start, 128 fills with other blocks in flight, and 120 first
  passes after a completed fill. The port outputs of the two versions were
  equal on every edge of every stimulus.

The mutant does not go unnoticed in an RTL simulation with assertions.
The transform's check that its input is valid on every edge of a window
fails 414 times in the ``discards`` run, and the bench build that sign-off
uses stops on it. The mutants check reads the RTL without assertions, so the
mutant survives there. It stays on the survivor list, now with the reason
that it cannot change an output.
