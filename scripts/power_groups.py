#!/usr/bin/env python3
"""Power of a signed-off layout by unit and register group"""

import argparse
import collections
import csv
import json
import os
import re
import statistics
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "retimed"))
from prove_retimed import FLOP, INSTANCE, PIN, SLANG_OPTIONS, read_types, rtl_position  # noqa: E402

ENABLE_CELLS = ("$dffe", "$sdffe", "$sdffce", "$adffe", "$aldffe")
FREE_CELLS = ("$dff", "$sdff", "$adff", "$aldff")
UNIT_GATES = {"u_multiply_gate": "u_multiply.clk", "u_alu_gate": "u_alu.clk", "u_lehmer_gate": "u_lehmer.clk"}
GATE_CELL = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
PASS_CELL = re.compile(r"^(BUF|INV|HB\d|CKINV)\w*_ASAP7_75t_\w+$")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "rd_out"}
SRAM_CELL = "fakeram_256x64"
SRAM_EDGE_PJ = 1.345
SLACK_MARK_PS = 110.0
GRADES = (("1ghz", "squaring_engine_1ghz", 1.0), ("850mhz", "squaring_engine", 1.176))


def say(text):
    print("power-groups: " + text, flush=True)


def fail(text):
    say("FAIL, " + text)
    sys.exit(1)


def run(command, log, cwd=None, env=None):
    with open(log, "w") as file:
        job = subprocess.run(command, cwd=cwd, stdout=file, stderr=subprocess.STDOUT, env=env)
    if job.returncode != 0:
        tail = open(log, errors="replace").read().splitlines()[-15:]
        fail("%s exited %d, see %s\n%s" % (command[0], job.returncode, log, "\n".join(tail)))


def need(path):
    if not os.path.exists(path):
        fail("cannot run: %s is missing" % path)
    return path


# RTL of the measured revision

def export_sources(revision, work):
    folder = os.path.join(work, "src")
    if os.path.isdir(folder):
        subprocess.run(["rm", "-rf", folder], check=True)
    os.makedirs(folder)
    archive = subprocess.run(["git", "archive", revision, "rtl", "tb", "tests/cases", "tests/bench", "design.json"],
                             stdout=subprocess.PIPE, check=True).stdout
    subprocess.run(["tar", "-x", "-C", folder], input=archive, check=True)
    say("sources of %s in %s" % (revision, folder))
    return folder


def extract(source, work):
    design = json.load(open(os.path.join(source, "design.json")))
    files = [os.path.join(source, path) for path in design["files"]]
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
    sequential = sorted(f for f in os.listdir(platform) if re.match(r"asap7sc7p5t_SEQ_RVT_SS_nldm_\d+\.lib$", f))
    if not sequential:
        fail("cannot run: no RVT sequential Liberty in %s" % platform)
    lines = ["read_liberty -lib %s" % os.path.join(platform, sequential[0]),
             "read_liberty -lib %s" % need(os.path.join(platform, SRAM_CELL + ".lib")),
             "read_slang --top %s %s --dump-ast %s" % (design["top"], SLANG_OPTIONS, " ".join(files)),
             "hierarchy -top %s" % design["top"],
             "proc", "flatten", "memory -nomap", "memory_map", "opt_clean", "opt_dff", "stat",
             "write_json %s/rtl.json" % work]
    script = os.path.join(work, "extract.ys")
    open(script, "w").write("\n".join(lines) + "\n")
    with open(os.path.join(work, "rtl_ast.json"), "w") as tree:
        job = subprocess.run(["yosys", "-q", "-l", os.path.join(work, "extract.log"), "-s", script],
                             stdout=tree, stderr=subprocess.STDOUT, env=dict(os.environ, TMPDIR="/tmp"))
    if job.returncode != 0:
        fail("RTL extraction failed, see %s/extract.log" % work)
    return design["top"], json.load(open(os.path.join(work, "rtl.json")))["modules"][design["top"]]


# Register groups

def bit_names(module):
    names = collections.defaultdict(list)
    for name, net in module["netnames"].items():
        if net.get("hide_name") or "$" in name:
            continue
        for offset, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names[bit].append((name, offset))
    return names


