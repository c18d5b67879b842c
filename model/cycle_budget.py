#!/usr/bin/env python3
"""Cycle budget of the sustained workload"""

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import engine
import engine_next
import vector_file

ROOT = pathlib.Path(__file__).resolve().parents[1]
PHASES = ["egcd", "bx", "pgcd", "compose", "reduce", "check", "transfer"]


def measure(path, lanes, program, branch_costs="specification", costs="model"):
    # Run the whole file as one stream and return cycles a squaring by phase.
    records = vector_file.read(path)
    config = next(record for record in records if record["kind"] == "config")
    forms = [record for record in records if record["kind"] == "form"]
    if costs == "rtl":
        machine = engine_next.NextEngine(program, lanes, costs="rtl")
    else:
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
    parser.add_argument("--costs", choices=["model", "rtl"], default="model",
                        help="the specification's costs, or the ones measured on the RTL with its branch costs")
    args = parser.parse_args()

    # the extended model runs the current program with the RTL costs
    current = ROOT / "microcode" / "nudupl.ucode"
    program = engine.load_program() if args.costs == "model" else engine_next.load_program(current)
    columns = {}
    failed = 0
    for lanes in args.lanes:
        total, table, mismatches, squarings, machine = measure(args.vectors, lanes, program, args.branch_costs,
                                                               args.costs)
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
