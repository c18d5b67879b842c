#!/usr/bin/env python3
"""Threshold voltage mix of the logic cells of a netlist or DEF, against the SLVT share limit."""

import argparse
import collections
import glob
import os
import re
import sys

FLAVOURS = (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT"))
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")
CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")


def cell_areas():
    """Area of every standard cell from the platform's LEF files."""
    folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    areas = {}
    for path in glob.glob(os.path.join(folder, "asap7sc7p5t_28_*_1x_220121a.lef")):
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                areas[name] = float(words[1]) * float(words[3])
    if not areas:
        raise SystemExit("vt_mix: no cell LEF found in %s" % folder)
    return areas


def count_def(path):
    text = open(path).read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise SystemExit("vt_mix: no COMPONENTS in %s" % path)
    return collections.Counter(re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M))


def count_netlist(path, top):
    """Leaf cells of a Verilog netlist, with its modules expanded from the top."""
    text = open(path).read()
    modules = {}
    for name, body in re.findall(r"^module\s+(\S+?)\s*\(.*?\);(.*?)^endmodule", text, re.M | re.S):
        modules[name] = collections.Counter(
            master for master, _ in re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", body, re.M)
            if master not in ("input", "output", "inout", "wire", "assign"))
    if top not in modules:
        raise SystemExit("vt_mix: no module %s in %s" % (top, path))

    def expand(name, depth=0):
        if depth > 32:
            raise SystemExit("vt_mix: the hierarchy of %s does not end" % path)
        total = collections.Counter()
        for master, count in modules[name].items():
            if master in modules:
                for leaf, number in expand(master, depth + 1).items():
                    total[leaf] += number * count
            else:
                total[master] += count
        return total

    return expand(top)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="a Verilog netlist (.v) or a DEF (.def)")
    parser.add_argument("--top", default="squaring_engine")
    parser.add_argument("--limit", type=float, required=True, help="the largest SLVT share of cells, in percent")
    arguments = parser.parse_args()

    if arguments.design.endswith(".def"):
        masters = count_def(arguments.design)
    else:
        masters = count_netlist(arguments.design, arguments.top)
    areas = cell_areas()

    # Sort the cells by threshold voltage, leaving out macros and physical cells
    count = collections.Counter()
    area = collections.Counter()
    others = collections.Counter()
    for master, number in masters.items():
        flavour = CELL.search(master)
        if not flavour or PHYSICAL.match(master):
            others[master] += number
            continue
        if master not in areas:
            raise SystemExit("vt_mix: no LEF size for %s" % master)
        count[flavour.group(1)] += number
        area[flavour.group(1)] += number * areas[master]
    cells = sum(count.values())
    total_area = sum(area.values())
    if cells == 0:
        raise SystemExit("vt_mix: no standard cells in %s" % arguments.design)

    print("vt_mix: %s, %d logic cells; left out: %s" % (arguments.design, cells,
          ", ".join("%d %s" % (n, m) for m, n in sorted(others.items())) or "nothing"))
    print("%-6s %8s %8s %12s %8s" % ("Vt", "cells", "share", "area um2", "share"))
    for key, name in FLAVOURS:
        print("%-6s %8d %7.1f%% %12.1f %7.1f%%" % (name, count[key], 100.0 * count[key] / cells, area[key],
                                                   100.0 * area[key] / total_area))
    print("%-6s %8d %8s %12.1f" % ("total", cells, "", total_area))

    share = 100.0 * count["SL"] / cells
    verdict = "PASS" if share <= arguments.limit else "FAIL"
    print("check-slvt: %s, SLVT in %.1f%% of %d cells (limit %.0f%%)" % (verdict, share, cells, arguments.limit))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
