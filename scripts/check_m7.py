#!/usr/bin/env python3
"""Reserved M7 stripes of a routed DEF and of the block's LEF abstract (design review finding DR6)."""

import argparse
import os
import re
import sys

LAYER = "M7"


def read_settings(path):
    settings = {}
    for name, value in re.findall(r"^set (\w+) (\S+)\s*$", open(path).read(), re.M):
        try:
            settings[name] = float(value)
        except ValueError:
            settings[name] = value
    return settings


def tech_vias(path, dbu):
    """M7 extent in x of every fixed via of the technology LEF, in database units."""
    vias = {}
    for name, body in re.findall(r"^VIA (\S+).*?\n(.*?)^END \1", open(path).read(), re.M | re.S):
        for layer, rects in re.findall(r"LAYER (\S+) ;\s*((?:RECT[^;]*;\s*)+)", body):
            if layer == LAYER:
                xs = [float(v) for rect in re.findall(r"RECT ([^;]*);", rects) for v in rect.split()[0::2]]
                vias[name] = (round(min(xs) * dbu), round(max(xs) * dbu))
    return vias


def def_vias(text):
    """M7 extent in x of the vias that a DEF defines, by rule or by shapes."""
    vias = {}
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    for statement in (section.group(1).split(";") if section else []):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        layers = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", statement)
        if layers:
            if LAYER not in layers.groups():
                continue
            numbers = lambda key, count: [int(v) for v in re.search(r"\+ %s" % key + r" (-?\d+)" * count, statement).groups()]
            cut_x, _ = numbers("CUTSIZE", 2)
            space_x, _ = numbers("CUTSPACING", 2)
            bottom_x, _, top_x, _ = numbers("ENCLOSURE", 4)
            _, columns = numbers("ROWCOL", 2) if "ROWCOL" in statement else (1, 1)
            origin = numbers("ORIGIN", 2)[0] if "ORIGIN" in statement else 0
            offsets = numbers("OFFSET", 4) if "OFFSET" in statement else [0, 0, 0, 0]
            top = layers.group(2) == LAYER
            half = (columns * cut_x + (columns - 1) * space_x) / 2 + (top_x if top else bottom_x)
            shift = origin + (offsets[2] if top else offsets[0])
            vias[words[1]] = (round(shift - half), round(shift + half))
        else:
            xs = [int(v) for rect in re.findall(r"\+ RECT %s \( (-?\d+) -?\d+ \) \( (-?\d+) -?\d+ \)" % LAYER, statement)
                  for v in rect]
            if xs:
                vias[words[1]] = (min(xs), max(xs))
    return vias


