#!/usr/bin/env python3
"""Clock gates of a netlist, what they clock and the resets of their clocks, for the reset testbench."""

import argparse
import json
import collections
import re
import sys

CLOCKS = ("core_clk", "apb_clk")
RESETS = {"core_clk": "core_rst_n", "apb_clk": "apb_rst_n"}
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}
CLOCK_PINS = ("CLK", "clk")
NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(r"(%s)\s*(#\s*\(.*?\)\s*)?(%s)\s*\((.*)\)" % (NAME, NAME), re.S)
CONNECTION = re.compile(r"\.\s*(\w+)\s*\(((?:\\\S+\s|[^()\\])*)\)")
NET = re.compile(r"(\\\S+|[A-Za-z_][\w$]*)\s*(\[\s*\d+\s*\])?")
PACKED = re.compile(r"^\s*(\w+)\s+\[0:[^\]]+\](\[[^\]]+\])?\s+(\w+)\s*;", re.M)
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "logic", "tri", "supply0", "supply1"}


class Cell:
    def __init__(self, path, master, pins):
        self.path = path
        self.master = master
        self.pins = pins
        self.name = "/".join(part.lstrip("\\") for part in path)

    def reference(self, rtl, packed=()):
        if rtl:
            name = re.sub(r"\$.*$", "", self.name)
            found = re.fullmatch(r"(.*)\[(\d+)\]", name)
            if found and found.group(1).split("/")[-1] in packed:
                # Synthesis numbers the bits of a packed array of entries from the lowest up, where the
                # RTL's index picks an entry, so the bit is taken from the whole vector.
                return "1'(dut.%s >> %s)" % (".".join(found.group(1).split("/")), found.group(2))
            return "dut." + ".".join(name.split("/"))
        return "dut." + ".".join(part + " " if part.startswith("\\") else part for part in self.path)


def net_name(text):
    """The net of a connection, or None for a constant, a concatenation or nothing."""
    found = NET.fullmatch(text.strip())
    if not found:
        return None
    return found.group(1) + (re.sub(r"\s", "", found.group(2)) if found.group(2) else "")


