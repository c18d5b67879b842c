#!/usr/bin/env python3
"""Cycle budget of the sustained workload"""

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import engine
import vector_file

ROOT = pathlib.Path(__file__).resolve().parents[1]
PHASES = ["egcd", "bx", "pgcd", "compose", "reduce", "check", "transfer"]


def measure(path, lanes, program, branch_costs="specification"):
    # Run the whole file as one stream and return cycles a squaring by phase.
    records = vector_file.read(path)
    config = next(record for record in records if record["kind"] == "config")
    forms = [record for record in records if record["kind"] == "form"]
    machine = engine.Engine(program, lanes, branch_costs=branch_costs)
    machine.configure(config["limbs"], config["iterations"], config["discriminant"], config["bound"])
    results = machine.run([(form["tag"], form["input"]) for form in forms])
    mismatches = sum(result["limbs"] != form["expected"] for result, form in zip(results, forms))
    squarings = machine.squarings
    table = {phase: machine.phase_cycles.get(phase, 0) / squarings for phase in PHASES}
    return machine.cycles / squarings, table, mismatches, squarings, machine


def main():
    parser = argparse.ArgumentParser(description="Cycles a squaring by phase on the workload vectors.")
    parser.add_argument("--vectors", default=str(ROOT / "tests" / "cases" / "workload.mem"))
    parser.add_argument("--lanes", type=int, nargs="+", default=[2, 4, 6])
    parser.add_argument("--operations", action="store_true", help="also list cycles by operation")
    parser.add_argument("--branch-costs", choices=["specification", "sequencer"], default="specification",
                        help="one cycle for every scalar operation, or the fetch costs of the sequencer description")
    args = parser.parse_args()

    program = engine.load_program()
    columns = {}
    failed = 0
    for lanes in args.lanes:
        total, table, mismatches, squarings, machine = measure(args.vectors, lanes, program, args.branch_costs)
        print(f"LANES {lanes}: {squarings} squarings, {total:.0f} cycles a squaring, {mismatches} results differ")
        failed += mismatches
        columns[lanes] = (total, table)
        if args.operations:
            for (phase, name), cycles in sorted(machine.label_cycles.items(), key=lambda item: -item[1])[:20]:
                print(f"    {phase:9s} {name:7s} {cycles / squarings:8.1f}")

    # print the table by phase
    print()
    print("phase      " + "".join(f"  LANES {lanes:<2d}" for lanes in args.lanes))
    for phase in PHASES:
        print(f"{phase:10s} " + "".join(f"{columns[lanes][1][phase]:10.0f}" for lanes in args.lanes))
    print(f"{'total':10s} " + "".join(f"{columns[lanes][0]:10.0f}" for lanes in args.lanes))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
