#!/usr/bin/env python3
"""SRAM read bus lengths"""

import argparse
import os
import re
import sys

SRAMS = [
    "u_banks/u_bank0/u_macro",
    "u_banks/u_bank1/u_macro",
    "u_banks/u_bank2/u_macro",
    "u_banks/u_bank3/u_macro",
    "u_queue/u_ram/u_macro",
    "u_cofactor/u_ram/u_macro",
]
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--sram", nargs="+", default=SRAMS)
parser.add_argument("--pin", default="rd_out", help="data-out bus of the SRAM")
parser.add_argument("--width", type=int, default=64)
parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                "platforms/asap7/lef/fakeram_256x64.lef"),
                    help="the SRAM's LEF, for the pin places of the shortest way")
args = parser.parse_args()

# Registers that each bank bus feeds, one a bit
REGISTERS = {"u_banks/u_bank%d/u_macro" % bank: "u_banks/bank_q[%d][%%d]" % bank for bank in range(4)}


def fail(message):
    print("bus-lengths: FAIL, %s" % message)
    sys.exit(1)


def wire_lengths(text, scale):
    """Length of each routed layer of one net, in um."""
    lengths = dict.fromkeys(LAYERS, 0.0)
    routed = re.search(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b(.*)", text, re.S)
    if not routed:
        return None
    body = re.split(r"\+ (?!MASK|RECT|VIRTUAL)[A-Z]", routed.group(1))[0]
    for segment in re.split(r"\bNEW\b", body):
        words = segment.split()
        if not words:
            continue
        layer = words[0]
        points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", segment.split("RECT")[0])
        x = y = None
        for px, py in points:
            nx = x if px == "*" else int(px)
            ny = y if py == "*" else int(py)
            if x is not None:
                lengths.setdefault(layer, 0.0)
                lengths[layer] += (abs(nx - x) + abs(ny - y)) / scale
            x, y = nx, ny
    return lengths


# Read the NETS section of the DEF
print("bus-lengths: reading %s" % args.def_file)
scale = None
bits = {sram: {} for sram in args.sram}
statement = []
in_nets = False
seen_nets = False
try:
    with open(args.def_file) as channel:
        for line in channel:
            if scale is None and line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            if not in_nets:
                if re.match(r"NETS \d+ ;", line):
                    in_nets = seen_nets = True
                continue
            if line.startswith("END NETS"):
                break
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = "".join(statement)
            statement = []
            header = text.split("+")[0].replace("\\", "")
            for sram, pin, index in re.findall(r"\(\s*(\S+)\s+(\w+)\[(\d+)\]\s*\)", header):
                if sram in bits and pin == args.pin:
                    name = header.split()[1]
                    bits[sram][int(index)] = (name, wire_lengths(text, scale or 1000.0))
except OSError as error:
    fail("cannot run: %s" % error)
if scale is None:
    fail("cannot run: %s has no UNITS DISTANCE MICRONS" % args.def_file)
if not seen_nets:
    fail("cannot run: %s has no NETS section" % args.def_file)

# Check that every bit of every bus is there and routed
problems = []
for sram, found in bits.items():
    missing = sorted(set(range(args.width)) - set(found))
    if missing:
        problems.append("%s has no net on %s[%d] and %d more bits" % (sram, args.pin, missing[0], len(missing) - 1))
    unrouted = [name for name, lengths in found.values() if lengths is None]
    if unrouted:
        problems.append("%s has %d unrouted bits, first %s" % (sram, len(unrouted), unrouted[0]))
if problems:
    for problem in problems:
        print("bus-lengths: %s" % problem)
    fail("cannot run: %d of %d buses are incomplete" % (len(problems), len(bits)))
print("bus-lengths: found %d routed nets on %s of %d SRAMs" % (sum(len(found) for found in bits.values()), args.pin, len(bits)))

# The shortest way of each bank bus: over its bits, the x and y distance from the pin's middle to the
# origin of the register that the bit feeds
def shortest_ways():
    pins = {}
    for match in re.finditer(r"PIN %s\[(\d+)\].*?RECT ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)" % args.pin,
                             open(args.lef).read(), re.S):
        pins[int(match.group(1))] = ((float(match.group(2)) + float(match.group(4))) / 2,
                                     (float(match.group(3)) + float(match.group(5))) / 2)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", open(args.lef).read())
    if len(pins) != args.width or not size:
        fail("cannot run: %s lacks the SIZE or a pin of %s" % (args.lef, args.pin))
    width, height = float(size.group(1)), float(size.group(2))
    places = {}
    text = open(args.def_file).read()
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not components:
        fail("cannot run: %s has no COMPONENTS section" % args.def_file)
    for match in re.finditer(r"-\s+(\S+)\s+\S+.*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", components.group(1), re.S):
        places[match.group(1).replace("\\", "")] = (int(match.group(2)) / scale, int(match.group(3)) / scale, match.group(4))
    ways = {}
    for sram, pattern in REGISTERS.items():
        if sram not in bits or sram not in places:
            continue
        x0, y0, orient = places[sram]
        if orient not in ("N", "FN"):
            fail("cannot run: %s stands in %s, which the shortest way does not handle" % (sram, orient))
        total = 0.0
        for index in range(args.width):
            register = next((name for name in places if name.startswith(pattern % index + "$")), None)
            if register is None:
                fail("cannot run: no register %s in %s" % (pattern % index, args.def_file))
            px, py = pins[index]
            pin_x = x0 + (width - px if orient == "FN" else px)
            total += abs(places[register][0] - pin_x) + abs(places[register][1] - (y0 + py))
        ways[sram] = total
    return ways


ways = shortest_ways()

# Sum each bus and print the table
used = [layer for layer in LAYERS if any(lengths[layer] for found in bits.values() for _, lengths in found.values())]
print("%-26s %9s %9s %9s %-9s" % ("SRAM", "total um", "shortest", "longest", "bit") + "".join(" %6s" % layer for layer in used))
for sram, found in bits.items():
    totals = dict.fromkeys(LAYERS, 0.0)
    longest = (0.0, None)
    for index, (name, lengths) in found.items():
        for layer in LAYERS:
            totals[layer] += lengths[layer]
        length = sum(lengths.values())
        if length > longest[0]:
            longest = (length, index)
    total = sum(totals.values())
    if total == 0.0:
        fail("%s has no wire on any layer" % sram)
    shares = "".join(" %5.1f%%" % (100.0 * totals[layer] / total) for layer in used)
    shortest = "%9.1f" % ways[sram] if sram in ways else "%9s" % "-"
    print("%-26s %9.1f %s %9.1f %-9s%s" % (sram, total, shortest, longest[0], "%s[%d]" % (args.pin, longest[1]), shares))
print("bus-lengths: done")
