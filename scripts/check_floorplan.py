#!/usr/bin/env python3
"""Floorplan and scan check of the placed squaring engine."""

import argparse
import fnmatch
import glob
import json
import math
import os
import re
import sys


def read_settings(path):
    """Read the 'set name value' lines of the flow settings, braces kept as lists."""
    settings = {}
    text = open(path).read()
    for match in re.finditer(r"^set (\w+) (\{.*?\}|\S+)\s*$", text, re.M | re.S):
        name, value = match.groups()
        if value.startswith("{"):
            settings[name] = value[1:-1].split()
        else:
            try:
                settings[name] = float(value)
            except ValueError:
                settings[name] = value
    return settings


def read_macro_plan(path):
    """Read the macro plan block of the settings: instance, column, row, facing."""
    text = open(path).read()
    block = re.search(r"^set macro_plan \{(.*?)^\}", text, re.M | re.S)
    if not block:
        raise SystemExit("check_floorplan: no macro_plan in the settings")
    plan = {}
    for line in block.group(1).splitlines():
        words = line.replace("{", " ").replace("}", " ").split()
        if words:
            plan[words[0]] = words[1:]
    return plan


def read_lef(paths):
    """Cell sizes, classes and pin directions from LEF files."""
    cells = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                cells[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name and words[0] == "SIZE":
                cells[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "CLASS" and pin is None:
                cells[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                cells[name]["pins"][pin] = words[1]
            elif name and pin and words[:2] == ["END", pin]:
                pin = None
            elif name and words[:2] == ["END", name]:
                name = None
    return cells


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """The parts of a DEF that the checks need."""
    text = open(path).read()
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "placement_blockages": [],
              "special": [], "vias": {}, "rows": [], "routes": []}
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) for value in die.groups())
    for row in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups())
        design["rows"].append((x, y, x + count_x * step_x, y))

    def section(name):
        found = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
        return found.group(1) if found else ""

    for statement in section("COMPONENTS").split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        component = {"master": words[2], "status": None, "place": None, "orient": None, "halo": None}
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if place:
            component["status"] = place.group(1)
            component["place"] = (int(place.group(2)), int(place.group(3)))
            component["orient"] = place.group(4)
        halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", statement)
        if halo:
            component["halo"] = tuple(int(value) for value in halo.groups())
        design["components"][unescape(words[1])] = component

    for statement in section("PINS").split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        design["pins"][words[1]] = {
            "net": re.search(r"\+ NET (\S+)", statement).group(1),
            "shapes": [(layer, int(a), int(b), int(c), int(d)) for layer, a, b, c, d in shapes],
            "place": (int(place.group(1)), int(place.group(2))) if place else None,
            "orient": place.group(3) if place else None,
            "special": "+ SPECIAL" in statement,
        }

    for statement in section("BLOCKAGES").split(";"):
        layer = re.search(r"- LAYER (\S+).*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement, re.S)
        if layer:
            design["blockages"].append((layer.group(1),) + tuple(int(value) for value in layer.groups()[1:]))
        placement = re.search(r"- PLACEMENT(.*?)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement, re.S)
        if placement:
            design["placement_blockages"].append((placement.group(1).split(),) +
                                                 tuple(int(value) for value in placement.groups()[1:]))

    for statement in section("VIAS").split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        layers = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", statement)
        rects = re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        design["vias"][words[1]] = {"layers": layers.groups() if layers else tuple({rect[0] for rect in rects}),
                                    "rects": rects}

    for statement in section("SPECIALNETS").split(";"):
        for segment in re.finditer(r"(?:ROUTED|NEW) (\S+) (\d+)(.*?)(?=\bNEW\b|$)", statement, re.S):
            layer, width, rest = segment.groups()
            points = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", rest)]
            via = re.search(r"\) (\S+)\s*$", rest.strip())
            design["special"].append({"layer": layer, "width": int(width), "points": points,
                                      "via": via.group(1) if via and not via.group(1).startswith("(") else None})

    for statement in section("NETS").split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        connections = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
        design["nets"][words[1]] = [(unescape(instance), pin) for instance, pin in connections
                                    if instance not in ("*", "PIN")]
        for segment in re.finditer(r"(?:ROUTED|NEW) (\S+)(.*?)(?=\bNEW\b|$)", statement, re.S):
            layer, rest = segment.groups()
            points = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)", rest)
                      if x != "*" and y != "*"]
            design["routes"].append((words[1], layer, points))
    return design


