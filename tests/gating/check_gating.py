#!/usr/bin/env python3
"""Clock gating against release 2.0"""

import argparse
import collections
import copy
import glob
import json
import os
import re
import subprocess
import sys
import time

SLANG_OPTIONS = "--single-unit --ignore-assertions --ignore-timing --unroll-limit 200000 --no-implicit-memories"
GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
FLOPS = ("$dff", "$_DFF_P_")
STATE_TYPE = re.compile(r"dff|latch|\$sr\b|\$_SR_|\$mem", re.I)
MACRO_INPUTS = ("ce_in", "we_in", "addr_in", "wd_in")
MACRO_OUTPUT = "rd_out"
TICK = "tick."
running = []


def say(text):
    print("check-gating: " + text, flush=True)


def fail(text):
    for job in running:
        if job.poll() is None:
            job.kill()
            job.wait()
    say("FAIL, " + text)
    sys.exit(1)


def library_files():
    folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
    found = []
    for pattern in ("asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib", "fakeram_256x64.lib"):
        paths = sorted(glob.glob(os.path.join(folder, pattern)))
        if not paths:
            fail("cannot run: no %s in %s" % (pattern, folder))
        found.append(paths[0])
    return found


def start_yosys(script, log):
    job = subprocess.Popen(["yosys", "-q", "-l", log, "-s", script], stdout=subprocess.DEVNULL,
                           stderr=subprocess.STDOUT, env=dict(os.environ, TMPDIR="/tmp"))
    running.append(job)
    return job


def wait_yosys(job, log, what, deadline):
    try:
        status = job.wait(timeout=max(1, deadline - time.time()))
    except subprocess.TimeoutExpired:
        fail("%s did not finish within the time budget, see %s" % (what, log))
    if status != 0:
        errors = [line.strip() for line in open(log, errors="replace") if "ERROR" in line]
        fail("%s stopped with exit %d%s, see %s" % (what, status, (": " + errors[-1]) if errors else "", log))


# Reading both designs

def write_read_script(work, side, files, top, libraries):
    lines = ["read_liberty -lib %s" % path for path in libraries]
    lines += [
        "read_slang --top %s %s %s" % (top, SLANG_OPTIONS, " ".join(files)),
        "hierarchy -top %s" % top,
        "proc",
        "flatten",
        "memory -nomap",
        "memory_map",
        "dffunmap",
        "opt_clean",
        "select -assert-none t:$adff* t:$aldff* t:$dffsr* t:$*dlatch* t:$sr t:$mem* t:$_DFFSR* t:$_DLATCH* t:$_SR_*",
        "write_json %s/%s.json" % (work, side),
    ]
    path = os.path.join(work, side + ".ys")
    open(path, "w").write("\n".join(lines) + "\n")
    return path


class Design:
    """Flat module of one side, as Yosys wrote it"""

    def __init__(self, path, top, side):
        self.side = side
        modules = json.load(open(path))["modules"]
        if top not in modules:
            fail("no module %s in %s" % (top, path))
        self.module = modules[top]
        self.cells = self.module["cells"]
        self.ports = self.module["ports"]
        self.netnames = self.module["netnames"]
        bits = [bit for net in self.netnames.values() for bit in net["bits"] if isinstance(bit, int)]
        bits += [bit for cell in self.cells.values() for value in cell["connections"].values()
                 for bit in value if isinstance(bit, int)]
        self.fresh = max(bits, default=1) + 1
        self.number = 0

    def bits(self, count):
        start = self.fresh
        self.fresh += count
        return list(range(start, start + count))

    def cell(self, kind, connections, parameters, directions):
        self.number += 1
        outputs = {port: self.bits(width) for port, width in connections.pop("outputs").items()}
        connections.update(outputs)
        self.cells["$gating$%d" % self.number] = {"hide_name": 1, "type": kind, "parameters": parameters,
                                                  "attributes": {}, "port_directions": directions,
                                                  "connections": connections}
        return outputs

    def two_input(self, kind, a, b):
        return self.cell(kind, {"A": [a], "B": [b], "outputs": {"Y": 1}},
                         {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1},
                         {"A": "input", "B": "input", "Y": "output"})["Y"][0]

    def mux(self, select, low, high):
        return self.cell("$mux", {"A": list(low), "B": list(high), "S": [select], "outputs": {"Y": len(low)}},
                         {"WIDTH": len(low)}, {"A": "input", "B": "input", "S": "input", "Y": "output"})["Y"]

    def drivers(self):
        found = {}
        for name, cell in self.cells.items():
            for port, value in cell["connections"].items():
                if cell.get("port_directions", {}).get(port) == "output":
                    for bit in value:
                        found[bit] = (name, port)
        return found

    def port_bits(self, name, direction):
        port = self.ports.get(name)
        if not port or port["direction"] != direction:
            fail("cannot run: the %s design has no %s port %s" % (self.side, direction, name))
        return port["bits"]

    def bit_names(self):
        """Public names of every bit, as (wire, index)"""
        # Index by storage position, not by the declared range: release 2.0's unpacked arrays are
        # packed with an ascending range in the gated RTL, and their entries then keep their bits.
        names = collections.defaultdict(list)
        for name, net in self.netnames.items():
            if net.get("hide_name") or name.startswith("$"):
                continue
            width = len(net["bits"])
            offset = net.get("offset", 0)
            for position, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    index = offset + position
                    names[bit].append((name, index if width > 1 or offset else None))
        return names


