import argparse
import math
import random
import time

import fde_model as model

N = model.UW_LEN
MASK = (1 << N) - 1
NEAR = (1, 2, 3, N - 3, N - 2, N - 1)

# SEARCH SETTINGS
SEED = 1
RESTARTS = 12
STEPS = 1200
TENURE = (5, 12)                       # steps a flipped sign stays tabu, drawn per flip
PEAK_POWER = 6                         # cost of a lag grows as its squared magnitude to this power


# SIGN WORDS
def signs(bits):
    return [-1 if bits >> t & 1 else 1 for t in range(N)]


def word(values):
    return sum(1 << t for t, v in enumerate(values) if v < 0)


def rotate(bits, lag):
    return (bits >> lag | bits << (N - lag)) & MASK if lag else bits


# CORRELATIONS
# Lag k pairs symbol t + k of the first word with symbol t of the second, conjugated, so the
# sums are the ones a correlator for the second word gives on the first. Both are even integers.
def correlation(first_i, first_q, second_i, second_q, lag):
    shifted_i, shifted_q = rotate(first_i, lag), rotate(first_q, lag)
    re = 2 * N - 2 * ((shifted_i ^ second_i).bit_count() + (shifted_q ^ second_q).bit_count())
    im = 2 * ((shifted_i ^ second_q).bit_count() - (shifted_q ^ second_i).bit_count())
    return re, im


def power(pair):
    return pair[0] ** 2 + pair[1] ** 2


def cross_powers(b_i, b_q):
    return [power(correlation(b_i, b_q, model.UW_I, model.UW_Q, k)) for k in range(N)]


def sidelobe_power(word_i, word_q):
    return max(power(correlation(word_i, word_q, word_i, word_q, k)) for k in range(1, N))


# The cyclic figures rank the words. A leak that arrives k symbols late meets UW A only over the
# overlap, the rest of the window holding data, so the partial sums are given beside them.
def partial(b_i, b_q, lag):
    b, a = signs_of(b_i, b_q), signs_of(model.UW_I, model.UW_Q)
    return abs(sum(b[t + lag] * a[t].conjugate() for t in range(N) if 0 <= t + lag < N))


def signs_of(word_i, word_q):
    return [complex(1 - 2 * (word_i >> t & 1), 1 - 2 * (word_q >> t & 1)) for t in range(N)]


def figures(b_i, b_q):
    cross = cross_powers(b_i, b_q)
    return dict(lag0=math.sqrt(cross[0]), near=math.sqrt(max(cross[k] for k in NEAR)),
                all=math.sqrt(max(cross)), sidelobe=math.sqrt(sidelobe_power(b_i, b_q)),
                sidelobe_a=math.sqrt(sidelobe_power(model.UW_I, model.UW_Q)),
                partial_near=max(partial(b_i, b_q, k) for k in (1, 2, 3, -1, -2, -3)),
                partial_all=max(partial(b_i, b_q, k) for k in range(1 - N, N)))


# Order of merit: lag 0 first, then the near lags, then every lag. The input stage looks up the
# signs of symbols 0 and 1 apart from the others, and a wrong word shows there only where the two
# words differ by a quarter turn, since on a noise-free channel a half turn of one symbol only
# scales the correlation. So of equal words, one whose symbol 1 is a quarter turn from UW A's wins.
def merit(cross, b_i, b_q):
    turned_i, turned_q = canonical(b_i, b_q)
    hidden = not ((turned_i ^ model.UW_I) ^ (turned_q ^ model.UW_Q)) & 2
    return cross[0], max(cross[k] for k in NEAR), max(cross), hidden