class Checker:
    def __init__(self):
        self.failures = 0

    def result(self, name, ok, detail):
        print("%s  %-12s %s" % ("PASS" if ok else "FAIL", name, detail))
        if not ok:
            self.failures += 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--netlist", required=True, help="the synthesized netlist, for the starting area")
    parser.add_argument("--chains", required=True, help="the scan chain description")
    parser.add_argument("--abstract", help="a LEF abstract of the block, whose M7 obstructions are checked too")
    arguments = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    settings = read_settings(arguments.settings)
    plan = read_macro_plan(arguments.settings)
    print("check_floorplan: reading the views and %s" % arguments.def_file)
    cells = read_lef(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")) +
                     [os.path.join(platform, "lef", settings["macro_master"] + ".lef")])
    design = read_def(arguments.def_file)
    dbu = design["dbu"]
    check = Checker()

    # Utilization and aspect of the core
    core = (min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
            max(row[2] for row in design["rows"]), max(row[1] for row in design["rows"]) + round(0.27 * dbu))
    width = (core[2] - core[0]) / dbu
    height = (core[3] - core[1]) / dbu
    synthesized = 0.0
    for match in re.finditer(r"^\s*(\S+_ASAP7_75t_\w+|%s) " % settings["macro_master"],
                             open(arguments.netlist).read(), re.M):
        size = cells[match.group(1)]["size"]
        synthesized += size[0] * size[1]
    start = synthesized / (width * height)
    placed = sum(cells[c["master"]]["size"][0] * cells[c["master"]]["size"][1]
                 for c in design["components"].values() if c["master"] in cells)
    check.result("aspect", abs(width / height / settings["core_aspect"] - 1) < 0.01,
                 "core %.3f x %.3f um, aspect %.3f against %.2f" % (width, height, width / height, settings["core_aspect"]))
    # Hold a fixed outline to its size, and this netlist's starting utilization to the settings' figure
    # Release 2.0 fixes the core by the specification's die area rather than by a utilization, so the
    # settings give the utilization at which this netlist starts on it.
    if "core_width" in settings:
        check.result("outline", abs(width - settings["core_width"]) < 0.001 and abs(height - settings["core_height"]) < 0.001,
                     "core %.3f x %.3f um against the %.3f x %.3f um fixed in the settings"
                     % (width, height, settings["core_width"], settings["core_height"]))
        check.result("utilization", abs(start - settings["core_utilization"]) < 0.005,
                     "synthesized cells and macros fill %.1f%% of the fixed core against %.0f%%; placed, %.1f%%"
                     % (100 * start, 100 * settings["core_utilization"], 100 * placed / (width * height)))
    else:
        check.result("utilization", abs(start - settings["core_utilization"]) < 0.005,
                     "synthesized cells and macros fill %.1f%% of the core against %.0f%%; placed, %.1f%%"
                     % (100 * start, 100 * settings["core_utilization"], 100 * placed / (width * height)))

    # Macro places, orientations and halos
    gap = settings["bank_gap_share"] * width
    centre = core[0] / dbu + width / 2
    halo = (round(settings["macro_halo_x"] * dbu), round(settings["macro_halo_y"] * dbu))
    macros = {name: c for name, c in design["components"].items() if c["master"] == settings["macro_master"]}
    problems = []
    for name, (column, row, facing) in plan.items():
        if name not in macros:
            problems.append("%s is missing" % name)
            continue
        macro = macros[name]
        size = cells[macro["master"]]["size"]
        x = {"west_edge": core[0] / dbu, "west_column": centre - gap / 2 - size[0],
             "east_column": centre + gap / 2, "east_edge": core[2] / dbu - size[0]}[column]
        y = core[3] / dbu - size[1] if row == "north" else core[1] / dbu
        orient = "FN" if facing == "east" else "N"
        place = (macro["place"][0] / dbu, macro["place"][1] / dbu) if macro["place"] else (math.nan, math.nan)
        if macro["status"] != "FIXED":
            problems.append("%s is %s, not FIXED" % (name, macro["status"]))
        if not (abs(place[0] - x) < 0.05 and abs(place[1] - y) < 0.05):
            problems.append("%s at (%.3f, %.3f), planned (%.3f, %.3f)" % (name, place[0], place[1], x, y))
        if macro["orient"] != orient:
            problems.append("%s faces %s, planned %s" % (name, macro["orient"], orient))
        if macro["halo"] != (halo[0], halo[1], halo[0], halo[1]):
            problems.append("%s has halo %s" % (name, macro["halo"]))
    for name in macros:
        if name not in plan:
            problems.append("%s has no planned place" % name)
    check.result("macros", not problems, "; ".join(problems) or "%d macros where planned, with halos" % len(plan))

    # Pins on their edges and layers
    die = design["die"]
    problems = []
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        edges = [edge for edge in ("west", "east", "south")
                 if any(fnmatch.fnmatchcase(name, pattern) for pattern in settings["pins_" + edge])]
        if len(edges) != 1:
            problems.append("%s matches %d edges" % (name, len(edges)))
            continue
        edge = edges[0]
        if pin["place"] is None or not pin["shapes"]:
            problems.append("%s is not placed" % name)
            continue
        layer, x1, y1, x2, y2 = pin["shapes"][0]
        left, bottom = pin["place"][0] + x1, pin["place"][1] + y1
        right, top = pin["place"][0] + x2, pin["place"][1] + y2
        touches = {"west": left == die[0], "east": right == die[2], "south": bottom == die[1]}[edge]
        if not touches:
            problems.append("%s is off the %s edge" % (name, edge))
        if layer != settings["pin_layer_" + edge]:
            problems.append("%s is on %s" % (name, layer))
    signal_pins = sum(1 for pin in design["pins"].values() if not pin["special"])
    check.result("pins", not problems, "; ".join(problems[:6]) or "%d pins on their edges" % signal_pins)

    # Reserved M7 stripes
    pitch = round(0.064 * dbu)
    stripes = sorted((b[1], b[3]) for b in design["blockages"] if b[0] == "M7")
    tracks = (die[2] - die[0]) // pitch
    reserved = sum(round((right - left) / pitch) for left, right in stripes)
    period = {stripes[i + 1][0] - stripes[i][0] for i in range(len(stripes) - 1)}
    full_height = all(b[2] <= die[1] and b[4] >= die[3] for b in design["blockages"] if b[0] == "M7")
    share = reserved / tracks if tracks else 0
    check.result("m7_stripes",
                 len(stripes) > 1 and len(period) == 1 and full_height and abs(share - 1 / 3) < 0.02
                 and all(right - left == settings["m7_stripe_tracks"] * pitch for left, right in stripes),
                 "%d stripes, %d of %d tracks reserved (%.1f%%), spacing %s" %
                 (len(stripes), reserved, tracks, 100 * share, sorted(period)))

    def on_stripe(left, right):
        return any(left < stripe_right and right > stripe_left for stripe_left, stripe_right in stripes)

    problems = []
    for wire in design["special"]:
        if wire["via"]:
            via = design["vias"].get(wire["via"])
            size = re.match(r"via(\d)_(\d)_(\d+)_(\d+)", wire["via"])
            if via and "M7" in via["layers"] and size:
                half = int(size.group(3)) // 2
                x = wire["points"][0][0]
                if on_stripe(x - half, x + half):
                    problems.append("supply via %s at x %d" % (wire["via"], x))
        elif wire["layer"] == "M7":
            xs = [point[0] for point in wire["points"]]
            if on_stripe(min(xs) - wire["width"] // 2, max(xs) + wire["width"] // 2):
                problems.append("supply wire at x %d" % xs[0])
    for net, layer, points in design["routes"]:
        if layer == "M7" and points and on_stripe(min(p[0] for p in points) - 16, max(p[0] for p in points) + 16):
            problems.append("signal wire of %s" % net)
    for name, pin in design["pins"].items():
        for layer, x1, y1, x2, y2 in pin["shapes"]:
            if layer == "M7" and pin["place"] and on_stripe(pin["place"][0] + x1, pin["place"][0] + x2):
                problems.append("pin %s" % name)
    if arguments.abstract:
        obstructions = re.findall(r"LAYER M7 ;\s*((?:RECT [^;]*;\s*)+)", open(arguments.abstract).read().split("OBS")[-1])
        for group in obstructions:
            for rect in re.findall(r"RECT ([\d.]+) [\d.]+ ([\d.]+) [\d.]+", group):
                if on_stripe(round(float(rect[0]) * dbu), round(float(rect[1]) * dbu)):
                    problems.append("abstract obstruction at x %s" % rect[0])
    check.result("m7_free", not problems, "; ".join(problems[:6]) or "no wire, via, pin or obstruction on the stripes")

    # Routing layers
    problems = []
    if settings["max_routing_layer"] != "M7" or not str(settings["signal_layers"]).endswith("-M7"):
        problems.append("settings route signals up to %s" % settings["max_routing_layer"])
    for net, layer, points in design["routes"]:
        if layer in ("M8", "M9", "Pad"):
            problems.append("signal %s on %s" % (net, layer))
    for name, pin in design["pins"].items():
        layers = {shape[0] for shape in pin["shapes"]}
        if pin["special"] and not layers <= {"M8", "M9"}:
            problems.append("supply pin %s on %s" % (name, sorted(layers)))
        if not pin["special"] and not layers <= {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}:
            problems.append("pin %s on %s" % (name, sorted(layers)))
    supplies = sorted(name for name, pin in design["pins"].items() if pin["special"])
    if supplies != ["VDD", "VSS"]:
        problems.append("supply pins %s" % supplies)
    check.result("layers", not problems, "; ".join(problems[:6]) or "signals on M1 to M7, VDD and VSS pins on M8 and M9")

    # Scan chains, traced through the netlist of the DEF
    loads = {}
    drivers = {}
    port_nets = {}
    for name, pin in design["pins"].items():
        port_nets.setdefault(pin["net"], []).append(name)
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            master = design["components"].get(instance, {}).get("master")
            direction = cells.get(master, {}).get("pins", {}).get(pin)
            if direction == "OUTPUT":
                drivers[net] = (instance, pin)
            else:
                loads.setdefault(net, []).append((instance, pin))
    net_of = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net

    def repeater(instance):
        """1 for an inverter, 0 for a buffer, None for any other cell."""
        master = design["components"][instance]["master"]
        if re.match(r"INV", master):
            return 1
        if re.match(r"(BUF|HB\d)", master):
            return 0
        return None

    def fanout(net, parity=0, seen=None):
        """Every load pin and port reached from a net through buffers and inverters, with its inversion."""
        seen = set() if seen is None else seen
        found = [("PIN", port, parity) for port in port_nets.get(net, [])]
        for instance, pin in loads.get(net, []):
            inversion = repeater(instance)
            if inversion is None:
                found.append((instance, pin, parity))
            elif instance not in seen:
                seen.add(instance)
                out = net_of.get((instance, "Y"))
                if out:
                    found += fanout(out, parity ^ inversion, seen)
        return found

    def clock_root(instance):
        net = net_of.get((instance, "CLK"))
        for _ in range(64):
            ports = port_nets.get(net)
            if ports:
                return ports[0]
            driver = drivers.get(net)
            if not driver:
                return None
            master = design["components"][driver[0]]["master"]
            inputs = [pin for pin, direction in cells[master]["pins"].items()
                      if direction == "INPUT" and (driver[0], pin) in net_of]
            if master.startswith("ICG"):
                inputs = ["CLK"]
            if len(inputs) != 1:
                return None
            net = net_of[(driver[0], inputs[0])]
        return None

    description = json.load(open(arguments.chains))
    scan_flops = {name for name, c in design["components"].items() if c["master"].startswith("SDFH")}
    core_chains = int(settings["core_chains"])
    chains = core_chains + int(settings["apb_chains"])
    lengths = {}
    stitched = set()
    problems = []
    for index in range(chains):
        clock = "core_clk" if index < core_chains else "apb_clk"
        net = design["pins"].get("scan_in[%d]" % index, {}).get("net")
        order = []
        while net is not None:
            reached = fanout(net)
            if ("PIN", "scan_out[%d]" % index, 0) in reached:
                break
            following = [(i, parity) for i, pin, parity in reached if pin == "SI" and i not in stitched]
            if len(following) != 1 or following[0][1]:
                problems.append("chain %d breaks after %d flops" % (index, len(order)))
                order = None
                break
            flop = following[0][0]
            stitched.add(flop)
            order.append(flop)
            if clock_root(flop) != clock:
                problems.append("chain %d holds %s, clocked from %s" % (index, flop, clock_root(flop)))
            net = net_of.get((flop, "QN"))
        if net is None and order is not None:
            problems.append("chain %d does not reach scan_out[%d]" % (index, index))
        if order is not None:
            lengths[index] = len(order)
            described = [c for c in description["chains"] if c["chain"] == index]
            if not described or described[0]["cells"] != order:
                problems.append("chain %d differs from its description" % index)
    missing = scan_flops - stitched
    if missing:
        problems.append("%d scan flops in no chain, such as %s" % (len(missing), sorted(missing)[0]))
    enabled = {instance for instance, pin, parity in fanout(design["pins"]["scan_en"]["net"])
               if pin == "SE" and not parity}
    enable = sorted(scan_flops - enabled)
    if enable:
        problems.append("%d scan enables not on scan_en, such as %s" % (len(enable), enable[0]))
    core_lengths = [lengths.get(index, 0) for index in range(core_chains)]
    if len(lengths) == chains and max(core_lengths) - min(core_lengths) > 1:
        problems.append("core chains range from %d to %d flops" % (min(core_lengths), max(core_lengths)))
    check.result("scan", not problems, "; ".join(problems[:6]) or
                 "%d chains, core %d to %d flops, APB %d" % (chains, min(core_lengths), max(core_lengths),
                                                             lengths.get(chains - 1, 0)))

    print("check_floorplan: %s" % ("FAIL, %d checks failed" % check.failures if check.failures else "PASS"))
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
