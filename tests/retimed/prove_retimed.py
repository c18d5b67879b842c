#!/usr/bin/env python3
"""Retimed register proof"""

import argparse
import glob
import json
import os
import re
import subprocess
import sys
import time

TARGETS = ("u_multiply.operand_high", "u_multiply.high_q", "u_multiply.column_sum", "u_multiply.column_carry",
           "u_multiply.retire_sum", "u_multiply.retire_carry")
PAIRINGS = {"group": "paired by group", "bits": "paired by bit position"}
FLOP = re.compile(r"^(DFFH|DFFL|SDFH|SDFL)\w*_ASAP7_75t_\w+$")
STATE_CELL = re.compile(r"^(ASYNC_|DFFASR|DHL|DLL)\w*_ASAP7_75t_\w+$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")
SLANG_OPTIONS = "--single-unit --ignore-assertions --ignore-timing --unroll-limit 200000 --no-implicit-memories"
running = []


def say(text):
    print("prove-retimed: " + text, flush=True)


def fail(text):
    for job in running:
        if job.poll() is None:
            job.kill()
            job.wait()
    say("FAIL, " + text)
    sys.exit(1)


def liberty_files():
    folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
    logic = []
    for flavour in ("LVT", "RVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE"):
            found = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_%s_%s_SS_nldm_*.lib*" % (group, flavour))))
            if not found:
                fail("cannot run: no %s %s Liberty in %s" % (group, flavour, folder))
            logic.append(found[0])
    boxes = []
    for pattern in ("asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib", "asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib",
                    "asap7sc7p5t_SEQ_SLVT_SS_nldm_*.lib", "fakeram_256x64.lib"):
        found = sorted(glob.glob(os.path.join(folder, pattern)))
        if not found:
            fail("cannot run: no %s in %s" % (pattern, folder))
        boxes.append(found[0])
    return logic, boxes


def start_yosys(script, log, output=subprocess.DEVNULL):
    job = subprocess.Popen(["yosys", "-q", "-l", log, "-s", script], stdout=output, stderr=subprocess.STDOUT,
                           env=dict(os.environ, TMPDIR="/tmp"))
    running.append(job)
    return job


# RTL side

def write_rtl_script(work, design, boxes):
    # Keep unpacked arrays as vectors, so that every register bit has a wire name and a declared type.
    files = [os.path.abspath(path) for path in design["files"]]
    includes = " ".join("-I" + os.path.abspath(path) for path in design.get("inc") or [])
    lines = ["read_liberty -lib %s" % path for path in boxes]
    lines += [
        "read_slang --top %s %s --dump-ast %s %s" % (design["top"], SLANG_OPTIONS, includes, " ".join(files)),
        "hierarchy -top %s" % design["top"],
        "proc",
        "flatten",
        "memory -nomap",
        "memory_map",
        "dffunmap",
        "opt_clean",
        "select -assert-none t:$adff* t:$aldff* t:$dffsr* t:$*dlatch* t:$sr t:$mem* t:$_DFFSR* t:$_DLATCH* t:$_SR_*",
        "write_json %s/rtl.json" % work,
    ]
    path = os.path.join(work, "rtl.ys")
    open(path, "w").write("\n".join(lines) + "\n")
    return path


def read_types(path):
    """Declared types by flattened name"""
    text = open(path).read()
    start = re.search(r"^\{", text, re.M)
    if not start:
        fail("no syntax tree in %s" % path)
    tree, _ = json.JSONDecoder().raw_decode(text, start.start())
    types = {}

    def walk(node, scope):
        kind = node.get("kind")
        if kind == "Instance":
            inner = scope + [node["name"]] if scope is not None else []
            walk(node.get("body", {}), inner)
            return
        if kind == "Variable" and scope is not None:
            types[".".join(scope + [node["name"]])] = node.get("type", "")
            return
        if kind == "GenerateBlock" and node.get("isUninstantiated"):
            return
        if kind == "GenerateBlockArray":
            genvar = next((member["name"] for member in node.get("members", []) if member.get("kind") == "Genvar"), None)
            for block in node.get("members", []):
                if block.get("kind") != "GenerateBlock":
                    continue
                index = next((member.get("value") for member in block.get("members", [])
                              if member.get("kind") == "Parameter" and member.get("name") == genvar), None)
                walk(block, scope + ["%s[%s]" % (node["name"], index)])
            return
        if kind == "GenerateBlock" and node.get("name"):
            scope = scope + [node["name"]]
        for member in node.get("members", []):
            walk(member, scope)

    for member in tree.get("members", []):
        if member.get("kind") == "Instance":
            walk(member, None)
    return types