def label(name):
    wire, index = name
    return wire if index is None else "%s[%d]" % (wire, index)


def display_name(names, cell=""):
    """The name a register bit is declared with: the wire that its flop is named after, or else the deepest"""
    base = cell.split("$")[-1]
    own = [name for name in names if base == name[0] or base.startswith((name[0] + "[", name[0] + "."))]
    if own:
        return label(max(own, key=lambda name: len(name[0])))
    return label(min(names, key=lambda name: (-name[0].count("."), len(name[0]), name[0])))


# Single-clock form

def single_clock(design, clocks, macro_types):
    """Clock every flop and macro from its clock port, with the gates along its clock as an enable"""
    cells = design.cells
    driver = design.drivers()
    roots = {design.port_bits(name, "input")[0]: name for name in clocks}

    # The first clock steps every cycle. Another clock steps when its tick input is high, so that
    # its registers can hold or move between two edges of the first.
    ticks = {clocks[0]: None}
    for name in clocks[1:]:
        ticks[name] = design.bits(1)[0]
        design.ports[TICK + name] = {"direction": "input", "bits": [ticks[name]]}
    gates = {name: cell for name, cell in cells.items() if GATE.match(cell["type"])}
    unknown = {cell["type"] for cell in cells.values()
               if not cell["type"].startswith("$") and cell["type"] not in macro_types and not GATE.match(cell["type"])}
    if unknown:
        fail("cannot run: the %s design holds the cells %s" % (design.side, ", ".join(sorted(unknown))))
    for name, gate in gates.items():
        if sorted(gate["connections"]) != ["CLK", "ENA", "GCLK", "SE"]:
            fail("cannot run: the gate %s of the %s design has the pins %s"
                 % (name, design.side, ", ".join(gate["connections"])))
    opened = {}

    # A gate passes an edge when its enable or test enable was high while the clock was low, and
    # its own clock passes that edge.
    def clock_of(bit, user, seen=()):
        if bit in roots:
            return roots[bit], None, ()
        source = driver.get(bit)
        if not source or source[0] not in gates or source[1] != "GCLK":
            where = "%s.%s" % source if source else "no driver"
            fail("the clock of %s in the %s design comes from %s, neither a clock port nor a gate"
                 % (user, design.side, where))
        name = source[0]
        if name in seen:
            fail("the gate %s of the %s design is clocked through itself" % (name, design.side))
        if name not in opened:
            pins = gates[name]["connections"]
            root, parent, chain = clock_of(pins["CLK"][0], name, seen + (name,))
            enable = design.two_input("$or", pins["ENA"][0], pins["SE"][0])
            if parent is not None:
                enable = design.two_input("$and", parent, enable)
            opened[name] = (root, enable, chain + (name,))
        return opened[name]

    # Flops
    flops = {}
    for name, cell in list(cells.items()):
        kind = cell["type"]
        if kind.startswith("$") and STATE_TYPE.search(kind) and kind not in FLOPS:
            fail("cannot run: %s of the %s design is a %s" % (name, design.side, kind))
        if kind not in FLOPS:
            continue
        pins = cell["connections"]
        if kind == "$_DFF_P_":
            pins = {"CLK": pins["C"], "D": pins["D"], "Q": pins["Q"]}
            cell.update(type="$dff", parameters={"WIDTH": 1, "CLK_POLARITY": 1})
        elif int(str(cell["parameters"]["CLK_POLARITY"]), 2) != 1:
            fail("cannot run: %s of the %s design takes the falling edge" % (name, design.side))
        root, enable, chain = clock_of(pins["CLK"][0], name)
        step = enable
        if ticks[root] is not None:
            step = ticks[root] if enable is None else design.two_input("$and", ticks[root], enable)
        if step is not None:
            pins["D"] = design.mux(step, pins["Q"], pins["D"])
        pins["CLK"] = [design.port_bits(root, "input")[0]]
        cell["connections"] = pins
        cell["port_directions"] = {"CLK": "input", "D": "input", "Q": "output"}
        flops[name] = (root, chain)

    # Macros: a cycle without an edge is a cycle without an access
    macros = {}
    for name, cell in list(cells.items()):
        if cell["type"] not in macro_types:
            continue
        pins = cell["connections"]
        missing = [pin for pin in ("clk", MACRO_OUTPUT) + MACRO_INPUTS if pin not in pins]
        if missing:
            fail("cannot run: the macro %s of the %s design lacks %s" % (name, design.side, ", ".join(missing)))
        root, enable, chain = clock_of(pins["clk"][0], name)
        access = pins["ce_in"][0] if enable is None else design.two_input("$and", pins["ce_in"][0], enable)
        write = design.two_input("$and", access, pins["we_in"][0])
        seen = {"ce_in": [access], "we_in": [write],
                "addr_in": design.mux(access, ["0"] * len(pins["addr_in"]), pins["addr_in"]),
                "wd_in": design.mux(write, ["0"] * len(pins["wd_in"]), pins["wd_in"])}
        for pin in MACRO_INPUTS:
            design.ports["macro.%s.%s" % (name, pin)] = {"direction": "output", "bits": seen[pin]}
        design.ports["macro.%s.%s" % (name, MACRO_OUTPUT)] = {"direction": "input", "bits": pins[MACRO_OUTPUT]}
        macros[name] = chain
        del cells[name]

    # Gates, which must drive clocks only
    users = collections.defaultdict(list)
    for name, cell in cells.items():
        for port, value in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "input":
                for bit in value:
                    users[bit].append((name, port))
    for name, gate in gates.items():
        for user, port in users.get(gate["connections"]["GCLK"][0], []):
            if not (user in gates and port == "CLK") and not (user in flops and port == "CLK"):
                fail("the gated clock of %s in the %s design drives %s.%s" % (name, design.side, user, port))
        for port in design.ports.values():
            if gate["connections"]["GCLK"][0] in port["bits"]:
                fail("the gated clock of %s in the %s design leaves the block" % (name, design.side))
    for name in gates:
        del cells[name]
    return flops, macros, sorted(gates)


