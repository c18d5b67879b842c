#!/usr/bin/env python3
"""Microcode encoding check against the RTL"""

import argparse
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
import assemble

# assembler field name for each field of uinst_t
FIELDS = {"opcode": "opcode", "d": "d", "a": "a", "b": "b", "c": "c", "use_reg": "use_reg",
          "background": "background", "imm": "imm", "target": "target"}


def block(text, pattern):
    match = re.search(pattern, text, re.S)
    if not match:
        raise ValueError(f"no match for {pattern!r}")
    return match.group(1)


def enum_values(text, name):
    body = block(text, r"typedef\s+enum\s+logic\s*\[\d+:0\]\s*\{(.*?)\}\s*" + name + r"\s*;")
    return {key: parse_literal(value) if "'" in value else int(value, 0)
            for key, value in re.findall(r"(\w+)\s*=\s*([\w']+)", body)}


def parse_literal(text):
    match = re.fullmatch(r"(\d+)'([hdb])([0-9a-fA-F_]+)", text)
    if not match:
        raise ValueError(f"not a literal: {text}")
    return int(match.group(3).replace("_", ""), {"h": 16, "d": 10, "b": 2}[match.group(2)])


def struct_layout(text, name):
    # Bit positions of a packed struct, the first field at the top.
    body = block(text, r"typedef\s+struct\s+packed\s*\{(.*?)\}\s*" + name + r"\s*;")
    fields = []
    for line in body.splitlines():
        line = line.split("//")[0].strip()
        if not line:
            continue
        match = re.fullmatch(r"(\w+)(?:\s*\[(\d+):0\])?\s+(\w+)\s*;", line)
        if not match:
            raise ValueError(f"unparsed line in {name}: {line}")
        kind, high, field = match.groups()
        if high is not None:
            width = int(high) + 1
        elif kind == "logic":
            width = 1
        elif kind == "opcode_t":
            width = 6
        else:
            raise ValueError(f"unknown width of {kind} in {name}")
        fields.append((field, width))
    layout = {}
    position = sum(width for _, width in fields)
    for field, width in fields:
        position -= width
        layout[field] = (position, width)
    return layout, sum(width for _, width in fields)


def assembler_layout():
    # Set one field at a time to all ones and see which bits the encoder moves.
    layout = {}
    for field, name in FIELDS.items():
        probe = assemble.Instruction(0, 0)
        setattr(probe, name, (1 << 16) - 1 if name != "opcode" else 0x3f)
        if name in ("d", "a", "b", "c"):
            setattr(probe, name, 0x3f)
        if name in ("use_reg", "background"):
            setattr(probe, name, 1)
        if name == "target":
            probe.target = 0x3ff
        word = probe.encode()
        low = (word & -word).bit_length() - 1
        layout[field] = (low, word.bit_length() - low)
    return layout