def dimensions(type_name):
    """Packed and unpacked ranges, as in logic[67:0]$[0:3]"""
    packed, _, unpacked = type_name.partition("$")
    ranges = lambda text: [(int(left), int(right)) for left, right in re.findall(r"\[(-?\d+):(-?\d+)\]", text)]
    return ranges(packed), ranges(unpacked)


def cut_rtl(source, output, top):
    """RTL cut at every register bit"""
    module = json.load(open(source))["modules"][top]
    state, following = [], []
    fresh = 1 + max((bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int)), default=0)
    for name in [name for name, cell in module["cells"].items() if cell["type"] in ("$dff", "$_DFF_P_", "$_DFF_N_")]:
        cell = module["cells"].pop(name)
        for q, d in zip(cell["connections"]["Q"], cell["connections"]["D"]):
            state.append(q)

            # A port bit cannot be a constant, so a constant next state gets a buffer.
            if isinstance(d, str):
                module["cells"]["constant_%d" % fresh] = {"type": "$_BUF_", "port_directions": {"A": "input", "Y": "output"},
                                                           "connections": {"A": [d], "Y": [fresh]}}
                d, fresh = fresh, fresh + 1
            following.append(d)
    module["ports"]["rtl_state"] = {"direction": "input", "bits": state}
    module["ports"]["rtl_next"] = {"direction": "output", "bits": following}
    module["netnames"]["rtl_state"] = {"hide_name": 0, "bits": state, "attributes": {}}
    module["netnames"]["rtl_next"] = {"hide_name": 0, "bits": following, "attributes": {}}
    inputs = {name: len(port["bits"]) for name, port in module["ports"].items()
              if port["direction"] == "input" and name != "rtl_state"}

    # Name each state bit by its wires
    position = {bit: index for index, bit in enumerate(state)}
    names, widths = {}, {}
    for name, net in module["netnames"].items():
        if net.get("hide_name") or name in ("rtl_state", "rtl_next"):
            continue
        widths[name] = len(net["bits"])
        for offset, bit in enumerate(net["bits"]):
            if bit in position:
                names[(name, offset)] = position[bit]
    json.dump({"creator": "prove_retimed.py", "modules": {"rtl_cut": module}}, open(output, "w"))
    return len(state), names, widths, inputs


# Netlist side

def cut_netlist(source, output, top):
    """Netlist cut at every flop"""
    text = open(source).read()
    header = re.search(r"^module\s+%s\s*\((.*?)\);\n" % re.escape(top), text, re.M | re.S)
    if not header:
        fail("no module %s in %s" % (top, source))
    end = text.index("\nendmodule", header.end()) + 1
    body = text[header.end():end]
    flops = []
    unknown = set()

    def replace(found):
        master, name, pins_text = found.groups()
        if STATE_CELL.match(master):
            unknown.add(master)
        if not FLOP.match(master):
            return found.group(0)
        pins = {pin: net.strip() + (" " if net.startswith("\\") else "") for pin, net in PIN.findall(pins_text)}
        index = len(flops)
        flops.append(name.strip())
        next_state = pins["D"]

        # Keep the scan multiplexer
        if pins.get("SE"):
            next_state = "%s ? %s : %s" % (pins["SE"], pins.get("SI") or "1'b0", pins["D"])
        lines = [" assign flop_next[%d] = %s;\n" % (index, next_state)]
        if pins.get("QN"):
            lines.append(" assign %s = ~flop_state[%d];\n" % (pins["QN"], index))
        if pins.get("Q"):
            lines.append(" assign %s = flop_state[%d];\n" % (pins["Q"], index))
        return "".join(lines)

    body = INSTANCE.sub(replace, body)
    if unknown:
        fail("cannot cut the state cells %s of %s" % (", ".join(sorted(unknown)), source))
    ports = [port.strip() for port in header.group(1).split(",")]
    declarations = " input [%d:0] flop_state;\n output [%d:0] flop_next;\n" % (len(flops) - 1, len(flops) - 1)
    with open(output, "w") as file:
        file.write("module netlist_cut (%s);\n" % ", ".join(ports + ["flop_state", "flop_next"]))
        file.write(declarations + body + "\nendmodule\n")
    return flops, ports