def register_name(candidates, kept):
    """Name of a register bit, preferring the name that its netlist flop keeps"""
    if not candidates:
        return None
    return min(candidates, key=lambda item: (item[0] not in kept, item[0].count("."), len(item[0])))


def unit_of(name):
    first = name.split(".")[0]
    return first if first.startswith("u_") else "top"


def clock_name(bit, names, module):
    if bit == module["ports"]["core_clk"]["bits"][0]:
        return "core_clk"
    if "apb_clk" in module["ports"] and bit == module["ports"]["apb_clk"]["bits"][0]:
        return "apb_clk"
    for gate, net in UNIT_GATES.items():
        if any(name == net for name, _ in names.get(bit, [])):
            return gate
    return "other"


def bit_ranges(offsets):
    ranges, ordered = [], sorted(set(offsets))
    start = previous = ordered[0]
    for offset in ordered[1:] + [None]:
        if offset is not None and offset == previous + 1:
            previous = offset
            continue
        ranges.append("%d" % start if start == previous else "%d:%d" % (previous, start))
        if offset is not None:
            start = previous = offset
    return ranges


def find_groups(module, kept):
    names = bit_names(module)
    groups = {}
    free = collections.Counter()
    for cell_name, cell in module["cells"].items():
        kind = cell["type"]
        if kind not in ENABLE_CELLS and kind not in FREE_CELLS:
            continue
        connections, parameters = cell["connections"], cell["parameters"]
        clock = connections["CLK"][0]
        if kind not in ENABLE_CELLS:
            for bit in connections["Q"]:
                found = register_name(names.get(bit, []), kept)
                free[(unit_of(found[0]) if found else "top", clock_name(clock, names, module))] += 1
            continue
        enable = connections["EN"][0]
        polarity = int(str(parameters.get("EN_POLARITY", "1")), 2) & 1
        key = (enable, polarity, clock)
        group = groups.setdefault(key, {"enable": enable, "polarity": polarity, "clock_bit": clock,
                                        "bits": [], "resets": set(), "kinds": set()})
        group["kinds"].add(kind)
        if kind == "$sdffe":
            reset_polarity = int(str(parameters.get("SRST_POLARITY", "1")), 2) & 1
            group["resets"].add((connections["SRST"][0], reset_polarity))
        for bit in connections["Q"]:
            group["bits"].append((bit, register_name(names.get(bit, []), kept)))

    # Name each group by its registers, with the bits taken where a register is split among groups
    widths = {name: len(net["bits"]) for name, net in module["netnames"].items()}
    table = []
    for group in groups.values():
        registers = collections.OrderedDict()
        for bit, found in group["bits"]:
            label, offset = found if found else ("(unnamed)", 0)
            registers.setdefault(label, []).append(offset)
        units = collections.Counter(unit_of(label) for label in registers)
        unit = units.most_common(1)[0][0]
        labels = []
        for label, offsets in registers.items():
            short = label[len(unit) + 1:] if label.startswith(unit + ".") else label
            if len(offsets) < widths.get(label, 0):
                short += "[%s]" % ",".join(bit_ranges(offsets))
            labels.append(short)
        group["unit"] = unit
        group["registers"] = {label: len(offsets) for label, offsets in registers.items()}
        group["name"] = " ".join(labels)
        group["width"] = len(group["bits"])
        group["clock"] = clock_name(group["clock_bit"], names, module)
        table.append(group)
    table.sort(key=lambda group: (group["unit"], group["name"]))
    return table, free, names


def port_inputs(module, groups):
    """Top-level inputs reached from each enable through logic, stopping at registers and macros"""
    driver = {}
    for cell in module["cells"].values():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port) == "output":
                for bit in bits:
                    driver[bit] = cell
    inputs = {}
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            for bit in port["bits"]:
                inputs[bit] = name
    for group in groups:
        seen, stack, reached = set(), [group["enable"]], set()
        while stack:
            bit = stack.pop()
            if not isinstance(bit, int) or bit in seen:
                continue
            seen.add(bit)
            if bit in inputs:
                reached.add(inputs[bit])
            cell = driver.get(bit)
            if cell is None or cell["type"] in ENABLE_CELLS or cell["type"] in FREE_CELLS or not cell["type"].startswith("$"):
                continue
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "input":
                    stack.extend(bits)
        group["ports"] = sorted(reached)