# Registers left unreset by release 2.0

def write_reset_copies(design, resets, path):
    """One copy of the design for each reset, with that reset and every tick held high"""
    ticks = {design.ports[name]["bits"][0] for name in design.ports if name.startswith(TICK)}
    modules = {}
    for number, (_, bit, _) in enumerate(resets):
        module = copy.deepcopy(design.module)
        for cell in module["cells"].values():
            if cell["type"] == "$dff":
                cell["attributes"]["keep"] = 1
            for port, value in cell["connections"].items():
                if cell.get("port_directions", {}).get(port) == "input":
                    cell["connections"][port] = ["1" if item == bit or item in ticks else item for item in value]
        modules["reset_copy_%d" % number] = module
    json.dump({"creator": "check_gating.py", "modules": modules}, open(path, "w"))


def constant_in_reset(path, number, flops):
    """Flop bits whose next state is a constant while one reset is held"""
    cells = json.load(open(path))["modules"]["reset_copy_%d" % number]["cells"]
    constant = set()
    for name in flops:
        cell = cells.get(name)
        if cell is None:
            fail("the flop %s was lost from the reset copy" % name)
        for position, bit in enumerate(cell["connections"]["D"]):
            if isinstance(bit, str) and bit in "01":
                constant.add((name, position))
    return constant


# Pairing

def state_bits(design, flops):
    """Q bit of every flop bit"""
    return {bit: (name, position) for name in flops
            for position, bit in enumerate(design.cells[name]["connections"]["Q"])}