def route_shapes(statement, vias, half_width):
    """M7 extents in x of the wires, patches and vias of one net's routing."""
    shapes = []
    for layer, body in re.findall(r"(?:ROUTED|FIXED|COVER|NEW|SHIELD \S+)\s+(\S+)(.*?)(?=\bNEW\b|$)", statement, re.S):
        width = re.match(r"\s*(\d+)", body)
        half = int(width.group(1)) // 2 if width else half_width
        points = []
        x = None
        for token_x, _ in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", body.split("RECT")[0]):
            x = x if token_x == "*" else int(token_x)
            points.append(x)
        patch = re.search(r"RECT \( (-?\d+) -?\d+ (-?\d+) -?\d+ \)", body)
        if layer == LAYER and patch and points:
            shapes.append((points[0] + int(patch.group(1)), points[0] + int(patch.group(2))))
        elif layer == LAYER and len(points) > 1:
            shapes.append((min(points) - half, max(points) + half))
        via = re.search(r"\)\s*(\S+)\s*(?:\+|$)", body.strip() + " ")
        if via and via.group(1) in vias and points:
            left, right = vias[via.group(1)]
            shapes.append((points[-1] + left, points[-1] + right))
    return shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--abstract", help="the block's LEF abstract")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    tech_lef = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef",
                            os.path.basename(settings["tech_lef"]))
    text = open(arguments.def_file).read()
    print("check_m7: reading %s" % arguments.def_file)
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    # Derive the stripes from the M7 tracks as the floorplan does
    tracks = re.search(r"^TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER %s ;" % LAYER, text, re.M)
    if not tracks:
        raise SystemExit("check_m7: no vertical %s tracks in %s" % (LAYER, arguments.def_file))
    start, count, pitch = (int(v) for v in tracks.groups())
    first = int(settings["m7_first_stripe"])
    size = int(settings["m7_stripe_tracks"])
    period = int(settings["m7_stripe_period"])
    stripes = []
    while first + size <= count:
        left = start + first * pitch - pitch // 2
        right = start + (first + size - 1) * pitch + pitch // 2
        if right > die[2]:
            break
        stripes.append((left, right))
        first += period
    reserved = len(stripes) * size
    blockages = re.findall(r"- LAYER %s[^;]*?RECT \( (-?\d+) -?\d+ \) \( (-?\d+) -?\d+ \)" % LAYER, text)
    print("  %d stripes reserve %d of %d %s tracks (%.1f%%); the DEF holds %d %s routing blockages" %
          (len(stripes), reserved, count, LAYER, 100.0 * reserved / count, len(blockages), LAYER))

    def on_stripe(left, right):
        return any(left < stripe_right and right > stripe_left for stripe_left, stripe_right in stripes)

    # Find block metal on the stripes: signal and supply wires, vias and pins
    failures = []
    vias = tech_vias(tech_lef, dbu)
    vias.update(def_vias(text))
    half_width = 16
    found = []
    signal_shapes = 0
    supply_shapes = 0
    for section in ("SPECIALNETS", "NETS"):
        body = re.search(r"^%s \d+ ;(.*?)^END %s" % (section, section), text, re.M | re.S)
        for statement in (body.group(1).split(";") if body else []):
            name = statement.split()[1] if len(statement.split()) > 1 else ""
            shapes = route_shapes(statement, vias, half_width)
            if section == "NETS":
                signal_shapes += len(shapes)
            else:
                supply_shapes += len(shapes)
            for left, right in shapes:
                if on_stripe(left, right):
                    found.append("%s %s at x %.3f um" % ("supply" if section == "SPECIALNETS" else "net", name, left / dbu))
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for statement in (pins.group(1).split(";") if pins else []):
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) -?\d+ \)", statement)
        for left, right in re.findall(r"\+ LAYER %s \( (-?\d+) -?\d+ \) \( (-?\d+) -?\d+ \)" % LAYER, statement):
            if place and on_stripe(int(place.group(1)) + int(left), int(place.group(1)) + int(right)):
                found.append("pin %s" % statement.split()[1])
    print("  %d %s shapes of signal nets and %d of supply nets in the DEF, %d on a stripe" %
          (signal_shapes, LAYER, supply_shapes, len(found)))
    for item in found[:10]:
        print("    on a stripe: %s" % item)
    if found:
        failures.append("%d shapes of block metal on the stripes" % len(found))
    if signal_shapes == 0 and not re.search(r"^NETS \d+ ;.*?\+ ROUTED", text, re.M | re.S):
        failures.append("the DEF has no routed net, so it is not a routed layout")

    # The abstract must obstruct M7 everywhere but on the stripes
    abstract = "not given"
    if arguments.abstract:
        lef = open(arguments.abstract).read()
        size_match = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", lef, re.M)
        obs = re.search(r"^\s*OBS\b(.*?)^\s*END\b", lef, re.M | re.S)
        rects = []
        if obs:
            for layer, body in re.findall(r"LAYER (\S+) ;((?:\s*RECT[^;]*;)+)", obs.group(1)):
                if layer == LAYER:
                    for rect in re.findall(r"RECT (?:MASK \d+ )?([^;]*);", body):
                        x1, y1, x2, y2 = (round(float(v) * dbu) for v in rect.split())
                        rects.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        width, height = (round(float(v) * dbu) for v in size_match.groups())
        if (width, height) != (die[2] - die[0], die[3] - die[1]):
            failures.append("the abstract is %d x %d, the die %d x %d" % (width, height, die[2] - die[0], die[3] - die[1]))
        covering = [rect for rect in rects if on_stripe(rect[0], rect[2])]
        gaps = []
        edge = 0
        for left, right in stripes + [(width, width)]:
            if left > edge:
                gaps.append((edge, left))
            edge = right
        open_gaps = [gap for gap in gaps if not covered(gap, height, rects)]
        print("  abstract %s: %d %s obstructions, %d on a stripe, %d of %d gaps fully obstructed" %
              (arguments.abstract, len(rects), LAYER, len(covering), len(gaps) - len(open_gaps), len(gaps)))
        if covering:
            failures.append("%d abstract obstructions on the stripes, such as x %.3f to %.3f um" %
                            (len(covering), covering[0][0] / dbu, covering[0][2] / dbu))
        if open_gaps:
            failures.append("%d gaps between stripes not fully obstructed, such as x %.3f to %.3f um" %
                            (len(open_gaps), open_gaps[0][0] / dbu, open_gaps[0][1] / dbu))
        abstract = "%d of %d gaps obstructed" % (len(gaps) - len(open_gaps), len(gaps))

    for failure in failures:
        print("  FAIL %s" % failure)
    print("check-m7: %s, %d block shapes on %d stripes, abstract %s" %
          ("FAIL" if failures else "PASS", len(found), len(stripes), abstract))
    return 1 if failures else 0


def covered(gap, height, rects):
    """Whether the rectangles cover the gap's full column from 0 to height."""
    left, right = gap
    inside = [r for r in rects if r[0] < right and r[2] > left and r[1] < height and r[3] > 0]
    cuts = sorted({0, height} | {min(max(r[1], 0), height) for r in inside} | {min(max(r[3], 0), height) for r in inside})
    for bottom, top in zip(cuts, cuts[1:]):
        spans = sorted((r[0], r[2]) for r in inside if r[1] <= bottom and r[3] >= top)
        reach = left
        for start, end in spans:
            if start > reach:
                break
            reach = max(reach, end)
        if reach < right:
            return False
    return True


if __name__ == "__main__":
    sys.exit(main())