def main():
    parser = argparse.ArgumentParser(description="Check the program's words against the RTL's encoding.")
    parser.add_argument("--package", default=str(ROOT / "rtl" / "engine_pkg.sv"))
    parser.add_argument("--sequencer", default=str(ROOT / "rtl" / "sequencer.sv"))
    parser.add_argument("--source", default=str(ROOT / "microcode" / "nudupl.ucode"))
    args = parser.parse_args()
    package = pathlib.Path(args.package).read_text()
    sequencer = pathlib.Path(args.sequencer).read_text()
    program = assemble.assemble_file(args.source)
    errors = []
    notes = []

    # Compare the field layout of the word
    print("checking the word layout")
    rtl_layout, width = struct_layout(package, "uinst_t")
    if width != 64:
        errors.append(f"uinst_t has {width} bits, not 64")
    ours = assembler_layout()
    for field in FIELDS:
        if field not in rtl_layout:
            errors.append(f"uinst_t has no field {field}")
        elif rtl_layout[field] != ours[field]:
            errors.append(f"field {field}: RTL bits {rtl_layout[field]}, assembler bits {ours[field]} (low, width)")

    # Compare the codes
    print("checking opcodes, conditions and selectors")
    opcodes = enum_values(package, "opcode_t")
    for name, code in assemble.OPCODES.items():
        rtl = opcodes.get(f"OP_{name}")
        if rtl != code:
            errors.append(f"opcode {name}: RTL {rtl}, assembler {code}")
    conditions = enum_values(package, "cond_t")
    for name, code in assemble.CONDITIONS.items():
        if conditions.get(f"COND_{name}") != code:
            errors.append(f"condition {name}: RTL {conditions.get(f'COND_{name}')}, assembler {code}")
    selectors = enum_values(package, "get_t")
    for name, code in assemble.SELECTORS.items():
        if selectors.get(f"GET_{name}") != code:
            errors.append(f"selector {name}: RTL {selectors.get(f'GET_{name}')}, assembler {code}")
    for name, code in assemble.BRBITS_CONDITIONS.items():
        match = re.search(r"localparam\s+logic\s*\[\d+:0\]\s*BITS_" + name[1:] + r"\s*=\s*([\w']+)\s*;", package)
        if not match or parse_literal(match.group(1)) != code:
            errors.append(f"BRBITS condition {name}: RTL {match.group(1) if match else 'missing'}, assembler {code}")

    # Check that the sequencer decodes every opcode and bit 32 that the program uses
    print(f"checking {len(program.instructions)} words of {pathlib.Path(args.source).name}")
    background = set(re.findall(r"OP_(\w+)", block(sequencer, r"assign\s+decode_background\s*=(.*?);")))
    stream = block(sequencer, r"assign\s+decode_stream\s*=(.*?);")
    bounds = re.findall(r"code\s*>=\s*OP_(\w+)\s*\)\s*&\s*\(\s*code\s*<=\s*OP_(\w+)", stream)
    streamed = {name for name, code in opcodes.items()
                if any(opcodes[f"OP_{low}"] <= code <= opcodes[f"OP_{high}"] for low, high in bounds)}
    streamed |= {f"OP_{name}" for name in re.findall(r"code\s*==\s*OP_(\w+)", stream)}
    seen = set()
    for address, instruction in enumerate(program.instructions):
        word = instruction.encode()
        fields = {field: (word >> low) & ((1 << size) - 1) for field, (low, size) in rtl_layout.items()}
        name = assemble.MNEMONICS[fields["opcode"]]
        where = f"word {address} ({name}, line {instruction.line})"
        for field, attribute in FIELDS.items():
            value = getattr(instruction, attribute)
            size = rtl_layout[field][1]
            if (value & ((1 << size) - 1)) != fields[field]:
                errors.append(f"{where}: field {field} reads {fields[field]}, assembled {value}")
        key = (name, fields["background"], fields["use_reg"])
        if key in seen:
            continue
        seen.add(key)
        if name in assemble.STREAM and f"OP_{name}" not in streamed:
            errors.append(f"{where}: the sequencer does not issue {name} as a stream operation")
        if name == "BRBITS" and "OP_BRBITS" not in sequencer:
            errors.append(f"{where}: the sequencer does not decode BRBITS")
        if fields["background"] and name == "LEHMER":
            if not re.search(r"OP_LEHMER[^;]*background|background[^;]*OP_LEHMER", sequencer):
                errors.append(f"{where}: bit 32 on LEHMER (LEHMER.W) is not decoded")
        elif fields["background"] and name not in background:
            errors.append(f"{where}: bit 32 on {name} is not decoded as a background issue")
        if fields["use_reg"] and name in ("MUL", "SUB"):
            # the truncation length is R[c], which the operation must carry to the stream control
            if not re.search(r"truncat", package + sequencer):
                errors.append(f"{where}: bit 33 on {name} (truncate to R[{instruction.c & 7}] limbs) "
                              "has no field in stream_op_t or decode")
            else:
                notes.append(f"{name} with bit 33 has a truncation path")

    for note in notes:
        print(f"note: {note}")
    for error in errors:
        print(f"MISMATCH {error}")
    print(f"{len(seen)} distinct opcode and bit combinations, {len(errors)} mismatches")
    print("PASS encoding" if not errors else "FAIL encoding")
    return 1 if errors else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ValueError, KeyError, OSError, assemble.AssemblyError) as error:
        print(f"FAIL encoding: {error}")
        sys.exit(1)
