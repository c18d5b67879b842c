#!/usr/bin/env python3
"""Unit of every cell of a flat netlist, for the floorplan's unit regions

Registers keep their unit's instance name through synthesis; every other cell takes the unit of the
cells it drives, or else of its drivers, as the placement picture by unit assigns them
(flow/unit_picture.py). Writes one line per cell: the instance name, its unit and its area in um2.
"""

import argparse
import sys

from unit_picture import assign, clock_tree, read_lef, read_netlist


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = read_lef(args.lef)
    instances, driver, loads, input_ports = read_netlist(args.netlist, cells)
    if not instances:
        raise SystemExit(f"unit cells: no instances in {args.netlist}")
    clocks = [port for port in ("core_clk", "apb_clk") if port in input_ports]
    if len(clocks) != 2:
        raise SystemExit(f"unit cells: {args.netlist} lacks a clock port (found {clocks})")
    tree = clock_tree(instances, driver, loads, clocks)
    unit, named, backward, forward = assign(instances, driver, loads, tree)
    areas = {}
    with open(args.out, "w") as out:
        for name in sorted(unit):
            master = instances[name]
            if master.startswith("fakeram"):
                continue
            width, height = cells[master]["size"]
            area = width * height
            areas[unit[name]] = areas.get(unit[name], 0.0) + area
            out.write(f"{name} {unit[name]} {area:.4f}\n")
    print(f"unit cells: {named} named, {backward} by fan-out, {forward} by fan-in, {len(tree)} clock tree,"
          f" {len(instances) - len(unit)} without a unit, of {len(instances)} instances")
    for part in sorted(areas, key=areas.get, reverse=True):
        print(f"unit cells: {part:<13} {areas[part]:9.1f} um2")
    return 0


if __name__ == "__main__":
    sys.exit(main())
