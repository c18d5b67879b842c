#!/usr/bin/env python3
"""Microcode assembler"""

import argparse
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
DEPTH = 1024
SLOT_D = 31
SLOT_L = 15

OPCODES = {
    "NOP": 0x00, "JMP": 0x01, "BR": 0x02, "CALL": 0x03, "RET": 0x04,
    "LOOP": 0x05, "TICK": 0x06, "SETERR": 0x07, "MOVI": 0x08, "ADDI": 0x09,
    "ADDR": 0x0a, "SUBR": 0x0b, "CMPR": 0x0c, "CMPI": 0x0d, "GET": 0x0e,
    "SETM": 0x0f, "COPY": 0x20, "NEG": 0x21, "ABS": 0x22, "ADD": 0x23,
    "SUB": 0x24, "CMP": 0x25, "SHL": 0x26, "SHR": 0x27, "SETI": 0x28,
    "MUL": 0x29, "MAT": 0x2a, "MATROW": 0x2b, "LEHMER": 0x2c, "SPILL": 0x2d,
    "FILL": 0x2e, "PUSHM": 0x2f, "POPM": 0x30, "RECV": 0x31, "SEND": 0x32,
    "RCP": 0x33, "DIVSTEP": 0x34, "BRBITS": 0x35, "MATL": 0x36,
}
MNEMONICS = {code: name for name, code in OPCODES.items()}

CONDITIONS = {
    "EQ": 0, "NE": 1, "LT": 2, "GE": 3, "GT": 4, "LE": 5, "NOQ": 6, "QOK": 7,
    "CERT": 8, "NCERT": 9, "LZERO": 10, "NLZERO": 11, "SZ": 12, "SNZ": 13,
    "SNEG": 14, "SNNEG": 15, "RZ": 16, "RNZ": 17, "RODD": 18, "REVEN": 19,
    "OVF": 20, "ERRF": 21,
}
SLOT_CONDITIONS = {"SZ", "SNZ", "SNEG", "SNNEG"}
REGISTER_CONDITIONS = {"RZ", "RNZ", "RODD", "REVEN"}

SELECTORS = {
    "LEN": 0, "BITS": 1, "QCOUNT": 2, "U0": 3, "V0": 4, "U1": 5, "V1": 6,
    "LIMBS": 7, "ITERATIONS": 8, "SIGN": 9,
}
SLOT_SELECTORS = {"LEN", "BITS", "SIGN"}
BRBITS_CONDITIONS = {"BLT": 2, "BGE": 3}

TWO_SOURCE = {"ADD", "SUB", "CMP", "MUL", "MAT", "MATROW", "MATL", "DIVSTEP"}
SLOT_WRITERS = {"COPY", "NEG", "ABS", "ADD", "SUB", "SHL", "SHR", "SETI",
                "MUL", "MAT", "MATROW", "MATL", "FILL"}

# operations that the sequencer hands to the stream control
STREAM = {name for name, code in OPCODES.items() if 0x20 <= code <= 0x30} | {"RCP", "DIVSTEP", "MATL"}

# bit 32 of the word: run in the background, or collect the windowed round
BACKGROUND_BIT = 32
BACKGROUND = {"MAT", "MATROW", "MUL", "ADD", "SUB", "COPY", "NEG", "RCP"}
SUFFIXES = {".BG": BACKGROUND, ".W": {"LEHMER"}}


class AssemblyError(Exception):
    pass


class Instruction:
    def __init__(self, opcode, line, d=0, a=0, b=0, c=0, use_reg=0, imm=0,
                 target=0, label=None, background=0):
        self.opcode = opcode
        self.line = line
        self.d = d
        self.a = a
        self.b = b
        self.c = c
        self.use_reg = use_reg
        self.imm = imm
        self.target = target
        self.label = label
        self.background = background

    @property
    def name(self):
        return MNEMONICS[self.opcode]

    def encode(self):
        return ((self.opcode << 58) | (self.d << 52) | (self.a << 46)
                | (self.b << 40) | (self.c << 34) | (self.use_reg << 33)
                | (self.background << BACKGROUND_BIT) | ((self.imm & 0xffff) << 16) | self.target)


