import cmath
import math
import random
import re
from pathlib import Path

import fde_model as model
import gen_cases
import uw_search


def random_frame(rng, amplitude=2047):
    return [(rng.randint(-amplitude - 1, amplitude), rng.randint(-amplitude - 1, amplitude)) for _ in range(256)]


# RTL PACKAGE
def test_package_constants():
    text = (Path(__file__).resolve().parent.parent / 'rtl' / 'fde_pkg.sv').read_text()
    package = {}
    for name, value in re.findall(r"localparam\s[^=;]*?(\w+)\s*=\s*(\d+'h[0-9A-Fa-f_]+|\d+)\s*;", text):
        package[name] = int(value.split("'h")[1].replace('_', ''), 16) if "'h" in value else int(value)
    expected = dict(ICI_TAPS=model.ICI_TAPS, BLOCK_BEATS=model.BLOCK_BEATS, UW_LEN=model.UW_LEN,
                    DATA_LEN=model.DATA_LEN, FFT_LEN=model.FFT_LEN, PKT_BEATS=model.PACKET_BEATS,
                    PKT_WEIGHT_WORDS=model.WEIGHT_WORDS, PKT_WIENER_WORDS=model.WIENER_WORDS,
                    PKT_TAG=model.PACKET_TAG, SLOT_CYCLES=model.SLOT_CYCLES, OUT_START=model.OUT_START,
                    HOLD_END=model.HOLD_END, STATUS_DELAY=model.STATUS_DELAY, RESET_DELAY=model.RESET_DELAY,
                    UW_I=model.UW_I, UW_Q=model.UW_Q, W16_C1=model.W16_C1, W16_S1=model.W16_S1,
                    W16_C2=model.W16_C2, CORDIC_GAIN_START=model.CORDIC_START)
    assert {name: package.get(name) for name in expected} == expected


# TRANSFORM
def test_fft_against_dft():
    rng = random.Random(11)
    worst = total = 0
    for _ in range(8):
        frame = random_frame(rng, 1200)
        spectrum = model.natural_order(model.fft(frame))
        for k in range(256):
            exact = sum(complex(*x) * cmath.exp(-2j * math.pi * n * k / 256) for n, x in enumerate(frame)) / 16
            error = abs(complex(*spectrum[k]) - exact)
            worst = max(worst, error)
            total += error ** 2

    # Four rounded ranks and three twiddle stages leave about one LSB rms.
    assert worst < 4.5, worst
    assert math.sqrt(total / (8 * 256)) < 1.5


def test_fft_round_trip():
    rng = random.Random(12)
    for _ in range(20):
        frame = random_frame(rng)
        spectrum = model.natural_order(model.fft(frame))
        back = model.natural_order(model.fft(spectrum, inverse=True))
        worst = max(max(abs(a - c), abs(b - d)) for (a, b), (c, d) in zip(frame, back))
        assert worst <= 8, worst


def test_twiddles():
    for e, value in model.W16.items():
        assert model.W256[16 * e] == value
    assert model.W256[64] == (0, -2048)
    exponents = {(i & 15) * int(f'{i >> 4:04b}'[::-1], 2) for i in range(256)}
    assert max(exponents) == 225 and 128 not in exponents and 192 not in exponents


# CORDIC
def test_cordic_vec():
    rng = random.Random(13)

    # Below 2^14 the truncated shifts cost more than the angle table.
    for _ in range(5000):
        magnitude = 2 ** rng.uniform(14, 23)
        angle = rng.uniform(-math.pi, math.pi)
        x = model.sat(round(magnitude * math.cos(angle)), 24)
        y = model.sat(round(magnitude * math.sin(angle)), 24)
        exact = math.atan2(y, x) * 65536 / (2 * math.pi)
        error = (model.cordic_vec(x, y) - exact + 32768) % 65536 - 32768
        assert abs(error) < 4, (x, y, error)


def test_cordic_rot():
    gain = model.CORDIC_START / 4 * math.prod(math.sqrt(1 + 4.0 ** -i) for i in range(16))
    for angle in range(-32768, 32768, 5):
        c, s = model.cordic_rot(angle)
        radians = 2 * math.pi * angle / 65536
        assert abs(c - gain * math.cos(radians)) < 3 and abs(s - gain * math.sin(radians)) < 3, angle