# Load counts in the workload test

def probe_design(module, top, groups, work):
    """The flattened RTL with one load bit per group and the group clocks brought out"""
    fresh = 1 + max(bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int))

    def gate(kind, inputs):
        nonlocal fresh
        output = fresh
        fresh += 1
        pins = dict(zip("AB", inputs))
        module["cells"]["power_probe_%d" % output] = {
            "type": kind, "parameters": {}, "attributes": {},
            "port_directions": dict({pin: "input" for pin in pins}, Y="output"),
            "connections": dict({pin: [bit] for pin, bit in pins.items()}, Y=[output])}
        return output

    loads = []
    clocks = sorted({group["clock_bit"] for group in groups})
    for group in groups:
        load = group["enable"] if group["polarity"] else gate("$_NOT_", [group["enable"]])
        for reset, polarity in sorted(group["resets"], key=str):
            if isinstance(reset, str):
                continue
            load = gate("$_OR_", [load, reset if polarity else gate("$_NOT_", [reset])])
        loads.append(load)
        group["clock_index"] = clocks.index(group["clock_bit"])
    for name, bits in (("power_load", loads), ("power_clock", clocks)):
        module["ports"][name] = {"direction": "output", "bits": bits}
        module["netnames"][name] = {"hide_name": 0, "bits": bits, "attributes": {}}
    probe_json = os.path.join(work, "probe.json")
    json.dump({"creator": "power_groups.py", "modules": {top: module}}, open(probe_json, "w"))
    run(["yosys", "-q", "-p", "read_json %s; techmap t:$bwmux t:$bmux t:$demux; opt_clean; write_verilog -noattr %s/probe.v" % (probe_json, work)],
        os.path.join(work, "probe.log"), env=dict(os.environ, TMPDIR="/tmp"))
    return len(clocks)


def write_counter(groups, clocks, work):
    count = len(groups)
    clock_of = ", ".join(str(group["clock_index"]) for group in groups)
    text = """// Load counter of the register groups
`timescale 1ns/1ps

module ICGx2_ASAP7_75t_R (input wire CLK, input wire ENA, input wire SE, output wire GCLK);
  logic open_gate;
  always_latch if (!CLK) open_gate = ENA | SE;
  assign GCLK = CLK & open_gate;
endmodule

module power_counter #(parameter int GROUPS = %d, parameter int CLOCKS = %d) (
  input wire              core_clk,
  input wire [GROUPS-1:0] load,
  input wire [CLOCKS-1:0] clock
);
  localparam int CLOCK_OF [GROUPS] = '{%s};
  longint loads [GROUPS];
  longint edges [CLOCKS];
  longint cycles = 0;

  always @(posedge core_clk) cycles++;

  for (genvar index = 0; index < CLOCKS; index++) begin : count_edges
    initial edges[index] = 0;
    always @(posedge clock[index]) edges[index]++;
  end

  for (genvar index = 0; index < GROUPS; index++) begin : count_loads
    initial loads[index] = 0;
    always @(posedge clock[CLOCK_OF[index]]) if (load[index]) loads[index]++;
  end

  final begin
    int file;
    string path;
    if (!$value$plusargs("power_counts=%%s", path)) path = "counts.txt";
    file = $fopen(path, "w");
    $fdisplay(file, "cycles %%0d", cycles);
    for (int index = 0; index < CLOCKS; index++) $fdisplay(file, "edges %%0d %%0d", index, edges[index]);
    for (int index = 0; index < GROUPS; index++) $fdisplay(file, "loads %%0d %%0d", index, loads[index]);
    $fclose(file);
  end
endmodule

bind squaring_engine power_counter #(.GROUPS(%d), .CLOCKS(%d)) power_count (
  .core_clk (core_clk),
  .load     (power_load),
  .clock    (power_clock)
);
""" % (count, clocks, clock_of, count, clocks)
    path = os.path.join(work, "counter.sv")
    open(path, "w").write(text)
    return path


