import cmath
import math
import random
import time
from pathlib import Path
from typing import NamedTuple, Optional

import fde_model as model

CASES = Path(__file__).resolve().parent.parent / 'tests' / 'cases'

# CONSTELLATIONS
QPSK, QAM16, QAM64, QAM256 = range(4)
STEP = {QPSK: 7, QAM16: 7, QAM64: 7, QAM256: 6}

# The 3-bit step field caps the 16-QAM grid at 384, so a front-end gain of 2 keeps its port values
# large. QPSK is decided on the sign alone, so its symbols sit at 512 whatever the step.
UNIT = {QPSK: 512, QAM16: 128, QAM64: 128, QAM256: 64}
GAIN = {QPSK: 1, QAM16: 2, QAM64: 1, QAM256: 1}

# CHANNELS
FLAT = (1,)
ROTATED = (1j,)
MILD = (1.0, 0.22 * cmath.exp(0.9j), 0.08 * cmath.exp(-2.1j))
SECOND = (0.9 * cmath.exp(0.5j), -0.25 * cmath.exp(0.3j), 0.12j)
THIRD = (0.85 * cmath.exp(-1.2j), 0.3 * cmath.exp(2.0j), 0.1, -0.06j)

# SCHEDULE
RESET_EDGES = 8
FIRST_PACKET = 16
FIRST_BLOCK = 256

# The interface timing is restated here and not taken from the model, so that the outcome checks test it.
SLOT = 512
FIRST_OUTPUT = 1936
LAST_OUTPUT = 2159
HOLD_END = 1935
STATUS_DELAY = 6
RESET_DELAY = 3
DETECT_DELAY = 590
PASS_SPACING = 768


class Link(NamedTuple):
    order: int
    channel: tuple
    snr_db: float
    phase_step: float                  # degrees rms per symbol
    carrier: Optional[float] = None    # fixed carrier phase in degrees, else random per block
    offset: float = 0                  # carrier frequency offset in degrees per symbol
    leak: float = 0                    # amplitude of the other polarization, which sends the other word


# CONFIGURATION CONTENTS
def impulse_response(link):
    return [GAIN[link.order] * h for h in link.channel]


def mmse_weights(link):
    noise = GAIN[link.order] ** 2 * 10 ** (-link.snr_db / 10)
    weights = []
    for k in range(model.FFT_LEN):
        h = sum(v * cmath.exp(-2j * math.pi * k * m / model.FFT_LEN) for m, v in enumerate(impulse_response(link)))
        w = 1024 * h.conjugate() / (abs(h) ** 2 + noise)
        weights.append((model.sat(round(w.real), 12), model.sat(round(w.imag), 12)))
    return weights


def reference_phase(channel, unique=model.UW):
    uw = [complex(*u) for u in unique]
    received = [sum(h * uw[(t - m) % model.UW_LEN] for m, h in enumerate(channel)) for t in range(model.UW_LEN)]
    correlation = sum(r * u.conjugate() for r, u in zip(received, uw))
    return round(cmath.phase(correlation) / (2 * math.pi) * 4096) % 4096


def wiener_coefficients(mean=(256,) * 8, scale=1.0):
    plus = []
    for s in range(model.SEGMENTS):
        dft = sum(cmath.exp(-2j * math.pi * n / model.FFT_LEN) for n in range(32 * s, 32 * s + 32))
        plus.append(scale * 2048 * 2 * math.pi * dft / model.FFT_LEN)
    rounded = [model.sat(round(v), 12) for v in
               [b.real for b in plus] + [-b.imag for b in plus] + [b.real for b in plus] + [b.imag for b in plus]]
    return list(mean) + rounded


def packet(link, weights=None, wiener=None, step=None, phi_ref=None, length=model.PACKET_BEATS,
           tag=model.PACKET_TAG, number=0):
    weights = weights or mmse_weights(link)
    wiener = wiener or wiener_coefficients()
    step = STEP[link.order] if step is None else step
    unique = model.UW_B if tag == model.UW_B_TAG else model.UW
    phi_ref = reference_phase(link.channel, unique) if phi_ref is None else phi_ref
    return ([model.header_word(length, tag, number)] + model.pack_weights(weights) + model.pack_wiener(wiener)
            + [model.constellation_word(link.order, step, phi_ref)])


# TRANSMITTER AND CHANNEL
def word(i, q, junk=0):
    assert model.sat(i, 12) == i and model.sat(q, 12) == q, f'sample ({i}, {q}) out of range'
    return junk << 24 | (q & 0xFFF) << 12 | (i & 0xFFF)


def transmit(rng, link, junk=False, unique=model.UW, trailing=None):
    levels = model.LEVELS[link.order]
    scale = UNIT[link.order]
    channel = impulse_response(link)
    uw_amplitude = scale * math.sqrt((levels ** 2 - 1) / 3)

    def draw():
        return scale * complex(model.level(rng.randrange(levels), link.order),
                               model.level(rng.randrange(levels), link.order))

    indices = [(rng.randrange(levels), rng.randrange(levels)) for _ in range(model.DATA_LEN)]
    data = [scale * complex(model.level(i, link.order), model.level(q, link.order)) for i, q in indices]
    trailing = trailing or unique
    uw = [uw_amplitude * complex(*u) for u in unique]
    uw_trailing = [uw_amplitude * complex(*u) for u in trailing]

    # The symbols ahead of the block come from the neighbouring block and only reach the leading unique word.
    memory = len(channel) - 1
    ahead = [draw() for _ in range(memory)]
    symbols = ahead + uw + data + uw_trailing

    # The other polarization shares the symbol clock and the channel, and sends the other word.
    if link.leak:
        def other_word(w):
            return [uw_amplitude * complex(*u) for u in (model.UW if w == model.UW_B else model.UW_B)]

        leaked = ([draw() for _ in range(memory)] + other_word(unique) + [draw() for _ in range(model.DATA_LEN)]
                  + other_word(trailing))
        turn = cmath.exp(1j * rng.uniform(-math.pi, math.pi))
        symbols = [s + link.leak * turn * x for s, x in zip(symbols, leaked)]

    # carrier and phase noise
    phase = math.radians(link.carrier) if link.carrier is not None else rng.uniform(-math.pi, math.pi)
    energy = 2 * (GAIN[link.order] * scale) ** 2 * (levels ** 2 - 1) / 3
    noise = math.sqrt(energy / 2 * 10 ** (-link.snr_db / 10))

    beats = []
    for n in range(model.BLOCK_BEATS):
        phase += math.radians(link.offset + (rng.gauss(0, link.phase_step) if link.phase_step else 0))
        v = sum(h * symbols[memory + n - m] for m, h in enumerate(channel)) * cmath.exp(1j * phase)
        v += complex(rng.gauss(0, noise), rng.gauss(0, noise))
        beats.append(word(round(v.real), round(v.imag), rng.randrange(256) if junk else 0))
    return beats, indices


