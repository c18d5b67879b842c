#!/usr/bin/env python3
"""Placed utilization and core outline of a DEF against the floorplan settings."""

import argparse
import glob
import os
import re
import sys

PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")


def read_settings(path):
    settings = {}
    for name, value in re.findall(r"^set (\w+) (\S+)\s*$", open(path).read(), re.M):
        try:
            settings[name] = float(value)
        except ValueError:
            settings[name] = value
    return settings


def read_record(path):
    record = {}
    for line in open(path):
        words = line.split()
        if len(words) == 2:
            record[words[0]] = float(words[1])
    return record


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--record", required=True, help="the sizes that the floorplan stage recorded")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    record = read_record(arguments.record)
    for key in ("core_width_um", "core_height_um", "cell_area_um2"):
        if key not in record:
            raise SystemExit("check_utilization: %s has no %s" % (arguments.record, key))
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    sizes = lef_sizes(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")) +
                      [os.path.join(platform, settings["macro_master"] + ".lef")])
    text = open(arguments.def_file).read()
    print("check_utilization: reading %s" % arguments.def_file)

    # Die and core, the core taken from the rows
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / dbu for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = [(int(x), int(y), int(x) + int(count) * int(step))
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    if not rows:
        raise SystemExit("check_utilization: no rows in %s" % arguments.def_file)
    heights = sorted({r[1] for r in rows})
    row_height = min(b - a for a, b in zip(heights, heights[1:])) / dbu if len(heights) > 1 else 0.27
    core = (min(r[0] for r in rows) / dbu, min(r[1] for r in rows) / dbu,
            max(r[2] for r in rows) / dbu, max(r[1] for r in rows) / dbu + row_height)
    width = core[2] - core[0]
    height = core[3] - core[1]
    margins = (core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3])

    # Cell and macro areas, and the macros with their halos
    cell_area = 0.0
    macro_area = 0.0
    halo_area = 0.0
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for statement in components.split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        master = words[2]
        if master not in sizes:
            raise SystemExit("check_utilization: no LEF size for %s" % master)
        if PHYSICAL.match(master):
            continue
        area = sizes[master][0] * sizes[master][1]
        if master == settings["macro_master"]:
            macro_area += area
            halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", statement)
            left, bottom, right, top = (int(v) / dbu for v in halo.groups()) if halo else (0, 0, 0, 0)
            halo_area += (sizes[master][0] + left + right) * (sizes[master][1] + bottom + top)
        else:
            cell_area += area
    core_area = width * height
    free_area = core_area - halo_area
    utilization = (cell_area + macro_area) / core_area
    density = cell_area / free_area

    print("  core %.3f x %.3f um (%.1f um2), die margins %s um" %
          (width, height, core_area, " ".join("%.3f" % m for m in margins)))
    print("  cells %.1f um2 (%.1f at synthesis, %+.1f%%), macros %.1f um2, macros with halos %.1f um2" %
          (cell_area, record["cell_area_um2"], 100 * (cell_area / record["cell_area_um2"] - 1), macro_area, halo_area))
    print("  utilization %.1f%% of the core (%.0f%% at the start), cell density %.1f%% outside the halos" %
          (100 * utilization, 100 * settings["core_utilization"], 100 * density))

    # Judge the outline against the floorplan's own record, and the density against the placement target
    failures = []
    if abs(width - record["core_width_um"]) > 0.001 or abs(height - record["core_height_um"]) > 0.001:
        failures.append("core %.3f x %.3f um, the floorplan made %.3f x %.3f um" %
                        (width, height, record["core_width_um"], record["core_height_um"]))
    if any(abs(margin - settings["core_margin"]) > 0.001 for margin in margins):
        failures.append("die margins are not %.3f um" % settings["core_margin"])
    if density > settings["place_density"]:
        failures.append("cell density %.1f%% over the placement target of %.0f%%" %
                        (100 * density, 100 * settings["place_density"]))
    for failure in failures:
        print("  FAIL %s" % failure)
    print("check-utilization: %s, utilization %.1f%%, cell density %.1f%% (target %.0f%%)" %
          ("FAIL" if failures else "PASS", 100 * utilization, 100 * density, 100 * settings["place_density"]))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
