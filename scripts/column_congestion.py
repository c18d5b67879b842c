#!/usr/bin/env python3
"""Global-route demand over the bank columns, by layer

Reads the route guides that the global route stage writes (9_global_route.guide) and its DEF. Every
gcell that a net's guide covers on a layer counts one track of demand there, once per net; a gcell's
capacity is the number of the layer's tracks in its routing direction that cross it. For each bank
column (its SRAMs' x range with the halos, over the core's height) and each layer from M2 to M6 the
script prints the mean and the highest demand against capacity, and the share of gcells over it.
Guides are coarser than wires, so the figures compare floorplans; they do not foretell overflow.
"""

import argparse
import re
import sys
from collections import defaultdict

import numpy

LAYERS = ["M2", "M3", "M4", "M5", "M6"]
HORIZONTAL = {"M2", "M4", "M6"}
COLUMNS = {
    "west column": ["u_banks/u_bank0/u_macro", "u_banks/u_bank1/u_macro"],
    "east column": ["u_banks/u_bank2/u_macro", "u_banks/u_bank3/u_macro"],
}
MACRO_SIZE = (16.72, 42.0)


def fail(message):
    raise SystemExit(f"column_congestion: FAIL, {message}")


def read_def(path, halo):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        fail(f"{path} has no units or die area")
    dbu = int(units.group(1))
    die = [int(value) for value in die.groups()]
    tracks = defaultdict(list)
    for axis, start, count, step, layer in re.findall(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\w+) ;", text, re.M):
        tracks[(layer, axis)].append((int(start), int(count), int(step)))
    columns = {}
    for column, names in COLUMNS.items():
        boxes = []
        for name in names:
            escaped = re.escape(name).replace("/", r"\\?/")
            match = re.search(r"^\s*- " + escaped + r" fakeram_256x64 .*?\( (-?\d+) (-?\d+) \) (\w+)", text, re.M | re.S)
            if not match:
                fail(f"no placed SRAM {name} in {path}")
            x, y = int(match.group(1)), int(match.group(2))
            boxes.append((x, y, x + round(MACRO_SIZE[0] * dbu), y + round(MACRO_SIZE[1] * dbu)))
        columns[column] = (min(b[0] for b in boxes) - round(halo * dbu), max(b[2] for b in boxes) + round(halo * dbu))
    return dbu, die, tracks, columns


def read_guides(path):
    nets = 0
    boxes = defaultdict(list)
    net = None
    with open(path) as guides:
        for number, line in enumerate(guides, 1):
            words = line.split()
            if not words:
                continue
            if words == ["("]:
                if net is None:
                    fail(f"{path}:{number}: a guide list without a net")
                continue
            if words == [")"]:
                net = None
                continue
            if len(words) == 1:
                net = nets
                nets += 1
                continue
            if len(words) != 5 or net is None:
                fail(f"{path}:{number}: cannot read '{line.strip()}'")
            x0, y0, x1, y1 = (int(word) for word in words[:4])
            boxes[words[4]].append((net, x0, y0, x1, y1))
    if not nets:
        fail(f"{path} holds no guides")
    return nets, boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--guide", required=True)
    parser.add_argument("--halo", type=float, default=2.16)
    args = parser.parse_args()

    dbu, die, tracks, columns = read_def(args.def_file, args.halo)
    nets, boxes = read_guides(args.guide)
    sizes = [b[3] - b[1] for layer in boxes.values() for b in layer[:1000]] + \
            [b[4] - b[2] for layer in boxes.values() for b in layer[:1000]]
    gcell = min(size for size in sizes if size > 0)
    nx = (die[2] - die[0] + gcell - 1) // gcell
    ny = (die[3] - die[1] + gcell - 1) // gcell
    print(f"column_congestion: {nets} nets, gcells of {gcell / dbu:.3f} um, {nx} x {ny}")

    results = []
    for layer in LAYERS:
        if layer not in boxes:
            fail(f"no guide on {layer}")
        axis = "Y" if layer in HORIZONTAL else "X"
        if (layer, axis) not in tracks:
            fail(f"no {axis} tracks on {layer} in {args.def_file}")
        # Capacity: tracks of the routing direction in each gcell row or column
        positions = numpy.concatenate([start + step * numpy.arange(count) for start, count, step in tracks[(layer, axis)]])
        positions = numpy.unique(positions)
        index = (positions - (die[1] if axis == "Y" else die[0])) // gcell
        lines = numpy.bincount(index[index >= 0], minlength=ny if axis == "Y" else nx)[:ny if axis == "Y" else nx]
        # Demand: gcells that each net's guides cover, once per net
        demand = numpy.zeros((nx, ny), dtype=numpy.int32)
        seen = set()
        last = None
        for net, x0, y0, x1, y1 in boxes[layer]:
            if net != last:
                seen = set()
                last = net
            for gx in range((x0 - die[0]) // gcell, (x1 - die[0] - 1) // gcell + 1):
                for gy in range((y0 - die[1]) // gcell, (y1 - die[1] - 1) // gcell + 1):
                    if (gx, gy) not in seen:
                        seen.add((gx, gy))
                        demand[gx, gy] += 1
        capacity = numpy.broadcast_to(lines[numpy.newaxis, :] if axis == "Y" else lines[:, numpy.newaxis], (nx, ny))
        for column, (left, right) in columns.items():
            first = (left - die[0]) // gcell
            last_x = (right - die[0] - 1) // gcell + 1
            part_demand = demand[first:last_x, :]
            part_capacity = capacity[first:last_x, :]
            usable = part_capacity > 0
            if not usable.any():
                fail(f"no {layer} tracks over the {column}")
            ratio = part_demand[usable] / part_capacity[usable]
            results.append((column, layer, ratio.mean(), ratio.max(), (ratio > 1).mean()))

    print(f"{'column':<12} {'layer':<5} {'mean':>6} {'highest':>8} {'over 100%':>10}")
    for column, layer, mean, highest, over in results:
        print(f"{column:<12} {layer:<5} {100 * mean:5.1f}% {100 * highest:7.0f}% {100 * over:9.2f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
