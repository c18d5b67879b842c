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


def reclock(text, cell, driver):
    """Clock a top-level flop from a new net, driven by a cell that takes the flop's clock net."""
    start, end = find_statement(text, cell)
    statement = text[start:end]
    clock = re.search(r"\.CLK\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", statement)
    if not clock:
        raise SystemExit("plant_fault: FAIL, no CLK pin on %s" % cell.name)
    statement = statement[:clock.start()] + ".CLK(reset_fault_clock)" + statement[clock.end():]
    added = "\n wire reset_fault_clock;\n " + driver.format(clock=clock.group(1).strip() + " ")
    return text[:start] + added + statement + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=["untraced-clock", "closed-gate", "closed-apb-gate"])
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
        target = flops[0].name
        text = reclock(text, flops[0], "AND2x2_ASAP7_75t_R reset_fault_and (.A({clock}), .B({clock}), .Y(reset_fault_clock));")

    # Tie the enable of the first gate low, so it stays closed during reset
    elif arguments.fault == "closed-gate":
        target = gates[0].name
        start, end = find_statement(text, gates[0])
        statement = re.sub(r"\.ENA\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", ".ENA(1'b0)", text[start:end], count=1)
        text = text[:start] + statement + text[end:]

    # Clock the first ungated APB flop outside the reset synchronizer through a new gate that is never enabled
    else:
        chain, fault = gated_flops.find_synchronizer(cells, reached, "apb_clk")
        if chain is None:
            raise SystemExit("plant_fault: FAIL, %s" % fault)
        stages = {stage.path for stage, inversions in chain}
        flops = sorted((cells[path] for path, (clock, gate, inversions) in reached.items()
                        if clock == "apb_clk" and gate is None and len(path) == 1 and path not in stages
                        and gated_flops.is_flop(cells[path]) and not gated_flops.is_macro(cells[path])),
                       key=lambda cell: cell.name)
        if not flops:
            raise SystemExit("plant_fault: FAIL, no ungated flop on apb_clk at the top of %s" % arguments.netlist)
        target = "reset_fault_gate"
        text = reclock(text, flops[0], "ICGx2_ASAP7_75t_R reset_fault_gate (.CLK({clock}), .ENA(1'b0), .SE(1'b0), "
                       ".GCLK(reset_fault_clock));")

    open(arguments.output, "w").write(text)
    print(target)
    return 0


if __name__ == "__main__":
    sys.exit(main())