# Pairing

def rtl_position(path, indices, types, widths, pairing):
    """RTL wire bit of a netlist flop"""
    if path not in widths:
        return None
    width = widths[path]
    packed, unpacked = dimensions(types.get(path, ""))
    count = 1
    for left, right in unpacked:
        count *= abs(left - right) + 1

    # The rtl check reads a one-bit array as a vector and takes the index as its bit.
    if pairing == "bits" and unpacked and width == count and len(indices) == 1:
        return indices[0] if indices[0] < width else None

    # Take a named element type, such as a packed struct, as one vector
    if not packed and width > count:
        packed = [(width // count - 1, 0)]
    ranges = unpacked + packed
    if len(indices) != len(ranges):
        return None
    position, stride = 0, 1
    for index, (left, right) in reversed(list(zip(indices, ranges))):
        if not min(left, right) <= index <= max(left, right):
            return None
        position += (index - right if left >= right else right - index) * stride
        stride *= abs(left - right) + 1
    return position if position < width else None


def pair_flops(flops, names, types, widths, pairing):
    """RTL partner of each netlist flop"""
    pairs = {}
    for index, name in enumerate(flops):
        found = re.match(r"^\\?(.*?)((?:\[\d+\])*)(\$\S*)?$", name)
        path = found.group(1).replace("/", ".")
        indices = [int(value) for value in re.findall(r"\[(\d+)\]", found.group(2))]
        position = rtl_position(path, indices, types, widths, pairing)
        if position is not None and (path, position) in names:
            pairs[index] = (names[(path, position)], path, path + found.group(2))
    return pairs


def write_miter(path, pairs, flops, state_bits, inputs, netlist_ports):
    """Both cut designs, each RTL register bit driven by its partner"""
    missing = [name for name in inputs if name not in netlist_ports]
    if missing:
        fail("the netlist lacks the RTL inputs %s" % ", ".join(sorted(missing)))
    driver = {}
    for index, (state, _, _) in sorted(pairs.items()):
        driver.setdefault(state, index)
    free = {state: number for number, state in enumerate(state for state in range(state_bits) if state not in driver)}
    sources = ["netlist_state[%d]" % driver[state] if state in driver else "rtl_only[%d]" % free[state]
               for state in range(state_bits)]
    targets = sorted((label, index) for index, (_, register, label) in pairs.items() if register in TARGETS)
    outputs = ["rtl_next_%d, netlist_next_%d" % (number, number) for number in range(len(targets))]
    # Hold scan_en at 0, as the rtl check does
    tied = [".%s(%s)" % (name, "%d'b0" % inputs[name] if name == "scan_en" else name) for name in sorted(inputs)]
    with open(path, "w") as file:
        file.write("module miter (%s);\n" % ", ".join(sorted(inputs) + ["netlist_state", "rtl_only"] + outputs))
        for name in sorted(inputs):
            file.write(" input [%d:0] %s;\n" % (inputs[name] - 1, name))
        file.write(" input [%d:0] netlist_state;\n" % (len(flops) - 1))
        file.write(" input [%d:0] rtl_only;\n" % (max(len(free), 1) - 1))
        for number in range(len(targets)):
            file.write(" output rtl_next_%d;\n output netlist_next_%d;\n" % (number, number))
        file.write(" wire [%d:0] rtl_next;\n wire [%d:0] netlist_next;\n" % (state_bits - 1, len(flops) - 1))
        file.write(" rtl_cut rtl (%s, .rtl_state({%s}), .rtl_next(rtl_next));\n" % (", ".join(tied), ", ".join(reversed(sources))))
        file.write(" netlist_cut netlist (%s, .flop_state(netlist_state), .flop_next(netlist_next));\n" % ", ".join(tied))
        for number, (label, index) in enumerate(targets):
            file.write(" assign rtl_next_%d = rtl_next[%d];\n" % (number, pairs[index][0]))
            file.write(" assign netlist_next_%d = netlist_next[%d];\n" % (number, index))
        file.write("endmodule\n")
    return [label for label, _ in targets], len(free)


# Proof jobs

def write_jobs(work, labels, jobs, timeout):
    scripts = []
    for job in range(jobs):
        lines = ["read_rtlil %s/miter.il" % work]
        for number in range(job, len(labels), jobs):
            lines.append("log prove-retimed: next state %d %s" % (number, labels[number]))
            lines.append("select -set cone w:rtl_next_%d w:netlist_next_%d %%u %%ci*" % (number, number))
            lines.append("sat -timeout %d -prove rtl_next_%d netlist_next_%d -show rtl_next_%d -show netlist_next_%d @cone"
                         % (timeout, number, number, number, number))
        path = os.path.join(work, "job_%d.ys" % job)
        open(path, "w").write("\n".join(lines) + "\n")
        scripts.append(path)
    return scripts


def read_results(log):
    """Finished next states of one job"""
    results = {}
    current = None
    if not os.path.exists(log):
        return results
    for line in open(log, errors="replace"):
        if line.startswith("prove-retimed: next state"):
            current = int(line.split()[3])
        elif current is None:
            continue
        elif "SAT proof finished - no model found: SUCCESS!" in line:
            results[current] = "equal"
            current = None
        elif "SAT proof finished - model found: FAIL!" in line:
            results[current] = "differ"
            current = None
        elif "TIMEOUT" in line:
            results[current] = "undecided"
            current = None
    return results


def main():
    parser = argparse.ArgumentParser(description="Prove the next states of the retimed registers equal to the RTL's.")
    parser.add_argument("--netlist", default="build/flow/final/squaring_engine.v")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--work", default="build/checks/retimed")
    parser.add_argument("--pair", choices=sorted(PAIRINGS), default="group")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for one next state")
    parser.add_argument("--budget", type=int, default=3600, help="seconds for the whole proof")
    arguments = parser.parse_args()
    start = time.time()
    jobs = max(1, min(arguments.jobs, 4))

    # Check the inputs
    for path in (arguments.netlist, arguments.design):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail("cannot run: %s is missing" % path)
    design = json.load(open(arguments.design))
    for path in design["files"]:
        if not os.path.isfile(path):
            fail("cannot run: %s is missing" % path)
    logic, boxes = liberty_files()
    work = os.path.join(arguments.work, arguments.pair)
    os.makedirs(work, exist_ok=True)
    for stale in glob.glob(os.path.join(work, "*")):
        os.remove(stale)

    # Read the RTL, in the background
    say("reading the RTL of %s" % arguments.design)
    with open(os.path.join(work, "rtl_ast.json"), "w") as tree:
        rtl_job = start_yosys(write_rtl_script(work, design, boxes), os.path.join(work, "rtl.log"), tree)

    # Cut the netlist at every flop
    say("cutting %s at every flop" % arguments.netlist)
    flops, netlist_ports = cut_netlist(arguments.netlist, os.path.join(work, "netlist_cut.v"), design["top"])
    say("%d flops cut in the netlist" % len(flops))

    # Cut the RTL at every register
    if rtl_job.wait() != 0:
        fail("the RTL was not read, see %s/rtl.log" % work)
    types = read_types(os.path.join(work, "rtl_ast.json"))
    os.remove(os.path.join(work, "rtl_ast.json"))
    state_bits, names, widths, inputs = cut_rtl(os.path.join(work, "rtl.json"), os.path.join(work, "rtl_cut.json"), design["top"])
    say("%d register bits cut in the RTL" % state_bits)

    # Pair the registers
    pairs = pair_flops(flops, names, types, widths, arguments.pair)
    say("%d of %d flops paired with an RTL register bit, %s" % (len(pairs), len(flops), PAIRINGS[arguments.pair]))
    for register in TARGETS:
        if register not in widths:
            fail("no register %s in the RTL" % register)
        held = {state for state, path, _ in pairs.values() if path == register}
        if len(held) != widths[register]:
            fail("%d of %d bits of %s have a partner in the netlist" % (len(held), widths[register], register))

    # Join both sides
    labels, free = write_miter(os.path.join(work, "miter.v"), pairs, flops, state_bits, inputs, netlist_ports)
    say("%d next states to prove, %d RTL register bits without a partner left free" % (len(labels), free))
    lines = ["read_json %s/rtl_cut.json" % work]
    lines += ["read_liberty -ignore_miss_func %s" % path for path in logic]
    lines += ["read_liberty -lib %s" % path for path in boxes]
    lines += ["read_verilog %s/netlist_cut.v" % work, "read_verilog %s/miter.v" % work,
              "hierarchy -top miter", "flatten", "opt_clean", "stat", "write_rtlil %s/miter.il" % work]
    open(os.path.join(work, "miter.ys"), "w").write("\n".join(lines) + "\n")
    say("joining the two cut designs")
    if start_yosys(os.path.join(work, "miter.ys"), os.path.join(work, "miter.log")).wait() != 0:
        fail("the two designs were not joined, see %s/miter.log" % work)

    # Prove each next state, with the jobs side by side
    scripts = write_jobs(work, labels, jobs, arguments.timeout)
    logs = [script[:-3] + ".log" for script in scripts]
    proofs = [start_yosys(script, log) for script, log in zip(scripts, logs)]
    say("proving %d next states in %d jobs, scan_en held at 0" % (len(labels), jobs))
    reported = time.time()
    stopped = False
    while any(job.poll() is None for job in proofs):
        time.sleep(5)
        if time.time() - start > arguments.budget:
            for job in proofs:
                if job.poll() is None:
                    job.kill()
                    job.wait()
            say("stopped the jobs after the budget of %d s" % arguments.budget)
            stopped = True
            break
        if time.time() - reported >= 30:
            results = {}
            for log in logs:
                results.update(read_results(log))
            counts = [sum(1 for value in results.values() if value == kind) for kind in ("equal", "differ", "undecided")]
            say("%d of %d decided, %d equal, %d differ, %d undecided, %d s" % (len(results), len(labels), counts[0], counts[1],
                                                                               counts[2], time.time() - start))
            reported = time.time()
    crashed = [log for job, log in zip(proofs, logs) if job.returncode != 0 and not stopped]

    # Summarize by register
    results = {}
    for log in logs:
        results.update(read_results(log))
    outcome = [results.get(number, "undecided") for number in range(len(labels))]
    with open(os.path.join(work, "results.txt"), "w") as file:
        for label, value in zip(labels, outcome):
            file.write("%s %s\n" % (label, value))
    say("%-26s %8s %6s %6s %9s" % ("register", "compared", "equal", "differ", "undecided"))
    for register in TARGETS:
        values = [value for label, value in zip(labels, outcome) if label.startswith(register + "[")]
        say("%-26s %8d %6d %6d %9d" % (register, len(values), values.count("equal"), values.count("differ"),
                                        values.count("undecided")))
    elapsed = time.time() - start
    equal, differ, undecided = (outcome.count(kind) for kind in ("equal", "differ", "undecided"))
    say("results in %s/results.txt, %d s" % (work, elapsed))
    if crashed:
        fail("a proof job stopped with an error, see %s" % ", ".join(crashed))
    if equal == len(labels) and labels:
        say("PASS, %d of %d next states equal when %s" % (equal, len(labels), PAIRINGS[arguments.pair]))
        return
    fail("%d of %d next states differ and %d are undecided when %s" % (differ, len(labels), undecided,
                                                                      PAIRINGS[arguments.pair]))


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail("stopped with an error: %s: %s" % (type(error).__name__, error))
