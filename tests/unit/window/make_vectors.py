#!/usr/bin/env python3
"""MATL window vector generator"""

import argparse
import collections
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import engine  # noqa: E402
import lehmer  # noqa: E402

KIND_CASE = 0x20
MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1
SLOT_LIMBS = 32
COFACTOR_LIMIT = 1 << 31


class Window:
    # The slots and matrix that Engine.window_round reads, and nothing else.
    def __init__(self, a, b, matrix, bound):
        self.slots = [engine.Slot() for _ in range(32)]
        self.slots[0] = engine.Slot.of(a)
        self.slots[16] = engine.Slot.of(b)
        self.slots[engine.SLOT_L] = engine.Slot.of(bound)
        self.matrix = list(matrix)
        self.window_bias = engine.WINDOW_BIAS
        self.window_margin = 1
        self.lehmer_rounds = collections.Counter()
        self.window_results = collections.Counter()

    def known(self, index, what):
        return self.slots[index]

    def run(self, mode):
        word = {"imm": mode, "d": 0, "c": 16, "a": 0, "b": 16}
        return engine.Engine.window_round(self, word)


def shortest_length(value):
    for limbs in range(1, SLOT_LIMBS + 1):
        if engine.to_signed(value, limbs) == value:
            return limbs
    raise ValueError("value does not fit a slot")


def meta(value):
    magnitude = ~value if value < 0 else value
    return ((shortest_length(value) << 14) | (int(value < 0) << 13) | (int(value == 0) << 12)
            | magnitude.bit_length())


def limbs(value):
    return [(value >> (64 * index)) & MASK64 for index in range(SLOT_LIMBS)]


def rebuild(last, quotients):
    # Remainders (A, B) whose Euclidean steps with these quotients end on (R0, R1).
    x, y = last
    for quotient in reversed(quotients):
        x, y = quotient * x + y, x
    u0, v0, u1, v1 = 1, 0, 0, 1
    for quotient in quotients:
        u0, v0, u1, v1 = u1, v1, u0 - quotient * u1, v0 - quotient * v1
    return x, y, (u0, v0, u1, v1)


def fits(matrix):
    return all(abs(entry) < COFACTOR_LIMIT for entry in matrix)


def random_quotients(rng, count, width):
    return [max(1, rng.getrandbits(rng.randint(1, width))) for _ in range(count)]


