#!/usr/bin/env python3
"""Scan description out of order with the netlist"""

import json
import os

DESCRIPTIONS = ["build/flow/scan_chains.json", "build/flow/views/squaring_engine.scan_chains.json"]
FROM_CHAIN = 3
TO_CHAIN = 4

# Hand the last cell of one chain to the head of the next in every copy of the description
found = 0
for path in DESCRIPTIONS:
    if not os.path.exists(path):
        continue
    found += 1
    description = json.load(open(path))
    chains = {chain["chain"]: chain for chain in description["chains"]}
    cell = chains[FROM_CHAIN]["cells"].pop()
    chains[TO_CHAIN]["cells"].insert(0, cell)

    # Keep each chain's length and inversion true to its new list
    for number in (FROM_CHAIN, TO_CHAIN):
        chain = chains[number]
        chain["length"] = len(chain["cells"])
        chain["scan_out_inverted"] = bool(chain["each_cell_inverts"] and chain["length"] % 2)
    json.dump(description, open(path, "w"), indent=1)
    print("scan_chain_order: %s lists %s in chain %d, now %d and %d cells long" %
          (path, cell, TO_CHAIN, chains[FROM_CHAIN]["length"], chains[TO_CHAIN]["length"]))
if not found:
    raise SystemExit("scan_chain_order: no scan description in the build")
