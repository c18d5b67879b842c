#!/usr/bin/env python3
"""Clock faults for the reset check"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import gated_flops  # noqa: E402


def find_statement(text, cell):
    """Start and end of a top-level cell's instance statement."""
    name = re.escape(cell.path[0])
    found = re.search(r"^\s*%s\s+%s\s*\(.*?\);" % (re.escape(cell.master), name), text, re.M | re.S)
    if not found:
        raise SystemExit("plant_fault: FAIL, %s is not in the netlist" % cell.name)
    return found.start(), found.end()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=["untraced-clock", "closed-gate"])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", default="squaring_engine")
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    cells = gated_flops.flatten(gated_flops.read_modules(text), arguments.top)
    reached, untraced = gated_flops.trace(cells)
    if untraced:
        raise SystemExit("plant_fault: FAIL, %s already has clock pins on no clock" % arguments.netlist)
    gates = sorted((cells[path] for path in reached if gated_flops.is_gate(cells[path]) and len(path) == 1),
                   key=lambda cell: cell.name)
    if not gates:
        raise SystemExit("plant_fault: FAIL, no clock gate at the top of %s" % arguments.netlist)

    # Clock the first flop behind the first gate through an AND2 of its own clock
    # The flop still sees every edge, so only the tracer can find the fault.
    if arguments.fault == "untraced-clock":
        flops = sorted((cells[path] for path, (clock, gate, inversions) in reached.items()
                        if gate is gates[0] and len(path) == 1 and not gated_flops.is_gate(cells[path])
                        and not gated_flops.is_macro(cells[path])), key=lambda cell: cell.name)
        if not flops:
            raise SystemExit("plant_fault: FAIL, no flop at the top behind %s" % gates[0].name)
        target = flops[0]
        start, end = find_statement(text, target)
        statement = text[start:end]
        clock = re.search(r"\.CLK\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", statement)
        net = clock.group(1).strip()
        statement = statement[:clock.start()] + ".CLK(reset_fault_clock)" + statement[clock.end():]
        added = ("\n wire reset_fault_clock;\n AND2x2_ASAP7_75t_R reset_fault_and (.A(%s ), .B(%s ), .Y(reset_fault_clock));"
                 % (net, net))
        text = text[:start] + added + statement + text[end:]

    # Tie the enable of the first gate low, so it stays closed during reset
    else:
        target = gates[0]
        start, end = find_statement(text, target)
        statement = re.sub(r"\.ENA\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", ".ENA(1'b0)", text[start:end], count=1)
        text = text[:start] + statement + text[end:]

    open(arguments.output, "w").write(text)
    print(target.name)
    return 0


if __name__ == "__main__":
    sys.exit(main())
