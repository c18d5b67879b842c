#!/usr/bin/env python3
"""SLVT share over the cap"""

import math
import os
import re
import sys

DEF = sys.argv[1] if len(sys.argv) > 1 else "build/flow/final/squaring_engine.def"
LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef",
                   "asap7sc7p5t_28_SL_1x_220121a.lef")

# One point over the specification's 28% cap
TARGET_PCT = 29
LOGIC = re.compile(r"^(?!TAPCELL|FILLER|DECAP)(\w+)_ASAP7_75t_(L|R|SL)$")
COMPONENT = re.compile(r"^(\s+- \S+ )(\S+)( .*)$")

slvt_masters = set(re.findall(r"^MACRO (\S+)", open(LEF).read(), re.M))
print("slvt_over_limit: reading %s" % DEF)
lines = open(DEF).read().split("\n")
start = next(index for index, line in enumerate(lines) if line.startswith("COMPONENTS "))
end = next(index for index, line in enumerate(lines) if line.startswith("END COMPONENTS"))

# Count the logic cells by threshold voltage
flavours = {"L": 0, "R": 0, "SL": 0}
for line in lines[start + 1:end]:
    component = COMPONENT.match(line)
    logic = component and LOGIC.match(component.group(2))
    if logic:
        flavours[logic.group(2)] += 1
cells = sum(flavours.values())
needed = math.ceil(cells * TARGET_PCT / 100) - flavours["SL"]
print("slvt_over_limit: %d logic cells, %d SLVT; swapping %d RVT cells to SLVT" % (cells, flavours["SL"], needed))

# Swap RVT cells to their SLVT twins in file order
swapped = 0
for index in range(start + 1, end):
    if swapped == needed:
        break
    component = COMPONENT.match(lines[index])
    logic = component and LOGIC.match(component.group(2))
    if logic and logic.group(2) == "R" and logic.group(1) + "_ASAP7_75t_SL" in slvt_masters:
        lines[index] = component.group(1) + logic.group(1) + "_ASAP7_75t_SL" + component.group(3)
        swapped += 1
if swapped < needed:
    raise SystemExit("slvt_over_limit: only %d RVT cells have an SLVT twin" % swapped)

# Write the damaged layout in place
open(DEF + ".new", "w").write("\n".join(lines))
os.replace(DEF + ".new", DEF)
print("slvt_over_limit: SLVT now in %.1f%% of %d cells" % (100.0 * (flavours["SL"] + swapped) / cells, cells))