def simulate(source, work, counter, periods):
    design = json.load(open(os.path.join(source, "design.json")))
    model = need(os.path.join(source, "tb", "models", SRAM_CELL + ".sv"))
    bench = [os.path.join(source, path) for path in design["bench"]["files"]]
    package = [os.path.join(source, path) for path in design["files"] if path.endswith("_pkg.sv")]
    objects = os.path.join(work, "obj")
    command = ["verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN", "--x-initial", "unique", "--x-assign", "unique",
               "--Mdir", objects, "--binary", "--top-module", design["bench"]["top"], "-o", "bench",
               "--build-jobs", "4", "-O1", "-CFLAGS", "-O1",
               model, os.path.join(work, "probe.v"), counter] + package + bench
    say("building the workload test on the probed RTL")
    run(command, os.path.join(work, "build.log"), cwd=source)
    results = {}
    for grade, period in periods:
        counts = os.path.join(work, "counts_%s.txt" % grade)
        if os.path.exists(counts):
            os.remove(counts)
        log = os.path.join(work, "workload_%s.log" % grade)
        say("running the workload test at %.3f ns" % period)
        run([os.path.join(objects, "bench"), "+verilator+seed+1", "+test=workload", "+period_ns=%g" % period,
             "+power_counts=%s" % counts], log, cwd=source)
        if "BENCH PASS" not in open(log).read():
            fail("the workload test did not pass on the probed RTL, see %s" % log)
        results[grade] = read_counts(need(counts))
    return results


def read_counts(path):
    counts = {"loads": {}, "edges": {}}
    for line in open(path):
        words = line.split()
        if words[0] == "cycles":
            counts["cycles"] = int(words[1])
        elif words[0] in counts:
            counts[words[0]][int(words[1])] = int(words[2])
        else:
            fail("unparsed line in %s: %s" % (path, line.strip()))
    return counts


# Netlist and slack

def read_netlist(path):
    text = open(need(path)).read()
    instances = {}
    for master, name, pins_text in INSTANCE.findall(text):
        pins = {pin: net.strip() for pin, net in PIN.findall(pins_text)}
        instances[name.strip().lstrip("\\")] = (master, pins)
    driver, loads = {}, collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or pin.startswith("rd_out"):
                driver[net] = (name, pin)
            else:
                loads[net].append(name)
    return instances, driver, loads


def map_flops(instances, groups, names, work):
    """Group of each netlist flop, by the RTL wire bit that carries its name"""
    types = read_types(os.path.join(work, "rtl_ast.json"))
    widths, position_group = {}, {}
    wire_bits = collections.defaultdict(dict)
    for bit, candidates in names.items():
        for name, offset in candidates:
            wire_bits[name][offset] = bit
    for name, bits in wire_bits.items():
        widths[name] = max(bits) + 1
    group_of_bit = {}
    for index, group in enumerate(groups):
        for bit, _ in group["bits"]:
            group_of_bit[bit] = index
    flops = {}
    for name, (master, pins) in instances.items():
        if not FLOP.match(master):
            continue
        found = re.match(r"^(.*?)((?:\[\d+\])*)(\$\S*)?$", name)
        path = found.group(1).replace("/", ".")
        indices = [int(value) for value in re.findall(r"\[(\d+)\]", found.group(2))]
        bit = None
        for pairing in ("group", "bits"):
            position = rtl_position(path, indices, types, widths, pairing)
            if position is not None and position in wire_bits.get(path, {}):
                bit = wire_bits[path][position]
                break
        if bit is None and path in wire_bits:
            owners = {group_of_bit.get(value) for value in wire_bits[path].values()}
            if len(owners) == 1:
                bit = next(iter(wire_bits[path].values()))
        flops[name] = group_of_bit.get(bit) if bit is not None else None
    return flops


def root_net(net, instances, driver):
    for _ in range(64):
        source = driver.get(net)
        if source is None:
            return net
        master, pins = instances[source[0]]
        if not PASS_CELL.match(master) or "A" not in pins:
            return net
        net = pins["A"]
    return net


