#!/usr/bin/env python3
"""Placement picture by RTL unit"""

import argparse
import math
import os
import re
import struct
import zlib
from collections import defaultdict

import klayout.db as db
import klayout.lay as lay

# Legend groups, in legend order
GROUPS = [
    ("lehmer", "Lehmer unit (u_lehmer)", 0xE41A1C),
    ("multiply", "multiply array (u_multiply)", 0x377EB8),
    ("banks", "operand banks (u_banks)", 0x4DAF4A),
    ("stream", "stream control (u_stream)", 0xFF7F00),
    ("division", "division and reciprocal (u_division)", 0xF781BF),
    ("sequencer", "sequencer (u_sequencer, u_rom)", 0x984EA3),
    ("alu", "limb ALU (u_alu)", 0xA65628),
    ("form", "form input, output (u_input, u_output)", 0x00C5CD),
    ("queue", "form queue (u_queue)", 0xE6C300),
    ("cofactor", "cofactor store (u_cofactor)", 0x1B2A8F),
    ("apb", "APB and bridge (u_apb, u_bridge, resets)", 0x8BD200),
    ("spare", "spare cells", 0x000000),
    ("unassigned", "clock and scan enable trees", 0x8C8C8C),
    ("fill", "fill, decap and taps", 0xDCDCDC),
]

# Bank SRAM columns, west then east
WEST_BANKS = ["u_banks/u_bank0/u_macro", "u_banks/u_bank1/u_macro"]
EAST_BANKS = ["u_banks/u_bank2/u_macro", "u_banks/u_bank3/u_macro"]
CHANNEL = ("channel", "centre channel", [])

# Table rows: part, legend group, instance prefixes, what the floorplan puts it next to
PARTS = [
    ("u_lehmer", "lehmer", ["u_lehmer", "u_lehmer_gate"], ("macros", "east bank column", EAST_BANKS)),
    ("u_multiply", "multiply", ["u_multiply", "u_multiply_gate"], CHANNEL),
    ("u_banks", "banks", ["u_banks"], ("macros", "bank SRAMs", WEST_BANKS + EAST_BANKS)),
    ("u_stream", "stream", ["u_stream"], CHANNEL),
    ("u_division", "division", ["u_stream/u_division"], CHANNEL),
    ("u_reciprocal", "division", ["u_stream/u_division/u_reciprocal"], CHANNEL),
    ("u_sequencer", "sequencer", ["u_sequencer", "u_rom"], None),
    ("u_alu", "alu", ["u_alu", "u_alu_gate"], CHANNEL),
    ("u_input", "form", ["u_input"], ("pins", "form_in pins", ["form_in_"])),
    ("u_output", "form", ["u_output"], ("pins", "form_out pins", ["form_out_"])),
    ("u_queue", "queue", ["u_queue"], ("macros", "queue SRAM", ["u_queue/u_ram/u_macro"])),
    ("u_cofactor", "cofactor", ["u_cofactor"], ("macros", "cofactor SRAM", ["u_cofactor/u_ram/u_macro"])),
    ("u_apb", "apb", ["u_apb"], ("pins", "apb pins", ["apb_"])),
    ("u_bridge", "apb", ["u_bridge", "u_core_reset", "u_apb_reset"], ("pins", "apb pins", ["apb_"])),
]

# Port groups drawn in a unit's colour
PORT_GROUPS = [("form_in_", "form"), ("form_out_", "form"), ("apb_", "apb")]

CLOCK_PINS = {"CLK", "clk"}
SCAN_PINS = {"SE", "SI"}
FILL_MASTERS = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SPARE_CELLS = re.compile(r"^spare_")
CLOCK_BUFFERS = re.compile(r"^(BUF|INV|HB)")


def log(message):
    print(f"unit picture: {message}", flush=True)


def unescape(name):
    return name.replace("\\", "").strip()