def decode(word):
    # Split a 64-bit word into its fields.
    imm = (word >> 16) & 0xffff
    return {
        "opcode": (word >> 58) & 0x3f,
        "d": (word >> 52) & 0x3f,
        "a": (word >> 46) & 0x3f,
        "b": (word >> 40) & 0x3f,
        "c": (word >> 34) & 0x3f,
        "use_reg": (word >> 33) & 1,
        "background": (word >> BACKGROUND_BIT) & 1,
        "imm": imm,
        "simm": imm - 0x10000 if imm & 0x8000 else imm,
        "target": word & 0x3ff,
    }


class Program:
    def __init__(self):
        self.instructions = []
        self.labels = {}
        self.phases = {}
        self.source = None

    def words(self):
        return [instruction.encode() for instruction in self.instructions]


class Assembler:
    def __init__(self):
        self.symbols = {"slot": {}, "reg": {}, "region": {}, "equ": {}}
        self.program = Program()
        self.fixups = []

    def fail(self, line, message):
        raise AssemblyError(f"line {line}: {message}")

    def number(self, text, line):
        text = text.strip()
        if text in self.symbols["equ"]:
            return self.symbols["equ"][text]
        try:
            return int(text.replace("_", ""), 0)
        except ValueError:
            self.fail(line, f"not a number: {text}")

    def slot(self, text, line):
        text = text.strip()
        if text in self.symbols["slot"]:
            return self.symbols["slot"][text]
        match = re.fullmatch(r"S(\d+)", text)
        if not match or int(match.group(1)) > 31:
            self.fail(line, f"not a slot: {text}")
        return int(match.group(1))

    def register(self, text, line):
        text = text.strip()
        if text in self.symbols["reg"]:
            return self.symbols["reg"][text]
        match = re.fullmatch(r"R([0-7])", text)
        if not match:
            self.fail(line, f"not a scalar register: {text}")
        return int(match.group(1))

    def is_register(self, text):
        text = text.strip()
        return text in self.symbols["reg"] or re.fullmatch(r"R[0-7]", text) is not None

    def region(self, text, line):
        text = text.strip()
        value = self.symbols["region"].get(text)
        if value is None:
            value = self.number(text, line)
        if not 0 <= value <= 5:
            self.fail(line, f"not a region: {text}")
        return value

    def signed(self, text, line):
        value = self.number(text, line)
        if not -0x8000 <= value <= 0x7fff:
            self.fail(line, f"immediate out of range: {value}")
        return value

    def shift(self, text, line):
        value = self.number(text, line)
        if not 0 <= value <= 0xfff:
            self.fail(line, f"shift out of range: {value}")
        return value

    def directive(self, words, line):
        kind = words[0][1:]
        if kind == "phase":
            self.program.phases[len(self.program.instructions)] = words[1]
            return
        if kind not in ("slot", "reg", "region", "equ") or len(words) != 3:
            self.fail(line, f"bad directive: {' '.join(words)}")
        name, value = words[1], words[2]
        if kind == "slot":
            self.symbols["slot"][name] = self.slot(value, line)
        elif kind == "reg":
            self.symbols["reg"][name] = self.register(value, line)
        elif kind == "region":
            self.symbols["region"][name] = self.region(value, line)
        else:
            self.symbols["equ"][name] = self.number(value, line)

    def instruction(self, mnemonic, operands, line):
        background = 0
        for suffix, allowed in SUFFIXES.items():
            if mnemonic.endswith(suffix):
                mnemonic = mnemonic[:-len(suffix)]
                if mnemonic not in allowed:
                    self.fail(line, f"{mnemonic} takes no {suffix} suffix")
                background = 1
        if mnemonic not in OPCODES:
            self.fail(line, f"unknown operation {mnemonic}")
        op = OPCODES[mnemonic]
        ops = operands
        count = len(ops)

        def need(n):
            if count != n:
                self.fail(line, f"{mnemonic} takes {n} operands, not {count}")

        new = Instruction(op, line, background=background)
        if mnemonic in ("NOP", "RET", "PUSHM", "POPM", "RECV", "SEND", "TICK"):
            need(0)
        elif mnemonic in ("JMP", "CALL"):
            need(1)
            new.label = ops[0]
        elif mnemonic == "BR":
            if count not in (2, 3):
                self.fail(line, "BR takes a condition, an optional operand and a label")
            condition = ops[0].strip()
            if condition not in CONDITIONS:
                self.fail(line, f"unknown condition {condition}")
            new.c = CONDITIONS[condition]
            if condition in SLOT_CONDITIONS or condition in REGISTER_CONDITIONS:
                if count != 3:
                    self.fail(line, f"{condition} needs an operand")
                if condition in SLOT_CONDITIONS:
                    new.a = self.slot(ops[1], line)
                else:
                    new.a = self.register(ops[1], line)
            elif count != 2:
                self.fail(line, f"{condition} takes no operand")
            new.label = ops[-1]
        elif mnemonic == "LOOP":
            need(2)
            new.a = self.register(ops[0], line)
            new.label = ops[1]
        elif mnemonic == "SETERR":
            need(1)
            new.imm = self.signed(ops[0], line)
        elif mnemonic == "MOVI":
            need(2)
            new.d = self.register(ops[0], line)
            new.imm = self.signed(ops[1], line)
        elif mnemonic == "ADDI":
            need(3)
            new.d = self.register(ops[0], line)
            new.a = self.register(ops[1], line)
            new.imm = self.signed(ops[2], line)
        elif mnemonic in ("ADDR", "SUBR"):
            need(3)
            new.d = self.register(ops[0], line)
            new.a = self.register(ops[1], line)
            new.b = self.register(ops[2], line)
        elif mnemonic == "CMPR":
            need(2)
            new.a = self.register(ops[0], line)
            new.b = self.register(ops[1], line)
        elif mnemonic == "CMPI":
            need(2)
            new.a = self.register(ops[0], line)
            new.imm = self.signed(ops[1], line)
        elif mnemonic == "GET":
            if count not in (2, 3):
                self.fail(line, "GET takes a register, a selector and an optional slot")
            new.d = self.register(ops[0], line)
            selector = ops[1].strip()
            if selector not in SELECTORS:
                self.fail(line, f"unknown selector {selector}")
            new.c = SELECTORS[selector]
            if selector in SLOT_SELECTORS:
                if count != 3:
                    self.fail(line, f"GET {selector} needs a slot")
                new.a = self.slot(ops[2], line)
            elif count != 2:
                self.fail(line, f"GET {selector} takes no slot")
        elif mnemonic == "SETM":
            need(3)
            new.c = self.number(ops[0], line)
            if new.c not in (0, 1):
                self.fail(line, "SETM row must be 0 or 1")
            new.a = self.register(ops[1], line)
            new.b = self.register(ops[2], line)
        elif mnemonic in ("COPY", "NEG", "ABS"):
            need(2)
            new.d = self.slot(ops[0], line)
            new.a = self.slot(ops[1], line)
        elif mnemonic in ("ADD", "SUB", "MUL"):
            # a fourth operand of MUL or SUB names the register that holds the result's limb count
            if mnemonic != "ADD" and count == 4:
                new.use_reg = 1
                new.c = self.register(ops[3], line)
                count = 3
            need(3)
            new.d = self.slot(ops[0], line)
            new.a = self.slot(ops[1], line)
            new.b = self.slot(ops[2], line)
        elif mnemonic == "CMP":
            need(2)
            new.a = self.slot(ops[0], line)
            new.b = self.slot(ops[1], line)
        elif mnemonic in ("SHL", "SHR"):
            need(3)
            new.d = self.slot(ops[0], line)
            new.a = self.slot(ops[1], line)
            if self.is_register(ops[2]):
                new.use_reg = 1
                new.b = self.register(ops[2], line)
            else:
                new.imm = self.shift(ops[2], line)
        elif mnemonic == "SETI":
            need(2)
            new.d = self.slot(ops[0], line)
            new.imm = self.signed(ops[1], line)
        elif mnemonic == "MAT":
            need(4)
            new.d = self.slot(ops[0], line)
            new.c = self.slot(ops[1], line)
            new.a = self.slot(ops[2], line)
            new.b = self.slot(ops[3], line)
        elif mnemonic == "MATROW":
            need(5)
            new.c = self.number(ops[0], line)
            if new.c not in (0, 1):
                self.fail(line, "MATROW row must be 0 or 1")
            new.d = self.slot(ops[1], line)
            new.a = self.slot(ops[2], line)
            new.b = self.slot(ops[3], line)
            if self.is_register(ops[4]):
                self.fail(line, "MATROW takes its digit offset as an immediate, because field b names the slot")
            new.imm = self.number(ops[4], line)
            if not 0 <= new.imm <= 63:
                self.fail(line, "MATROW digit offset out of range")
        elif mnemonic == "LEHMER":
            need(4)
            new.c = self.number(ops[0], line)
            if new.c not in (0, 1, 2):
                self.fail(line, "LEHMER mode must be 0, 1 or 2")
            new.d = self.slot(ops[1], line)
            new.a = self.slot(ops[2], line)
            new.b = self.slot(ops[3], line)
        elif mnemonic == "SPILL":
            need(2)
            new.d = self.region(ops[0], line)
            new.a = self.slot(ops[1], line)
        elif mnemonic == "FILL":
            need(2)
            new.d = self.slot(ops[0], line)
            new.a = self.region(ops[1], line)
        elif mnemonic == "RCP":
            need(1)
            new.a = self.slot(ops[0], line)
        elif mnemonic == "DIVSTEP":
            if count != 3:
                self.fail(line, "DIVSTEP takes the remainder, divisor and quotient slots")
            new.d = self.slot(ops[0], line)
            new.a = new.d
            new.b = self.slot(ops[1], line)
            new.c = self.slot(ops[2], line)
        elif mnemonic == "MATL":
            if count != 5:
                self.fail(line, "MATL takes a mode and the four slots of MAT")
            new.imm = self.number(ops[0], line)
            if new.imm not in (0, 1):
                self.fail(line, "MATL mode must be 0 or 1")
            new.d = self.slot(ops[1], line)
            new.c = self.slot(ops[2], line)
            new.a = self.slot(ops[3], line)
            new.b = self.slot(ops[4], line)
            new.background = 1
        elif mnemonic == "BRBITS":
            if count != 4 or ops[0].strip() not in BRBITS_CONDITIONS:
                self.fail(line, "BRBITS takes BLT or BGE, two slots and a label")
            new.c = BRBITS_CONDITIONS[ops[0].strip()]
            new.a = self.slot(ops[1], line)
            new.b = self.slot(ops[2], line)
            new.label = ops[3].strip()
        self.rules(new, mnemonic, line)
        self.program.instructions.append(new)

    def rules(self, new, mnemonic, line):
        # Check the operand rules of the multi-limb operations.
        if mnemonic in TWO_SOURCE and new.a >> 4 == new.b >> 4:
            self.fail(line, f"{mnemonic} reads slots {new.a} and {new.b} from one pair")
        if mnemonic == "MUL" and new.d in (new.a, new.b):
            self.fail(line, "MUL must write a slot other than its sources")
        if mnemonic in ("MAT", "MATL"):
            if new.d >> 4 == new.c >> 4:
                self.fail(line, f"MAT writes slots {new.d} and {new.c} in one pair")
            if {new.d, new.c} & {new.a, new.b} and not (new.d == new.a and new.c == new.b):
                self.fail(line, "MAT works in place only as d = a and c = b")
        if mnemonic == "MATROW" and new.d == new.b:
            self.fail(line, "MATROW must not write its second source")
        if mnemonic == "DIVSTEP":
            if new.c in (new.a, new.b):
                self.fail(line, "DIVSTEP accumulates the quotient in a third slot")
            if {new.d, new.c} & {SLOT_D, SLOT_L}:
                self.fail(line, "DIVSTEP writes a slot that holds D or L")

        # The stream writes limb i of a left shift by a limb or more before it reads limb i.
        if mnemonic == "SHL" and new.d == new.a and (new.use_reg or new.imm >= 64):
            self.fail(line, "SHL by a limb or more must not write its source")
        rewrite = mnemonic == "COPY" and new.d == new.a
        if mnemonic in SLOT_WRITERS and new.d in (SLOT_D, SLOT_L) and not rewrite:
            self.fail(line, f"{mnemonic} writes slot {new.d}, which holds D or L")
        if mnemonic in ("MAT", "MATL") and new.c in (SLOT_D, SLOT_L):
            self.fail(line, f"MAT writes slot {new.c}, which holds D or L")

    def assemble(self, text):
        for number, raw in enumerate(text.splitlines(), 1):
            code = raw.split(";", 1)[0].strip()
            while code:
                match = re.match(r"([A-Za-z_][A-Za-z0-9_]*):\s*", code)
                if not match:
                    break
                label = match.group(1)
                if label in self.program.labels:
                    self.fail(number, f"label {label} defined twice")
                self.program.labels[label] = len(self.program.instructions)
                code = code[match.end():]
            if not code:
                continue
            if code.startswith("."):
                self.directive(code.split(), number)
                continue
            parts = code.split(None, 1)
            operands = [item.strip() for item in parts[1].split(",")] if len(parts) > 1 else []
            self.instruction(parts[0].upper(), operands, number)
        for instruction in self.program.instructions:
            if instruction.label is not None:
                if instruction.label not in self.program.labels:
                    self.fail(instruction.line, f"unknown label {instruction.label}")
                instruction.target = self.program.labels[instruction.label]
        if len(self.program.instructions) > DEPTH:
            raise AssemblyError(f"program of {len(self.program.instructions)} words exceeds {DEPTH}")
        return self.program


