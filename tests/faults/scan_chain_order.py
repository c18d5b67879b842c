#!/usr/bin/env python3
"""Scan description out of order with the netlist"""

import json
import os

DESCRIPTIONS = ["build/flow/scan_chains.json", "build/flow/views/squaring_engine.scan_chains.json"]
DEF_DESCRIPTION = "build/flow/views/squaring_engine.scan.def"
CHAIN = 3
FIRST = 10

# Swap two neighbouring flops of one chain in every copy of the description, which keeps lengths and
# inversions and leaves the copies equal to each other, so only the flop states can show the fault
found = 0
for path in DESCRIPTIONS:
    if not os.path.exists(path):
        continue
    found += 1
    description = json.load(open(path))
    cells = [chain for chain in description["chains"] if chain["chain"] == CHAIN][0]["cells"]
    cells[FIRST], cells[FIRST + 1] = cells[FIRST + 1], cells[FIRST]
    json.dump(description, open(path, "w"), indent=1)
    print("scan_chain_order: %s lists %s before %s in chain %d" % (path, cells[FIRST], cells[FIRST + 1], CHAIN))

if os.path.exists(DEF_DESCRIPTION):
    found += 1
    lines = open(DEF_DESCRIPTION).read().split("\n")
    start = lines.index("  - chain_%d" % CHAIN)
    elements = [index for index in range(start, len(lines)) if "( IN " in lines[index]]
    first, second = elements[FIRST], elements[FIRST + 1]
    lines[first], lines[second] = lines[second], lines[first]
    open(DEF_DESCRIPTION, "w").write("\n".join(lines))
    print("scan_chain_order: %s swaps elements %d and %d of chain_%d" % (DEF_DESCRIPTION, FIRST, FIRST + 1, CHAIN))

if found != 3:
    raise SystemExit("scan_chain_order: %d of the 3 scan descriptions are in the build" % found)