def part_of(name):
    """Longest instance prefix that the name starts with, at a hierarchy separator."""
    best = None
    best_length = -1
    for part, _, prefixes, _ in PARTS:
        for prefix in prefixes:
            inside = name == prefix or name.startswith((prefix + "/", prefix + "."))
            if inside and len(prefix) > best_length:
                best = part
                best_length = len(prefix)
    return best


def read_lef(paths):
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
                cells[name] = {"size": (0.0, 0.0), "pins": {}}
            elif name and words[0] == "SIZE":
                cells[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                cells[name]["pins"][re.sub(r"\[\d+\]$", "", pin)] = words[1]
            elif name and pin and words[:2] == ["END", pin]:
                pin = None
            elif name and words[:2] == ["END", name]:
                name = None
    return cells


def read_def(path, cells):
    """Die, component boxes and pin positions, in um."""
    design = {"components": {}, "pins": {}, "die": None}
    section = None
    pin = None
    scale = 1000.0
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            scale = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(word) / scale for word in words if re.fullmatch(r"-?\d+", word)]
            design["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
        elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            if section == "NETS":
                break
            section = None
        elif section == "COMPONENTS" and words[0] == "-":
            name = unescape(words[1])
            master = words[2]
            if master not in cells:
                raise SystemExit(f"unit picture: no LEF size for {master} ({name})")
            status = [index for index, word in enumerate(words) if word in ("PLACED", "FIXED")]
            if not status:
                raise SystemExit(f"unit picture: component {name} is not placed")
            index = status[0]
            x = float(words[index + 2]) / scale
            y = float(words[index + 3]) / scale
            orientation = words[index + 5]
            width, height = cells[master]["size"]
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            design["components"][name] = (master, x, y, x + width, y + height)
        elif section == "PINS" and words[0] == "-":
            pin = words[1]
        elif section == "PINS" and pin and ("PLACED" in words or "FIXED" in words):
            index = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
            design["pins"][pin] = (float(words[index + 2]) / scale, float(words[index + 3]) / scale)
    if design["die"] is None or not design["components"]:
        raise SystemExit(f"unit picture: {path} has no die area or no components")
    return design


def read_netlist(path, cells):
    """Drivers and loads of every net of a flat netlist."""
    text = open(path).read()
    input_ports = set()
    instances = {}
    driver = {}
    loads = defaultdict(list)
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("module", "endmodule", "wire", "assign", "//")):
            if statement.startswith("assign"):
                raise SystemExit("unit picture: assign statements are not read")
            continue
        keyword = statement.split()[0]
        if keyword in ("input", "output", "inout"):
            match = re.fullmatch(r"(\w+)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)", statement)
            direction, high, low, name = match.groups()
            names = [name] if high is None else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
            if direction == "input":
                input_ports.update(names)
            continue
        match = re.fullmatch(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)", statement, re.S)
        if not match:
            raise SystemExit(f"unit picture: cannot read netlist statement: {statement[:80]}")
        master, name, body = match.groups()
        name = unescape(name)
        if master not in cells:
            raise SystemExit(f"unit picture: no LEF for {master} ({name})")
        directions = cells[master]["pins"]
        instances[name] = master
        for pin, connection in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", body):
            for net in connection.strip("{}").split(","):
                net = unescape(net)
                if not net or "'" in net:
                    continue
                if directions.get(pin) == "OUTPUT":
                    driver[net] = name
                else:
                    loads[net].append((name, pin))
    for port in input_ports:
        driver.setdefault(port, None)
    return instances, driver, loads, input_ports


def clock_tree(instances, driver, loads, clocks):
    """Buffers and inverters between the clock ports and the clock pins."""
    outputs = defaultdict(list)
    for net, name in driver.items():
        if name:
            outputs[name].append(net)
    tree = set()
    nets = list(clocks)
    while nets:
        net = nets.pop()
        for name, pin in loads.get(net, []):
            master = instances[name]
            if pin in CLOCK_PINS and master.startswith("ICG"):
                nets.extend(outputs[name])
            elif pin not in CLOCK_PINS and CLOCK_BUFFERS.match(master) and name not in tree:
                tree.add(name)
                nets.extend(outputs[name])
    return tree