def assemble_file(path):
    program = Assembler().assemble(pathlib.Path(path).read_text())
    program.source = str(path)
    return program


def write_rom(program, path, source_name):
    lines = [
        f"// Generated by model/assemble.py from {source_name}; do not edit",
        "",
        "module sequencer_rom (",
        "  input  logic        clk,",
        "  input  logic [9:0]  address,",
        "  output logic [63:0] word",
        ");",
        "",
        "  always_ff @(posedge clk) begin",
        "    case (address)",
    ]
    for address, value in enumerate(program.words()):
        lines.append(f"      10'd{address}: word <= 64'h{value:016x};")
    lines += [
        "      default: word <= 64'h0;",
        "    endcase",
        "  end",
        "",
        "endmodule",
    ]
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Assemble the sequencer microcode.")
    parser.add_argument("source", nargs="?", default=str(ROOT / "microcode" / "nudupl.ucode"))
    parser.add_argument("--rom", default=str(ROOT / "rtl" / "sequencer_rom.sv"))
    parser.add_argument("--listing", help="write an address listing to this file")
    args = parser.parse_args()
    try:
        program = assemble_file(args.source)
    except AssemblyError as error:
        print(f"{args.source}: {error}", file=sys.stderr)
        return 1
    source = pathlib.Path(args.source).resolve()
    try:
        name = str(source.relative_to(ROOT))
    except ValueError:
        name = source.name
    rom = pathlib.Path(args.rom)
    rom.parent.mkdir(parents=True, exist_ok=True)
    write_rom(program, rom, name)

    # list every word under its labels
    if args.listing:
        listing = pathlib.Path(args.listing)
        listing.parent.mkdir(parents=True, exist_ok=True)
        labels = {}
        for label, address in program.labels.items():
            labels.setdefault(address, []).append(label)
        with listing.open("w") as out:
            for address, instruction in enumerate(program.instructions):
                for label in labels.get(address, []):
                    out.write(f"{label}:\n")
                out.write(f"  {address:4d}  {instruction.encode():016x}  {instruction.name} (line {instruction.line})\n")
    print(f"assembled {len(program.instructions)} words from {name} into {args.rom}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