def read_modules(text):
    """Ports and statements of every module of the netlist."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    modules = {}
    for found in re.finditer(r"^\s*module\s+(%s)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;(.*?)^\s*endmodule" % NAME,
                             text, re.M | re.S):
        name, header, body = found.groups()
        ports = [re.findall(NAME, item)[-1] for item in header.split(",") if re.findall(NAME, item)]
        modules[name] = (ports, [statement.strip() for statement in body.split(";") if statement.strip()])
    return modules


def flatten(modules, top):
    """Every leaf cell under the top, named by its instance path, with its pins on flat net names."""
    if top not in modules:
        raise SystemExit("gated_flops: FAIL, no module %s in the netlist" % top)
    cells = {}
    unparsed = []

    def expand(module, path, port_nets):
        def flat(net):
            if net is None:
                return None
            if net in port_nets:
                return port_nets[net]
            return "/".join(path + [net]) if path else net

        for statement in modules[module][1]:
            keyword = statement.split(None, 1)[0]
            if keyword in DECLARATIONS:
                continue

            # Take a plain assign as a buffer
            if keyword == "assign":
                sides = statement[len("assign"):].split("=")
                target, source = (net_name(side) for side in sides) if len(sides) == 2 else (None, None)
                if target is None or source is None:
                    unparsed.append(statement)
                    continue
                name = tuple(path + ["assign " + target])
                cells[name] = Cell(name, "assign", {"A": flat(source), "Y": flat(target)})
                continue

            found = INSTANCE.fullmatch(statement)
            if not found:
                unparsed.append(statement)
                continue
            master, _, instance, body = found.groups()
            pins = {pin: net_name(net) for pin, net in CONNECTION.findall(body)}
            if CONNECTION.sub("", body).replace(",", "").strip():
                unparsed.append(statement)
                continue
            if master in modules:
                child_ports = modules[master][0]
                expand(master, path + [instance], {port: flat(pins.get(port)) for port in child_ports})
            else:
                name = tuple(path + [instance])
                cells[name] = Cell(name, master, {pin: flat(net) for pin, net in pins.items()})

    expand(top, [], {})
    if unparsed:
        for statement in unparsed[:5]:
            print("gated_flops: cannot read: %s" % " ".join(statement.split())[:200], file=sys.stderr)
        raise SystemExit("gated_flops: FAIL, %d statements of the netlist not read" % len(unparsed))
    return cells


def count(number, word):
    return "%d %s%s" % (number, word, "" if number == 1 else "s")


def is_gate(cell):
    return cell.master.startswith("ICG")


def is_buffer(cell):
    return cell.master == "assign" or re.match(r"(BUF|INV|HB|CKINV)", cell.master)


def inverts(cell):
    return bool(re.match(r"(INV|CKINV)", cell.master))


def is_flop(cell):
    return "D" in cell.pins and clock_pin(cell) is not None and not is_gate(cell)


def is_macro(cell):
    return not re.search(r"_ASAP7_75t_[A-Z]+$", cell.master) and cell.master != "assign"


def clock_pin(cell):
    for pin in CLOCK_PINS:
        if pin in cell.pins:
            return pin
    return None


def connect(cells):
    """The input pins on every net, and its driver."""
    loads = collections.defaultdict(list)
    drivers = {}
    for cell in cells.values():
        for pin, net in cell.pins.items():
            if net is None:
                continue
            if pin in OUTPUT_PINS:
                drivers[net] = cell
            else:
                loads[net].append((cell, pin))
    return loads, drivers


def trace(cells):
    """Follow both clocks through buffers, inverters and gates to every clock pin."""
    loads, drivers = connect(cells)

    # Each reached clock pin keeps its clock, its nearest gate and the inversions on its way
    reached = {}
    seen = set()
    stack = [(clock, clock, None, 0) for clock in CLOCKS]
    while stack:
        net, clock, gate, inversions = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for cell, pin in loads[net]:
            if is_buffer(cell) and pin == "A" and cell.pins.get("Y"):
                stack.append((cell.pins["Y"], clock, gate, inversions + inverts(cell)))
            elif pin == clock_pin(cell):
                reached[cell.path] = (clock, gate, inversions)
                if is_gate(cell) and cell.pins.get("GCLK"):
                    stack.append((cell.pins["GCLK"], clock, cell, inversions))

    # Name every clock pin that neither clock reaches
    untraced = []
    for cell in cells.values():
        pin = clock_pin(cell)
        if pin is None or is_buffer(cell) or cell.path in reached:
            continue
        net = cell.pins[pin]
        driver = drivers.get(net)
        source = "driven by %s %s" % (driver.master, driver.name) if driver else "with no cell driving it"
        untraced.append((cell, pin, net or "no net", source))
    return reached, sorted(untraced, key=lambda entry: entry[0].name)


def find_synchronizer(cells, reached, clock):
    """The stages of a clock's reset synchronizer, each with the inversions from the port to its D pin."""
    loads = connect(cells)[0]

    def next_flops(net, inversions):
        flops = []
        others = []
        stack = [(net, inversions)]
        while stack:
            net, inversions = stack.pop()
            for cell, pin in loads[net]:
                if is_buffer(cell) and pin == "A" and cell.pins.get("Y"):
                    stack.append((cell.pins["Y"], inversions + inverts(cell)))
                elif is_flop(cell) and pin == "D":
                    flops.append((cell, inversions))
                else:
                    others.append(cell)
        return flops, others

    # Follow the port into one flop, then from flop to flop while a stage drives only the next stage
    port = RESETS[clock]
    flops, others = next_flops(port, 0)
    if len(flops) != 1 or others:
        return None, "%s reaches %s and %s through buffers and inverters, not one flop" \
            % (port, count(len(flops), "flop"), count(len(others), "other cell"))
    chain = []
    while len(flops) == 1 and not others:
        stage, inversions = flops[0]
        if any(stage is earlier for earlier, _ in chain):
            break
        if reached.get(stage.path, (None, None))[:2] != (clock, None):
            return None, "%s, a stage of the %s synchronizer, is not clocked by %s alone" % (stage.name, port, clock)
        chain.append((stage, inversions))
        output = "QN" if "QN" in stage.pins else "Q"
        flops, others = next_flops(stage.pins.get(output), inversions + (output == "QN"))
    if len(chain) < 2:
        return None, "%s drives %s, which is no two-flop synchronizer" % (port, chain[0][0].name)
    return chain, None