# RUNS
class Run:
    def __init__(self, name, length, junk=False, parity=False, uw2=False):
        self.name = name
        self.parity = parity
        self.uw2 = uw2
        self.rst_n = [1] * length
        self.tvalid = [0] * length
        self.tuser = [0] * length
        filler = random.Random(name)
        self.tdata = [filler.getrandbits(32) if junk else 0 for _ in range(length)]
        self.sent = {}

    def reset(self, first, count):
        self.rst_n[first:first + count] = [0] * count

    def send(self, edge, words, tuser):
        for i, w in enumerate(words):
            assert not self.tvalid[edge + i], f'{self.name}: beats overlap at edge {edge + i}'
            self.tvalid[edge + i] = 1
            self.tdata[edge + i] = w
        self.tuser[edge] = tuser

    def block(self, edge, beats, indices=None, tuser=1):
        self.send(edge, beats, tuser)
        if indices:
            self.sent[edge] = indices

    def packet(self, edge, words):
        self.send(edge, words, 2)

    def stimulus(self):
        return list(zip(self.rst_n, self.tvalid, self.tuser, self.tdata))

    def finish(self, outputs, drops=(), rejects=(), flagged=()):
        started = time.time()
        expect, blocks = model.run(self.stimulus(), parity=self.parity, uw2=self.uw2)

        # intended outcome
        first_beats = [e for e, w in enumerate(expect) if w & model.TUSER]
        assert first_beats == [t0 + FIRST_OUTPUT for t0 in outputs], f'{self.name}: output blocks differ'
        seen = [e - STATUS_DELAY for e, w in enumerate(expect) if w & model.DROP]
        assert seen == list(drops), f'{self.name}: drops at {seen}'
        seen = [e - STATUS_DELAY for e, w in enumerate(expect) if w & model.REJECT]
        assert seen == list(rejects), f'{self.name}: rejects at {seen}'
        seen = [e - FIRST_OUTPUT for e, w in enumerate(expect) if w & model.PARITY]
        assert seen == list(flagged), f'{self.name}: flagged blocks at {seen}'

        # files
        folder = CASES / self.name
        folder.mkdir(parents=True, exist_ok=True)
        stim = [r << 35 | v << 34 | u << 32 | d for r, v, u, d in self.stimulus()]
        (folder / 'stim.hex').write_text(''.join(f'{s:09x}\n' for s in stim))
        digits = 11 if self.parity else 10
        (folder / 'expect.hex').write_text(''.join(f'{e:0{digits}x}\n' for e in expect))
        (folder / 'length.hex').write_text(f'{len(stim):x}\n')

        # symbol errors after pass 2, for information
        errors = symbols = 0
        for block in blocks:
            if block.result and block.t0 in self.sent:
                pairs = zip(block.result['decisions2'], self.sent[block.t0])
                errors += sum(d != s for d, s in pairs)
                symbols += model.DATA_LEN
        flags = f' {len(flagged):2} flagged' if self.parity else ''
        print(f'{self.name:16} {len(stim):6} edges {len(outputs):3} blocks {len(drops):2} drops '
              f'{len(rejects):2} rejects{flags}  symbol errors {errors}/{symbols}  {time.time() - started:.1f} s')
        return blocks


def end(last_t0):
    return last_t0 + LAST_OUTPUT + 16


def slot(k):
    return FIRST_BLOCK + SLOT * k


def gap_after(k):
    return slot(k) + model.BLOCK_BEATS


def configured(name, length, link, reset_edges=RESET_EDGES, **options):
    run = Run(name, length, **options)
    run.reset(0, reset_edges)
    run.packet(FIRST_PACKET, packet(link))
    return run


# NORMAL OPERATION
WORKLOAD = Link(QAM16, MILD, 24, 0.3)


def workload():
    rng = random.Random(1)
    run = configured('workload', end(slot(11)), WORKLOAD)
    outputs = [slot(k) for k in range(12)]
    for t0 in outputs:
        run.block(t0, *transmit(rng, WORKLOAD))
    run.finish(outputs)


def half_load():
    rng = random.Random(2)
    run = configured('half_load', end(slot(11)), WORKLOAD)
    outputs = [slot(k) for k in range(0, 12, 2)]
    for t0 in outputs:
        run.block(t0, *transmit(rng, WORKLOAD))
    run.finish(outputs)


def idle():
    rng = random.Random(3)
    t0 = 4096
    run = configured('idle', end(t0), WORKLOAD)
    run.block(t0, *transmit(rng, WORKLOAD))
    run.finish([t0])


def config_change():
    rng = random.Random(4)
    first = WORKLOAD
    second = Link(QAM64, SECOND, 30, 0.2)
    third = Link(QPSK, THIRD, 16, 0.3)
    refused = Link(QAM256, FLAT, 36, 0.1)
    run = configured('config_change', end(slot(11)), first)
    run.block(slot(0), *transmit(rng, first))

    # Every part changes between blocks 0 and 1, the Wiener mean and side scale too.
    run.packet(gap_after(0), packet(second, wiener=wiener_coefficients((288,) * 7 + (32,), 0.75)))
    for k in range(1, 5):
        run.block(slot(k), *transmit(rng, second))

    # Block 0 holds the inactive set through slot(0) + 1935, so three slots on is too close and four is not.
    run.packet(gap_after(3), packet(refused))
    # Uneven mean weights, so that every bit of the kept Wiener words of set B is seen.
    run.packet(gap_after(4), packet(third, wiener=wiener_coefficients((271, 245, 263, 249, 259, 253, 267, 241))))
    for k in range(5, 8):
        run.block(slot(k), *transmit(rng, third))

    # hold boundary of block 4, then a packet cut by block 8
    boundary = slot(4) + HOLD_END
    run.packet(boundary, [model.header_word()])
    run.packet(boundary + 1, packet(second)[:slot(8) - boundary - 1])
    run.block(slot(8), *transmit(rng, third))

    # a 225-beat packet in the empty slot 9
    run.packet(gap_after(8), packet(third, length=225) + [0] * 16)
    for k in (10, 11):
        run.block(slot(k), *transmit(rng, third))

    run.finish([slot(k) for k in range(12) if k != 9],
               rejects=[gap_after(3), boundary, slot(8), gap_after(8)])


