#!/usr/bin/env python3
"""Reciprocal model property test"""

import argparse
import importlib.util
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", "..", ".."))


def load_model(path):
    spec = importlib.util.spec_from_file_location("reciprocal", path)
    module = importlib.util.module_from_spec(spec)
    sys.modules["reciprocal"] = module
    spec.loader.exec_module(module)
    return module


class Slot:
    def __init__(self, value):
        self.value = value


class Engine:
    # Just enough of the engine model to call its RCP definition on one value.
    def __init__(self, value):
        self.slot = Slot(value)

    def known(self, slot, what):
        return self.slot


def check_word(model, dtop, kd):
    # Compare one division with exact integer arithmetic.
    result = model.reciprocal(dtop, kd)
    divisor = dtop + 1
    mu = result["mu"]
    errors = []
    if mu != (1 << 127) // divisor:
        errors.append("mu %#x, expected %#x" % (mu, (1 << 127) // divisor))
    if result["remainder"] != (1 << 127) - mu * divisor:
        errors.append("remainder %#x" % result["remainder"])
    if not (1 << 63) <= mu < (1 << 64):
        errors.append("mu %#x is not a 64-bit word with its top bit set" % mu)
    if result["kd"] != kd:
        errors.append("kd %d, expected %d" % (result["kd"], kd))
    if result["cycles"] != 64:
        errors.append("cycles %d" % result["cycles"])
    return errors


def check_value(model, engine_model, value):
    # The leading word of a full value, and the bounds that the division step relies on.
    dtop, kd = model.leading_word(value)
    errors = []
    if kd != value.bit_length():
        errors.append("kd %d" % kd)
    if not (1 << 63) <= dtop < (1 << 64):
        errors.append("dtop %#x has no top bit" % dtop)
    scale = kd - 64
    low, high = (dtop << scale, (dtop + 1) << scale) if scale >= 0 else (dtop, dtop + 1)
    scaled = value if scale >= 0 else value << -scale
    if not low <= scaled < high:
        errors.append("dtop %#x is not the leading word" % dtop)
    reference = engine_model.Engine.reciprocal_of(Engine(value), 0)
    mu = model.reciprocal(dtop, kd)["mu"]
    if (reference["mu"], reference["bits"]) != (mu, kd):
        errors.append("the engine model gives mu %#x and kd %d" % (reference["mu"], reference["bits"]))

    # mu never exceeds 2^(63 + kd) / value and is within 2^-62 of it
    if mu * value > 1 << (63 + kd):
        errors.append("mu above 2^(63 + kd) / value")
    if mu * value << 62 < ((1 << 62) - 1) << (63 + kd):
        errors.append("mu more than 2^-62 below 2^(63 + kd) / value")
    return errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", default=os.path.join(ROOT, "model", "reciprocal.py"))
    parser.add_argument("--short", type=int, default=16, help="every value of up to this many bits")
    parser.add_argument("--span", type=int, default=4096, help="leading words at each end of the range")
    parser.add_argument("--random", type=int, default=100000)
    parser.add_argument("--values", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    model = load_model(args.model)
    sys.path.insert(0, os.path.join(ROOT, "model"))
    sys.path.insert(0, HERE)
    import cases
    import engine as engine_model

    rng = random.Random(args.seed)
    passed = 0
    failed = []

    def run(name, errors):
        nonlocal passed
        if errors:
            failed.append(name)
            if len(failed) <= 20:
                print("FAIL %s: %s" % (name, "; ".join(errors)))
        else:
            passed += 1

    # a model that refuses words without the top bit
    print("contract")
    for dtop in (0, 1, (1 << 63) - 1, 1 << 64):
        try:
            model.reciprocal(dtop, 1)
            run("dtop %#x" % dtop, ["accepted a word outside the contract"])
        except ValueError:
            run("dtop %#x" % dtop, [])

    # every short value, shifted up to a full word
    print("every value of 1 to %d bits" % args.short)
    for value in range(1, 1 << args.short):
        run("value %#x" % value, check_value(model, engine_model, value))
    print("  %d passed, %d failed so far" % (passed, len(failed)))

    # ends of the range, single bits, quotient steps and kd edges
    print("edge words")
    words = cases.edge_words(args.span) + cases.random_transitions(rng, 2000)
    for index, dtop in enumerate(words):
        run("edge %#x" % dtop, check_word(model, dtop, cases.KD_EDGES[index % len(cases.KD_EDGES)]))
    print("  %d passed, %d failed so far" % (passed, len(failed)))

    # random words and random full values
    print("%d random words and %d random values" % (args.random, args.values))
    for _ in range(args.random):
        dtop = rng.getrandbits(63) | (1 << 63)
        run("random %#x" % dtop, check_word(model, dtop, rng.getrandbits(12)))
    for _ in range(args.values):
        value = cases.random_value(rng)
        run("value %#x" % value, check_value(model, engine_model, value))

    print("%d passed, %d failed" % (passed, len(failed)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
