#!/usr/bin/env python3
"""Table of the clock tree reports of each mode and corner, and the verdict on clock-path slew."""

import re
import sys


def main():
    reports = sys.argv[1:]
    failures = []
    rows = []
    parasitics = set()
    for path in reports:
        try:
            lines = open(path).read().splitlines()
        except OSError:
            failures.append("no report %s" % path)
            continue
        header = re.match(r"mode (\S+) corner (\S+) parasitics (.*)", lines[0]) if lines else None
        if not header:
            failures.append("%s has no header" % path)
            continue
        mode, corner, source = header.groups()
        parasitics.add(source)
        clocks = 0
        for line in lines[1:]:
            words = line.split()
            if words[0] == "clock":
                figures = dict(zip(words[2::2], words[3::2]))
                rows.append((mode, corner, words[1], figures))
                clocks += 1
            elif words[0] == "over":
                failures.append("%s at %s: %s" % (mode, corner, " ".join(words[1:])))
            elif words[0] == "empty":
                failures.append("%s at %s: %s reaches no flop" % (mode, corner, words[1]))
            else:
                failures.append("%s: line not understood: %s" % (path, line))
        if clocks == 0:
            failures.append("%s lists no clock" % path)

    print("%-6s %-6s %-9s %6s %9s %9s %9s %7s %15s %9s %7s" % ("mode", "corner", "clock", "flops", "min ps", "mean ps",
                                                           "max ps", "skew", "macros ps", "slew ps", "limit"))
    for mode, corner, clock, figures in rows:
        print("%-6s %-6s %-9s %6s %9s %9s %9s %7s %15s %9s %7s" % (
            mode, corner, clock, figures["flops"], figures["latency_min"], figures["latency_mean"],
            figures["latency_max"], figures["skew"], figures["macro_latency"].replace("_", " "),
            figures["slew_max"], figures["limit"]))
        if figures["unclocked"] != "0":
            print("  note: %s flops of %s have no clock arrival in %s" % (figures["unclocked"], clock, mode))
    print("parasitics: %s" % "; ".join(sorted(parasitics)))
    for failure in failures[:20]:
        print("  FAIL %s" % failure)

    skews = [float(figures["skew"]) for _, _, _, figures in rows]
    limits = {figures["limit"] for _, _, _, figures in rows}
    slews = [float(figures["slew_max"]) for _, _, _, figures in rows]
    print("check-clocks: %s, worst skew %.1f ps, worst tree slew %.1f ps (limit %s)" % (
        "FAIL" if failures or not rows else "PASS", max(skews, default=0), max(slews, default=0),
        ", ".join(sorted(limits)) or "none"))
    return 1 if failures or not rows else 0


if __name__ == "__main__":
    sys.exit(main())
