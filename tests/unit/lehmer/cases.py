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
