#!/usr/bin/env python3
"""Microcode assembler for the extended instruction set"""

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import assemble

ROOT = pathlib.Path(__file__).resolve().parents[1]
AssemblyError = assemble.AssemblyError

NEW_OPCODES = {"RCP": 0x33, "DIVSTEP": 0x34, "BRBITS": 0x35, "MATL": 0x36}
OPCODES = dict(assemble.OPCODES, **NEW_OPCODES)
MNEMONICS = {code: name for name, code in OPCODES.items()}

# bit 32 of the word: run in the background
OVERLAP_BIT = 32
BACKGROUND = {"MAT", "MATROW", "MUL", "ADD", "SUB", "COPY", "NEG", "RCP"}
SUFFIXES = {".BG": BACKGROUND, ".W": {"LEHMER"}}
BRBITS_CONDITIONS = {"BLT": 2, "BGE": 3}


class Instruction(assemble.Instruction):
    overlap = 0

    @classmethod
    def adopt(cls, old):
        new = cls(old.opcode, old.line, old.d, old.a, old.b, old.c, old.use_reg, old.imm,
                  old.target, old.label)
        return new

    @property
    def name(self):
        return MNEMONICS[self.opcode]

    def encode(self):
        return super().encode() | (self.overlap << OVERLAP_BIT)


def decode(word):
    fields = assemble.decode(word)
    fields["overlap"] = (word >> OVERLAP_BIT) & 1
    return fields


class Assembler(assemble.Assembler):
    def instruction(self, mnemonic, operands, line):
        overlap = 0
        for suffix, allowed in SUFFIXES.items():
            if mnemonic.endswith(suffix):
                mnemonic = mnemonic[:-len(suffix)]
                if mnemonic not in allowed:
                    self.fail(line, f"{mnemonic} takes no {suffix} suffix")
                overlap = 1
        truncate = None
        if mnemonic in ("MUL", "SUB") and len(operands) == 4:
            truncate = self.register(operands[3], line)
            operands = operands[:3]
        if mnemonic in NEW_OPCODES:
            new = self.extended(mnemonic, operands, line)
        else:
            assemble.Assembler.instruction(self, mnemonic, operands, line)
            new = Instruction.adopt(self.program.instructions.pop())
            if truncate is not None:
                new.use_reg = 1
                new.c = truncate
        new.overlap = new.overlap or overlap
        self.program.instructions.append(new)

    def extended(self, mnemonic, operands, line):
        new = Instruction(NEW_OPCODES[mnemonic], line)
        count = len(operands)
        if mnemonic == "RCP":
            if count != 1:
                self.fail(line, "RCP takes one slot")
            new.a = self.slot(operands[0], line)
        elif mnemonic == "DIVSTEP":
            if count != 3:
                self.fail(line, "DIVSTEP takes the remainder, divisor and quotient slots")
            new.d = self.slot(operands[0], line)
            new.a = new.d
            new.b = self.slot(operands[1], line)
            new.c = self.slot(operands[2], line)
            if new.a >> 4 == new.b >> 4:
                self.fail(line, f"DIVSTEP reads slots {new.a} and {new.b} from one pair")
            if new.c in (new.a, new.b):
                self.fail(line, "DIVSTEP accumulates the quotient in a third slot")
            if {new.d, new.c} & {assemble.SLOT_D, assemble.SLOT_L}:
                self.fail(line, "DIVSTEP writes a slot that holds D or L")
        elif mnemonic == "MATL":
            if count != 5:
                self.fail(line, "MATL takes a mode and the four slots of MAT")
            mode = self.number(operands[0], line)
            if mode not in (0, 1):
                self.fail(line, "MATL mode must be 0 or 1")
            new.imm = mode
            new.d = self.slot(operands[1], line)
            new.c = self.slot(operands[2], line)
            new.a = self.slot(operands[3], line)
            new.b = self.slot(operands[4], line)
            self.rules(new, "MAT", line)
            new.overlap = 1
        elif mnemonic == "BRBITS":
            if count != 4 or operands[0].strip() not in BRBITS_CONDITIONS:
                self.fail(line, "BRBITS takes BLT or BGE, two slots and a label")
            new.c = BRBITS_CONDITIONS[operands[0].strip()]
            new.a = self.slot(operands[1], line)
            new.b = self.slot(operands[2], line)
            new.label = operands[3].strip()
        return new


def assemble_file(path):
    program = Assembler().assemble(pathlib.Path(path).read_text())
    program.source = str(path)
    return program


def main():
    parser = argparse.ArgumentParser(description="Assemble the extended microcode.")
    parser.add_argument("source", nargs="?", default=str(ROOT / "microcode" / "nudupl_next.ucode"))
    parser.add_argument("--rom", help="write a ROM module to this file")
    parser.add_argument("--listing", help="write an address listing to this file")
    args = parser.parse_args()
    try:
        program = assemble_file(args.source)
    except AssemblyError as error:
        print(f"{args.source}: {error}", file=sys.stderr)
        return 1
    if args.rom:
        rom = pathlib.Path(args.rom)
        rom.parent.mkdir(parents=True, exist_ok=True)
        assemble.write_rom(program, rom, pathlib.Path(args.source).name)
        # name this generator on the first line
        text = rom.read_text().replace("model/assemble.py", "model/assemble_next.py", 1)
        rom.write_text(text)
    if args.listing:
        with open(args.listing, "w") as listing:
            for address, instruction in enumerate(program.instructions):
                listing.write(f"  {address:4d}  {instruction.encode():016x}  {instruction.name} (line {instruction.line})\n")
    print(f"assembled {len(program.instructions)} words from {args.source}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
