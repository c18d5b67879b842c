#!/usr/bin/env python3
"""Rare paths of the program against the reference model"""

import argparse
import collections
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import engine
import nudupl
from primes import SMALL_PRIMES, ambiguous_discriminant, prime_discriminant, prime_form, seeded


class CountingEngine(engine.Engine):
    # Count how often each word of the program is fetched.
    def __init__(self, *args, **kwargs):
        super().__init__(*args, **kwargs)
        self.fetches = collections.Counter()
        words = self.words
        fetches = self.fetches

        class Words(list):
            def __getitem__(self, index):
                fetches[index] += 1
                return list.__getitem__(self, index)

        self.words = Words(words)


def make_cases():
    # Each case is a form, its discriminant, the squarings and the label that it must reach.
    rng = seeded(211)
    small = prime_discriminant(512, rng)
    wide = prime_discriminant(1026, rng)
    form = next(form for form in (prime_form(wide, prime) for prime in SMALL_PRIMES if prime > 16) if form)
    shared, divisor = ambiguous_discriminant(512, rng)
    odd = -prime_discriminant(500, rng, 3, 4)
    prime, b, _ = next(form for form in (prime_form(small, prime) for prime in SMALL_PRIMES if prime > 16) if form)
    b -= 4 * prime
    # discriminants of exactly 1,024 bits whose principal form has a c of 1,023 bits
    odd_edge = 1 - (1 << 1024)
    even_edge = -(1 << 1024)
    return [
        ("first round without a quotient, b < 0", small, ((1 - small) // 4, -1, 1), 3, "eg_first_divide"),
        ("swap of a and |b|, b < 0", small, (prime, b, (b * b - small) // (4 * prime)), 3, "eg_swap"),
        ("repeated squaring above 1,024 bits", wide, form, 4, "rd_done"),
        ("second squaring of a 1,024-bit D outside the field envelope, D odd", odd_edge,
         (3, 3, ((-odd_edge) // 3 + 3) // 4), 2, "fail_input"),
        ("second squaring of a 1,024-bit D outside the field envelope, D even", even_edge,
         (2, 0, 1 << 1021), 2, "fail_input"),
        ("identity form of an even discriminant", -4 * odd, (1, 0, odd), 3, "eg_first_divide"),
        ("gcd of a and b above 1, b < 0", shared, (divisor, -divisor, (divisor - shared // divisor) // 4), 1,
         ("eg_positive", -1)),
    ]


def run_case(program, lanes, name, discriminant, form, iterations, label):
    bound = nudupl.reduction_bound(discriminant)
    limbs = nudupl.limbs_for(discriminant)
    expected = nudupl.run_form(form, bound, limbs, iterations)
    machine = CountingEngine(program, lanes)
    machine.configure(limbs, iterations, discriminant, bound)
    try:
        result = machine.run([(0, engine.form_limbs(form, limbs))])[0]
    except engine.ModelError as error:
        return f"engine stopped: {error}"
    label, offset = label if isinstance(label, tuple) else (label, 0)
    if not machine.fetches[program.labels[label] + offset]:
        return f"never reached {label}"
    if expected is None:
        return None if result["error"] else "no error where the reference model gives one"
    if result["error"] or result["fields"] != expected:
        return "result differs from the reference model"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--program", default=str(ROOT / "microcode" / "nudupl.ucode"))
    parser.add_argument("--lanes", type=int, nargs="+", default=[2, 4, 6])
    args = parser.parse_args()
    program = engine.load_program(args.program)
    passed = failed = 0
    for case in make_cases():
        for lanes in args.lanes:
            problem = run_case(program, lanes, *case)
            print(f"{'FAIL' if problem else 'ok  '} {case[0]}, LANES {lanes}" + (f": {problem}" if problem else ""))
            passed += problem is None
            failed += problem is not None
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
