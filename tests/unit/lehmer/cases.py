"""Lehmer unit test cases"""

import math
import random

MASK64 = (1 << 64) - 1

# 363-bit operands found by a seeded search
DR2_A = int("435dc65442e86ac616bdb322c2473284ec5485ebaa04459a745c481255964d88"
            "0004dc127056297e7872cab38a7", 16)
DR2_B = int("4136edb206e73c06fc1ab68d17adf582433277a30e4c6c5abd3938a30f31420f"
            "7a9139997736a7d93e81edbfe93", 16)


def fibonacci(n):
    a, b = 0, 1
    for _ in range(n):
        a, b = b, a + b
    return a


def from_quotients(quotients, last):
    # Build A > B whose Euclidean quotients are the given list, ending on remainder last.
    x, y = last, 0
    for q in reversed(quotients):
        x, y = q * x + y, x
    return x, y


def nudupl_bound(rng, bits=1024):
    # L = floor(|D/4|^(1/4)) for a random discriminant of the given size
    d = rng.getrandbits(bits) | (1 << (bits - 1)) | 3
    return math.isqrt(math.isqrt(d // 4))


def with_noise(value, shift, rng):
    return (value << shift) | rng.getrandbits(shift) if shift else value


def directed_cases(rng):
    cases = []

    # Jebelean's test rejects quotient 15 (window q = 2, true q = 1), design review finding DR2
    cases.append(("dr2_rejected_quotient", 0, DR2_A, DR2_B, 0))

    # cofactor overflow in the middle of a quotient and at its last trial
    a, b = from_quotients([1, 2, 1, 3, 1, 1, 2, 1 << 25, 5], 7)
    cases.append(("overflow_mid_quotient", 0, a, b, 0))
    cases.append(("overflow_fibonacci", 0, fibonacci(92), fibonacci(91), 0))
    a, b = from_quotients([1] * 40 + [3, 1 << 20, 2], 1)
    cases.append(("overflow_inexact", 0, with_noise(a, 700, rng), with_noise(b, 700, rng), 0))

    # alignment shifts of 0 and 63, design review finding DR7
    for mode in (0, 2):
        cases.append(("dr7_exact_mode%d" % mode, mode, (1 << 63) + 3, (1 << 63) + 2, 0))
    cases.append(("dr7_inexact", 0, ((1 << 63) + 3) << 512, ((1 << 63) + 2) << 512, 0))
    cases.append(("dr7_two_limbs", 0, ((1 << 63) + 3) << 64, ((1 << 63) + 2) << 64, 0))

    # zero divisor and equal operands
    cases.append(("b_zero_exact", 0, 12345, 0, 0))
    cases.append(("b_zero_inexact", 0, rng.getrandbits(900) | (1 << 899), 0, 0))
    cases.append(("b_below_window", 0, 1 << 700, rng.getrandbits(600), 0))
    value = rng.getrandbits(64) | (1 << 63)
    cases.append(("a_equals_b_exact", 0, value, value, 0))
    value = rng.getrandbits(1000) | (1 << 999)
    cases.append(("a_equals_b_inexact", 0, value, value, 0))
    cases.append(("one_one", 0, 1, 1, 0))
    cases.append(("one_zero", 2, 1, 0, 0))

    # exact windows of one and two limbs
    for n in range(4):
        bits = rng.randint(2, 64)
        a = rng.getrandbits(bits) | (1 << (bits - 1))
        cases.append(("exact_one_limb_%d" % n, n % 3, a, rng.randrange(a + 1), 0))
        a = (rng.getrandbits(60) | (1 << 59)) << 60
        cases.append(("exact_two_limbs_%d" % n, n % 2, a, rng.getrandbits(50) << 60, 0))

    # single quotients around the cofactor limit
    for name, q in (("q_2p31_minus_1", (1 << 31) - 1), ("q_2p31", 1 << 31),
                    ("q_2p32_plus_5", (1 << 32) + 5), ("q_2p62", 1 << 62)):
        for mode in (2, 0):
            cases.append(("%s_exact_mode%d" % (name, mode), mode, q * 3 + 1, 3, 0))
        b = rng.getrandbits(600) | (1 << 599)
        cases.append(("%s_inexact" % name, 2, q * b + rng.randrange(b), b, 0))

    # bound reached inside the round
    bound = nudupl_bound(rng)
    for shift in (1, 20, 40, 62, 90):
        a = (bound << shift) + rng.getrandbits(shift + 200)
        cases.append(("bound_shift_%d" % shift, 1, a, rng.randrange(a // 2, a), bound))
    a, b = from_quotients([2, 1, 1, 4, 1, 3, 1, 1, 2, 5, 1, 1], 1000)
    x, y = a, b
    for _ in range(6):
        x, y = y, x - (x // y) * y
    cases.append(("bound_exact_at_6", 1, a, b, x - 1))
    cases.append(("bound_exact_equal", 1, a, b, x))
    cases.append(("bound_above_a", 1, a, b, a))
    cases.append(("bound_zero", 1, a, b, 0))
    return cases


def random_case(rng):
    kind = rng.random()
    mode = rng.choice((0, 0, 0, 1, 2))
    bound = 0
    if mode == 1:
        bound = nudupl_bound(rng)
        a = (bound << rng.randint(0, 130)) + rng.getrandbits(rng.randint(1, 300))
        b = rng.randrange(a + 1)
        return mode, a, b, bound
    if kind < 0.45:
        bits = rng.randint(1, 17 * 64)
        a = rng.getrandbits(bits) | (1 << (bits - 1))
        b = rng.randrange(a // 2, a + 1) if rng.random() < 0.7 else rng.randrange(a + 1)
    elif kind < 0.6:
        bits = rng.randint(65, 17 * 64)
        a = rng.getrandbits(bits) | (1 << (bits - 1))
        b = rng.getrandbits(rng.randint(0, bits))
        a, b = max(a, b), min(a, b)
    elif kind < 0.8:
        bits = rng.randint(1, 128)
        a = rng.getrandbits(bits) | (1 << (bits - 1))
        b = rng.randrange(a + 1)
        if bits > 64 and rng.random() < 0.7:
            cut = bits - 64
            a = (a >> cut) << cut
            b = (b >> cut) << cut
    else:
        quotients = [rng.choice((1, 1, 1, 2, 3, rng.getrandbits(rng.randint(1, 40)) + 1))
                     for _ in range(rng.randint(1, 40))]
        a, b = from_quotients(quotients, rng.getrandbits(rng.randint(1, 300)) + 1)
        if a.bit_length() > 17 * 64:
            a, b = a >> (a.bit_length() - 17 * 64), b >> (a.bit_length() - 17 * 64)
            a, b = max(a, b, 1), min(a, b)
    return mode, a, b, bound


def gcd_rounds(a, b, mode=0, bound=0):
    # Drive a whole (partial) GCD with the unit, one full division step after a round without a quotient.
    import lehmer
    rounds = []
    while b != 0 and (mode == 0 or a > bound):
        inputs = lehmer.round_inputs(a, b, bound)
        result = lehmer.lehmer_round(mode, *inputs)
        rounds.append((mode, a, b, bound))
        if result["noq"]:
            q = a // b
            a, b = b, a - q * b
        else:
            a, b = (result["u0"] * a + result["v0"] * b, result["u1"] * a + result["v1"] * b)
    return rounds, a, b


def window_inputs(mode, a, b, matrix, bound):
    # Port values of a round on M times the top four limbs of A and B, as the stream control forms them.
    # Returns None when the stream control refuses the round.
    import lehmer
    from engine import WINDOW_BIAS, WINDOW_LIMBS, WINDOW_MIN_BITS
    u0, v0, u1, v1 = matrix
    top = (max(a.bit_length(), b.bit_length()) - 1) // 64
    approximate = top >= WINDOW_LIMBS
    shift = 64 * (top - WINDOW_LIMBS + 1) if approximate else 0
    bias = WINDOW_BIAS if approximate else 0

    # bias and clamp the windows
    a_top, b_top = a >> shift, b >> shift
    window0 = max(0, u0 * a_top + v0 * b_top - bias)
    window1 = max(0, min(u1 * a_top + v1 * b_top - bias, window0))
    if (window0 == 0
            or (approximate and window0.bit_length() < WINDOW_MIN_BITS)
            or (mode == 1 and window0.bit_length() + shift < bound.bit_length())):
        return None

    # take limbs t and t - 1 of each window
    index = (window0.bit_length() - 1) // 64
    inputs = []
    for value in (window0, window1, bound >> shift):
        high, low = lehmer.limbs_of(value, index)
        inputs.extend((high, low))
    return tuple(inputs) + (approximate or index >= 2, approximate)


def euclid_matrix(a, b, rng):
    # Cofactors of a random number of Euclidean steps on A >= B, all below 2^31.
    matrix = (1, 0, 0, 1)
    for _ in range(rng.randint(0, 60)):
        if b == 0:
            break
        q = a // b
        u0, v0, u1, v1 = matrix
        step = (u1, v1, u0 - q * u1, v0 - q * v1)
        if max(abs(x) for x in step) >= 1 << 31:
            break
        matrix = step
        a, b = b, a - q * b
    return matrix


def window_case(rng):
    # Random full remainders A >= B >= 0 of 3 to 17 limbs, a bound and a matrix M for the previous round.
    import lehmer
    mode = rng.choice((0, 0, 1, 1, 2))
    bound = 0
    if mode == 1:
        bound = nudupl_bound(rng)
        a = (bound << rng.randint(0, 800)) + rng.getrandbits(rng.randint(1, 900))
    else:
        bits = rng.randint(150, 17 * 64)
        a = rng.getrandbits(bits) | (1 << (bits - 1))
    a = min(a, (1 << (17 * 64)) - 1)
    b = rng.randrange(a // 2, a + 1) if rng.random() < 0.6 else rng.randrange(a + 1)

    # M from a whole round, from a few plain steps, or the identity
    kind = rng.random()
    if kind < 0.6:
        result = lehmer.lehmer_round(0, *lehmer.round_inputs(a, b))
        matrix = (result["u0"], result["v0"], result["u1"], result["v1"])
    elif kind < 0.9:
        matrix = euclid_matrix(a, b, rng)
    else:
        matrix = (1, 0, 0, 1)
    return mode, a, b, matrix, bound



def boundary_window_case(rng, test):
    # Full remainders whose windows meet one acceptance test (j1, j2 or bound) with equality at
    # quotient count c, so that only the approximate test refuses it. The bits below the windows
    # are chosen to push the tested quantity of the full numbers down.
    from engine import WINDOW_BIAS
    frame = 192
    while True:
        count = rng.randint(1, 10)
        quotients = [rng.choice((1, 1, 2, 3, rng.randint(1, 60))) for _ in range(count)]
        rows = [(1, 0), (0, 1)]
        for q in quotients:
            rows.append((rows[-2][0] - q * rows[-1][0], rows[-2][1] - q * rows[-1][1]))
        row0, row1 = rows[count], rows[count + 1]
        column = 1 if count & 1 else 0
        neg1, pos0, pos1 = abs(row1[column]), abs(row0[1 - column]), abs(row1[1 - column])

        # pick the free remainder so that the first window lands in [2^63, 2^64)
        other = neg1 + 1 + rng.getrandbits(rng.randint(1, 40))
        if test == "j1":
            def pair(x):
                return x, neg1
            low = neg1 + 1
        elif test == "j2":
            def pair(x):
                return x + pos0 + pos1, x
            low = neg1 + 1
        else:
            def pair(x):
                return x, other
            low = other + pos0 + pos1 + 1

        def windows(x):
            r0, r1 = pair(x)
            for q in reversed(quotients):
                r0, r1 = q * r0 + r1, r0
            return r0, r1

        base = windows(0)[0]
        slope = windows(1)[0] - base
        first = max(low, -(-((1 << 63) - base) // slope))
        last = ((1 << 64) - 1 - base) // slope
        if first > last:
            continue
        a_hat, b_hat = windows(rng.randint(first, last))
        bound_hat = 0
        mode = 0
        if test == "bound":
            mode = 1
            bound_hat = (a_hat - base) // slope - pos0 - 1

        # full values: lower the side that the tested quantity takes with a positive sign
        if test == "j1":
            weight = row1
        elif test == "j2":
            weight = (row0[0] - row1[0], row0[1] - row1[1])
        else:
            weight = row0
        words = []
        for hat, sign in ((a_hat, weight[0]), (b_hat, weight[1])):
            below = (1 << frame) - 1 if sign < 0 else 0
            window = (hat << frame) | below
            words.append(window + WINDOW_BIAS)
        limbs = rng.randint(4, 16)
        shift = 64 * (limbs - 3)
        a = (words[0] << shift) | (((1 << shift) - 1) if weight[0] < 0 else 0)
        b = (words[1] << shift) | (((1 << shift) - 1) if weight[1] < 0 else 0)
        bound = ((bound_hat + 1) << (frame + shift)) - 1 if mode == 1 else 0
        if a.bit_length() != 64 * (limbs + 1) or b > a:
            continue
        return mode, a, b, (1, 0, 0, 1), bound