def phase_offset():
    rng = random.Random(5)
    flat = Link(QAM16, FLAT, 35, 0, carrier=30)
    rotated = Link(QAM16, ROTATED, 35, 0, carrier=30)
    run = configured('phase_offset', end(slot(5)), flat)
    for k in range(3):
        run.block(slot(k), *transmit(rng, flat))
    run.packet(gap_after(2), packet(rotated))
    for k in range(3, 6):
        run.block(slot(k), *transmit(rng, rotated))
    blocks = run.finish([slot(k) for k in range(6)])

    for block in blocks:
        assert block.result['decisions2'] == run.sent[block.t0], f'phase_offset: wrong decision at {block.t0}'


def constellations():
    rng = random.Random(6)
    links = [Link(QPSK, MILD, 16, 0.3), Link(QAM16, MILD, 24, 0.3),
             Link(QAM64, MILD, 30, 0.2), Link(QAM256, MILD, 36, 0.1)]
    run = Run('constellations', end(slot(9)))
    run.reset(0, RESET_EDGES)

    # A packet waits until the last block that held its set is past t0 + 1935.
    plan = [(FIRST_PACKET, (0, 1)), (gap_after(1), (2, 3)), (slot(4) + 416, (6, 7)), (gap_after(7), (8, 9))]
    outputs = []
    for link, (edge, slots) in zip(links, plan):
        run.packet(edge, packet(link))
        for k in slots:
            run.block(slot(k), *transmit(rng, link))
            outputs.append(slot(k))
    run.finish(outputs)


# RESET
def reset():
    rng = random.Random(7)
    run = configured('reset', end(6333), WORKLOAD)
    for k in range(4):
        run.block(slot(k), *transmit(rng, WORKLOAD))

    # Reset during block 4's input and block 0's output. The header just before the first
    # accepted edge must be ignored, and the block start on it has no valid set.
    low = slot(4) + 96
    dropped = low + 4 + RESET_DELAY
    beats, _ = transmit(rng, WORKLOAD)
    run.block(slot(4), beats[:dropped - 1 - slot(4)])
    run.reset(low, 4)
    run.packet(dropped - 1, [model.header_word()])
    run.block(dropped, transmit(rng, WORKLOAD)[0])

    # second reset, a stray start just before the first accepted edge and a packet on it
    low = 2800
    first_taken = low + 10 + RESET_DELAY
    run.reset(low, 10)
    run.block(first_taken - 1, [word(0, 0)])
    run.packet(first_taken, packet(WORKLOAD))
    starts = [3072 + SLOT * k for k in range(5)]
    for t0 in starts:
        run.block(t0, *transmit(rng, WORKLOAD))

    # A reset of a single edge while a packet writes its Wiener words, one block is read out and
    # three more are in flight. Set A is then active and invalid, so the packet on the first
    # accepted edge writes set B, and a block on the edge after its last beat takes it.
    other = Link(QAM64, SECOND, 30, 0.2)
    opened = starts[-1] + model.BLOCK_BEATS
    low = opened + 200
    first_taken = low + 1 + RESET_DELAY
    run.packet(opened, packet(other)[:first_taken - opened])
    run.reset(low, 1)
    run.packet(first_taken, packet(other))
    last = [first_taken + model.PACKET_BEATS + SLOT * k for k in range(2)]
    for t0 in last:
        run.block(t0, *transmit(rng, other))

    run.finish([slot(0)] + starts[:2] + last, drops=[dropped])


# A power-up reset of a single edge, the shortest there is, then six blocks at full load. Before
# the reset forced the transforms' control gates open, some unknown starts kept their delay
# pointers.
def reset_one_edge():
    rng = random.Random(11)
    run = configured('reset_one_edge', end(slot(5)), WORKLOAD, reset_edges=1)
    outputs = [slot(k) for k in range(6)]
    for t0 in outputs:
        run.block(t0, *transmit(rng, WORKLOAD))
    run.finish(outputs)


# DISCARDS
def discards():
    rng = random.Random(8)
    run = Run('discards', end(6256), junk=True)
    run.reset(0, RESET_EDGES)

    def beats():
        return transmit(rng, WORKLOAD, junk=True)[0]

    # no configuration yet, then stray beats and a start flag without tvalid
    run.block(20, beats())
    run.send(320, beats()[:11], 0)
    run.tuser[335] = 1
    run.packet(400, packet(WORKLOAD))

    # off-grid start, gap, block cut by a start, block cut by a packet that a gap cuts
    run.block(1024, beats())
    run.block(1400, beats()[:50])
    gapped = beats()
    run.block(1536, gapped[:100])
    run.send(1637, gapped[101:], 0)
    run.block(2048, beats()[:200])
    run.block(2248, beats()[:100])
    run.block(2560, beats()[:150])
    run.packet(2710, packet(WORKLOAD)[:100])

    # packet cut by a block start, wrong tag
    run.block(3072, beats())
    run.packet(3480, packet(WORKLOAD)[:104])
    run.block(3584, beats())
    run.packet(3872, [model.header_word() ^ 0x01000000] + packet(WORKLOAD)[1:])

    # The last block leaves flight after 5743, so a start there is off grid and the next one anchors.
    run.block(5743, beats()[:1])
    run.block(5744, beats())
    run.block(6144, beats()[:57])
    run.block(6256, beats(), tuser=3)

    run.finish([1024, 3072, 3584, 5744, 6256], drops=[20, 1400, 1636, 2248, 2710, 5743, 6144],
               rejects=[2810, 3584, 3872])