def pair_registers(old, old_state, new, new_state):
    old_names = old.bit_names()
    new_names = new.bit_names()
    new_index = {name: bit for bit in new_state for name in new_names.get(bit, [])}
    pairs, ambiguous = {}, []
    taken = {}
    for bit in old_state:
        votes = collections.Counter(new_index[name] for name in old_names.get(bit, []) if name in new_index)
        if not votes:
            continue
        ranked = votes.most_common()
        if len(ranked) > 1 and ranked[0][1] == ranked[1][1]:
            ambiguous.append(display_name(old_names[bit], old_state[bit][0]))
            continue
        partner = ranked[0][0]
        if partner in taken:
            ambiguous.append(display_name(old_names[bit], old_state[bit][0]))
            continue
        taken[partner] = bit
        pairs[bit] = partner
    old_alone = [display_name(old_names[bit], old_state[bit][0]) if old_names.get(bit)
                 else "%s.Q[%d]" % old_state[bit] for bit in old_state if bit not in pairs]
    new_alone = [display_name(new_names[bit], new_state[bit][0]) if new_names.get(bit)
                 else "%s.Q[%d]" % new_state[bit] for bit in new_state if bit not in taken]
    labels = {bit: display_name(old_names[bit], old_state[bit][0]) for bit in pairs}
    return pairs, labels, old_alone, new_alone, ambiguous


def by_register(labels):
    """Bit labels gathered into registers with their bit counts"""
    counts = collections.Counter(re.sub(r"\[\d+\]$", "", text) for text in labels)
    return ", ".join("%s (%d)" % (name, count) if count > 1 else name for name, count in sorted(counts.items()))


# Miter

