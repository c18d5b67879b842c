#!/usr/bin/env python3
"""Spare cells against the spare map"""

import argparse
import csv
import math
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--reach", type=float, required=True, help="farthest a logic cell may stand from a group, um")
args = parser.parse_args()


def fail(message):
    print("check-spares: FAIL, %s" % message)
    sys.exit(1)


# Read the committed map
try:
    with open(args.map) as channel:
        rows = [line for line in channel if not line.startswith("#")]
except OSError as error:
    fail("cannot run: %s" % error)
spares = {}
for row in csv.DictReader(rows):
    spares[row["name"]] = (row["cell"], float(row["x_um"]), float(row["y_um"]), row["group"])
if not spares:
    fail("cannot run: %s lists no spare cell" % args.map)
groups = {entry[3] for entry in spares.values()}
print("check-spares: %d spare cells in %d groups in %s" % (len(spares), len(groups), args.map))

# Read every component of the DEF that is named as a spare
try:
    text = open(args.def_file).read()
except OSError as error:
    fail("cannot run: %s" % error)
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
if not units or not section:
    fail("cannot run: %s has no units or no components" % args.def_file)
scale = float(units.group(1))
placed = {}
others = []
for component in section.group(1).split(";"):
    words = component.split()
    if len(words) < 3 or words[0] != "-":
        continue
    if not words[1].startswith("spare_"):
        where = re.search(r"\+ (?:FIXED|PLACED) \(\s*(-?\d+)\s+(-?\d+)\s*\)", component)
        if where and not re.match(r"(TAPCELL|FILLER|DECAP|fakeram)", words[2]):
            others.append((int(where.group(1)) / scale, int(where.group(2)) / scale))
        continue
    status = re.search(r"\+ (FIXED|PLACED|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\))?", component)
    if not status:
        fail("cannot run: no placement for %s" % words[1])
    where = (int(status.group(2)) / scale, int(status.group(3)) / scale) if status.group(2) else None
    placed[words[1]] = (words[2], status.group(1), where)
print("check-spares: %d spare cells in %s" % (len(placed), args.def_file))

# Compare cell, place and status
problems = []
for name, (cell, x, y, group) in sorted(spares.items()):
    if name not in placed:
        problems.append("%s is missing" % name)
        continue
    master, status, where = placed[name]
    if master != cell:
        problems.append("%s is a %s, the map gives %s" % (name, master, cell))
    if where is None or abs(where[0] - x) > 0.0005 or abs(where[1] - y) > 0.0005:
        problems.append("%s is at %s, the map gives (%.3f, %.3f)" % (name, where, x, y))
    if status != "FIXED":
        problems.append("%s is %s, not FIXED" % (name, status))
for name in sorted(set(placed) - set(spares)):
    problems.append("%s is not in the map" % name)
# Measure the farthest logic cell from the middle of a group
middles = {}
for cell, x, y, group in spares.values():
    middles.setdefault(group, []).append((x, y))
middles = [(sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places)) for places in middles.values()]
if not others:
    fail("cannot run: %s places no logic cell" % args.def_file)
farthest = max(min(math.hypot(x - mx, y - my) for mx, my in middles) for x, y in others)
print("check-spares: the farthest of %d logic cells stands %.1f um from a group, against %.1f um" % (len(others), farthest, args.reach))
if farthest > args.reach:
    problems.append("a logic cell stands %.1f um from the nearest group" % farthest)

for problem in problems[:10]:
    print("check-spares: %s" % problem)
if problems:
    fail("%d problems in %d spare cells" % (len(problems), len(spares)))
print("check-spares: PASS, every one of %d spare cells has the cell and place that the map gives" % len(spares))
