#!/usr/bin/env python3
"""Clock gates of a routed layout, with the spread of the registers each one clocks"""

import argparse
import collections
import re
import statistics
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")
UNIT_GATES = ("u_multiply_gate", "u_alu_gate", "u_lehmer_gate")


def read_places(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    places = {}
    for name, master, x, y in COMPONENT.findall(text):
        places[name.replace("\\", "")] = (int(x) / units, int(y) / units)
    if not places:
        sys.exit("gate-spread: FAIL, no placed components in %s" % path)
    return places


def read_netlist(path):
    cells = {}
    for master, name, body in INSTANCE.findall(open(path).read()):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        cells[name.strip().lstrip("\\")] = (master, {pin: net.strip() for pin, net in PIN.findall(body)})
    if not cells:
        sys.exit("gate-spread: FAIL, no cells in %s" % path)
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    arguments = parser.parse_args()
    places = read_places(arguments.def_file)
    cells = read_netlist(arguments.netlist)

    # Index the loads of each net
    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in ("CLK", "A", "clk"):
                loads[net].append((name, master, pin))

    # Follow each gate's output through the tree's buffers to the registers
    rows = []
    for name, (master, pins) in cells.items():
        if not master.startswith("ICG") or "u_clock_gate" in name or name.split("/")[0] in UNIT_GATES:
            continue
        front = [pins["GCLK"]]
        sinks = []
        buffers = 0
        while front:
            net = front.pop()
            for load, load_master, pin in loads[net]:
                if load_master.startswith(("BUF", "INV", "CKINV")) and pin == "A":
                    buffers += 1
                    front.append(cells[load][1]["Y"])
                elif pin == "CLK" and not load_master.startswith("ICG"):
                    sinks.append(load)
        if not sinks:
            sys.exit("gate-spread: FAIL, %s clocks no register" % name)
        if name not in places or any(sink not in places for sink in sinks):
            sys.exit("gate-spread: FAIL, %s or one of its registers has no place" % name)
        xs = [places[sink][0] for sink in sinks]
        ys = [places[sink][1] for sink in sinks]
        centre = (statistics.mean(xs), statistics.mean(ys))
        gate = places[name]
        rows.append((name, len(sinks), buffers, abs(gate[0] - centre[0]) + abs(gate[1] - centre[1]),
                     max(xs) - min(xs) + max(ys) - min(ys)))

    print("gate-spread: %d register-group gates" % len(rows))
    print("%-60s %6s %7s %9s %9s" % ("gate", "flops", "buffers", "off (um)", "span (um)"))
    for row in sorted(rows, key=lambda row: -row[4]):
        print("%-60s %6d %7d %9.1f %9.1f" % row)
    spans = sorted(row[4] for row in rows)
    offsets = sorted(row[3] for row in rows)
    print("gate-spread: span median %.1f um, largest %.1f um; gate off its registers' centre median %.1f um, "
          "largest %.1f um; %d gates drive their registers directly" % (
              statistics.median(spans), spans[-1], statistics.median(offsets), offsets[-1],
              sum(1 for row in rows if row[2] == 0)))


if __name__ == "__main__":
    main()
