import argparse
import math
from collections import Counter
from pathlib import Path
from typing import NamedTuple

# SIZES
ICI_TAPS = 1
FFT_LEN = 256
BLOCK_BEATS = 288
UW_LEN = 32
DATA_LEN = 224
SEGMENTS = 8

# CONFIGURATION PACKET
PACKET_BEATS = 209
PACKET_TAG = 0xA5
UW_B_TAG = 0xA8                        # a packet whose set uses UW B
WEIGHT_WORDS = 192
WIENER_WORDS = 15

# WEIGHT PARITY
TEST_TAGS = {0xA6: 32, 0xA7: 33}       # tag, stored bit that is inverted
DETECT_DELAY = 590                     # from t0 to the set's invalid edge, read position 0 of pass 1
PASS_SPACING = 768

# SCHEDULE
SLOT_CYCLES = 512
OUT_START = 1936
HOLD_END = 1935
FLIGHT_END = OUT_START + DATA_LEN - 1
STATUS_DELAY = 6
RESET_DELAY = 3

# OUTPUT WORD
PARITY = 1 << 37
TVALID = 1 << 36
TUSER = 1 << 35
TLAST = 1 << 34
DROP = 1 << 33
REJECT = 1 << 32

# CONSTANTS
UW_I = 0x52E6B438
UW_Q = 0xF2A74DE4
UW_B_I = 0x643DEE31                    # from uw_search.py
UW_B_Q = 0x5D977106
W16_C1 = 1892
W16_S1 = 784
W16_C2 = 1448
CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0)
CORDIC_START = 4972
LEVELS = (2, 4, 8, 16)

# Saturation and rounding-tie counts by named point, for the corner runs.
coverage = Counter()


# NUMBER FORMATS
def rhe(value, shift, point=None):
    if shift == 0:
        return value
    half = 1 << (shift - 1)
    quotient, remainder = divmod(value, 1 << shift)
    if remainder == half and point:
        coverage[point + ' tie'] += 1
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def sat(value, bits, point=None):
    high = (1 << (bits - 1)) - 1
    low = -high - 1
    if low <= value <= high:
        return value
    if point:
        coverage[point + ' sat'] += 1
    return high if value > high else low


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack(re, im, bits):
    mask = (1 << bits) - 1
    return (im & mask) << bits | (re & mask)


def bitrev8(index):
    return int(f'{index:08b}'[::-1], 2)


def multiply(a, b, wr, wi, shift, bits, point):
    return (sat(rhe(a * wr - b * wi, shift, point), bits, point),
            sat(rhe(a * wi + b * wr, shift, point), bits, point))


# TRANSFORM
W256 = [(round(2048 * math.cos(2 * math.pi * e / 256)), round(-2048 * math.sin(2 * math.pi * e / 256)))
        for e in range(256)]
W16 = {0: (2048, 0), 1: (W16_C1, -W16_S1), 2: (W16_C2, -W16_C2), 3: (W16_S1, -W16_C1),
       4: (0, -2048), 6: (-W16_C2, -W16_C2), 9: (-W16_C1, W16_S1)}


def twiddle(rank, index):
    bit = [index >> b & 1 for b in range(8)]
    if rank == 2:
        return W16[((index >> 4) & 3) * (bit[7] + 2 * bit[6])]
    if rank == 4:
        return W256[(index & 15) * (bit[7] + 2 * bit[6] + 4 * bit[5] + 8 * bit[4])]
    return W16[(index & 3) * (bit[3] + 2 * bit[2])]


