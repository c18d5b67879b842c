#!/usr/bin/env python3
"""Scan chains as plusargs for the shift testbench."""

import argparse
import json
import re
import sys

CHAINS = 9

# Scan flop outputs, and whether each passes the shifted data inverted
OUTPUT_INVERTS = {"QN": True, "Q": False}


def fail(message):
    raise SystemExit("scan_plusargs: %s" % message)


def read_json(path):
    """Chains of the JSON description written at stitching."""
    description = json.load(open(path))
    chains = []
    for chain in description["chains"]:
        # The JSON names no pins, so a flop that inverts is taken at QN.
        output = "QN" if chain["each_cell_inverts"] else "Q"
        chains.append({
            "index": chain["chain"],
            "clock": chain["clock"],
            "scan_in": chain["scan_in"],
            "scan_out": chain["scan_out"],
            "cells": [(name, "SI", output) for name in chain["cells"]],
            "inverted": bool(chain["scan_out_inverted"]),
        })
    return chains


def read_def(path):
    """Chains of the SCANCHAINS section of a DEF."""
    text = re.sub(r"#[^\n]*", "", open(path).read())
    section = re.search(r"^\s*SCANCHAINS\s+(\d+)\s*;(.*?)^\s*END\s+SCANCHAINS", text, re.M | re.S)
    if not section:
        fail("%s has no SCANCHAINS section" % path)
    statements = [statement.split() for statement in section.group(2).split(";") if statement.strip()]
    if len(statements) != int(section.group(1)):
        fail("%s announces %s chains and holds %d" % (path, section.group(1), len(statements)))
    chains = []
    for words in statements:
        if words[0] != "-" or len(words) < 2:
            fail("%s: a chain does not start with '- name': %s" % (path, " ".join(words[:4])))
        chain = {"name": words[1], "clock": None, "scan_in": None, "scan_out": None, "cells": []}
        position = 2
        keyword = None
        while position < len(words):
            word = words[position]
            if word == "+":
                keyword = words[position + 1]
                position += 2
                if keyword in ("START", "STOP"):
                    if words[position] != "PIN":
                        fail("%s: chain %s %s is not a port" % (path, chain["name"], keyword))
                    chain["scan_in" if keyword == "START" else "scan_out"] = words[position + 1]
                    position += 2
                elif keyword == "PARTITION":
                    chain["clock"] = words[position]
                    position += 1
                    if position < len(words) and words[position] == "MAXBITS":
                        position += 2
                elif keyword not in ("ORDERED", "FLOATING"):
                    fail("%s: chain %s has %s, which this reader does not take" % (path, chain["name"], keyword))
                continue
            if keyword not in ("ORDERED", "FLOATING"):
                fail("%s: chain %s has '%s' outside a list of flops" % (path, chain["name"], word))
            pins = {}
            position += 1
            while position < len(words) and words[position] == "(":
                end = words.index(")", position)
                pins[words[position + 1]] = words[position + 2]
                position = end + 1
            if "OUT" not in pins or pins["OUT"] not in OUTPUT_INVERTS:
                fail("%s: %s in chain %s has the scan output %s, which this reader cannot judge"
                     % (path, word, chain["name"], pins.get("OUT", "(none)")))
            chain["cells"].append((word.replace("\\", ""), pins.get("IN", "SI"), pins["OUT"]))
        found = re.fullmatch(r"scan_in\[(\d+)\]", chain["scan_in"] or "")
        if not found or chain["scan_out"] != "scan_out[%s]" % found.group(1):
            fail("%s: chain %s runs from %s to %s" % (path, chain["name"], chain["scan_in"], chain["scan_out"]))
        chain["index"] = int(found.group(1))
        chain["inverted"] = sum(OUTPUT_INVERTS[output] for _, _, output in chain["cells"]) % 2 == 1
        chains.append(chain)
    return chains


def read_description(path):
    """Chains of either description, by its file type."""
    chains = read_def(path) if path.endswith(".def") else read_json(path)
    indices = sorted(chain["index"] for chain in chains)
    if indices != list(range(CHAINS)):
        fail("%s has chains %s, not 0 to %d" % (path, indices, CHAINS - 1))
    return sorted(chains, key=lambda chain: chain["index"])


def write_observers(chains, path, source):
    """Hierarchical references to every described flop's scan output, in chain order."""
    lines = ["// Scan flops in chain order, as %s describes them" % source]
    references = []
    inverted = 0
    bit = 0
    for chain in chains:
        parity = 0
        for name, _, output in chain["cells"]:
            parity ^= OUTPUT_INVERTS[output]
            inverted |= parity << bit
            references.append("  assign observed[%d] = dut.\\%s .%s;" % (bit, name, output))
            bit += 1
    lines.append("localparam int DESCRIBED_FLOPS = %d;" % bit)
    lines.append("localparam logic [%d:0] OBSERVED_INVERTED = %d'h%x;" % (bit - 1, bit, inverted))
    lines.append("wire [%d:0] observed;" % (bit - 1))
    lines.extend(references)
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("description", help="scan chains as JSON, or as a DEF with a SCANCHAINS section")
    parser.add_argument("--observe", help="write the testbench include that watches every described flop")
    arguments = parser.parse_args()
    chains = read_description(arguments.description)
    if arguments.observe:
        write_observers(chains, arguments.observe, arguments.description)
    words = []
    for chain in chains:
        words.append("+length%d=%d" % (chain["index"], len(chain["cells"])))
        words.append("+inverted%d=%d" % (chain["index"], 1 if chain["inverted"] else 0))
    print(" ".join(words))


if __name__ == "__main__":
    sys.exit(main())
