#!/usr/bin/env python3
"""Compare the JSON and DEF scan chain descriptions."""

import argparse
import sys

from scan_plusargs import read_description


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("json", help="scan chain description as JSON")
    parser.add_argument("def_file", metavar="def", help="the same chains as the SCANCHAINS section of a DEF")
    arguments = parser.parse_args()
    print("compare_scan: reading %s and %s" % (arguments.json, arguments.def_file))
    first = read_description(arguments.json)
    second = read_description(arguments.def_file)

    # Compare chain by chain: ports, clock, length, order and inversion
    problems = []
    if len(first) != len(second):
        problems.append("the JSON has %d chains and the DEF %d" % (len(first), len(second)))
    for left, right in zip(first, second):
        index = left["index"]
        differences = []
        for key in ("scan_in", "scan_out", "clock"):
            if left[key] != right[key]:
                differences.append("%s %s against %s" % (key, left[key], right[key]))
        if len(left["cells"]) != len(right["cells"]):
            differences.append("%d flops against %d" % (len(left["cells"]), len(right["cells"])))
        for position, (one, other) in enumerate(zip(left["cells"], right["cells"])):
            if one != other:
                differences.append("flop %d is %s %s/%s against %s %s/%s" % ((position,) + one + other))
                break
        if left["inverted"] != right["inverted"]:
            differences.append("scan_out %s against %s" % (
                "inverted" if left["inverted"] else "not inverted", "inverted" if right["inverted"] else "not inverted"))
        if differences:
            problems.append("chain %d: %s" % (index, "; ".join(differences)))
        print("compare_scan: chain %d, %d flops on %s, %s: %s" % (
            index, len(left["cells"]), left["clock"], "inverted" if left["inverted"] else "not inverted",
            "differs" if differences else "the same in both"))

    for problem in problems:
        print("compare_scan: %s" % problem)
    if problems:
        print("compare_scan: FAIL, the descriptions differ in %d chains" % len(problems))
        return 1
    print("compare_scan: PASS, both describe the same %d chains" % len(first))
    return 0


if __name__ == "__main__":
    sys.exit(main())