def build_miter(old, new, pairs, labels, loose, path):
    """Both designs side by side, each register pair joined by an equivalence cell whose output feeds
    both sides, and every output and macro input compared"""
    module = {"attributes": {}, "ports": {}, "cells": {}, "netnames": {}}
    offset = max(old.fresh, 2)
    joined = {}

    # Share the inputs, with scan_en held low
    if "scan_en" not in new.ports:
        fail("cannot run: the gated RTL has no scan_en input")
    for bit in new.ports["scan_en"]["bits"]:
        joined[bit + offset] = "0"
    for bit in old.ports.get("scan_en", {"bits": []})["bits"]:
        joined[bit] = "0"
    for name, port in old.ports.items():
        if port["direction"] != "input" or name == "scan_en":
            continue
        other = new.ports.get(name)
        if not other or other["direction"] != "input" or len(other["bits"]) != len(port["bits"]):
            fail("the input %s of release 2.0 is not an input of the same width in the gated RTL" % name)
        for bit, partner in zip(port["bits"], other["bits"]):
            joined[partner + offset] = bit
        module["ports"][name] = {"direction": "input", "bits": port["bits"]}
    extra = [name for name, port in new.ports.items()
             if port["direction"] == "input" and name not in old.ports and name != "scan_en"]
    if extra:
        fail("the gated RTL has the inputs %s, which release 2.0 lacks" % ", ".join(sorted(extra)))

    # Join each register pair
    fresh = [offset + new.fresh + 2]

    def bits(count):
        start = fresh[0]
        fresh[0] += count
        return list(range(start, start + count))

    old_q = {}
    new_q = {}
    for bit, partner in pairs.items():
        joined[partner + offset] = bit
        old_q[bit], new_q[partner] = bits(2)

    def old_map(bit):
        return joined.get(bit, bit) if isinstance(bit, int) else bit

    def new_map(bit):
        return joined.get(bit + offset, bit + offset) if isinstance(bit, int) else bit

    old_d = {}
    for name, cell in old.cells.items():
        cell = copy.deepcopy(cell)
        for port, value in cell["connections"].items():
            cell["connections"][port] = [old_map(bit) for bit in value]
        if cell["type"] == "$dff":
            cell["connections"]["Q"] = [old_q.get(bit, bit) for bit in cell["connections"]["Q"]]
            for q, d in zip(old.cells[name]["connections"]["Q"], cell["connections"]["D"]):
                old_d[q] = d
        module["cells"]["old." + name] = cell
    partners = {partner: bit for bit, partner in pairs.items()}
    loose_muxes = []
    for name, cell in new.cells.items():
        cell = copy.deepcopy(cell)
        original_q = cell["connections"].get("Q")
        for port, value in cell["connections"].items():
            cell["connections"][port] = [new_map(bit) for bit in value]
        if cell["type"] == "$dff":
            cell["connections"]["Q"] = [new_q.get(bit, bit + offset) for bit in original_q]

            # While its domain's reset is asserted, a register that release 2.0 leaves unreset takes 2.0's
            # next state, since its value is not defined there and the gated RTL opens every gate.
            for position, bit in enumerate(original_q):
                for reset_bit in loose.get(bit, []):
                    loose_muxes.append((cell, position, old_d[partners[bit]], reset_bit))
        module["cells"]["new." + name] = cell
    for cell, position, old_next, reset_bit in loose_muxes:
        selected = bits(1)[0]
        module["cells"]["loose.%d" % selected] = {
            "hide_name": 1, "type": "$mux", "parameters": {"WIDTH": 1}, "attributes": {},
            "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
            "connections": {"A": [cell["connections"]["D"][position]], "B": [old_next], "S": [old_map(reset_bit)],
                            "Y": [selected]}}
        cell["connections"]["D"][position] = selected

    def equiv(name, a, b, y):
        module["cells"][name] = {"hide_name": 0, "type": "$equiv", "parameters": {}, "attributes": {"keep": 1},
                                 "port_directions": {"A": "input", "B": "input", "Y": "output"},
                                 "connections": {"A": [a], "B": [b], "Y": [y]}}

    for bit, partner in pairs.items():
        equiv("register:%s" % labels[bit], old_q[bit], new_q[partner], bit)

    # Compare every output and macro input
    compared = collections.Counter()
    for name, port in old.ports.items():
        if port["direction"] != "output":
            continue
        other = new.ports.get(name)
        if not other or other["direction"] != "output" or len(other["bits"]) != len(port["bits"]):
            fail("the output %s of release 2.0 is not an output of the same width in the gated RTL" % name)
        kind = "macro" if name.startswith("macro.") else "output"
        outputs = bits(len(port["bits"]))
        for index, (a, b, y) in enumerate(zip(port["bits"], other["bits"], outputs)):
            equiv("%s:%s[%d]" % (kind, name[6:] if kind == "macro" else name, index), old_map(a), new_map(b), y)
        module["ports"]["compare." + name] = {"direction": "output", "bits": outputs}
        compared[kind] += len(outputs)
    extra = [name for name, port in new.ports.items() if port["direction"] == "output" and name not in old.ports]
    if extra:
        fail("the gated RTL has the outputs %s, which release 2.0 lacks" % ", ".join(sorted(extra)))

    for side, design, mapping in (("old.", old, old_map), ("new.", new, new_map)):
        for name, net in design.netnames.items():
            module["netnames"][side + name] = {"hide_name": net.get("hide_name", 0),
                                               "bits": [mapping(bit) for bit in net["bits"]], "attributes": {}}
    json.dump({"creator": "check_gating.py", "modules": {"gating_miter": module}}, open(path, "w"))
    return compared


# Proof

def write_proof_scripts(work, depth):
    """Proof on the input cones of each comparison, then by induction over the whole miter"""
    cones = [
        "read_json %s/miter.json" % work,
        "hierarchy -top gating_miter",
        "opt_clean",
        "opt_merge",
        "opt_clean",
        "stat",
        "equiv_simple -seq 2",
        "tee -o %s/cones.txt equiv_status" % work,
        "write_rtlil %s/cones.il" % work,
    ]
    induction = [
        "read_rtlil %s/cones.il" % work,
        "equiv_induct -seq %d" % depth,
        "tee -o %s/status.txt equiv_status" % work,
    ]
    paths = [os.path.join(work, "cones.ys"), os.path.join(work, "induction.ys")]
    for path, lines in zip(paths, (cones, induction)):
        open(path, "w").write("\n".join(lines) + "\n")
    return paths


def read_status(path):
    """Counts and unproven cells of an equiv_status report"""
    if not os.path.exists(path):
        fail("cannot run: no %s" % path)
    text = open(path, errors="replace").read()
    found = re.search(r"Found (\d+) \$equiv cells", text)
    counts = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", text)
    if not found:
        fail("cannot read %s" % path)
    unproven = re.findall(r"Unproven \$equiv (.+?): ", text)
    if counts:
        return int(found.group(1)), int(counts.group(1)), unproven
    if re.search(r"Equivalence successfully proven", text):
        return int(found.group(1)), int(found.group(1)), []
    fail("cannot read the status counts of %s" % path)