def vote(votes, order):
    """The part with the most votes, ties to the first in the table."""
    return max(votes.items(), key=lambda item: (item[1], -order[item[0]]))[0]


def assign(instances, driver, loads, tree):
    """Parts of the named cells, and of the unnamed cells by connectivity."""
    # Each unnamed cell takes the part held by most of the cells it drives that got theirs one level
    # nearer a named cell, and a cell that drives no named cell takes the same vote among its drivers,
    # where clock, scan enable and scan input pins never vote.
    order = {part: index for index, (part, _, _, _) in enumerate(PARTS)}
    unit = {}
    for name in instances:
        part = part_of(name)
        if part:
            unit[name] = part
    named = len(unit)
    inputs = defaultdict(list)
    outputs = defaultdict(list)
    for net, sinks in loads.items():
        source = driver.get(net)
        for name, pin in sinks:
            inputs[name].append((pin, source))
            if source:
                outputs[source].append(name)

    # Walk back from the named cells, one level at a time
    frontier = list(unit)
    backward = 0
    while frontier:
        votes = defaultdict(lambda: defaultdict(int))
        for name in frontier:
            for pin, source in inputs[name]:
                if source and source not in unit and source not in tree and pin not in CLOCK_PINS | SCAN_PINS:
                    votes[source][unit[name]] += 1
        frontier = []
        for source, counts in votes.items():
            unit[source] = vote(counts, order)
            frontier.append(source)
        backward += len(frontier)

    # Walk forward for what drives no named cell
    frontier = list(unit)
    forward = 0
    while frontier:
        votes = defaultdict(lambda: defaultdict(int))
        for name in frontier:
            for sink in outputs[name]:
                if sink not in unit and sink not in tree:
                    votes[sink][unit[name]] += 1
        frontier = []
        for sink, counts in votes.items():
            unit[sink] = vote(counts, order)
            frontier.append(sink)
        forward += len(frontier)
    return unit, named, backward, forward


def anchor_boxes(anchor, design):
    """SRAM boxes, the box around a pin group, or the channel between the bank columns."""
    kind, _, names = anchor
    components = design["components"]
    if kind == "macros":
        return [components[name][1:] for name in names]
    if kind == "channel":
        west = max(components[name][3] for name in WEST_BANKS)
        east = min(components[name][1] for name in EAST_BANKS)
        low = min(components[name][2] for name in WEST_BANKS + EAST_BANKS)
        high = max(components[name][4] for name in WEST_BANKS + EAST_BANKS)
        return [(west, low, east, high)]
    points = [position for pin, position in design["pins"].items() if pin.startswith(tuple(names))]
    if not points:
        raise SystemExit(f"unit picture: no pins start with {names}")
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return [(min(xs), min(ys), max(xs), max(ys))]


def distance(point, box):
    """Manhattan distance from a point to the nearest point of a box."""
    dx = max(box[0] - point[0], 0.0, point[0] - box[2])
    dy = max(box[1] - point[1], 0.0, point[1] - box[3])
    return dx + dy


def on_anchor(path, anchor):
    """Whether a path end is a pin of the anchor's SRAMs or one of its ports."""
    kind, _, names = anchor
    if kind == "macros":
        return any(path.startswith(name + "/") for name in names)
    if kind == "pins":
        return "/" not in path and path.startswith(tuple(names))
    return False


