#!/usr/bin/env python3
"""Block wire on a reserved M7 stripe"""

import os
import re
import sys

DEF = sys.argv[1] if len(sys.argv) > 1 else "build/flow/final/squaring_engine.def"
SETTINGS = "flow/settings.tcl"
SEGMENT = re.compile(r"^(\s+(?:\+ ROUTED|NEW) M7 )\( (\d+) (\d+) \) \( \* (\d+) \)(.*)$")

settings = {name: int(value) for name, value in re.findall(r"^set (m7_\w+) (\d+)\s*$", open(SETTINGS).read(), re.M)}
first = settings["m7_first_stripe"]
size = settings["m7_stripe_tracks"]
period = settings["m7_stripe_period"]
print("m7_wire_on_stripe: reading %s" % DEF)

# Move the first vertical M7 wire of a signal net to the middle of its nearest stripe
lines = open(DEF).read().split("\n")
in_nets = False
net = None
moved = None
for index, line in enumerate(lines):
    tracks = re.match(r"^TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER M7 ;", line)
    if tracks:
        start, count, pitch = (int(value) for value in tracks.groups())
    if line.startswith("NETS "):
        in_nets = True
    elif line.startswith("END NETS"):
        break
    elif in_nets and line.lstrip().startswith("- "):
        net = line.split()[1]
    elif in_nets and SEGMENT.match(line):
        head, x, bottom, top, tail = SEGMENT.match(line).groups()
        stripes = (count - first - size) // period + 1
        stripe = min(max(round((int(x) - start - first * pitch) / (period * pitch)), 0), stripes - 1)
        middle = start + (first + stripe * period) * pitch + (size - 1) * pitch // 2
        lines[index] = "%s( %d %s ) ( * %s )%s" % (head, middle, bottom, top, tail)
        moved = (net, int(x), middle, stripe)
        break
if not moved:
    raise SystemExit("m7_wire_on_stripe: no vertical M7 wire of a signal net in %s" % DEF)

# Write the damaged layout in place
open(DEF + ".new", "w").write("\n".join(lines))
os.replace(DEF + ".new", DEF)
print("m7_wire_on_stripe: moved an M7 wire of net %s from x %.3f to %.3f um, on stripe %d" %
      (moved[0], moved[1] / 1000, moved[2] / 1000, moved[3]))