# CORNERS
# Every saturation and tie point but two: 12-bit inputs cannot saturate the forward rank 1 sums, and
# the forward W16 products after rank 2 stay within 5,793.
POINTS = ['deconvolution', 'weight', 'rotation', 'wiener mean', 'wiener side', 'tap product']
CORNER_POINTS = sorted((
    {f'{t} rank {r} {"sat" if r % 2 else "tie"}' for t in ('forward', 'inverse') for r in range(1, 9)}
    | {f'{t} twiddle {r} {e}' for t in ('forward', 'inverse') for r in (2, 4, 6) for e in ('sat', 'tie')}
    | {f'{p} {e}' for p in POINTS for e in ('sat', 'tie')}
    | {'forward j sat', 'inverse j sat', 'output sat', 'tap negation sat'})
    - {'forward rank 1 sat', 'forward twiddle 2 sat'})


def full_scale(rng, pattern):
    period = [(rng.choice((-2048, 2047)), rng.choice((-2048, 2047))) for _ in range(16)]
    values = []
    for n in range(model.BLOCK_BEATS):
        if pattern == 'random':
            values.append((rng.choice((-2048, 2047)), rng.choice((-2048, 2047))))
        elif pattern == 'tone':
            v = 2047 * cmath.exp(2j * math.pi * 5 * n / model.FFT_LEN)
            values.append((round(v.real), round(v.imag)))
        elif pattern == 'dc':
            values.append((-2048, -2048))
        elif pattern == 'square':
            values.append((-2048, -2048) if n >> 4 & 1 else (2047, 2047))
        else:
            values.append(period[n % 16])
    return [word(i, q, rng.randrange(256)) for i, q in values]


def phase_jump(rng, common, data, trail, lead=1):
    indices = [(rng.randrange(2), rng.randrange(2)) for _ in range(model.DATA_LEN)]
    symbols = [lead * complex(*u) for u in model.UW] + [complex(2 * i - 1, 2 * q - 1) for i, q in indices]
    symbols += [complex(*u) * cmath.exp(1j * math.radians(trail)) for u in model.UW]
    beats = []
    for n, s in enumerate(symbols):
        rotation = data if model.UW_LEN <= n < model.UW_LEN + model.DATA_LEN else 0
        v = UNIT[QPSK] * s * cmath.exp(1j * math.radians(common + rotation))
        beats.append(word(round(v.real), round(v.imag)))
    return beats, indices


def shows_mean_limit(beats, config, limit):
    result = model.process_block(beats, config)
    near = [model.taps_pass2(result['phi_1'], limit + step, result['minus'], result['plus'])[1][0]
            for step in (-1, 1)]
    return result['mean'] == limit and result['taps2'][0] not in near


def corners():
    rng = random.Random(9)
    run = Run('corners', end(slot(12)))
    run.reset(0, RESET_EDGES)

    # extreme weights and full-scale inputs, 256-QAM at the finest step
    extremes = [(2047, 2047), (-2048, -2048), (2047, -2048), (-2048, 2047), (-2048, 0), (0, 2047)]
    weights = [rng.choice(extremes) for _ in range(model.FFT_LEN)]
    saturating = Link(QAM256, MILD, 36, 0)
    run.packet(FIRST_PACKET, packet(saturating, weights=weights, step=0, phi_ref=2048))
    for k, pattern in enumerate(['random', 'tone', 'dc', 'square', 'periodic']):
        run.block(slot(k), full_scale(rng, pattern))

    # The data are turned 43 degrees off the decisions and the trailing unique word 85 degrees off
    # the mean, so the Wiener sums and the side taps saturate with coefficients at the range edge.
    jump = Link(QPSK, FLAT, 60, 0)
    wiener = [2047] * 7 + [-2048] + ([-2048] * 7 + [2047]) * 2 + ([2047] * 7 + [-2048]) * 2
    jump_packet = packet(jump, wiener=wiener, phi_ref=0)
    run.packet(gap_after(4), jump_packet)
    config = model.parse_config(jump_packet[1:])
    for k, common in zip(range(5, 7), (0, 100)):
        run.block(slot(k), *phase_jump(rng, common, -42, -170))

    # Both limits of the mean are half a turn, so the third block's carrier is moved until a limit
    # one step off gives another c0. Every carrier draws the same symbols.
    drawn = rng.getstate()
    for common in range(200, 320):
        rng.setstate(drawn)
        beats, indices = phase_jump(rng, common, -42, -170)
        if shows_mean_limit(beats, config, 32767):
            break
    else:
        raise AssertionError('corners: no carrier shows the positive limit of the mean')
    run.block(slot(7), beats, indices)

    # The same turns mirrored reach the negative limit. This block has its own seed so that the
    # blocks drawn below stay as they were.
    mirror = random.Random(90)
    for common in range(-60, 60):
        beats, indices = phase_jump(mirror, common, 42, 170)
        if shows_mean_limit(beats, config, -32768):
            break
    else:
        raise AssertionError('corners: no carrier shows the negative limit of the mean')
    run.block(slot(8), beats, indices)

    # Weights of 1.5 and single coefficients of 0.25 or -1.0 make ties likely. The vectoring angle
    # is always even, hence 0.25 for the mean. A leading unique word three times the trailing one,
    # which is negated, puts segment 7 at half a turn, so D(-1) is (1024, 0) and half of the c0
    # values give a tie in P(-1). Carrier phases just above zero give the few c0 values that saturate.
    ties = Link(QPSK, MILD, 16, 2.0)
    weights = [(1536, 0)] * model.FFT_LEN
    wiener = [512] + [0] * 7
    for segment in (7, 0, 2, 4):
        wiener += [-2048 if s == segment else 0 for s in range(8)]
    tie_packet = packet(ties, weights=weights, wiener=wiener, phi_ref=0)
    run.packet(gap_after(8), tie_packet)

    # The other blocks are picked from a pool drawn with a fixed seed, so that every tie point is reached.
    config = model.parse_config(tie_packet[1:])
    pool = [phase_jump(rng, common, 0, 180, lead=3) for common in (0.2, 0.4, 0.6, 0.8, 1.0, 20)]
    pool += [transmit(rng, ties) for _ in range(24)]
    wanted = {p for p in CORNER_POINTS if p.endswith('tie')} | {'rotation sat'}
    reached = []
    for beats, _ in pool:
        model.coverage.clear()
        model.process_block(beats, config)
        reached.append(wanted & set(model.coverage))
    chosen = []
    while wanted and len(chosen) < 4:
        best = max(range(len(pool)), key=lambda i: len(reached[i] & wanted))
        chosen.append(pool[best])
        wanted -= reached[best]
    assert not wanted, f'corners: no block reaches {wanted}'
    chosen += [candidate for candidate in pool if candidate not in chosen][:4 - len(chosen)]
    for k, (beats, indices) in zip(range(9, 13), chosen):
        run.block(slot(k), beats, indices)

    model.coverage.clear()
    blocks = run.finish([slot(k) for k in range(13)])
    missed = [p for p in CORNER_POINTS if not model.coverage[p]]
    assert not missed, f'corners: not reached {missed}'

    # The model counts saturation without its sign, so both ends of the mean are checked here.
    means = [model.rhe(sum(a * theta for a, theta in zip(b.config.wiener[:8], b.result['thetas'])), 11)
             for b in blocks if b.result]
    assert max(means) > 32767 and min(means) < -32768, f'corners: mean sums {min(means)} to {max(means)}'
    print(f'{"":14} all {len(CORNER_POINTS)} saturation and tie points reached')