def worst_paths(timing_dir):
    """Worst SS setup and FF hold of each part's paths, of those leaving it and of those to its anchor."""
    anchors = {part: anchor for part, _, _, anchor in PARTS}
    worst = {}

    def keep(key, slack, start, end, where):
        if key not in worst or slack < worst[key][0]:
            worst[key] = (slack, start, end, where)

    sources = [("setup", "func", "SS", "max"), ("hold", "func", "FF", "min"), ("hold", "shift", "FF", "min")]
    for check, mode, corner, kind in sources:
        path = os.path.join(timing_dir, mode, corner, "sta.tsv")
        if not os.path.exists(path):
            raise SystemExit(f"unit picture: no timing table {path}")
        rows = 0
        for line in open(path):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != kind:
                continue
            if len(fields) != 7:
                raise SystemExit(f"unit picture: cannot read slack row of {path}: {line.strip()}")
            rows += 1
            slack = float(fields[4])
            end, start = fields[5], fields[6]
            where = f"{mode} {corner}"
            for part in {part_of(end), part_of(start)} - {None}:
                keep((part, check), slack, start, end, where)
            if part_of(start) != part_of(end):
                for part in {part_of(end), part_of(start)} - {None}:
                    keep((part, "crossing " + check), slack, start, end, where)
            for near, far in ((start, end), (end, start)):
                part = part_of(far)
                if part and anchors[part] and on_anchor(near, anchors[part]) and not on_anchor(far, anchors[part]):
                    keep((part, "anchor " + check), slack, start, end, where)
        if rows == 0:
            raise SystemExit(f"unit picture: no {kind} slack rows in {path}")
        log(f"read {rows} {check} endpoints from {path}")
    return worst