def fft(frame, inverse=False):
    name = 'inverse' if inverse else 'forward'
    re = [v[0] for v in frame]
    im = [v[1] for v in frame]

    for rank in range(1, 9):
        span = FFT_LEN >> rank
        point = f'{name} rank {rank}'

        # butterflies
        for i in range(FFT_LEN):
            if i & span:
                continue
            j = i + span
            sum_re, sum_im = re[i] + re[j], im[i] + im[j]
            diff_re, diff_im = re[i] - re[j], im[i] - im[j]
            if rank % 2:
                re[i], im[i] = sat(sum_re, 14, point), sat(sum_im, 14, point)
                re[j], im[j] = sat(diff_re, 14, point), sat(diff_im, 14, point)
            else:
                re[i], im[i] = sat(rhe(sum_re, 1, point), 14, point), sat(rhe(sum_im, 1, point), 14, point)
                re[j], im[j] = sat(rhe(diff_re, 1, point), 14, point), sat(rhe(diff_im, 1, point), 14, point)

        # trivial rotations
        if rank % 2:
            quarter = span >> 1
            for i in range(FFT_LEN):
                if i & span and i & quarter:
                    if inverse:
                        re[i], im[i] = sat(-im[i], 14, name + ' j'), re[i]
                    else:
                        re[i], im[i] = im[i], sat(-re[i], 14, name + ' j')

        # twiddles
        elif rank < 8:
            for i in range(FFT_LEN):
                wr, wi = twiddle(rank, i)

                # exponent 0 is bypassed, which equals the product
                if (wr, wi) == (2048, 0):
                    continue
                if inverse:
                    wi = -wi
                re[i], im[i] = multiply(re[i], im[i], wr, wi, 11, 14, f'{name} twiddle {rank}')

    return list(zip(re, im))


def natural_order(emitted):
    return [emitted[bitrev8(k)] for k in range(FFT_LEN)]


# FREQUENCY-DOMAIN STAGE
def pack_weights(weights):
    words = []
    for g in range(0, FFT_LEN, 4):
        group = 0
        for m, (wr, wi) in enumerate(weights[g:g + 4]):
            group |= pack(wr, wi, 12) << (24 * m)
        words += [group >> (32 * w) & 0xFFFFFFFF for w in range(3)]
    return words


def unpack_weights(words):
    weights = []
    for g in range(0, WEIGHT_WORDS, 3):
        group = words[g] | words[g + 1] << 32 | words[g + 2] << 64
        for m in range(4):
            field = group >> (24 * m)
            weights.append((signed(field, 12), signed(field >> 12, 12)))
    return weights


def fdstage(spectrum, taps, weights_packed, ici_taps=ICI_TAPS):
    weights = unpack_weights(weights_packed)

    # c(+1) weighs X[k-1] and c(-1) weighs X[k+1]
    terms = list(zip(taps, (0, -1, 1)))[:ici_taps]

    out = []
    for k in range(FFT_LEN):
        zr = zi = 0
        for (cr, ci), offset in terms:
            xr, xi = spectrum[(k + offset) % FFT_LEN]
            zr += cr * xr - ci * xi
            zi += cr * xi + ci * xr
        zr = sat(rhe(zr, 11, 'deconvolution'), 14, 'deconvolution')
        zi = sat(rhe(zi, 11, 'deconvolution'), 14, 'deconvolution')
        out.append(multiply(zr, zi, *weights[k], 10, 14, 'weight'))
    return out


