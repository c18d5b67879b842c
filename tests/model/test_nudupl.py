#!/usr/bin/env python3
"""NUDUPL model against classical composition"""

import argparse
import importlib.util
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from primes import ambiguous_discriminant, generator_form, prime_discriminant, prime_form, seeded

ROOT = pathlib.Path(__file__).resolve().parents[2]


def load_model(path):
    spec = importlib.util.spec_from_file_location("nudupl_under_test", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def xgcd(a, b):
    # Return (g, u, v) with u a + v b = g >= 0.
    u0, u1, v0, v1 = 1, 0, 0, 1
    while b:
        q, r = divmod(a, b)
        a, b = b, r
        u0, u1 = u1, u0 - q * u1
        v0, v1 = v1, v0 - q * v1
    if a < 0:
        return -a, -u0, -v0
    return a, u0, v0


def textbook_reduce(a, b, c):
    # Gauss reduction, one normalization or one swap per pass.
    while True:
        if b > a or b <= -a:
            r = b % (2 * a)
            if r > a:
                r -= 2 * a
            c = (r * r - (b * b - 4 * a * c)) // (4 * a)
            b = r
        elif a > c:
            a, b, c = c, -b, a
        else:
            if a == c and b < 0:
                b = -b
            return a, b, c


def classical_square(a, b, c):
    # Dirichlet composition of (a, b, c) with itself.
    d = b * b - 4 * a * c
    e, u, w = xgcd(a, b)
    area_a = (a // e) ** 2
    area_b = (u * a * b + w * (b * b + d) // 2) // e
    area_b %= 2 * area_a
    area_c = (area_b * area_b - d) // (4 * area_a)
    return textbook_reduce(area_a, area_b, area_c)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", default=str(ROOT / "model" / "nudupl.py"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--chains", type=int, default=3)
    parser.add_argument("--squarings", type=int, default=40)
    args = parser.parse_args()

    model = load_model(args.model)
    rng = seeded(args.seed)
    passed = failed = 0
    for size in (16, 40, 64, 128, 256, 512, 768, 1024):
        for chain in range(args.chains):
            if chain % 3 == 2:
                discriminant, q = ambiguous_discriminant(size, rng)
                form = (q, q, (q - discriminant // q) // 4)
                kind = "ambiguous"
            else:
                discriminant = prime_discriminant(size, rng)
                form = generator_form(discriminant)
                kind = "generator"
                if chain % 3 == 1:
                    form = next(f for f in (prime_form(discriminant, l) for l in (3, 5, 7, 11, 13, 17, 19, 23, 29, 31, 37, 41, 43)) if f)
                    kind = "prime form"
            form = textbook_reduce(*form)
            bound = model.reduction_bound(discriminant)
            limbs = model.limbs_for(discriminant)
            chain_failed = 0
            for step in range(args.squarings):
                expected = classical_square(*form)
                try:
                    result = model.square(*form, bound, limbs)
                except Exception as error:
                    result = ("error", str(error))
                a, b, c = expected
                good = (result == expected and b * b - 4 * a * c == discriminant
                        and model.is_reduced(*result))
                if good:
                    passed += 1
                else:
                    failed += 1
                    chain_failed += 1
                    if chain_failed <= 2:
                        print(f"FAIL {size} bits chain {chain} squaring {step}: {form} gave {result}, expected {expected}")
                form = expected
            print(f"{size:5d} bits chain {chain} ({kind}): {args.squarings - chain_failed} of {args.squarings} agree")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