# TABU SEARCH
def search(seed=SEED, restarts=RESTARTS, steps=STEPS):
    rng = random.Random(seed)
    a_i, a_q = signs(model.UW_I), signs(model.UW_Q)
    limit = sidelobe_power(model.UW_I, model.UW_Q)

    # UW A's signs seen from each lag, for every symbol of B
    column_i = [[a_i[(s - k) % N] for k in range(N)] for s in range(N)]
    column_q = [[a_q[(s - k) % N] for k in range(N)] for s in range(N)]

    # cost of a squared magnitude at lag 0, at a near lag and elsewhere
    top = 2 * (2 * N) ** 2 + 16
    far = [(p / 100) ** PEAK_POWER for p in range(top)]
    near = [p + far[p] for p in range(top)]
    costs = [[1e12 * p for p in range(top)]] + [near if k in NEAR else far for k in range(1, N)]

    best = None
    for _ in range(restarts):
        b_i = [rng.choice((-1, 1)) for _ in range(N)]
        b_q = [rng.choice((-1, 1)) for _ in range(N)]
        pairs = [correlation(word(b_i), word(b_q), model.UW_I, model.UW_Q, k) for k in range(N)]
        re, im = [p[0] for p in pairs], [p[1] for p in pairs]
        tabu = [0] * (2 * N)

        for step in range(steps):
            cross = [x * x + y * y for x, y in zip(re, im)]

            # A flipped sign changes the sum at each lag by one product of magnitude 2 sqrt 2, so the
            # new squared magnitude is the old one plus 8 plus a term linear in the old sum.
            moves = []
            for s in range(N):
                ci, cq = column_i[s], column_q[s]
                if tabu[s] <= step:
                    weight = 4 * b_i[s]
                    moves.append((sum(c[p + 8 - weight * (ai * x - aq * y)]
                                      for c, p, ai, aq, x, y in zip(costs, cross, ci, cq, re, im)), s))
                if tabu[N + s] <= step:
                    weight = 4 * b_q[s]
                    moves.append((sum(c[p + 8 - weight * (ai * y + aq * x)]
                                      for c, p, ai, aq, x, y in zip(costs, cross, ci, cq, re, im)), N + s))
            moves.sort()

            # best move that keeps the sidelobes within UW A's
            chosen = None
            for _, move in moves:
                s = move % N
                signs_now = b_i if move < N else b_q
                signs_now[s] = -signs_now[s]
                if sidelobe_power(word(b_i), word(b_q)) <= limit:
                    chosen = move
                    break
                signs_now[s] = -signs_now[s]
            if chosen is None:
                break
            tabu[chosen] = step + rng.randint(*TENURE)

            # update the sums
            s = chosen % N
            if chosen < N:
                change = 2 * b_i[s]
                re = [x + change * ai for x, ai in zip(re, column_i[s])]
                im = [y - change * aq for y, aq in zip(im, column_q[s])]
            else:
                change = 2 * b_q[s]
                re = [x + change * aq for x, aq in zip(re, column_q[s])]
                im = [y + change * ai for y, ai in zip(im, column_i[s])]

            found = merit([x * x + y * y for x, y in zip(re, im)], word(b_i), word(b_q))
            if best is None or found < best[0]:
                best = found, word(b_i), word(b_q)

    return canonical(best[1], best[2])


# A turn of B by a multiple of 90 degrees keeps every figure. Of the four, keep the one whose
# symbol 0 is UW A's turned by +90 degrees.
def canonical(b_i, b_q):
    for _ in range(4):
        if not ((b_i ^ ~model.UW_Q) | (b_q ^ model.UW_I)) & 1:
            return b_i, b_q
        b_i, b_q = ~b_q & MASK, b_i
    raise AssertionError('no turn of the word gives symbol 0')


if __name__ == '__main__':
    parser = argparse.ArgumentParser()
    parser.add_argument('--seed', type=int, default=SEED)
    parser.add_argument('--restarts', type=int, default=RESTARTS)
    parser.add_argument('--steps', type=int, default=STEPS)
    options = parser.parse_args()

    started = time.time()
    b_i, b_q = search(options.seed, options.restarts, options.steps)
    result = figures(b_i, b_q)
    print(f'UW_B_I = 0x{b_i:08X}')
    print(f'UW_B_Q = 0x{b_q:08X}')
    print(f'{"magnitude, peak 64":>58}  dB to peak')
    for label, key in (('cross-correlation with UW A, lag 0', 'lag0'),
                       ('largest over lags of 1 to 3 either way', 'near'),
                       ('largest over every cyclic shift', 'all'),
                       ('cyclic autocorrelation peak sidelobe, UW B', 'sidelobe'),
                       ('cyclic autocorrelation peak sidelobe, UW A', 'sidelobe_a'),
                       ('partial sums over the overlap, lags 1 to 3', 'partial_near'),
                       ('partial sums over the overlap, every lag', 'partial_all')):
        value = result[key]
        level = f'{20 * math.log10(value / (2 * N)):10.1f}' if value else f'{"-":>10}'
        print(f'{label:44} {value:13.2f}  {level}')
    print(f'search {time.time() - started:.1f} s')
