#!/usr/bin/env python3
"""Power of a sign-off run by unit, split into registers, logic, clock tree and SRAMs"""

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_groups import read_instances, read_netlist, unit_power  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="sign-off run folders, such as build/signoff/squaring_engine_1ghz")
    arguments = parser.parse_args()
    for run in arguments.runs:
        report = json.load(open(os.path.join(run, "report.json")))
        figures = report.get("figures", {})
        if "power_mw" not in figures or "macro_power_mw" not in figures:
            sys.exit("unit-power: FAIL, %s has no power figures" % run)
        rows = read_instances(os.path.join(run, "power", "instances.tsv"))
        instances, driver, loads_of = read_netlist(os.path.join(run, "layout", "final.v"))
        units = unit_power(rows, instances, loads_of)
        sram_view = units.get("sram", {}).get("total", 0.0) * 1000
        fixed = figures["macro_power_mw"] - sram_view
        print("unit-power: %s, %.2f mW in all" % (report.get("name", run), figures["power_mw"]))
        print("%-16s %10s %10s %10s" % ("unit", "registers", "logic", "total"))
        print("%-16s %10s %10s %10.2f" % ("SRAMs, fixed", "", "", fixed))
        print("%-16s %10s %10s %10.2f" % ("SRAMs, view", "", "", sram_view))
        listed = fixed + sram_view
        for unit, parts in sorted(units.items(), key=lambda item: -item[1]["total"]):
            if unit == "sram":
                continue
            listed += parts["total"] * 1000
            print("%-16s %10.2f %10.2f %10.2f" % (unit, parts["registers"] * 1000, parts["logic"] * 1000,
                                                  parts["total"] * 1000))
        if abs(listed - figures["power_mw"]) > 0.05 * figures["power_mw"]:
            sys.exit("unit-power: FAIL, the units add up to %.2f mW against %.2f" % (listed, figures["power_mw"]))


if __name__ == "__main__":
    main()
