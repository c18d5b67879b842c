#!/usr/bin/env python3
"""Lehmer model property test"""

import argparse
import importlib.util
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", "..", ".."))
LIMIT = (1 << 31) - 1


def load_model(path):
    spec = importlib.util.spec_from_file_location("lehmer", path)
    module = importlib.util.module_from_spec(spec)
    sys.modules["lehmer"] = module
    spec.loader.exec_module(module)
    return module


def euclid(a, b, steps):
    # Return the full-precision state after the given number of steps, or None if a divisor is 0.
    x, y = a, b
    dividends = []
    for _ in range(steps):
        if y == 0:
            return None
        dividends.append(x)
        x, y = y, x - (x // y) * y
    return x, y, dividends


def is_exact(a, b):
    if a.bit_length() > 128:
        return False
    cut = max(a.bit_length() - 64, 0)
    mask = (1 << cut) - 1
    return (a & mask) == 0 and (b & mask) == 0


def check(model, mode, a, b, bound):
    result = model.lehmer_round(mode, *model.round_inputs(a, b, bound))
    return check_result(mode, a, b, bound, result, is_exact(a, b)), result


def check_window(model, cases, mode, a, b, matrix, bound):
    # Run a round on the windows of M times A and B and check it against the new remainders.
    inputs = cases.window_inputs(mode, a, b, matrix, bound)
    if inputs is None:
        return None, None
    *ports, approximate = inputs
    result = model.lehmer_round(mode, *ports, approximate=approximate)
    u0, v0, u1, v1 = matrix
    first, second = u0 * a + v0 * b, u1 * a + v1 * b
    exact = not approximate and is_exact(first, second)
    return check_result(mode, first, second, bound, result, exact), result


def check_result(mode, a, b, bound, result, exact):
    errors = []
    matrix = [result["u0"], result["v0"], result["u1"], result["v1"]]
    n = result["qcount"]

    # cofactor range and flags
    if any(abs(x) > LIMIT for x in matrix):
        errors.append("cofactor over 2^31 - 1: %s" % matrix)
    if bool(result["noq"]) != (n == 0):
        errors.append("noq %s with qcount %d" % (result["noq"], n))
    if n == 0 and matrix != [1, 0, 0, 1]:
        errors.append("no quotient but M = %s" % matrix)
    if not 3 <= result["cycles"] <= 260:
        errors.append("cycles %d out of range" % result["cycles"])

    # matrix against the full-precision Euclidean state
    state = euclid(a, b, n)
    if state is None:
        return errors + ["qcount %d runs past a zero divisor" % n]
    x, y, dividends = state
    if (matrix[0] * a + matrix[1] * b, matrix[2] * a + matrix[3] * b) != (x, y):
        errors.append("M gives the wrong state after %d steps" % n)

    # zero flag
    if bool(result["zero"]) != (exact and y == 0):
        errors.append("zero %s, exact %s, B' = %d" % (result["zero"], exact, y))

    # single quotient
    if mode == 2:
        if n > 1:
            errors.append("mode 2 took %d quotients" % n)
        if bool(result["certain"]) != (n == 1):
            errors.append("certain %s with qcount %d" % (result["certain"], n))
        if n == 1 and matrix != [0, 1, 1, -(a // b)]:
            errors.append("mode 2 matrix %s" % matrix)
        if exact and n == 0 and b != 0 and a // b <= LIMIT:
            errors.append("mode 2 refused q = %d on exact windows" % (a // b))
    elif result["certain"]:
        errors.append("certain set in mode %d" % mode)

    # bound
    if mode == 1 and any(dividend <= bound for dividend in dividends):
        errors.append("a quotient was taken with its dividend at or below L")

    # exact windows run to the end
    if exact and y != 0 and not (mode == 2 and n == 1):
        next_u = abs(matrix[0]) + (x // y) * abs(matrix[2])
        next_v = abs(matrix[1]) + (x // y) * abs(matrix[3])
        stopped_at_bound = mode == 1 and x <= bound
        if max(next_u, next_v) <= LIMIT and not stopped_at_bound:
            errors.append("exact round stopped early after %d quotients" % n)
    return errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", default=os.path.join(ROOT, "model", "lehmer.py"))
    parser.add_argument("--random", type=int, default=20000)
    parser.add_argument("--gcds", type=int, default=60)
    parser.add_argument("--windows", type=int, default=20000)
    parser.add_argument("--boundary", type=int, default=1000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    model = load_model(args.model)
    sys.path.insert(0, HERE)
    sys.path.insert(0, os.path.join(ROOT, "model"))
    import cases

    rng = random.Random(args.seed)
    passed = 0
    failed = []

    def run(name, mode, a, b, bound):
        nonlocal passed
        errors, _ = check(model, mode, a, b, bound)
        if errors:
            failed.append(name)
            if len(failed) <= 20:
                print("FAIL %s mode %d A=%#x B=%#x L=%#x: %s" % (name, mode, a, b, bound, "; ".join(errors)))
        else:
            passed += 1

    # directed cases
    print("directed cases")
    for name, mode, a, b, bound in cases.directed_cases(rng):
        run(name, mode, a, b, bound)
    print("  %d passed, %d failed so far" % (passed, len(failed)))

    # rounds of whole GCDs and partial GCDs on 1,024-bit operands
    print("rounds of %d full and partial GCDs" % args.gcds)
    for index in range(args.gcds):
        a = rng.getrandbits(1024) | (1 << 1023)
        b = rng.randrange(a)
        if index % 2:
            bound = cases.nudupl_bound(rng)
            rounds, x, y = cases.gcd_rounds(a, b, 1, bound)
            p, q = a, b
            while q != 0 and p > bound:
                p, q = q, p - (p // q) * q
            if (x, y) != (p, q):
                failed.append("partial_gcd_%d" % index)
                print("FAIL partial GCD %d ends on the wrong state" % index)
        else:
            rounds, x, y = cases.gcd_rounds(a, b)
        for number, (mode, p, q, bound) in enumerate(rounds):
            run("gcd_%d_round_%d" % (index, number), mode, p, q, bound)
        if (index + 1) % 10 == 0:
            print("  %d GCDs, %d passed, %d failed so far" % (index + 1, passed, len(failed)))

    # random operands of 1 to 17 limbs
    print("%d random rounds" % args.random)
    for index in range(args.random):
        mode, a, b, bound = cases.random_case(rng)
        run("random_%d" % index, mode, a, b, bound)
        if (index + 1) % 5000 == 0:
            print("  %d random, %d passed, %d failed so far" % (index + 1, passed, len(failed)))

    # windowed rounds on M times the top limbs, approximate above four limbs
    print("%d windowed rounds" % args.windows)
    refused = approximate = 0
    for index in range(args.windows):
        mode, a, b, matrix, bound = cases.window_case(rng)
        errors, result = check_window(model, cases, mode, a, b, matrix, bound)
        if errors is None:
            refused += 1
            continue
        approximate += max(a.bit_length(), b.bit_length()) > 256
        if errors:
            failed.append("window_%d" % index)
            if len(failed) <= 20:
                print("FAIL window_%d mode %d A=%#x B=%#x M=%s L=%#x: %s"
                      % (index, mode, a, b, matrix, bound, "; ".join(errors)))
        else:
            passed += 1
        if (index + 1) % 5000 == 0:
            print("  %d windows, %d passed, %d failed so far" % (index + 1, passed, len(failed)))
    print("  %d approximate, %d refused by the stream control" % (approximate, refused))
    if approximate < args.windows // 2:
        failed.append("too few approximate windows")
        print("FAIL only %d approximate windows" % approximate)

    # windows on which a test holds with equality, with the worst bits below them
    for test in ("j1", "j2", "bound"):
        print("%d approximate windows at the %s boundary" % (args.boundary, test))
        for index in range(args.boundary):
            mode, a, b, matrix, bound = cases.boundary_window_case(rng, test)
            errors, result = check_window(model, cases, mode, a, b, matrix, bound)
            if errors is None:
                errors = ["refused by the stream control"]
            if errors:
                failed.append("%s_%d" % (test, index))
                if len(failed) <= 20:
                    print("FAIL %s_%d mode %d A=%#x B=%#x L=%#x: %s"
                          % (test, index, mode, a, b, bound, "; ".join(errors)))
            else:
                passed += 1
        print("  %d passed, %d failed so far" % (passed, len(failed)))

    print("%d passed, %d failed" % (passed, len(failed)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
