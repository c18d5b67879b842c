#!/usr/bin/env python3
"""Chain lengths and inversions of a scan chain description, as plusargs for the shift testbench."""

import json
import sys


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: scan_plusargs.py scan_chains.json")
    description = json.load(open(sys.argv[1]))
    chains = sorted(description["chains"], key=lambda chain: chain["chain"])
    if [chain["chain"] for chain in chains] != list(range(9)):
        raise SystemExit("scan_plusargs: the description has chains %s, not 0 to 8" % [c["chain"] for c in chains])
    words = []
    for chain in chains:
        words.append("+length%d=%d" % (chain["chain"], chain["length"]))
        words.append("+inverted%d=%d" % (chain["chain"], 1 if chain["scan_out_inverted"] else 0))
    print(" ".join(words))


if __name__ == "__main__":
    main()
