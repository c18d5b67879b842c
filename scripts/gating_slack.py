#!/usr/bin/env python3
"""Worst clock-gating checks, setup slack and SRAM input hold of a sign-off run, by mode and corner"""

import argparse
import glob
import os
import sys


def read(path):
    rows = []
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "slack":
            if len(fields) < 6:
                sys.exit("gating-slack: FAIL, unparsed line in %s: %s" % (path, line.strip()))
            rows.append((fields[1], fields[2], float(fields[4]), fields[5]))
    if not rows:
        sys.exit("gating-slack: FAIL, no slack lines in %s" % path)
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="a sign-off run's folder, such as build/signoff/squaring_engine_1ghz")
    arguments = parser.parse_args()
    tables = sorted(glob.glob(os.path.join(arguments.run, "timing", "*", "*", "sta.tsv")))
    if not tables:
        sys.exit("gating-slack: FAIL, no timing tables under %s" % arguments.run)
    print("%-6s %-6s %12s %12s %12s %12s %14s" % ("mode", "corner", "setup (ps)", "gate setup", "hold (ps)",
                                                   "gate hold", "SRAM in hold"))
    for table in tables:
        corner = os.path.basename(os.path.dirname(table))
        mode = os.path.basename(os.path.dirname(os.path.dirname(table)))
        rows = read(table)

        def worst(side, test):
            found = [slack for kind, check, slack, end in rows if kind == side and test(end)]
            return "%.1f" % (min(found) * 1000) if found else "none"

        gate = lambda end: "/u_icg/ENA" in end
        macro = lambda end: "/u_macro/" in end
        print("%-6s %-6s %12s %12s %12s %12s %14s" % (
            mode, corner, worst("max", lambda end: True), worst("max", gate),
            worst("min", lambda end: True), worst("min", gate), worst("min", macro)))


if __name__ == "__main__":
    main()