def round_case(rng, limbs_a):
    # A and B with the matrix that a plain round on them returns
    a = rng.getrandbits(64 * limbs_a) | (1 << (64 * limbs_a - rng.randint(1, 63)))
    b = rng.randrange(a) if rng.random() < 0.9 else a - rng.getrandbits(8)
    mode = rng.choice((0, 0, 1))
    bound = a >> rng.randint(a.bit_length() // 2, a.bit_length()) if mode else rng.getrandbits(256)
    result = lehmer.lehmer_round(mode, *lehmer.round_inputs(a, b, bound))
    return a, b, (result["u0"], result["v0"], result["u1"], result["v1"]), bound, mode


def edge_case(rng):
    # B has no bits below the frame, so the window of A - v·B is exactly floor(R / 2^s), and R is
    # put where the bias of 2^31 crosses a limb, bit 160 or zero. R is row 0, or row 1 under B.
    while True:
        limbs_b = rng.randint(4, 15)
        b = rng.getrandbits(64 * limbs_b) | (1 << (64 * limbs_b - rng.randint(1, 8)))
        v = rng.randint(1, COFACTOR_LIMIT - 1)
        top = ((v * b).bit_length() - 1) // 64
        shift = 64 * (top - 3)
        b = b >> shift << shift
        position = rng.choice((0, 64, 128, 160, 192))
        offset = rng.choice((0, 1, (1 << 31) - 1, 1 << 31, (1 << 31) + 1, rng.getrandbits(32)))
        window = (1 << position if position else 0) + offset
        r = (window << shift) | rng.getrandbits(shift)
        a = r + v * b
        if r < b and (a.bit_length() - 1) // 64 == top:
            break
    if rng.random() < 0.5:
        matrix = (1, -v) + rng.choice(((0, 1), (1, -v)))
    else:
        matrix = (0, 1, 1, -v)
    mode = rng.choice((0, 1))
    bound = rng.getrandbits(rng.randint(1, 300))
    return a, b, matrix, bound, mode


def window_bits(a, b, matrix):
    # bit length of W0' and the frame shift, as the model forms them
    top = (max(a.bit_length(), b.bit_length()) - 1) // 64
    shift = 64 * (top - 3) if top > 3 else 0
    bias = engine.WINDOW_BIAS if top > 3 else 0
    window0 = max(0, matrix[0] * (a >> shift) + matrix[1] * (b >> shift) - bias)
    return window0.bit_length(), shift


def built_case(rng, kind):
    # A and B rebuilt backwards from chosen new remainders
    while True:
        limbs_a = rng.randint(1, 17)
        width = 64 * limbs_a - rng.randint(0, 63)
        steps = rng.randint(1, 30)
        quotients = random_quotients(rng, steps, rng.choice((2, 8, 20)))
        growth = sum(q.bit_length() for q in quotients)
        size = max(1, width - growth)
        r0 = rng.getrandbits(size) | (1 << (size - 1))
        if kind == "clamp":
            r1 = r0 - rng.getrandbits(rng.randint(0, 40)) - 1
        elif kind == "tiny":
            r1 = rng.getrandbits(rng.randint(0, 64 * max(0, limbs_a - 3) + 31))
        else:
            r1 = rng.randrange(r0)
        r1 = max(0, min(r1, r0 - 1))
        a, b, matrix = rebuild((r0, r1), quotients)
        if fits(matrix) and a.bit_length() <= 64 * 17 - 2:
            break
    mode = rng.choice((0, 1))
    bound = rng.getrandbits(rng.randint(1, max(1, a.bit_length())))
    if kind == "bound":
        # bits(L) within one of bits(W0') + s, where the rule decides
        mode = 1
        bits, shift = window_bits(a, b, matrix)
        length = max(1, bits + shift + rng.randint(-1, 1))
        bound = rng.getrandbits(length) | (1 << (length - 1))
    return a, b, matrix, bound, mode


def short_case(rng):
    # Row 0 = A - v·B short enough to refuse, or just long enough to pass. Euclidean
    # matrices never leave W0 that short, so row 0 is built directly, and row 1 is
    # B (clamped), B - R0 (clamped) or 2·R0 - B (negative).
    limbs_b = rng.randint(1, 16)
    b = rng.getrandbits(64 * limbs_b) | (1 << (64 * limbs_b - rng.randint(1, 40)))
    v = rng.randint(1, COFACTOR_LIMIT // 2 - 1)
    top = ((v * b).bit_length() - 1) // 64
    shift = 64 * (top - 3) if top > 3 else 0
    length = shift + rng.choice((0, 1, 100, 158, 159, 160, 161, 162, 200))
    r0 = (rng.getrandbits(length) | (1 << (length - 1))) if length else 0
    a = r0 + v * b
    row1 = rng.choice(((0, 1), (-1, v + 1), (2, -(2 * v + 1))))
    mode = rng.choice((0, 1))
    bound = rng.getrandbits(rng.randint(1, 300))
    return a, b, (1, -v) + row1, bound, mode


def classify(a, b, matrix, bound, mode):
    # Which rule decided the round, for the case count only
    top = (max(a.bit_length(), b.bit_length()) - 1) // 64
    shift = 64 * (top - 3) if top > 3 else 0
    bias = engine.WINDOW_BIAS if top > 3 else 0
    u0, v0, u1, v1 = matrix
    window0 = max(0, u0 * (a >> shift) + v0 * (b >> shift) - bias)
    window1 = u1 * (a >> shift) + v1 * (b >> shift) - bias
    if window0 == 0:
        return "W0' zero"
    if top > 3 and window0.bit_length() < engine.WINDOW_MIN_BITS:
        return "below bit 160"
    if mode == 1 and window0.bit_length() + shift < bound.bit_length():
        return "below the bound"
    if window1 > window0:
        return "W1' clamped"
    if window1 < 0:
        return "W1' zero"
    return "window"


def record(a, b, matrix, bound, mode):
    window = Window(a, b, matrix, bound)
    result = window.run(mode)
    u0, v0, u1, v1 = matrix
    new0, new1 = u0 * a + v0 * b, u1 * a + v1 * b
    header = (KIND_CASE << 56) | (mode << 8)
    words = [header,
             ((u0 & MASK32) << 32) | (v0 & MASK32),
             ((u1 & MASK32) << 32) | (v1 & MASK32),
             ((result["cycles"] << 16) | (int(result["zero"]) << 10) | (int(result["certain"]) << 9)
              | (int(result["noq"]) << 8) | result["qcount"]),
             ((result["u0"] & MASK32) << 32) | (result["v0"] & MASK32),
             ((result["u1"] & MASK32) << 32) | (result["v1"] & MASK32),
             meta(a) | (meta(b) << 20) | (meta(bound) << 40),
             meta(new0) | (meta(new1) << 20)]
    for value in (a, b, bound, new0, new1):
        words.extend(limbs(value))
    return words, result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", required=True)
    parser.add_argument("--cases", type=int, default=400)
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    kinds = collections.Counter()
    lines = ["// Generated by tests/unit/window/make_vectors.py from model/engine.py, do not edit"]

    for index in range(args.cases):
        choice = index % 8
        if choice < 3:
            limbs_a = rng.choice((1, 2, 3, 4, 5, 9, 17))
            case = round_case(rng, limbs_a)
            kind = "round"
        elif choice == 3:
            case = short_case(rng) if index % 16 == 3 else edge_case(rng)
            kind = "short" if index % 16 == 3 else "edge"
        else:
            kind = ("plain", "clamp", "tiny", "bound")[choice - 4]
            case = built_case(rng, kind)
        words, result = record(*case)
        a, b = case[0], case[1]
        top = (max(a.bit_length(), b.bit_length()) - 1) // 64
        exact = "exact" if top <= 3 else "approximate"
        outcome = "refused or empty" if result["noq"] else f"{result['qcount']} quotients"
        kinds[(kind, exact, classify(*case), "noq" if result["noq"] else "ok")] += 1
        lines.append(f"// case {index}: {kind}, {exact}, mode {case[4]}, {outcome}")
        lines.extend(f"{word:016x}" for word in words)
    lines.append(f"{0:016x}")

    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")
    for key, count in sorted(kinds.items()):
        print(f"  {', '.join(key):52s} {count}")
    print(f"wrote {args.cases} cases to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