def enable_nets(groups, flops, instances, driver):
    """Net shared by the logic in front of every flop of a group, one or two cells deep"""
    resets = set()
    for net, (name, pin) in driver.items():
        if name.startswith(("u_core_reset/", "u_apb_reset/")):
            resets.add(net)
    members = collections.defaultdict(list)
    for name, index in flops.items():
        if index is not None:
            members[index].append(name)

    def inputs(instance):
        return [net for pin, net in instances[instance][1].items() if pin not in OUTPUT_PINS]

    for index, group in enumerate(groups):
        group["flops"] = members.get(index, [])
        group["enable_net"] = None
        group["select_nets"] = set()
        if len(group["flops"]) < 2:
            continue
        for depth in (1, 2):
            votes = collections.Counter()
            branches = collections.defaultdict(set)
            for flop in group["flops"]:
                source = driver.get(instances[flop][1].get("D"))
                if source is None:
                    continue
                nets = inputs(source[0])
                if depth == 2:
                    deeper = []
                    for net in nets:
                        front = driver.get(root_net(net, instances, driver))
                        if front and not FLOP.match(instances[front[0]][0]):
                            deeper += inputs(front[0])
                    nets = deeper
                roots = set()
                for net in nets:
                    root = root_net(net, instances, driver)
                    if root in resets or root == "scan_en":
                        continue
                    roots.add(root)
                    branches[root].add(net)
                votes.update(roots)
            shared = [root for root, count in votes.items() if count >= max(2, 0.9 * len(group["flops"]))]
            if len(shared) == 1:
                group["enable_net"] = shared[0]
                group["select_nets"] = branches[shared[0]]
                break
            if len(shared) > 1:
                break


def run_slack(signoff, work, netlist_driver):
    table = os.path.join(work, "slack.tsv")
    timing = os.path.join(signoff, "timing", "func", "SS")
    script_text = open(need(os.path.join(timing, "sta.tcl"))).read()
    found = re.search(r"^set ::so::libs \[list (.*)\]$", script_text, re.M)
    if not found:
        fail("cannot run: no library list in %s/sta.tcl" % timing)
    libraries = re.findall(r'"([^"]+)"', found.group(1))
    env = dict(os.environ, SLACK_ODB=need(os.path.join(signoff, "layout", "final.odb")),
               SLACK_SPEF=need(os.path.join(signoff, "parasitics", "SS.spef")),
               SLACK_SDC=need(os.path.join(timing, "effective.sdc")), SLACK_TABLE=table,
               SLACK_LIBERTY=" ".join(need(path) for path in libraries))
    inputs = [env["SLACK_ODB"], env["SLACK_SPEF"], env["SLACK_SDC"]]
    if not os.path.exists(table) or os.path.getmtime(table) < max(os.path.getmtime(path) for path in inputs):
        say("timing the 1 GHz layout at SS (several minutes)")
        script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "power_groups_slack.tcl")
        env["SLACK_TABLE"] = table + ".new"
        run(["openroad", "-no_splash", "-no_init", "-threads", "4", "-exit", script],
            os.path.join(work, "slack.log"), cwd=work, env=env)
        os.replace(table + ".new", table)
    registers, drivers = {}, {}
    with open(need(table)) as file:
        for row in csv.DictReader(file, delimiter="\t"):
            slack = float(row["slack_ns"]) * 1000.0 if row["slack_ns"] not in ("", "INF") else None
            if row["kind"] == "register":
                registers[row["pin"].rsplit("/", 1)[0]] = slack
            elif row["kind"] == "driver":
                drivers[row["pin"]] = slack
            else:
                fail("unparsed row in %s: %s" % (table, row))
    net_slack = {}
    for net, (instance, pin) in netlist_driver.items():
        net_slack[net] = drivers.get("%s/%s" % (instance, pin))
    return registers, net_slack


# Power figures

def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for line in open(need(path)):
        # Stop at the loop that applies the table
        if line.startswith("foreach "):
            break
        found = pattern.match(line.strip())
        if not found:
            fail("unparsed line in %s: %s" % (path, line.strip()))
        activity[found.group(1)] = (float(found.group(2)), float(found.group(3)))
    if "core_clk" not in activity:
        fail("no core_clk in %s" % path)
    return activity


def activity_name(instance):
    return instance.replace("/", ".").replace("$", "\\$")


def read_instances(path):
    rows = []
    with open(need(path)) as file:
        for row in csv.DictReader(file, delimiter="\t"):
            rows.append((row["instance"], row["cell"], float(row["internal_w"]), float(row["switching_w"]),
                         float(row["leakage_w"])))
    return rows