def describe(unproven):
    """Unproven comparisons by kind and register"""
    failed = collections.defaultdict(list)
    for name in unproven:
        kind, _, text = name.lstrip("\\").partition(":")
        failed[kind].append(text)
    return "; ".join("%s: %s" % (kind, by_register(texts)) for kind, texts in sorted(failed.items()))


def main():
    parser = argparse.ArgumentParser(description="Hold the gated RTL to release 2.0's loads.")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--root", help="folder that the design's file names start from, by default the design's own")
    parser.add_argument("--reference", default="tests/gating/reference")
    parser.add_argument("--work", default="build/checks/gating")
    parser.add_argument("--reset", nargs="+", default=["core_reset", "apb_reset"],
                        help="reset nets of the top level, one for each clock")
    parser.add_argument("--depth", type=int, default=3, help="cycles of the induction")
    parser.add_argument("--induction-limit", type=int, default=200, help="most comparisons taken to the induction")
    parser.add_argument("--budget", type=int, default=900, help="seconds for the whole check")
    arguments = parser.parse_args()
    start = time.time()
    deadline = start + arguments.budget

    # Check the inputs
    for path in (arguments.design, os.path.join(arguments.reference, "files.txt")):
        if not os.path.isfile(path):
            fail("cannot run: %s is missing" % path)
    design = json.load(open(arguments.design))
    root = arguments.root or os.path.dirname(os.path.abspath(arguments.design))
    new_files = [os.path.join(root, path) for path in design["files"]]
    old_files = [os.path.join(arguments.reference, line.strip())
                 for line in open(os.path.join(arguments.reference, "files.txt")) if line.strip()]
    for path in new_files + old_files:
        if not os.path.isfile(path):
            fail("cannot run: %s is missing" % path)
    if design.get("inc"):
        fail("cannot run: include folders are not read")
    clocks = [clock["port"] for clock in design["clocks"]]
    macro_types = set(design.get("macros") or [])
    libraries = library_files()
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    for stale in glob.glob(os.path.join(work, "*")):
        os.remove(stale)

    # Read both designs, side by side
    say("reading release 2.0 from %s and the gated RTL from %s" % (arguments.reference, arguments.design))
    jobs = {}
    for side, files in (("old", old_files), ("new", new_files)):
        script = write_read_script(work, side, [os.path.abspath(path) for path in files], design["top"], libraries)
        jobs[side] = start_yosys(script, os.path.join(work, side + ".log"))
    for side, what in (("old", "reading release 2.0"), ("new", "reading the gated RTL")):
        wait_yosys(jobs[side], os.path.join(work, side + ".log"), what, deadline)
    old = Design(os.path.join(work, "old.json"), design["top"], "release 2.0")
    new = Design(os.path.join(work, "new.json"), design["top"], "gated RTL")

    # Rewrite both into the single-clock form
    summary = {}
    for side in (old, new):
        flops, macros, gates = single_clock(side, clocks, macro_types)
        widths = {name: len(side.cells[name]["connections"]["Q"]) for name in flops}
        gated = sum(widths[name] for name, (_, chain) in flops.items() if chain)
        nested = sum(widths[name] for name, (_, chain) in flops.items() if len(chain) > 1)
        say("%s: %d gates, %d of %d register bits behind a gate (%d behind two or more), %d of %d macros behind a gate"
            % (side.side, len(gates), gated, sum(widths.values()), nested, sum(1 for chain in macros.values() if chain),
               len(macros)))
        summary[side.side] = (flops, macros)
    old_flops, old_macros = summary[old.side]
    new_flops, new_macros = summary[new.side]
    if sorted(old_macros) != sorted(new_macros):
        fail("the macros differ: %s" % ", ".join(sorted(set(old_macros) ^ set(new_macros))))

    # Find the registers that release 2.0 leaves unreset, each reset with the clock of its flop
    old_drivers = old.drivers()
    resets = []
    for name in arguments.reset:
        net = old.netnames.get(name)
        if not net or len(net["bits"]) != 1:
            fail("cannot run: release 2.0 has no one-bit net %s" % name)
        driver = old_drivers.get(net["bits"][0], ("", ""))[0]
        if driver not in old_flops:
            fail("cannot run: the reset %s of release 2.0 does not come from a flop" % name)
        resets.append((name, net["bits"][0], old_flops[driver][0]))
    write_reset_copies(old, resets, os.path.join(work, "reset_copies.json"))
    script = os.path.join(work, "reset.ys")
    open(script, "w").write("read_json %s/reset_copies.json\n" % work + "opt_expr -full\nopt_clean\n" * 4
                            + "write_json %s/reset_held.json\n" % work)
    wait_yosys(start_yosys(script, os.path.join(work, "reset.log")), os.path.join(work, "reset.log"),
               "the reset copies", deadline)

    # Pair the registers by name
    old_state = state_bits(old, old_flops)
    new_state = state_bits(new, new_flops)
    pairs, labels, old_alone, new_alone, ambiguous = pair_registers(old, old_state, new, new_state)
    loose = collections.defaultdict(list)
    for number, (name, bit, clock) in enumerate(resets):
        held = constant_in_reset(os.path.join(work, "reset_held.json"), number, old_flops)
        for state, partner in pairs.items():
            flop = old_state[state]
            if old_flops[flop[0]][0] == clock and flop not in held:
                loose[partner].append(bit)
    with open(os.path.join(work, "registers.txt"), "w") as file:
        for bit in sorted(pairs, key=lambda bit: labels[bit]):
            file.write("%s %s\n" % (labels[bit], "free in reset" if pairs[bit] in loose else "compared in reset"))
    say("%d of %d register bits of release 2.0 paired by name with the %d of the gated RTL, %d of them unreset in 2.0"
        % (len(pairs), len(old_state), len(new_state), len(loose)))
    if ambiguous:
        fail("register bits of release 2.0 with no single partner: %s" % by_register(ambiguous))
    if new_alone:
        say("gated RTL registers without a partner, left free: %s" % by_register(new_alone))
    if old_alone:
        say("release 2.0 registers without a partner, left free: %s" % by_register(old_alone))

    # Join and prove
    compared = build_miter(old, new, pairs, labels, loose, os.path.join(work, "miter.json"))
    say("proving %d register bits, %d macro input bits and %d output bits equal, scan_en held at 0"
        % (len(pairs), compared["macro"], compared["output"]))
    cones, induction = write_proof_scripts(work, arguments.depth)
    log = os.path.join(work, "cones.log")
    wait_yosys(start_yosys(cones, log), log, "the proof on the input cones", deadline)
    total, proven, unproven = read_status(os.path.join(work, "cones.txt"))
    expected = len(pairs) + compared["macro"] + compared["output"]
    if total != expected:
        fail("the proof holds %d comparisons where %d were built" % (total, expected))
    say("%d of %d comparisons proven on their input cones (%d s)" % (proven, total, time.time() - start))

    # Induction over the whole miter takes about a second for each comparison that it cannot prove, so
    # a larger set is left to fail here.
    if unproven and len(unproven) > arguments.induction_limit:
        fail("%d of %d comparisons not proven on their input cones, more than the %d that the induction takes; %s"
             % (total - proven, total, arguments.induction_limit, describe(unproven)))
    if unproven:
        log = os.path.join(work, "induction.log")
        job = start_yosys(induction, log)
        try:
            job.wait(timeout=max(1, deadline - time.time()))
        except subprocess.TimeoutExpired:
            job.kill()
            job.wait()
            fail("the induction did not finish within the budget of %d s; %d of %d comparisons undecided: %s"
                 % (arguments.budget, total - proven, total, describe(unproven)))
        wait_yosys(job, log, "the induction", deadline)
        total, proven, unproven = read_status(os.path.join(work, "status.txt"))
        say("%d of %d comparisons proven after the induction over %d cycles (%d s)"
            % (proven, total, arguments.depth, time.time() - start))
    if unproven or proven != total:
        fail("%d of %d comparisons not proven; %s" % (total - proven, total, describe(unproven)))
    say("PASS, %d register bits and %d macro inputs of release 2.0 held to the gated RTL with scan_en low"
        % (len(pairs), compared["macro"]))


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:
        fail("stopped with an error: %s: %s" % (type(error).__name__, error))