# SLICER
def slicer(value, order, step):
    levels = LEVELS[order]
    return min(max((value >> (step + 1)) + levels // 2, 0), levels - 1)


def level(index, order):
    return 2 * index - (LEVELS[order] - 1)


# PHASE ESTIMATOR
def unique_word(word_i, word_q):
    return [(-1 if word_i >> t & 1 else 1, -1 if word_q >> t & 1 else 1) for t in range(UW_LEN)]


UW = unique_word(UW_I, UW_Q)
UW_B = unique_word(UW_B_I, UW_B_Q)


# The sums stay within 2^21, so their 24-bit registers never saturate.
def correlate(samples, references):
    re = sum(yr * dr + yi * di for (yr, yi), (dr, di) in zip(samples, references))
    im = sum(yi * dr - yr * di for (yr, yi), (dr, di) in zip(samples, references))
    return re, im


def cordic_vec(x, y):
    angle = 0
    if x < 0:
        x, y, angle = -x, -y, 32768
    for i, step in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, angle = x + (y >> i), y - (x >> i), angle + step
        else:
            x, y, angle = x - (y >> i), y + (x >> i), angle - step
    return signed(angle, 16)


def cordic_rot(angle):
    angle &= 0xFFFF
    x, y = CORDIC_START, 0
    if angle >> 15 != angle >> 14 & 1:
        x, angle = -CORDIC_START, (angle + 32768) & 0xFFFF
    angle = signed(angle, 16)
    for i, step in enumerate(CORDIC_ANGLES):
        if angle >= 0:
            x, y, angle = x - (y >> i), y + (x >> i), angle - step
        else:
            x, y, angle = x + (y >> i), y - (x >> i), angle + step
    return sat(rhe(x, 2, 'rotation'), 12, 'rotation'), sat(rhe(y, 2, 'rotation'), 12, 'rotation')


def wiener(thetas, coefs):
    def weigh(group, shift, bits, point):
        total = sum(c * t for c, t in zip(coefs[8 * group:8 * group + 8], thetas))
        return sat(rhe(total, shift, point), bits, point)

    mean = weigh(0, 11, 16, 'wiener mean')
    minus = (weigh(1, 16, 12, 'wiener side'), weigh(2, 16, 12, 'wiener side'))
    plus = (weigh(3, 16, 12, 'wiener side'), weigh(4, 16, 12, 'wiener side'))
    return mean, minus, plus


def taps_pass1(phi_uw, phi_ref):
    phi_1 = (phi_uw - 16 * phi_ref) & 0xFFFF
    return phi_1, (cordic_rot(-phi_1), (0, 0), (0, 0))


def taps_pass2(phi_1, mean, minus, plus):
    phi_2 = (phi_1 + mean) & 0xFFFF
    c0 = cordic_rot(-phi_2)

    def side(d):
        p, q = multiply(*c0, *d, 11, 12, 'tap product')
        return q, sat(-p, 12, 'tap negation')

    return phi_2, (c0, side(plus), side(minus))


# CONFIGURATION
class Config(NamedTuple):
    weights: list
    wiener: list
    order: int
    step: int
    phi_ref: int
    uw_b: bool = False


def header_word(length=PACKET_BEATS, tag=PACKET_TAG, number=0):
    return tag << 24 | number << 16 | length


def header_ok(word, parity=False, uw2=False):
    tags = (PACKET_TAG, *TEST_TAGS) if parity else (PACKET_TAG,)
    if uw2:
        tags += (UW_B_TAG,)
    return word >> 24 in tags and word & 0xFFFF == PACKET_BEATS


def pack_wiener(coefs):
    bits = 0
    for j, c in enumerate(coefs):
        bits |= (c & 0xFFF) << (12 * j)
    return [bits >> (32 * w) & 0xFFFFFFFF for w in range(WIENER_WORDS)]


def unpack_wiener(words):
    bits = sum(w << (32 * i) for i, w in enumerate(words))
    return [signed(bits >> (12 * j), 12) for j in range(40)]


def constellation_word(order, step, phi_ref):
    assert 0 <= order < 4 and 0 <= step < 8
    return (phi_ref & 0xFFF) << 16 | (step & 7) << 4 | order & 3


def parse_config(words, header=None):
    constellation = words[-1]
    return Config(weights=words[:WEIGHT_WORDS],
                  wiener=unpack_wiener(words[WEIGHT_WORDS:WEIGHT_WORDS + WIENER_WORDS]),
                  order=constellation & 3,
                  step=constellation >> 4 & 7,
                  phi_ref=constellation >> 16 & 0xFFF,
                  uw_b=header is not None and header >> 24 == UW_B_TAG)


# WEIGHT PARITY
def half_parity(word, half):
    return bin(word >> 16 * half & 0xFFFF).count('1') & 1


def with_parity(word):
    return half_parity(word, 1) << 33 | half_parity(word, 0) << 32 | word


def bad_word(stored):
    return any(half_parity(stored, half) != stored >> 32 + half & 1 for half in (0, 1))


def stored_table(header, words):
    table = [with_parity(w) for w in words[:WEIGHT_WORDS]]
    bit = TEST_TAGS.get(header >> 24)
    number = header >> 16 & 0xFF
    if bit and number < WEIGHT_WORDS:
        table[number] ^= 1 << bit
    return table


# Every fourth bin of a pass reads no weight word.
def read_position(word_number):
    return 4 * (word_number // 3) + word_number % 3


def detection_edges(t0, table):
    return sorted(t0 + DETECT_DELAY + read_position(w) + PASS_SPACING * p
                  for w, stored in enumerate(table) if bad_word(stored) for p in (0, 1))


# BLOCK
def port_sample(word):
    return signed(word, 12), signed(word >> 12, 12)


def port_format(emitted):
    return [(sat(re, 12, 'output'), sat(im, 12, 'output')) for re, im in natural_order(emitted)]


# The correlator's word and the reference of segment 7 both follow the set, unless given apart.
def process_block(beats, config, ici_taps=ICI_TAPS, correlator_word=None, trailing_word=None):
    samples = [port_sample(w) for w in beats]
    spectrum = natural_order(fft(samples[UW_LEN:]))
    word = UW_B if config.uw_b else UW
    correlator_word = correlator_word or word
    trailing_word = trailing_word or word

    uw_sum = correlate(samples[:UW_LEN] + samples[UW_LEN + DATA_LEN:], correlator_word + correlator_word)
    phi_uw = cordic_vec(*uw_sum)

    # pass 1
    phi_1, taps1 = taps_pass1(phi_uw, config.phi_ref)
    fd1 = fdstage(spectrum, taps1, config.weights, ici_taps)
    inverse1 = fft(fd1, inverse=True)
    y1 = port_format(inverse1)
    decisions1 = [(slicer(i, config.order, config.step), slicer(q, config.order, config.step))
                  for i, q in y1[:DATA_LEN]]

    # phase estimate
    references = [(level(i, config.order), level(q, config.order)) for i, q in decisions1] + trailing_word
    sums = [correlate(y1[32 * s:32 * s + 32], references[32 * s:32 * s + 32]) for s in range(SEGMENTS)]
    thetas = [cordic_vec(*a) for a in sums]
    mean, minus, plus = wiener(thetas, config.wiener)

    # pass 2
    phi_2, taps2 = taps_pass2(phi_1, mean, minus, plus)
    c0, plus_tap, minus_tap = taps2
    taps2 = (c0, plus_tap if ici_taps >= 2 else (0, 0), minus_tap if ici_taps >= 3 else (0, 0))
    fd2 = fdstage(spectrum, taps2, config.weights, ici_taps)
    inverse2 = fft(fd2, inverse=True)
    y2 = port_format(inverse2)
    decisions2 = [(slicer(i, config.order, config.step), slicer(q, config.order, config.step))
                  for i, q in y2[:DATA_LEN]]
    words = [pack(i, q, 12) | di << 24 | dq << 28 for (i, q), (di, dq) in zip(y2, decisions2)]

    return dict(spectrum=spectrum, uw_sum=uw_sum, phi_uw=phi_uw, phi_1=phi_1, taps1=taps1,
                fd1=fd1, inverse1=inverse1, y1=y1, decisions1=decisions1, sums=sums, thetas=thetas,
                mean=mean, minus=minus, plus=plus, phi_2=phi_2, taps2=taps2, fd2=fd2,
                inverse2=inverse2, y2=y2, decisions2=decisions2, words=words)


# PORTS
class Block:
    def __init__(self, t0, config_set, config, table=None):
        self.t0 = t0
        self.config_set = config_set
        self.config = config
        self.table = table
        self.beats = []
        self.result = None
        self.flagged = False


class Slice:
    def __init__(self, ici_taps=ICI_TAPS, parity=False, uw2=False):
        self.ici_taps = ici_taps
        self.parity = parity
        self.uw2 = uw2
        self.schedule = {}
        self.blocks = []
        self.detections = []
        self.reset(-1)

    def reset(self, edge):
        self.open_block = None
        self.open_packet = None
        self.in_flight = []
        self.anchor = None
        self.active = 0
        self.valid = [False, False]
        self.sets = [None, None]
        self.tables = [None, None]
        self.detections = [d for d in self.detections if d[0] <= edge]
        for later in [e for e in self.schedule if e > edge]:
            del self.schedule[later]

    def emit(self, edge, bits):
        self.schedule[edge] = self.schedule.get(edge, 0) | bits

    def step(self, edge, tvalid, tuser, tdata):
        self.in_flight = [b for b in self.in_flight if edge <= b.t0 + FLIGHT_END]
        drop = reject = False

        # parity detections, seen by a start on the same edge
        for config_set in [s for e, s in self.detections if e == edge]:
            assert not (self.open_packet and self.active != config_set), 'a packet writes a set under a read'
            self.valid[config_set] = False

        # open block and packet
        if self.open_block:
            block = self.open_block
            if not tvalid or tuser:
                drop = True
                self.in_flight.remove(block)
                self.open_block = None
            else:
                block.beats.append(tdata)
                if len(block.beats) == BLOCK_BEATS:
                    self.finish(block)
                    self.open_block = None

        if self.open_packet:
            if not tvalid or tuser:
                reject = True
                self.valid[1 - self.active] = False
                self.open_packet = None
            else:
                self.open_packet.append(tdata)
                if len(self.open_packet) == PACKET_BEATS:
                    self.active = 1 - self.active
                    self.sets[self.active] = parse_config(self.open_packet[1:], self.open_packet[0])
                    self.tables[self.active] = stored_table(self.open_packet[0], self.open_packet[1:])
                    self.valid[self.active] = True
                    self.open_packet = None

        # block start
        if tvalid and tuser & 1:
            on_grid = not self.in_flight or (edge - self.anchor) % SLOT_CYCLES == 0
            if not self.valid[self.active] or not on_grid:
                drop = True
            else:
                if not self.in_flight:
                    self.anchor = edge
                block = Block(edge, self.active, self.sets[self.active], self.tables[self.active])
                block.beats.append(tdata)
                self.open_block = block
                self.in_flight.append(block)
                self.blocks.append(block)

        # packet start
        elif tvalid and tuser & 2:
            held = any(b.config_set != self.active and b.t0 + HOLD_END >= edge for b in self.in_flight)
            if not header_ok(tdata, self.parity, self.uw2) or held:
                reject = True
            else:
                self.open_packet = [tdata]

        if drop:
            self.emit(edge + STATUS_DELAY, DROP)
        if reject:
            self.emit(edge + STATUS_DELAY, REJECT)

    def finish(self, block):
        block.result = process_block(block.beats, block.config, self.ici_taps)
        if self.parity:
            edges = detection_edges(block.t0, block.table)
            self.detections += [(e, block.config_set) for e in edges]
            block.flagged = bool(edges)

        words = block.result['words']
        for i, word in enumerate(words):
            flags = TVALID | (TUSER if i == 0 else 0) | (TLAST if i == len(words) - 1 else 0)
            if i == 0 and block.flagged:
                flags |= PARITY
            self.emit(block.t0 + OUT_START + i, flags | word)


def run(stimulus, ici_taps=ICI_TAPS, parity=False, uw2=False):
    dut = Slice(ici_taps, parity, uw2)
    expect = []
    for edge, (_, tvalid, tuser, tdata) in enumerate(stimulus):
        # Edges before the stimulus count as reset, since the testbench starts with rst_n low.
        if edge < RESET_DELAY or not stimulus[edge - RESET_DELAY][0]:
            dut.reset(edge)
        else:
            dut.step(edge, tvalid, tuser, tdata)
        expect.append(dut.schedule.pop(edge, 0))
    return expect, dut.blocks


# FILES
def read_stimulus(path):
    stimulus = []
    for line in Path(path).read_text().split():
        word = int(line, 16)
        stimulus.append((word >> 35 & 1, word >> 34 & 1, word >> 32 & 3, word & 0xFFFFFFFF))
    return stimulus


def write_hex(path, header, values, digits):
    lines = [f'// {header}'] + [f'{v & ((1 << 4 * digits) - 1):0{digits}x}' for v in values]
    Path(path).write_text('\n'.join(lines) + '\n')


def dump(case, root, parity=False, uw2=False):
    stimulus = read_stimulus(root / 'tests' / 'cases' / case / 'stim.hex')
    _, blocks = run(stimulus, parity=parity, uw2=uw2)
    target = root / 'build' / 'model' / case
    target.mkdir(parents=True, exist_ok=True)

    for block in blocks:
        if not block.result:
            continue
        r = block.result
        folder = target / f'block_{block.t0}'
        folder.mkdir(exist_ok=True)

        def complex_file(name, header, values, bits):
            write_hex(folder / name, header, [pack(re, im, bits) for re, im in values], (2 * bits + 3) // 4)

        complex_file('spectrum.hex', 'X[k], k = 0..255, bin order, im[27:14] re[13:0]', r['spectrum'], 14)
        complex_file('weights.hex', 'W[k], k = 0..255, im[23:12] re[11:0]',
                     unpack_weights(block.config.weights), 12)
        for n in (1, 2):
            complex_file(f'pass{n}_taps.hex', f'pass {n} c0, c(+1), c(-1), im[23:12] re[11:0]', r[f'taps{n}'], 12)
            complex_file(f'pass{n}_fd.hex', f'pass {n} Y[k], k = 0..255, im[27:14] re[13:0]', r[f'fd{n}'], 14)
            complex_file(f'pass{n}_inverse.hex', f'pass {n} inverse output a[0..255], emission order, '
                         'im[27:14] re[13:0]', r[f'inverse{n}'], 14)
            complex_file(f'pass{n}_y12.hex', f'pass {n} y12, t = 0..255, im[23:12] re[11:0]', r[f'y{n}'], 12)
            write_hex(folder / f'pass{n}_decisions.hex', f'pass {n} level indices, t = 0..223, Q[7:4] I[3:0]',
                      [di | dq << 4 for di, dq in r[f'decisions{n}']], 2)
        complex_file('sums.hex', 'A_s, s = 0..7, im[47:24] re[23:0]', r['sums'], 24)
        write_hex(folder / 'thetas.hex', 'theta_s, s = 0..7, 16-bit angle', r['thetas'], 4)
        write_hex(folder / 'phase.hex', 'C im[47:24] re[23:0], phi_uw, phi_1, M, D(-1) im[23:12] re[11:0], '
                  'D(+1), phi_2',
                  [pack(*r['uw_sum'], 24), r['phi_uw'] & 0xFFFF, r['phi_1'], r['mean'] & 0xFFFF,
                   pack(*r['minus'], 12), pack(*r['plus'], 12), r['phi_2']], 12)
        write_hex(folder / 'output.hex', 'output words, t = 0..223, m_axis_tdata', r['words'], 8)
    print(f'{sum(1 for b in blocks if b.result)} blocks written to {target}')


if __name__ == '__main__':
    parser = argparse.ArgumentParser()
    parser.add_argument('command', choices=['dump'])
    parser.add_argument('case')
    parser.add_argument('--parity', action='store_true', help='the level with weight parity')
    parser.add_argument('--uw2', action='store_true', help='the level with the second unique word')
    options = parser.parse_args()
    dump(options.case, Path(__file__).resolve().parent.parent, options.parity, options.uw2)