def classify(name, master, instances, loads_of, cache):
    """Unit of a placed instance, where a repair buffer takes the unit of its loads"""
    first = re.split(r"[/.]", name)[0]
    if master.startswith(SRAM_CELL):
        return "sram"
    if GATE_CELL.match(master) or first.startswith(("clkbuf", "clknet", "clkload", "cts")):
        return "clock tree"
    if first.startswith("u_"):
        return first
    if first.startswith("spare"):
        return "spare cells"
    if first.startswith(("FILLER", "TAP", "PHY", "fill", "decap")):
        return "fill"
    if name in cache:
        return cache[name]

    # Mark the buffer before following its loads, so that a loop of buffers ends
    cache[name] = "buffers"
    loads = collections.Counter()
    entry = instances.get(name)
    if entry:
        for pin, net in entry[1].items():
            if pin in OUTPUT_PINS:
                for load in loads_of.get(net, ()):
                    if instances[load][0].startswith(SRAM_CELL):
                        loads[re.split(r"[/.]", load)[0]] += 1
                    else:
                        loads[classify(load, instances[load][0], instances, loads_of, cache)] += 1
    loads.pop("buffers", None)
    loads.pop("fill", None)
    unit = loads.most_common(1)[0][0] if loads else "buffers"
    cache[name] = unit
    return unit


def unit_power(rows, instances, loads_of):
    cache = {}
    units = collections.defaultdict(lambda: collections.Counter())
    for name, master, internal, switching, leakage in rows:
        unit = classify(name, master, instances, loads_of, cache)
        if unit == "fill":
            continue
        if FLOP.match(master):
            kind = "registers"
        elif unit in ("clock tree", "sram"):
            kind = unit
        else:
            kind = "logic"
        units[unit][kind] += internal + switching + leakage
        units[unit]["total"] += internal + switching + leakage
    return units


def energies(rows, activity, frequency, instances, loads_of):
    """Clock energy per cycle of a flop and of a unit gate, in fJ"""
    power = {name: (master, internal, switching, leakage) for name, master, internal, switching, leakage in rows}

    # Take quiet flops on the free core clock, whose internal power is their clock pin
    quiet = []
    for name, (master, internal, switching, leakage) in power.items():
        if not master.startswith("SDFHx1_"):
            continue
        clock = activity.get(activity_name(name) + ".CLK")
        data = activity.get(activity_name(name) + ".D")
        if not clock or not data or clock[0] < 0.99 * 2 * frequency or data[0] > 1e-4 * frequency:
            continue
        quiet.append(internal / frequency * 1e15)
    if len(quiet) < 20:
        fail("only %d quiet flops on the free clock, too few for the clock pin energy" % len(quiet))
    pin = statistics.median(quiet)

    # Share the leaf buffers and their wires among their flops
    leaf_energy, leaf_sinks = 0.0, 0
    for name, (master, pins) in instances.items():
        if not name.startswith("clkbuf") or name not in power:
            continue
        output = pins.get("Y")
        sinks = [load for load in loads_of.get(output, ()) if FLOP.match(instances[load][0])]
        if not sinks or len(sinks) < len(loads_of.get(output, ())):
            continue
        toggles = activity.get("%s.Y" % name, (0.0, 0.0))[0]
        if toggles <= 0:
            continue
        _, internal, switching, leakage = power[name]
        leaf_energy += (internal + switching) / (toggles / 2.0) * 1e15
        leaf_sinks += len(sinks)
    if leaf_sinks == 0:
        fail("no leaf clock buffers found")
    leaf = leaf_energy / leaf_sinks
    gates = {}
    for gate in UNIT_GATES:
        name = gate + "/u_icg"
        if name not in power:
            fail("no unit gate %s in the power report" % name)
        master, internal, switching, leakage = power[name]
        gates[gate] = (master, internal / frequency * 1e15, (internal + switching) / frequency * 1e15)
    return {"pin": pin, "quiet": len(quiet), "leaf": leaf, "leaf_sinks": leaf_sinks, "flop": pin + leaf, "gates": gates}


