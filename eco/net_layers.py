#!/usr/bin/env python3
"""Routed length of the ECO's nets by layer"""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--nets", required=True, help="names of the ECO's nets, one a line")
args = parser.parse_args()

names = [line.strip() for line in open(args.nets) if line.strip()]
text = open(args.def_file).read()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
if not units or not section:
    sys.exit("net_layers: FAIL, %s has no units or no NETS section" % args.def_file)
scale = float(units.group(1))
entries = {}
for entry in re.split(r"(?m)^(?=    - )", section.group(1)):
    if entry.strip():
        entries[entry.split()[1]] = entry

# Sum each net's wire segments by layer; vias and patches add no length
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
totals = dict.fromkeys(layers, 0.0)
print("%-32s %8s  %s" % ("net", "um", "  ".join("%6s" % layer for layer in layers)))
for name in names:
    if name not in entries:
        sys.exit("net_layers: FAIL, %s is not in %s" % (name, args.def_file))
    lengths = dict.fromkeys(layers, 0.0)
    for layer, path in re.findall(r"(?:ROUTED|NEW) (M\d)((?: \( [-\d*]+ [-\d*]+(?: [-\d]+)? \))+)", entries[name]):
        points = re.findall(r"\( ([-\d*]+) ([-\d*]+)", path)
        x, y = None, None
        for point_x, point_y in points:
            next_x = x if point_x == "*" else int(point_x)
            next_y = y if point_y == "*" else int(point_y)
            if x is not None:
                lengths[layer] += (abs(next_x - x) + abs(next_y - y)) / scale
            x, y = next_x, next_y
    for layer in layers:
        totals[layer] += lengths[layer]
    print("%-32s %8.1f  %s" % (name, sum(lengths.values()), "  ".join("%6.1f" % lengths[layer] for layer in layers)))
print("%-32s %8.1f  %s" % ("all", sum(totals.values()), "  ".join("%6.1f" % totals[layer] for layer in layers)))