# SIDE TAPS
def side_taps():
    rng = random.Random(10)
    drifting = Link(QPSK, MILD, 20, 0.5, offset=0.25)
    run = configured('side_taps', end(slot(7)), drifting)
    for k in range(4):
        run.block(slot(k), *transmit(rng, drifting))

    # A faster offset with side coefficients at the range edge gives side taps of more than half
    # full scale in every pass 2.
    faster = Link(QPSK, MILD, 20, 0.5, offset=0.3)
    wiener = [256] * 8 + [2047, 2047, 2047, 2047, -2048, -2048, -2048, -2048] * 4
    run.packet(gap_after(3), packet(faster, wiener=wiener))
    for k in range(4, 8):
        run.block(slot(k), *transmit(rng, faster))
    run.finish([slot(k) for k in range(8)])


# WEIGHT PARITY
LOW_HALF = 0xA6
HIGH_HALF = 0xA7


def parity_run(name, length):
    run = Run(name, length, parity=True)
    run.reset(0, RESET_EDGES)
    return run


def detection(t0, number, second_pass=False):
    return t0 + DETECT_DELAY + 4 * (number // 3) + number % 3 + PASS_SPACING * second_pass


# A bad word in the active set at full load, in the first word of the low half and the last word of
# the high half. The two blocks that took the set leave flagged, the starts after the detection are
# dropped and a normal packet for the other set brings the blocks back.
def parity_words():
    rng = random.Random(21)
    run = parity_run('parity_words', end(slot(11)))
    run.packet(FIRST_PACKET, packet(WORKLOAD, tag=LOW_HALF, number=0))
    run.packet(gap_after(3), packet(WORKLOAD))
    run.packet(gap_after(5), packet(WORKLOAD, tag=HIGH_HALF, number=191))
    run.packet(gap_after(9), packet(WORKLOAD))
    for k in range(12):
        run.block(slot(k), *transmit(rng, WORKLOAD))

    assert detection(slot(0), 0) < slot(2) and detection(slot(6), 191) < slot(8)
    run.finish([slot(k) for k in (0, 1, 4, 5, 6, 7, 10, 11)], drops=[slot(k) for k in (2, 3, 8, 9)],
               flagged=[slot(k) for k in (0, 1, 6, 7)])


# A bad word in a set that only older blocks hold, while younger blocks run on the other set. Word
# 134 is read at position 178, so its pass 2 detection falls on the start of the third block after,
# and word 135 two edges after such a start.
def parity_other_set():
    rng = random.Random(22)
    run = parity_run('parity_other_set', end(slot(10)))
    run.packet(FIRST_PACKET, packet(WORKLOAD, tag=LOW_HALF, number=134))
    run.block(slot(0), *transmit(rng, WORKLOAD))
    assert detection(slot(0), 134, second_pass=True) == slot(3)

    # Bits 23:16 of a normal header stay ignored.
    run.packet(gap_after(0), packet(WORKLOAD, number=0x86))
    for k in (1, 2, 3):
        run.block(slot(k), *transmit(rng, WORKLOAD))

    # A start off the grid is dropped and must leave the flags of the blocks in flight alone.
    stray = slot(2) + 400
    run.block(stray, [word(0, 0)])

    # A test packet for a held set is refused like any other, and the next one is taken on the
    # first edge after block 0's hold.
    released = slot(0) + HOLD_END + 1
    run.packet(gap_after(3), packet(WORKLOAD, tag=HIGH_HALF, number=135)[:released - gap_after(3)])
    run.packet(released, packet(WORKLOAD, tag=HIGH_HALF, number=135))
    for k in (5, 6, 7):
        run.block(slot(k), *transmit(rng, WORKLOAD))
    run.packet(gap_after(7), packet(WORKLOAD))
    for k in (8, 9, 10):
        run.block(slot(k), *transmit(rng, WORKLOAD))

    assert detection(slot(5), 135) < slot(7) and detection(slot(5), 135, second_pass=True) == slot(8) + 2
    run.finish([slot(k) for k in (0, 1, 2, 3, 5, 6, 8, 9, 10)], drops=[stray, slot(7)], rejects=[gap_after(3)],
               flagged=[slot(k) for k in (0, 5, 6)])


# The packet for the other set ends one edge before, on and one edge after the detection in the
# decoder. Then a test packet cut by a gap, a normal packet for the same set that must store no bad
# word, and a test packet whose word number is one past the table.
def parity_edges():
    rng = random.Random(23)
    run = parity_run('parity_edges', end(slot(17)))
    outputs = []
    for k, tag, number, offset in ((0, HIGH_HALF, 0, -1), (5, LOW_HALF, 191, 0), (10, HIGH_HALF, 100, 1)):
        t0 = slot(k)
        run.packet(FIRST_PACKET if k == 0 else gap_after(k - 1), packet(WORKLOAD, tag=tag, number=number))
        run.block(t0, *transmit(rng, WORKLOAD))
        last = detection(t0, number) + offset
        run.packet(last - model.PACKET_BEATS + 1, packet(WORKLOAD))
        run.block(slot(k + 2), *transmit(rng, WORKLOAD))
        outputs += [t0, slot(k + 2)]

    cut = slot(13) + 400
    run.packet(cut, packet(WORKLOAD, tag=LOW_HALF, number=7)[:60])
    run.packet(cut + 70, packet(WORKLOAD))
    run.block(slot(15), *transmit(rng, WORKLOAD))
    run.packet(slot(12) + HOLD_END + 1, packet(WORKLOAD, tag=LOW_HALF, number=model.WEIGHT_WORDS))
    run.block(slot(17), *transmit(rng, WORKLOAD))
    run.finish(outputs + [slot(15), slot(17)], rejects=[cut + 60], flagged=[slot(k) for k in (0, 5, 10)])


# SECOND UNIQUE WORD
UW2_FIRST = Link(QAM16, MILD, 26, 0.3, leak=0.2)
UW2_SECOND = Link(QPSK, SECOND, 18, 0.3, leak=0.2)
UW2_THIRD = Link(QAM64, MILD, 32, 0.2, leak=0.1)

# Half the usual Wiener mean leaves half of pass 1's phase error in pass 2, so that a wrong sign
# in the correlator's word reaches the outputs.
HALF_MEAN = wiener_coefficients((128,) * 8)


def uw2_packet(link, tag=model.UW_B_TAG, **options):
    return packet(link, wiener=HALF_MEAN, tag=tag, **options)


def flip(word, symbol, axis):
    changed = list(word)
    i, q = changed[symbol]
    changed[symbol] = (-i, q) if axis == 0 else (i, -q)
    return changed


# A wrong sign of one symbol in the leading word alone. Negating one axis of the reference gives the
# same sum as turning the received sample a quarter turn, so the model runs on that beat turned.
def leading_sign_shows(block, symbol, axis):
    u_i, u_q = (model.UW_B if block.config.uw_b else model.UW)[symbol]
    turn = u_i * u_q if axis else -u_i * u_q
    r_i, r_q = model.port_sample(block.beats[symbol])
    beats = list(block.beats)
    beats[symbol] = word(-turn * r_q, turn * r_i)
    return model.process_block(beats, block.config)['words'] != block.result['words']


class WordRun(Run):
    def __init__(self, name, length):
        super().__init__(name, length, uw2=True)
        self.reset(0, RESET_EDGES)
        self.words = {}
        self.trailing = {}

    def send_block(self, rng, t0, link, unique, length=model.BLOCK_BEATS, trailing=None):
        beats, indices = transmit(rng, link, unique=unique, trailing=trailing)
        self.block(t0, beats[:length], indices)
        self.words[t0] = unique
        self.trailing[t0] = trailing or unique

    def send_blocks(self, rng, slots, link, unique):
        for k in slots:
            self.send_block(rng, slot(k), link, unique)

    # Each block that leaves must show its set's word at the outputs: the other word in the
    # correlator or as segment 7's reference, or the other word's symbol 0 or 1 alone in the
    # correlator, must change them. Each single wrong sign of UW B must show in some block of the
    # run, in either place. Blocks sent with the other word than their set's are left out. A block
    # that ends a set on a change of word carries the new word at its end, which is listed in changes.
    def finish(self, outputs, drops=(), rejects=(), mismatched=(), changes=()):
        blocks = super().finish(outputs, drops, rejects)
        seen = [t0 for t0 in self.words if self.trailing[t0] != self.words[t0]]
        assert seen == list(changes), f'{self.name}: blocks at {seen} end in the other word'

        def shows(block, correlator=None, trailing=None):
            result = model.process_block(block.beats, block.config, correlator_word=correlator,
                                         trailing_word=trailing)
            return result['words'] != block.result['words']

        left = [b for b in blocks if b.t0 in outputs]
        set_word = {b.t0: model.UW_B if b.config.uw_b else model.UW for b in left}
        seen = [b.t0 for b in left if self.words[b.t0] != set_word[b.t0]]
        assert seen == list(mismatched), f'{self.name}: blocks at {seen} are sent with the other word'

        checked = [b for b in left if b.t0 not in mismatched]
        for block in checked:
            word = set_word[block.t0]
            other = model.UW if block.config.uw_b else model.UW_B
            for correlator, trailing in ((other, None), (None, other), (other[:1] + word[1:], None),
                                         (word[:1] + other[1:2] + word[2:], None)):
                assert shows(block, correlator, trailing), f'{self.name}: block {block.t0} hides a wrong word'

        using_b = [b for b in checked if b.config.uw_b]
        for symbol in range(model.UW_LEN) if using_b else ():
            for axis in (0, 1):
                wrong = flip(model.UW_B, symbol, axis)
                assert any(shows(b, correlator=wrong) for b in using_b), f'{self.name}: UW B symbol {symbol}'
                assert any(shows(b, trailing=wrong) for b in using_b), f'{self.name}: UW B symbol {symbol}'
        print(f'{"":16} a wrong word shows in each of {len(checked)} blocks, {len(using_b)} of them with UW B')
        return blocks


# An 0xA8 packet and its blocks, then the words change with the sets at full load: B, A, B and A.
# Block 9 is sent with UW A into the set that uses UW B.
def uw2_traffic():
    rng = random.Random(31)
    run = WordRun('uw2_traffic', end(slot(11)))
    run.packet(FIRST_PACKET, uw2_packet(UW2_FIRST))
    run.send_blocks(rng, range(0, 2), UW2_FIRST, model.UW_B)
    run.packet(gap_after(1), uw2_packet(UW2_SECOND, tag=model.PACKET_TAG))
    run.send_blocks(rng, range(2, 6), UW2_SECOND, model.UW)

    # Block 1 holds set B until slot(1) + 1935, so the next packet waits for the gap after block 5.
    run.packet(gap_after(5), uw2_packet(UW2_THIRD))
    run.send_blocks(rng, range(6, 9), UW2_THIRD, model.UW_B)
    run.send_blocks(rng, [9], UW2_THIRD, model.UW)
    run.packet(gap_after(9), uw2_packet(UW2_FIRST, tag=model.PACKET_TAG))
    run.send_blocks(rng, range(10, 12), UW2_FIRST, model.UW)
    run.finish([slot(k) for k in range(12)], mismatched=[slot(9)])


# Packets whose last beat is sampled on the edge before a block start, so that the block takes the
# set just written: A to B, B to B and B to A. Each set holds both words in turn.
def uw2_edges():
    rng = random.Random(32)
    run = WordRun('uw2_edges', end(slot(10)))

    def ending_before(k):
        return slot(k) - model.PACKET_BEATS

    run.packet(FIRST_PACKET, uw2_packet(UW2_FIRST, tag=model.PACKET_TAG))
    run.send_blocks(rng, [0], UW2_FIRST, model.UW)
    run.packet(ending_before(1), uw2_packet(UW2_SECOND))
    run.send_blocks(rng, range(1, 5), UW2_SECOND, model.UW_B)

    # Blocks 0 and 4 hold their sets until slot(3) + 399 and slot(7) + 399.
    run.packet(ending_before(5), uw2_packet(UW2_THIRD))
    run.send_blocks(rng, range(5, 9), UW2_THIRD, model.UW_B)
    run.packet(ending_before(9), uw2_packet(UW2_FIRST, tag=model.PACKET_TAG))
    run.send_blocks(rng, range(9, 11), UW2_FIRST, model.UW)

    assert ending_before(5) > slot(0) + HOLD_END and ending_before(9) > slot(4) + HOLD_END
    run.finish([slot(k) for k in range(11)])


# 0xA8 packets that change nothing while set B serves the blocks with UW A: one cut by a block
# start, one cut by a gap, one with a wrong length, and one for set B while block 3 holds it,
# discarded before that block's trailing word is correlated. Then an 0xA5 packet cut by a block
# start while set A serves them with UW B, and a UW B block cut by a gap before its window.
def uw2_discards():
    rng = random.Random(33)
    run = WordRun('uw2_discards', end(slot(13)))
    run.packet(FIRST_PACKET, uw2_packet(UW2_FIRST, tag=model.PACKET_TAG))
    run.send_blocks(rng, [0], UW2_FIRST, model.UW)

    run.packet(slot(1) - 100, uw2_packet(UW2_SECOND)[:100])
    run.send_blocks(rng, [1], UW2_FIRST, model.UW)
    run.packet(gap_after(1), uw2_packet(UW2_SECOND)[:100])
    run.send_blocks(rng, [2], UW2_FIRST, model.UW)
    run.packet(gap_after(2), uw2_packet(UW2_SECOND, length=225))
    run.send_blocks(rng, [3], UW2_FIRST, model.UW)

    run.packet(gap_after(3), uw2_packet(UW2_SECOND))
    run.send_blocks(rng, range(4, 7), UW2_SECOND, model.UW_B)
    run.packet(gap_after(4), uw2_packet(UW2_THIRD))

    released = slot(3) + HOLD_END + 1
    run.packet(released, uw2_packet(UW2_THIRD, tag=model.PACKET_TAG)[:slot(7) - released])
    run.send_blocks(rng, [7], UW2_SECOND, model.UW_B)
    run.packet(gap_after(7), uw2_packet(UW2_THIRD, tag=model.PACKET_TAG))
    run.send_blocks(rng, range(8, 10), UW2_THIRD, model.UW)

    # A block cut before its window leaves the beat count where the cut stopped it, at 14 after 13
    # beats, so the next start would look up symbol 15. Its signs differ from symbol 1's on both
    # axes, and block 13 must still take symbol 1 of UW B.
    run.packet(slot(7) + HOLD_END + 1, uw2_packet(UW2_SECOND))
    run.send_block(rng, slot(12), UW2_SECOND, model.UW_B, length=13)
    run.send_blocks(rng, [13], UW2_SECOND, model.UW_B)

    blocks = run.finish([slot(k) for k in range(10)] + [slot(13)], drops=[slot(12) + 13],
                        rejects=[slot(1), gap_after(1) + 100, gap_after(2), gap_after(4), slot(7)])
    after_cut = next(b for b in blocks if b.t0 == slot(13))
    assert all(leading_sign_shows(after_cut, 1, axis) for axis in (0, 1)), 'uw2_discards: symbol 1 after a cut'


# A reset while both sets are valid, set A with UW B and set B with UW A, and blocks in flight. The
# 0xA8 packet on the first edge taken after it writes set B, and the next packet, 0xA5, set A, so
# both selects are written afresh.
def uw2_reset():
    rng = random.Random(34)
    run = WordRun('uw2_reset', end(4717))
    run.packet(FIRST_PACKET, uw2_packet(UW2_FIRST, tag=model.PACKET_TAG))
    run.send_blocks(rng, [0], UW2_FIRST, model.UW)
    run.packet(gap_after(0), uw2_packet(UW2_SECOND))
    run.send_blocks(rng, range(1, 5), UW2_SECOND, model.UW_B)

    low = slot(5) + 150
    first_taken = low + 3 + RESET_DELAY
    run.send_block(rng, slot(5), UW2_SECOND, model.UW_B, length=first_taken - slot(5))
    run.reset(low, 3)

    run.packet(first_taken, uw2_packet(UW2_THIRD))
    starts = [first_taken + model.PACKET_BEATS + SLOT * k for k in range(4)]
    for t0 in starts[:2]:
        run.send_block(rng, t0, UW2_THIRD, model.UW_B)
    run.packet(starts[1] + model.BLOCK_BEATS, uw2_packet(UW2_FIRST, tag=model.PACKET_TAG))
    for t0 in starts[2:]:
        run.send_block(rng, t0, UW2_FIRST, model.UW)

    assert starts[-1] == 4717
    run.finish([slot(0), slot(1)] + starts)


# A link that changes word between two sets at full load, A to B and then B to A. On the link a
# block's trailing word is the next block's leading word, so the last block of the old set ends in
# the new word. That block still compares both ends with its own set's word, so the model with the
# link's word as segment 7's reference must give other outputs.
def uw2_word_change():
    rng = random.Random(36)
    run = WordRun('uw2_word_change', end(slot(8)))
    run.packet(FIRST_PACKET, uw2_packet(UW2_FIRST, tag=model.PACKET_TAG))
    run.send_blocks(rng, range(0, 2), UW2_FIRST, model.UW)
    run.send_block(rng, slot(2), UW2_FIRST, model.UW, trailing=model.UW_B)
    run.packet(gap_after(2), uw2_packet(UW2_SECOND))
    run.send_blocks(rng, range(3, 6), UW2_SECOND, model.UW_B)
    run.send_block(rng, slot(6), UW2_SECOND, model.UW_B, trailing=model.UW)

    # Block 2 holds the first set until slot(2) + 1935, ahead of the gap after block 6.
    run.packet(gap_after(6), uw2_packet(UW2_THIRD, tag=model.PACKET_TAG))
    run.send_blocks(rng, range(7, 9), UW2_THIRD, model.UW)
    assert gap_after(6) > slot(2) + HOLD_END

    changes = [slot(2), slot(6)]
    blocks = run.finish([slot(k) for k in range(9)], changes=changes)
    for block in blocks:
        if block.t0 in changes:
            link_word = run.trailing[block.t0]
            result = model.process_block(block.beats, block.config, trailing_word=link_word)
            assert result['words'] != block.result['words'], f'uw2_word_change: block {block.t0} hides its ends'
            errors = sum(d != s for d, s in zip(block.result['decisions2'], run.sent[block.t0]))
            print(f'{"":16} block {block.t0} ends in the other word: symbol errors {errors}/{model.DATA_LEN}')


# Blocks sent with UW B into a set that uses UW A, which release 1.2 takes as well: one without
# noise, whose correlation with UW A is exactly zero, one through a channel, and one with the other
# polarization's UW A leaking in, which the correlator follows. The last block is a normal one.
def uw2_wrong_word():
    rng = random.Random(35)
    clean = Link(QPSK, FLAT, 200, 0, carrier=0)
    run = WordRun('uw2_wrong_word', end(slot(3)))
    run.packet(FIRST_PACKET, uw2_packet(UW2_FIRST, tag=model.PACKET_TAG))
    run.send_block(rng, slot(0), clean, model.UW_B)
    run.send_block(rng, slot(1), UW2_FIRST._replace(leak=0), model.UW_B)
    run.send_block(rng, slot(2), UW2_FIRST._replace(leak=0.4), model.UW_B)
    run.send_block(rng, slot(3), UW2_FIRST, model.UW)
    blocks = run.finish([slot(k) for k in range(4)], mismatched=[slot(k) for k in range(3)])
    assert blocks[0].result['uw_sum'] == (0, 0)


README = '''\
Bench vectors
=============

Every file in this folder is written by ``model/gen_cases.py`` and must not be
edited by hand. Run ``python3 model/gen_cases.py`` from the repository root to
write them again. Each run has its own folder with three files, in which line x
belongs to edge x (edge 0 is the first rising clock edge).

.. list-table::
   :header-rows: 1

   * - file
     - line
   * - ``stim.hex``
     - 9 hex digits: bit 35 ``rst_n``, 34 ``s_axis_tvalid``, 33:32
       ``s_axis_tuser``, 31:0 ``s_axis_tdata``, sampled at the edge
   * - ``expect.hex``
     - 10 hex digits: bit 36 ``m_axis_tvalid``, 35 ``m_axis_tuser``, 34
       ``m_axis_tlast``, 33 ``m_status_drop``, 32 ``m_status_reject``, 31:0
       ``m_axis_tdata``, sampled at the edge
   * - ``length.hex``
     - the number of edges, in hex

Every run holds ``rst_n`` low on edges 0 to 7, except ``reset_one_edge``,
which holds it low on edge 0 alone. The reset acts at the units three edges
after the port, from edge 3 in every run. The outputs are not defined before
then, so the bench compares them from edge 4 on.

Weight parity
-------------

The runs whose names begin with ``parity_`` are for the level with weight
parity (``fde_slice_par``) and send test packets, which the strip rejects.
Their ``expect.hex`` lines have 11 hex digits, with bit 37
``m_status_parity`` above the bits listed. The other runs keep 10 digits, and
the bench of the parity level reads bit 37 of their lines as zero, so
``m_status_parity`` must stay low throughout them.

Second unique word
------------------

The runs whose names begin with ``uw2_`` are for the level with the second
unique word (``fde_slice_uw2``). Their lines have 10 hex digits like the
strip's. All but ``uw2_wrong_word`` send packets with the tag 0xA8, which
release 1.2 rejects, so they fail on the strip. The bench of the new level
takes 0xA8 as a good tag in its packet rules (``eco/uw2-bench.patch``).

.. list-table::
   :header-rows: 1

   * - run
     - edges
     - contents
   * - ``uw2_traffic``
     - 8,063
     - an 0xA8 packet and its blocks, then the words change with the sets at
       full load (B, A, B, A), and one block sent with UW A into a set that
       uses UW B
   * - ``uw2_edges``
     - 7,551
     - packets whose last beat is sampled on the edge before a block start
       (A to B, B to B, B to A), each set holding both words in turn
   * - ``uw2_discards``
     - 9,087
     - 0xA8 packets cut by a start and by a gap, one with a wrong length and
       one for a held set, while UW A serves, then an 0xA5 packet cut while
       UW B serves, and a UW B block cut by a gap after 13 beats ahead of a
       whole one
   * - ``uw2_reset``
     - 6,892
     - a reset in mid-traffic with both sets valid, an 0xA8 packet on the
       first edge taken after it, then an 0xA5 packet
   * - ``uw2_wrong_word``
     - 3,967
     - blocks sent with UW B into a set that uses UW A, one of them with
       exactly zero correlation; no 0xA8 packet, so release 1.2 passes it
   * - ``uw2_word_change``
     - 6,527
     - the link changes word with the set at full load, A to B and B to A,
       and the last block of each old set ends in the new word, which is the
       next block's leading word

The generator checks that every block that leaves shows its set's word at the
outputs. The other word in the correlator or as segment 7's reference, or the
other word's symbol 0 or 1 alone in the correlator, changes its outputs, and
so does each single wrong sign of UW B in some block of each run, in either
place. Blocks sent with the other word are left out of that check. In
``uw2_word_change`` the two blocks that end in the new word must also give
other outputs when the model takes that word as segment 7's reference.
'''


if __name__ == '__main__':
    started = time.time()
    CASES.mkdir(parents=True, exist_ok=True)
    (CASES / 'README.rst').write_text(README)
    for case in (workload, half_load, idle, config_change, phase_offset, reset, discards,
                 constellations, corners, side_taps, reset_one_edge, parity_words, parity_other_set,
                 parity_edges, uw2_traffic, uw2_edges, uw2_discards, uw2_reset, uw2_wrong_word,
                 uw2_word_change):
        case()
    print(f'all runs written in {time.time() - started:.1f} s')