# SLICER
def test_slicer():
    for order, levels in enumerate((2, 4, 8, 16)):
        for step in range(8):
            centres = [(2 * index - levels + 1) << step for index in range(levels)]

            # nearest level, a value on a boundary going to the upper one
            for value in range(-2048, 2048):
                nearest = min(range(levels), key=lambda i: (abs(value - centres[i]), -i))
                assert model.slicer(value, order, step) == nearest, (order, step, value)


# PACKING
def test_packing():
    rng = random.Random(14)
    weights = random_frame(rng)
    assert model.unpack_weights(model.pack_weights(weights)) == weights
    coefs = [rng.randint(-2048, 2047) for _ in range(40)]
    assert model.unpack_wiener(model.pack_wiener(coefs)) == coefs


# BLOCK
def test_phase_offset():
    rng = random.Random(15)
    for channel, phi_ref in ((gen_cases.FLAT, 0), (gen_cases.ROTATED, 1024)):
        link = gen_cases.Link(gen_cases.QAM16, channel, 35, 0, carrier=30)
        words = gen_cases.packet(link)
        config = model.parse_config(words[1:])
        assert config.phi_ref == phi_ref
        for _ in range(3):
            beats, sent = gen_cases.transmit(rng, link)
            assert model.process_block(beats, config)['decisions2'] == sent


# PORTS
def test_ports():
    config = gen_cases.packet(gen_cases.WORKLOAD)
    beats, _ = gen_cases.transmit(random.Random(16), gen_cases.WORKLOAD)
    run = gen_cases.Run('ports', 3000)
    run.reset(0, 8)
    run.block(10, beats[:1])
    run.block(11, beats)
    run.packet(300, config)
    run.block(600, beats)
    run.block(900, beats[:1])
    expect, _ = model.run(run.stimulus())

    # Edge 10 is still in reset, 11 has no valid set, 900 is off the grid of 600.
    assert [e for e, w in enumerate(expect) if w & model.DROP] == [17, 906]
    valid = [e for e, w in enumerate(expect) if w & model.TVALID]
    assert valid == list(range(600 + 1936, 600 + 2160))
    assert expect[600 + 1936] & model.TUSER and expect[600 + 2159] & model.TLAST



# WEIGHT PARITY
def ones(value):
    return bin(value).count('1')


def test_parity_format():
    rng = random.Random(17)
    for word in [0, 1, 0x8000, 0x10000, 0xFFFFFFFF, 0x0001FFFF] + [rng.getrandbits(32) for _ in range(2000)]:
        stored = model.with_parity(word)
        assert stored & 0xFFFFFFFF == word and stored >> 34 == 0
        assert ones(stored & 0xFFFF) + (stored >> 32 & 1) & 1 == 0
        assert ones(stored >> 16 & 0xFFFF) + (stored >> 33 & 1) & 1 == 0
        assert not model.bad_word(stored)

        # any single flipped bit is seen, in either half
        for bit in range(34):
            assert model.bad_word(stored ^ 1 << bit), (hex(word), bit)
    assert model.with_parity(0x00000001) == 0x100000001
    assert model.with_parity(0x00010000) == 0x200010000
    assert model.with_parity(0x00030003) == 0x00030003


def test_test_packets():
    words = gen_cases.packet(gen_cases.WORKLOAD)[1:]
    normal = [model.with_parity(w) for w in words[:model.WEIGHT_WORDS]]
    cases = [(0xA5, 0, None), (0xA5, 7, None), (0xA6, 0, 32), (0xA7, 0, 33), (0xA6, 191, 32),
             (0xA7, 134, 33), (0xA6, 192, None), (0xA7, 255, None)]
    for tag, number, bit in cases:
        table = model.stored_table(model.header_word(tag=tag, number=number), words)
        changed = {w: table[w] ^ normal[w] for w in range(model.WEIGHT_WORDS) if table[w] != normal[w]}
        assert changed == ({number: 1 << bit} if bit else {}), (hex(tag), number)
        assert [w for w, stored in enumerate(table) if model.bad_word(stored)] == list(changed)


def test_read_positions():
    # three words for every four bins, read with the first bin of their group
    positions = [model.read_position(w) for w in range(model.WEIGHT_WORDS)]
    assert positions == sorted(set(positions)) and positions[-1] == 254
    assert set(positions) == {p for p in range(model.FFT_LEN) if p % 4 != 3}


def parity_stimulus(header, starts, packets=()):
    run = gen_cases.Run('parity', 4400)
    run.reset(0, 8)
    run.packet(16, [header] + gen_cases.packet(gen_cases.WORKLOAD)[1:])
    beats, _ = gen_cases.transmit(random.Random(18), gen_cases.WORKLOAD)
    for t0 in starts:
        run.block(t0, beats)
    for edge, words in packets:
        run.packet(edge, words)
    return run.stimulus()


