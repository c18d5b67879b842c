#!/usr/bin/env python3
"""Engine model against the vector files and the reference model"""

import argparse
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import engine
import nudupl
import vector_file
from primes import generator_form, prime_discriminant, seeded


def run_file(path, program, lanes, corrupt=False, quiet=False):
    # Run every form of one file and count the agreements.
    passed = failed = 0
    config = None
    for record in vector_file.read(path):
        if record["kind"] == "config":
            config = record
            continue
        limbs = config["limbs"]
        expected = list(record["expected"])
        if corrupt and expected:
            expected[0] ^= 1
        machine = engine.Engine(program, lanes)
        machine.configure(limbs, config["iterations"], config["discriminant"], config["bound"])
        try:
            result = machine.run([(record["tag"], record["input"])])[0]
        except engine.ModelError as error:
            failed += 1
            print(f"FAIL {path.name} form {record['tag']}: {error}")
            continue
        good = (result["limbs"] == expected and result["error"] == record["error"]
                and result["tag"] == record["tag"])

        # the file must also agree with the reference model
        reference = None
        if len(record["input"]) == 3 * limbs:
            fields = [vector_file.signed(record["input"][k * limbs:(k + 1) * limbs]) for k in range(3)]
            reference = nudupl.run_form(fields, config["bound"], limbs, config["iterations"])
        if reference is None:
            good = good and record["error"]
        else:
            good = good and not record["error"] and engine.form_limbs(reference, limbs) == expected
        if good:
            passed += 1
        else:
            failed += 1
            if not quiet:
                print(f"FAIL {path.name} form {record['tag']}: engine error {result['error']}, file error {record['error']}")
    return passed, failed


def run_random(program, lanes, seed, count):
    # Random chains at several sizes, engine against reference.
    rng = seeded(seed)
    passed = failed = 0
    for size in (24, 64, 130, 257, 512, 700, 1024):
        discriminant = prime_discriminant(size, rng)
        bound = nudupl.reduction_bound(discriminant)
        limbs = nudupl.limbs_for(discriminant)
        form = generator_form(discriminant)
        forms, expected = [], []
        for index in range(count):
            forms.append((index, engine.form_limbs(form, limbs)))
            form = nudupl.square(*form, bound, limbs)
            expected.append(form)
        machine = engine.Engine(program, lanes)
        machine.configure(limbs, 1, discriminant, bound)
        try:
            results = machine.run(forms)
        except engine.ModelError as error:
            print(f"random {size:5d} bits: FAIL {error}")
            failed += count
            continue
        good = sum(result["fields"] == value for result, value in zip(results, expected))
        passed += good
        failed += count - good
        print(f"random {size:5d} bits: {good} of {count} agree, {machine.cycles // count} cycles a squaring")
    return passed, failed


def run_unsafe_windows(program):
    # Windows above the true remainders, without the margin, must trip the round check.
    rng = seeded(101)
    discriminant = prime_discriminant(1024, rng)
    bound = nudupl.reduction_bound(discriminant)
    limbs = nudupl.limbs_for(discriminant)
    form = generator_form(discriminant)
    for _ in range(12):
        form = nudupl.square(*form, bound, limbs)
    machine = engine.Engine(program, 4)
    machine.window_bias = -(1 << 100)
    machine.window_margin = 0
    machine.configure(limbs, 40, discriminant, bound)
    try:
        machine.run([(0, engine.form_limbs(form, limbs))])
    except engine.ModelError as error:
        return str(error)
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", default=str(ROOT / "tests" / "cases"))
    parser.add_argument("--lanes", type=int, nargs="+", default=[2, 4, 6])
    parser.add_argument("--random", type=int, default=12, help="squarings per random chain")
    parser.add_argument("--seed", type=int, default=11)
    args = parser.parse_args()

    program = engine.load_program()
    files = sorted(path for path in pathlib.Path(args.cases).glob("*.mem") if not path.name.endswith("_unit.mem"))
    if not files:
        print(f"no vector files in {args.cases}")
        return 1

    # check that a wrong expected limb is caught before trusting a pass
    good, bad = run_file(files[0], program, 4, corrupt=True, quiet=True)
    print(f"corrupted {files[0].name}: {bad} of {good + bad} forms caught")
    if bad == 0:
        print("FAIL the comparison missed a corrupted vector")
        return 1

    caught = run_unsafe_windows(program)
    print(f"unsafe windows: {caught or 'not caught'}")
    if caught is None:
        print("FAIL the windowed round check missed windows above the remainders")
        return 1

    passed = failed = 0
    for lanes in args.lanes:
        print(f"LANES {lanes}")
        for path in files:
            good, bad = run_file(path, program, lanes)
            print(f"  {path.name:18s} {good} passed, {bad} failed")
            passed += good
            failed += bad
        good, bad = run_random(program, lanes, args.seed + lanes, args.random)
        passed += good
        failed += bad
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
