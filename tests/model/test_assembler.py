#!/usr/bin/env python3
"""Assembler operand rules and ROM freshness"""

import pathlib
import sys
import subprocess
import tempfile

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
import assemble

# each of these breaks one operand rule and must be rejected
REJECTED = {
    "ADD from one pair": "ADD S2, S3, S4",
    "SUB from one pair": "SUB S20, S17, S18",
    "CMP from one pair": "CMP S0, S1",
    "MUL from one pair": "MUL S20, S2, S3",
    "MUL onto a source": "MUL S2, S2, S17",
    "MAT writes one pair": "MAT S2, S3, S4, S17",
    "MAT partly in place": "MAT S17, S2, S2, S17",
    "MATROW onto b": "MATROW 0, S17, S2, S17, 0",
    "MATROW offset in a register": "MATROW 0, S3, S2, S17, R1",
    "MAT from one pair": "MAT S2, S17, S3, S4",
    "write to D": "COPY S31, S2",
    "write to L": "SETI S15, 1",
    "unknown label": "JMP nowhere",
    "slot out of range": "COPY S32, S2",
    "immediate out of range": "MOVI R0, 40000",
    "LEHMER mode 3": "LEHMER 3, S15, S2, S17",
    "SHL in place by a limb": "SHL S2, S2, 64",
    "SHL in place by a register": "SHL S2, S2, R1",
    "DIVSTEP from one pair": "DIVSTEP S2, S3, S22",
    "DIVSTEP quotient onto the divisor": "DIVSTEP S2, S17, S17",
    "MATL mode 2": "MATL 2, S2, S17, S2, S17",
    "MATL writes one pair": "MATL 0, S2, S3, S2, S17",
    "background LEHMER": "LEHMER.BG 0, S15, S2, S17",
    "windowed MAT": "MAT.W S2, S17, S2, S17",
    "truncation by an immediate": "MUL S2, S17, S3, 4",
    "BRBITS without a condition": "BRBITS S2, S17, there",
}

ACCEPTED = {
    "MAT in place": "MAT S2, S17, S2, S17",
    "MATROW onto a": "MATROW 1, S2, S2, S17, 3",
    "rewrite of L": "COPY S15, S15",
    "SHL in place within a limb": "SHL S2, S2, 63",
    "shift by a register": "SHL S2, S17, R3",
    "division step": "DIVSTEP S2, S17, S22",
    "windowed round": "MATL 1, S17, S12, S17, S12",
    "truncated product": "MUL S2, S17, S3, R4",
    "background copy": "COPY.BG S17, S0",
    "branch on bit lengths": "BRBITS BLT, S2, S17, there",
}


def assembles(text):
    # the label gives a branch a target, so that only the operand rules decide
    try:
        assemble.Assembler().assemble(text + "\nthere: NOP\n")
        return True
    except assemble.AssemblyError:
        return False


def main():
    passed = failed = 0
    for name, text in REJECTED.items():
        good = not assembles(text)
        print(f"{'ok  ' if good else 'FAIL'} rejects {name}: {text}")
        passed += good
        failed += not good
    for name, text in ACCEPTED.items():
        good = assembles(text)
        print(f"{'ok  ' if good else 'FAIL'} accepts {name}: {text}")
        passed += good
        failed += not good

    # the committed ROM must be the assembled program
    with tempfile.TemporaryDirectory() as folder:
        rom = pathlib.Path(folder) / "sequencer_rom.sv"
        subprocess.run([sys.executable, str(ROOT / "model" / "assemble.py"), "--rom", str(rom)],
                       check=True, capture_output=True)
        current = (ROOT / "rtl" / "sequencer_rom.sv").read_text()
        good = rom.read_text() == current
    print(f"{'ok  ' if good else 'FAIL'} rtl/sequencer_rom.sv matches microcode/nudupl.ucode")
    passed += good
    failed += not good

    # every word must decode to the fields it was assembled from
    program = assemble.assemble_file(ROOT / "microcode" / "nudupl.ucode")
    good = all(assemble.decode(word)["opcode"] == instruction.opcode
               and assemble.decode(word)["background"] == instruction.background
               and assemble.decode(word)["target"] == instruction.target
               for word, instruction in zip(program.words(), program.instructions))
    print(f"{'ok  ' if good else 'FAIL'} {len(program.instructions)} words decode to their fields")
    passed += good
    failed += not good

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