def packed_arrays(design):
    """Names of the RTL's packed arrays of wide entries, declared with an ascending entry range"""
    try:
        files = json.load(open(design))["files"]
    except (OSError, ValueError, KeyError) as error:
        raise SystemExit("gated_flops: FAIL, cannot read the RTL files from %s: %s" % (design, error))
    names = set()
    for path in files:
        # Entries of one bit keep the declared index, as in a plain vector
        for found in PACKED.finditer(open(path).read()):
            if found.group(2) or found.group(1) not in ("logic", "bit", "reg"):
                names.add(found.group(3))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output", help="the include file to write")
    parser.add_argument("--top", default="squaring_engine")
    parser.add_argument("--rtl", action="store_true", help="name the RTL registers instead of the netlist's flops")
    parser.add_argument("--design", default="design.json", help="the design description, whose RTL files --rtl reads")
    arguments = parser.parse_args()
    packed = packed_arrays(arguments.design) if arguments.rtl else set()

    cells = flatten(read_modules(open(arguments.netlist).read()), arguments.top)
    reached, untraced = trace(cells)
    gates = sorted((cells[path] for path in reached if is_gate(cells[path])), key=lambda cell: cell.name)
    if not gates:
        raise SystemExit("gated_flops: FAIL, no clock gate on %s in %s" % (" or ".join(CLOCKS), arguments.netlist))
    lines = ["// Generated by scripts/gated_flops.py from %s" % arguments.netlist]
    failures = []

    # Find the synchronized reset of each clock, as the gates and flops of its domain see it
    # The level is the value of the last stage while its port is low, and in the RTL the stage's
    # register holds what the netlist's flop takes at D.
    missing_resets = {}
    for clock in CLOCKS:
        chain, fault = find_synchronizer(cells, reached, clock)
        if chain is None:
            missing_resets[clock] = fault
            print("gated_flops: no reset for %s: %s" % (clock, fault), file=sys.stderr)
            continue
        stage, inversions = chain[-1]
        if arguments.rtl:
            value = stage.reference(True)
        else:
            output = "QN" if "QN" in stage.pins else "Q"
            value = "%s.%s" % (stage.reference(False), output)
            inversions += output == "QN"
        lines.append('`DOMAIN_RESET("%s", %d, %s)' % (clock, inversions % 2, value))
        print("gated_flops: %s is in reset while %s is %d, after %s from %s"
              % (clock, stage.name, inversions % 2, count(len(chain), "stage"), RESETS[clock]))

    # Report every clock pin that the tracer cannot reach
    for cell, pin, net, source in untraced:
        print("gated_flops: %s (%s) is clocked from %s, %s, not from %s" % (cell.name, pin, net, source, " or ".join(CLOCKS)),
              file=sys.stderr)
        lines.append('`UNTRACED_CLOCK("%s", "%s on %s, %s")' % (cell.name, pin, net.lstrip("\\"), source))
        failures.append(cell.name)

    # Group the clock pins by their nearest gate
    behind = collections.defaultdict(list)
    direct = collections.Counter()
    for path, (clock, gate, inversions) in reached.items():
        cell = cells[path]
        if gate is not None:
            behind[gate.path].append(cell)
        elif not is_gate(cell):
            direct[clock, is_macro(cell)] += 1

    total_flops = 0
    total_macros = 0
    for gate in gates:
        clock, parent, inversions = reached[gate.path]
        loads = sorted(behind[gate.path], key=lambda cell: cell.name)
        flops = [cell for cell in loads if not is_gate(cell) and not is_macro(cell)]
        macros = [cell for cell in loads if is_macro(cell)]
        nested = [cell for cell in loads if is_gate(cell)]

        # Fail a gate that the testbench cannot judge, in the include file too
        faults = []
        if clock in missing_resets:
            faults.append("is on %s, whose reset was not found" % clock)
        if not loads:
            faults.append("passes its clock to no flop, macro or gate")
        for fault in faults:
            print("gated_flops: %s %s" % (gate.name, fault), file=sys.stderr)
            lines.append('`GATE_FAULT("%s", "%s")' % (gate.name, fault))
            failures.append(gate.name)

        for cell in flops:
            # Synthesis names each register after its cell type, $_SDFF* for one with a synchronous reset
            has_reset = 1 if "$_SDFF" in cell.name else 0
            output = "QN" if "QN" in cell.pins else "Q"
            value = cell.reference(True, packed) if arguments.rtl else "%s.%s" % (cell.reference(False), output)
            register = re.sub(r"(\[\d+\])+$", "", re.sub(r"\$.*$", "", cell.name))
            lines.append('`GATED_FLOP("%s", "%s", %d, %s)' % (gate.name, register, has_reset, value))

        # Expect the clock pin high after a rise of its clock unless an odd number of inverters precede it
        for cell in macros:
            pin = clock_pin(cell)
            level = 1 - reached[cell.path][2] % 2
            lines.append('`GATED_MACRO("%s", "%s", "%s", %d, %s.%s)'
                         % (gate.name, cell.name, clock, level, cell.reference(arguments.rtl), pin))
        level = 1 - inversions % 2
        output = "%s.GCLK" % gate.reference(arguments.rtl)
        lines.append('`GATED_CLOCK("%s", "%s", "%s", %d, %s)'
                     % (gate.name, parent.name if parent else clock, clock, level, output))

        below = ", below %s" % parent.name if parent else ""
        print("gated_flops: %s, %s and %s behind %s%s"
              % (count(len(flops), "flop"), count(len(macros), "macro"), count(len(nested), "gate"), gate.name, below))
        total_flops += len(flops)
        total_macros += len(macros)

    open(arguments.output, "w").write("\n".join(lines) + "\n")
    for clock in CLOCKS:
        print("gated_flops: %s and %s on %s without a gate"
              % (count(direct[clock, False], "flop"), count(direct[clock, True], "macro"), clock))
    if failures:
        named = ", ".join(failures[:5]) + (" and %d more" % (len(failures) - 5) if len(failures) > 5 else "")
        print("gated_flops: FAIL, %s not covered: %s" % (count(len(failures), "clock pin or gate"), named))
        return 1
    nested = sum(1 for gate in gates if reached[gate.path][1] is not None)
    domains = ", ".join("%d on %s" % (sum(1 for gate in gates if reached[gate.path][0] == clock), clock) for clock in CLOCKS)
    print("gated_flops: %s and %s behind %s (%d nested, %s), written to %s"
          % (count(total_flops, "flop"), count(total_macros, "macro"), count(len(gates), "gate"), nested, domains,
             arguments.output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