def test_parity_ports():
    starts = [256 + 512 * k for k in range(5)]

    # Word 5 is read at position 6 of pass 1, so set B is invalid from t0 + 596 of the first block.
    for tag in (0xA6, 0xA7):
        stimulus = parity_stimulus(model.header_word(tag=tag, number=5), starts)
        expect, blocks = model.run(stimulus, parity=True)
        assert [e for e, w in enumerate(expect) if w & model.PARITY] == [256 + 1936, 768 + 1936]
        assert [e for e, w in enumerate(expect) if w & model.DROP] == [t0 + 6 for t0 in starts[2:]]
        assert all(w & model.TUSER for w in expect if w & model.PARITY)

        # The strip refuses the header and drops every start.
        expect, _ = model.run(stimulus)
        assert [e for e, w in enumerate(expect) if w & model.REJECT] == [16 + 6]
        assert [e for e, w in enumerate(expect) if w & model.DROP] == [t0 + 6 for t0 in starts]

    # the set's valid flag around the detection edge
    stimulus = parity_stimulus(model.header_word(tag=0xA6, number=5), starts[:1])
    dut = model.Slice(parity=True)
    for edge, (rst_n, tvalid, tuser, tdata) in enumerate(stimulus[:256 + 600]):
        dut.reset(edge) if edge < 3 or not stimulus[edge - 3][0] else dut.step(edge, tvalid, tuser, tdata)
        assert dut.valid[1] == (224 <= edge < 256 + 596), edge

    # A number above 191 and a normal header with bits 23:16 set store no bad word.
    for header in (model.header_word(tag=0xA6, number=192), model.header_word(number=5)):
        expect, _ = model.run(parity_stimulus(header, starts), parity=True)
        assert not any(w & (model.PARITY | model.DROP | model.REJECT) for w in expect)
        assert len([w for w in expect if w & model.TUSER]) == 5


def test_locked_cases_with_parity():
    cases = Path(__file__).resolve().parent.parent / 'tests' / 'cases'
    for folder in sorted(cases.iterdir()):
        if not folder.is_dir() or folder.name.startswith(('parity', 'uw2')):
            continue
        stimulus = model.read_stimulus(folder / 'stim.hex')
        expect, _ = model.run(stimulus, parity=True)
        assert [f'{e:010x}' for e in expect] == (folder / 'expect.hex').read_text().split(), folder.name


# SECOND UNIQUE WORD
def symbols(word_i, word_q):
    return [complex(i, q) for i, q in model.unique_word(word_i, word_q)]


# squared magnitude at each cyclic lag, the second word conjugated
def cyclic(first, second):
    sums = [sum(first[(t + lag) % model.UW_LEN] * second[t].conjugate() for t in range(model.UW_LEN))
            for lag in range(model.UW_LEN)]
    return [round(z.real ** 2 + z.imag ** 2) for z in sums]


def test_uw_b_figures():
    a = symbols(model.UW_I, model.UW_Q)
    b = symbols(model.UW_B_I, model.UW_B_Q)
    assert model.UW_B == model.unique_word(model.UW_B_I, model.UW_B_Q)
    cross = cyclic(b, a)
    assert cross[0] == 0 and cross[1:4] == [0, 0, 0] and cross[-3:] == [0, 0, 0]
    assert max(cross) == 160
    assert cyclic(b, b)[0] == cyclic(a, a)[0] == 64 ** 2
    assert max(cyclic(b, b)[1:]) == 400 and max(cyclic(a, a)[1:]) == 464

    # symbols 0 and 1 a quarter turn from UW A's
    assert b[0] == 1j * a[0] and b[1] in (1j * a[1], -1j * a[1])


def test_uw_b_search():
    assert uw_search.search() == (model.UW_B_I, model.UW_B_Q)


def block_with(unique, degrees):
    turn = cmath.exp(1j * math.radians(degrees))
    rng = random.Random(19)
    data = [complex(rng.choice((-1, 1)), rng.choice((-1, 1))) for _ in range(model.DATA_LEN)]
    stream = [complex(*u) for u in unique] + data + [complex(*u) for u in unique]
    beats = [gen_cases.word(round(512 * (s * turn).real), round(512 * (s * turn).imag)) for s in stream]
    return beats, [(int(s.real > 0), int(s.imag > 0)) for s in data]