def draw(design, unit, macros, counts, image):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("units")
    colours = {key: colour for key, _, colour in GROUPS}
    layers = {}
    properties = []

    def layer(key, fill, frame, frame_width=0):
        index = layout.layer(len(layers) + 1, 0)
        layers[key] = index
        node = lay.LayerPropertiesNode()
        node.source_layer_index = index
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = 0
        node.width = frame_width
        properties.append(node)
        return index

    # Set up the layers, drawn in this order
    layer("fill", colours["fill"], colours["fill"])
    for key, _, colour in GROUPS[:-1]:
        layer(key, colour, colour)
    for key, _, colour in GROUPS[:-2]:
        tint = tuple(int(((colour >> shift) & 255) * 0.35 + 255 * 0.65) for shift in (16, 8, 0))
        layer("macro_" + key, (tint[0] << 16) | (tint[1] << 8) | tint[2], 0x000000, 2)
    layer("outline", 0x000000, 0x000000)
    layer("text", 0x000000, 0x000000)

    def box(key, left, bottom, right, top_edge):
        top.shapes(layers[key]).insert(db.DBox(left, bottom, right, top_edge))

    def text(string, x, y, halign=db.Text.HAlignLeft, valign=db.Text.VAlignCenter):
        label = db.DText(string, db.DTrans(x, y))
        label.halign = halign
        label.valign = valign
        top.shapes(layers["text"]).insert(label)

    # Draw the cells
    group_of = {part: group for part, group, _, _ in PARTS}
    for name, (master, left, bottom, right, top_edge) in design["components"].items():
        if name in macros:
            continue
        if FILL_MASTERS.match(master):
            key = "fill"
        elif name in unit:
            key = group_of[unit[name]]
        elif SPARE_CELLS.match(name):
            key = "spare"
        else:
            key = "unassigned"
        box(key, left, bottom, right, top_edge)

    # Draw the SRAMs with their instance names
    for name in macros:
        _, left, bottom, right, top_edge = design["components"][name]
        box("macro_" + group_of[part_of(name)], left, bottom, right, top_edge)
        text(name.replace("/", "/\n"), (left + right) / 2, (bottom + top_edge) / 2, db.Text.HAlignCenter)

    # Draw the pins as ticks on the die edge
    die = design["die"]
    for pin, (x, y) in design["pins"].items():
        if pin in ("VDD", "VSS"):
            continue
        key = next((group for prefix, group in PORT_GROUPS if pin.startswith(prefix)), "unassigned")
        if x <= die[0] + 0.5:
            box(key, die[0], y - 0.2, die[0] + 1.6, y + 0.2)
        elif x >= die[2] - 0.5:
            box(key, die[2] - 1.6, y - 0.2, die[2], y + 0.2)
        elif y <= die[1] + 0.5:
            box(key, x - 0.2, die[1], x + 0.2, die[1] + 1.6)
        else:
            box(key, x - 0.2, die[3] - 1.6, x + 0.2, die[3])
    for edge in ((die[0], die[1], die[2], die[1] + 0.3), (die[0], die[3] - 0.3, die[2], die[3]),
                 (die[0], die[1], die[0] + 0.3, die[3]), (die[2] - 0.3, die[1], die[2], die[3])):
        box("outline", *edge)

    # Draw the legend in two columns below the die
    # The font is a bitmap whose size in pixels follows the resolution alone, so the legend is
    # laid out in pixels and converted with the scale of the die.
    width = 1400
    scale = width / (die[2] - die[0] + 4.0)
    row = 30 / scale
    rows = (len(GROUPS) + 1) // 2
    column = (die[2] - die[0]) / 2
    for index, (key, label, _) in enumerate(GROUPS):
        x = die[0] + column * (index // rows)
        y = die[1] - row * (index % rows + 1.2)
        box(key, x, y - row * 0.3, x + row * 1.2, y + row * 0.3)
        text(label, x + row * 1.6, y)
        text(f"{counts[key]:,}", x + column * 0.85, y, db.Text.HAlignRight)

    # Render
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("text-point-mode", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for node in properties:
        view.insert_layer(view.end_layers(), node)
    target = db.DBox(die[0] - 2.0, die[1] - row * (rows + 1.0), die[2] + 2.0, die[3] + 2.0)
    height = int(round(width * target.height() / target.width()))
    view.save_image_with_options(image, width, height, 0, 1, 0.7, target, False)


def main():
    parser = argparse.ArgumentParser(description="Draw the placed block with its cells coloured by RTL unit.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True, help="final netlist without fill and taps")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--timing", help="sign-off timing folder with func/SS and func|shift/FF tables")
    parser.add_argument("--table", required=True, help="centroid and slack table to write")
    parser.add_argument("--image", required=True)
    args = parser.parse_args()

    # Read the views, the layout and the netlist
    cells = read_lef(args.lef)
    log(f"read {len(cells)} LEF masters")
    design = read_def(args.def_file, cells)
    log(f"read {len(design['components'])} components and {len(design['pins'])} pins from {args.def_file}")
    instances, driver, loads, input_ports = read_netlist(args.netlist, cells)
    log(f"read {len(instances)} instances and {len(loads)} loaded nets from {args.netlist}")

    # Match the netlist to the layout
    missing = [name for name in instances if name not in design["components"]]
    if missing:
        raise SystemExit(f"unit picture: {len(missing)} netlist instances are not in the DEF, first {missing[0]}")
    extra = [name for name, component in design["components"].items()
             if name not in instances and not FILL_MASTERS.match(component[0])]
    if extra:
        raise SystemExit(f"unit picture: {len(extra)} DEF components are not in the netlist, first {extra[0]}")
    macros = sorted(name for name, master in instances.items() if master.startswith("fakeram"))
    if len(macros) != 6:
        raise SystemExit(f"unit picture: expected six SRAMs, found {len(macros)}")

    # Assign the cells to parts
    tree = clock_tree(instances, driver, loads, [port for port in ("core_clk", "apb_clk") if port in input_ports])
    unit, named, backward, forward = assign(instances, driver, loads, tree)
    logic = [name for name in instances if name not in macros]

    # Take the spare cells out of the units
    # A spare flop would otherwise take the unit of the flop ahead of it in its scan chain.
    spares = [name for name in logic if SPARE_CELLS.match(name)]
    for name in spares:
        unit.pop(name, None)
    unassigned = [name for name in logic if name not in unit]
    log(f"{named} named, {backward} by fan-out, {forward} by fan-in, {len(tree)} clock tree, "
        f"{len(spares)} spare, {len(unassigned) - len(tree) - len(spares)} other unassigned, of {len(logic)} cells")

    # Count the legend groups
    group_of = {part: group for part, group, _, _ in PARTS}
    counts = defaultdict(int)
    for name in logic:
        if name in unit:
            counts[group_of[unit[name]]] += 1
        else:
            counts["spare" if SPARE_CELLS.match(name) else "unassigned"] += 1
    counts["fill"] = sum(1 for component in design["components"].values() if FILL_MASTERS.match(component[0]))

    # Compute centroids and distances
    members = defaultdict(list)
    areas = defaultdict(float)
    slvt = defaultdict(int)
    for name in logic:
        if name in unit:
            master, left, bottom, right, top_edge = design["components"][name]
            members[unit[name]].append(((left + right) / 2, (bottom + top_edge) / 2, (right - left) * (top_edge - bottom)))
            areas[unit[name]] += (right - left) * (top_edge - bottom)
            slvt[unit[name]] += master.endswith("_ASAP7_75t_SL")
    named_counts = defaultdict(int)
    for name in logic:
        named_counts[part_of(name)] += 1
    if args.timing:
        worst = worst_paths(args.timing)
    else:
        worst = {}
        log("no sign-off timing folder given, so the table has no slacks")
    rows = []
    for part, _, _, anchor in PARTS:
        points = members[part]
        if not points:
            raise SystemExit(f"unit picture: no cells in {part}")
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        spread = math.sqrt(sum((point[0] - x) ** 2 + (point[1] - y) ** 2 for point in points) / len(points))

        # Weigh the centroid by cell area, and box the 90% of the cells nearest it
        area_x = sum(point[0] * point[2] for point in points) / areas[part]
        area_y = sum(point[1] * point[2] for point in points) / areas[part]
        nearest = sorted(points, key=lambda point: math.hypot(point[0] - area_x, point[1] - area_y))
        nearest = nearest[:math.ceil(0.9 * len(nearest))]
        nearest_box = (min(point[0] for point in nearest), min(point[1] for point in nearest),
               max(point[0] for point in nearest), max(point[1] for point in nearest))
        if anchor:
            reach = min(distance((x, y), box) for box in anchor_boxes(anchor, design))
            anchor_columns = [anchor[1], f"{reach:.1f}"]
        else:
            anchor_columns = ["-", "-"]
        row = [part, str(len(points)), str(named_counts[part]), f"{areas[part]:.0f}"]
        row += [f"{x:.1f}", f"{y:.1f}", f"{spread:.1f}"] + anchor_columns
        row.append(f"{100.0 * slvt[part] / len(points):.1f}")
        row += [f"{area_x:.1f}", f"{area_y:.1f}", "{:.1f} {:.1f} {:.1f} {:.1f}".format(*nearest_box)]
        for check in ("setup", "hold", "crossing setup", "anchor setup", "anchor hold"):
            if (part, check) in worst:
                slack, start, end, where = worst[(part, check)]
                row.append(f"{slack * 1000:+.1f} ps ({where}) {start} -> {end}")
            elif args.timing:
                row.append("no path")
        rows.append(row)

    # Write the table
    header = ["part", "cells", "named", "area um2", "x um", "y um", "spread um", "anchor", "distance um", "slvt %"]
    header += ["area x um", "area y um", "box 90% um"]
    if args.timing:
        header += ["worst setup", "worst hold", "worst setup to other units"]
        header += ["worst setup to anchor", "worst hold to anchor"]
    with open(args.table, "w") as table:
        table.write("\t".join(header) + "\n")
        for row in rows:
            table.write("\t".join(row) + "\n")
    for row in [header] + rows:
        print("  " + "  ".join(row[:13]))
        for extra_column in row[13:]:
            print("      " + extra_column)

    # Draw the picture and name its generator in a text chunk
    draw(design, unit, macros, counts, args.image)
    png = open(args.image, "rb").read()
    if png[12:16] != b"IHDR":
        raise SystemExit(f"unit picture: {args.image} is not a PNG")
    comment = b"Comment\0Generated by flow/unit_picture.py (make unit-picture) from "
    comment += os.path.basename(args.def_file).encode()
    chunk = struct.pack(">I", len(comment)) + b"tEXt" + comment + struct.pack(">I", zlib.crc32(b"tEXt" + comment))
    open(args.image, "wb").write(png[:33] + chunk + png[33:])
    log(f"wrote {args.image} and {args.table}")


if __name__ == "__main__":
    main()