def short_enable(group):
    """Enable under the mark, or unknown with the flops' own slack under it"""
    if group["enable_slack"] is not None:
        return group["enable_slack"] < SLACK_MARK_PS
    return group["d_slack"] is None or group["d_slack"] < SLACK_MARK_PS


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--revision", default="HEAD")
    parser.add_argument("--signoff", default="build/signoff")
    parser.add_argument("--work", default="build/power_groups")
    args = parser.parse_args()
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    signoff = os.path.abspath(args.signoff)
    one_ghz = os.path.join(signoff, GRADES[0][1])
    for grade, config, _ in GRADES:
        for part in ("report.json", "power/instances.tsv", "activity/activity.tcl"):
            need(os.path.join(signoff, config, part))

    # Group the RTL registers
    source = export_sources(args.revision, work)
    top, module = extract(source, work)
    instances, driver, loads_of = read_netlist(os.path.join(one_ghz, "layout", "final.v"))
    kept = {re.match(r"^(.*?)((?:\[\d+\])*)(\$\S*)?$", name).group(1).replace("/", ".")
            for name, (master, pins) in instances.items() if FLOP.match(master)}
    groups, free, names = find_groups(module, kept)
    port_inputs(module, groups)
    say("%d register groups, %d bits under an enable, %d free-running bits"
        % (len(groups), sum(group["width"] for group in groups), sum(free.values())))

    # Count loads in the workload test at both periods
    clocks = probe_design(json.loads(json.dumps(module)), top, groups, work)
    counter = write_counter(groups, clocks, work)
    counts = simulate(source, work, counter, [(grade, period) for grade, _, period in GRADES])
    for grade, result in counts.items():
        say("%s: %d core cycles counted" % (grade, result["cycles"]))

    # Find each group in the netlist and time it
    flops = map_flops(instances, groups, names, work)
    mapped = sum(1 for index in flops.values() if index is not None)
    say("%d of %d netlist flops placed in a group" % (mapped, len(flops)))
    enable_nets(groups, flops, instances, driver)
    register_slack, net_slack = run_slack(one_ghz, work, driver)
    for group in groups:
        slacks = [register_slack.get(flop) for flop in group["flops"]]
        slacks = [value for value in slacks if value is not None]
        group["d_slack"] = min(slacks) if slacks else None
        group["enable_slack"] = None
        if group["enable_net"]:
            values = [net_slack.get(net) for net in group["select_nets"] | {group["enable_net"]}]
            values = [value for value in values if value is not None]
            group["enable_slack"] = min(values) if values else None

    # Price a gate at each grade
    summary = {"groups": len(groups), "free": {"%s %s" % key: value for key, value in sorted(free.items())},
               "netlist_flops": len(flops), "mapped_flops": mapped, "grades": {}}
    for grade, config, period in GRADES:
        folder = os.path.join(signoff, config)
        frequency = 1e9 / period
        figures = json.load(open(os.path.join(folder, "report.json")))["figures"]
        activity = read_activity(os.path.join(folder, "activity", "activity.tcl"))
        rows = read_instances(os.path.join(folder, "power", "instances.tsv"))
        units = unit_power(rows, instances, loads_of)
        energy = energies(rows, activity, frequency, instances, loads_of)
        core = activity["core_clk"][0]
        gate_share = {gate: activity["%s.u_icg.GCLK" % gate][0] / core for gate in UNIT_GATES}
        gate_share["core_clk"] = 1.0
        gate_share["apb_clk"] = activity["apb_clk"][0] / core
        result = counts[grade]

        # Hold the simulated clocks to the sign-off's activity, which came from the same test
        seconds = figures["workload_ns"] * 1e-9
        for group in groups:
            expected = gate_share[group["clock"]] * core * seconds / 2
            counted = result["edges"][group["clock_index"]]
            if abs(counted - expected) > 0.01 * expected + 2:
                fail("%s at %s: %d edges simulated against %.0f in the activity" % (group["clock"], grade, counted, expected))
        gate_cost = statistics.mean(value[1] for value in energy["gates"].values() if value[0].startswith("ICGx2"))
        for index, group in enumerate(groups):
            toggle = gate_share[group["clock"]]
            load = result["loads"][index] / result["cycles"]
            idle = max(toggle - load, 0.0)
            saving = group["width"] * idle * energy["flop"] - gate_cost * toggle
            group[grade] = {"toggle": toggle, "load": load, "saving_uw": saving * frequency * 1e-9,
                            "passes": saving > 0}
        srams = []
        sram_power = 0.0
        for name, master, internal, switching, leakage in rows:
            if master.startswith(SRAM_CELL):
                access = activity.get(activity_name(name) + ".ce_in")
                if access is None:
                    fail("no activity of %s.ce_in" % name)
                sram_power += internal + switching + leakage
                srams.append({"name": name, "access": access[1], "power_mw": (internal + switching + leakage) * 1e3,
                              "saving_uw": 2 * SRAM_EDGE_PJ * frequency * (1 - access[1]) * 1e-6})
        summary["grades"][grade] = {
            "frequency_mhz": frequency / 1e6, "cycles": result["cycles"], "figures": {
                key: figures[key] for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                                              "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                                              "macro_power_mw", "workload_ns")},
            "sram_view_mw": sram_power * 1e3, "sram_fixed_mw": figures["macro_power_mw"] - sram_power * 1e3,
            "units_mw": {unit: {kind: value * 1e3 for kind, value in kinds.items()} for unit, kinds in units.items()},
            "energy_fj": {"pin": energy["pin"], "quiet_flops": energy["quiet"], "leaf": energy["leaf"],
                          "leaf_sinks": energy["leaf_sinks"], "flop": energy["flop"], "gate": gate_cost,
                          "gates": energy["gates"]},
            "threshold": gate_cost / energy["flop"], "gate_share": gate_share, "srams": srams}
        groups_power = collections.Counter()
        flop_power = {name: internal + switching + leakage for name, master, internal, switching, leakage in rows}
        for group in groups:
            group[grade]["power_uw"] = sum(flop_power.get(flop, 0.0) for flop in group["flops"]) * 1e6

    # Write the tables
    output = os.path.join(work, "groups.csv")
    ordered = sorted(groups, key=lambda group: -group["1ghz"]["saving_uw"])
    with open(output, "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(["unit", "name", "width", "clock", "toggle_share", "load_share", "port_input", "d_slack_ps",
                         "enable_slack_ps", "saving_uw_1ghz", "passes_threshold", "toggle_share_850mhz",
                         "load_share_850mhz", "saving_uw_850mhz", "passes_threshold_850mhz", "ports", "power_uw_1ghz",
                         "flops_found", "enable_net", "under_110ps"])
        for group in ordered:
            writer.writerow([group["unit"], group["name"], group["width"], group["clock"],
                             "%.5f" % group["1ghz"]["toggle"], "%.5f" % group["1ghz"]["load"],
                             "yes" if group["ports"] else "no",
                             "" if group["d_slack"] is None else "%.1f" % group["d_slack"],
                             "" if group["enable_slack"] is None else "%.1f" % group["enable_slack"],
                             "%.2f" % group["1ghz"]["saving_uw"], "yes" if group["1ghz"]["passes"] else "no",
                             "%.5f" % group["850mhz"]["toggle"], "%.5f" % group["850mhz"]["load"],
                             "%.2f" % group["850mhz"]["saving_uw"], "yes" if group["850mhz"]["passes"] else "no",
                             " ".join(group["ports"]), "%.2f" % group["1ghz"]["power_uw"], len(group["flops"]),
                             group["enable_net"] or "", "yes" if short_enable(group) else "no"])
    say("wrote %s" % output)
    with open(os.path.join(work, "srams.csv"), "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(["macro", "access_share", "view_power_mw_1ghz", "saving_uw_1ghz", "access_share_850mhz",
                         "view_power_mw_850mhz", "saving_uw_850mhz"])
        other = {sram["name"]: sram for sram in summary["grades"]["850mhz"]["srams"]}
        for sram in summary["grades"]["1ghz"]["srams"]:
            low = other[sram["name"]]
            writer.writerow([sram["name"], "%.5f" % sram["access"], "%.3f" % sram["power_mw"], "%.1f" % sram["saving_uw"],
                             "%.5f" % low["access"], "%.3f" % low["power_mw"], "%.1f" % low["saving_uw"]])
    json.dump(summary, open(os.path.join(work, "summary.json"), "w"), indent=1)
    say("wrote %s/srams.csv and %s/summary.json" % (work, work))


if __name__ == "__main__":
    main()