def test_uw_b_blocks():
    link = gen_cases.Link(gen_cases.QPSK, gen_cases.FLAT, 40, 0)
    for unique, tag in ((model.UW, model.PACKET_TAG), (model.UW_B, model.UW_B_TAG)):
        words = gen_cases.packet(link, tag=tag, phi_ref=0)
        config = model.parse_config(words[1:], words[0])
        assert config.uw_b == (tag == model.UW_B_TAG)
        for degrees in (0, 40, -135):
            beats, sent = block_with(unique, degrees)
            result = model.process_block(beats, config)

            # 64 symbols of 2 x 512 each, turned by the carrier
            assert abs(complex(*result['uw_sum']) - 65536 * cmath.exp(1j * math.radians(degrees))) < 100
            assert abs((result['phi_uw'] - degrees / 360 * 65536 + 32768) % 65536 - 32768) < 8
            assert result['decisions2'] == sent

            # Segment 7's reference is the set's own word, and the other word would see almost nothing.
            other = model.UW if unique == model.UW_B else model.UW_B
            wrong = model.process_block(beats, config, trailing_word=other)
            assert abs(complex(*result['sums'][7])) > 30000 and abs(result['thetas'][7]) < 8
            assert abs(complex(*wrong['sums'][7])) < 2000

    # A noiseless UW B block seen through UW A correlates to exactly zero.
    beats, _ = block_with(model.UW_B, 0)
    words = gen_cases.packet(link, phi_ref=0)
    assert model.process_block(beats, model.parse_config(words[1:], words[0]))['uw_sum'] == (0, 0)


# Packets three slots apart, each followed at once by a block, so that no set is held when written.
def select_stimulus(tags, cut=None):
    run = gen_cases.Run('select', 9000)
    run.reset(0, 8)
    link = gen_cases.Link(gen_cases.QPSK, gen_cases.FLAT, 40, 0)
    beats, _ = block_with(model.UW, 0)
    edge = 16
    for tag in tags:
        run.packet(edge, gen_cases.packet(link, tag=tag))
        run.block(edge + model.PACKET_BEATS, beats)
        edge += 3 * 512
    if cut is not None:
        run.packet(edge + 109, gen_cases.packet(link, tag=cut)[:100])
        run.block(edge + model.PACKET_BEATS, beats)
    return run.stimulus()


def test_select_follows_set():
    # The packets write sets B, A, B and A with UW A, B, B and A, so each set takes both words.
    tags = (model.PACKET_TAG, model.UW_B_TAG, model.UW_B_TAG, model.PACKET_TAG)
    _, blocks = model.run(select_stimulus(tags, cut=model.UW_B_TAG), uw2=True)
    assert [(b.config_set, b.config.uw_b) for b in blocks] == [(1, False), (0, True), (1, True), (0, False),
                                                               (0, False)]

    # A cut 0xA5 packet leaves a set that uses UW B as it was.
    _, blocks = model.run(select_stimulus(tags[:2], cut=model.PACKET_TAG), uw2=True)
    assert [b.config.uw_b for b in blocks] == [False, True, True]

    # Release 1.2 refuses the tag, so the first set serves until the last packet.
    expect, blocks = model.run(select_stimulus(tags))
    assert [e - 6 for e, w in enumerate(expect) if w & model.REJECT] == [16 + 1536, 16 + 3072]
    assert [(b.config_set, b.config.uw_b) for b in blocks] == [(1, False)] * 3 + [(0, False)]


def test_locked_cases_with_uw2():
    cases = Path(__file__).resolve().parent.parent / 'tests' / 'cases'
    for folder in sorted(cases.iterdir()):
        if not folder.is_dir() or folder.name.startswith('parity'):
            continue
        stimulus = model.read_stimulus(folder / 'stim.hex')
        expect = [f'{e:010x}' for e in model.run(stimulus, uw2=True)[0]]
        assert expect == (folder / 'expect.hex').read_text().split(), folder.name

        # Runs with 0xA8 packets are the new level's alone.
        tags = {word >> 24 for _, valid, user, word in stimulus if valid and user == 2}
        same = [f'{e:010x}' for e in model.run(stimulus)[0]] == expect
        assert same == (model.UW_B_TAG not in tags), folder.name


if __name__ == '__main__':
    for name, test in list(globals().items()):
        if name.startswith('test_'):
            test()
            print(f'{name} passed')
