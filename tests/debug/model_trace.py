#!/usr/bin/env python3
"""Engine model trace"""

import argparse
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
import assemble
import engine
import vector_file

READS_B = {"ADD", "SUB", "CMP", "MUL", "MAT", "MATROW", "LEHMER", "MATL", "DIVSTEP"}
WRITES_D = {"COPY", "NEG", "ABS", "ADD", "SUB", "SHL", "SHR", "SETI", "MUL", "MATROW", "FILL"}
WRITES_D_C = {"MAT", "MATL", "DIVSTEP"}
SCALAR_WRITES = {"MOVI", "ADDI", "ADDR", "SUBR", "GET"}


class StepHook(dict):
    # The engine asks whether each program counter starts a phase, which
    # marks the start of every instruction.
    def __init__(self, phases, callback):
        super().__init__(phases)
        self.callback = callback

    def __contains__(self, pc):
        self.callback(pc)
        return super().__contains__(pc)


class Tracing:
    mnemonics = assemble.MNEMONICS

    def hook(self, out):
        self.out = out
        self.pending = None
        self.program.phases = StepHook(self.program.phases, self.step)

    def emit(self, text, stamp=None):
        self.out.write(f"@{self.cycles if stamp is None else stamp} {text}\n")

    def meta(self, slot):
        if not slot.known:
            return f"{slot.length}/0/0/{64 * slot.length - 1}"
        value = slot.value
        return f"{slot.length}/{int(value < 0)}/{int(value == 0)}/{engine.bit_length(value)}"

    def slot_text(self, index):
        slot = self.slots[index]
        return f"{self.meta(slot)} v={hex(slot.value)}"

    def matrix_text(self):
        return ",".join(str(value) for value in self.matrix)

    # Finish the line of the scalar instruction before this one
    def step(self, pc):
        self.flush()
        word = self.words[pc]
        name = self.mnemonics.get(word["opcode"], "?")
        taken = None
        if name == "BRBITS":
            below = (engine.bit_length(self.slots[word["a"]].value)
                     < engine.bit_length(self.slots[word["b"]].value))
            taken = below == (word["c"] == 2)
        elif name == "BR":
            try:
                taken = self.condition(word["c"], word["a"])
            except engine.ModelError:
                taken = None
        elif name == "LOOP":
            taken = engine.signed32(self.registers[word["a"] & 7] - 1) != 0
        self.pending = (pc, name, word, taken)

    def flush(self):
        if self.pending is None:
            return
        pc, name, word, taken = self.pending
        self.pending = None
        if name.startswith("?") or name in ("RECV", "SEND") or (word["opcode"] >= 0x20 and name != "BRBITS"):
            return
        r = self.registers
        line = f"{pc:4d} {name}"
        if name in SCALAR_WRITES:
            line += f" R{word['d'] & 7}={r[word['d'] & 7]}"
        elif name == "LOOP":
            line += f" R{word['a'] & 7}={r[word['a'] & 7]} {'taken' if taken else 'not'}"
        elif name in ("BR", "BRBITS"):
            line += " taken" if taken else " not"
        elif name in ("CMPR", "CMPI"):
            y = r[word["b"] & 7] if name == "CMPR" else engine.signed32(word["simm"])
            line += f" {r[word['a'] & 7]} {y}"
        elif name == "SETM":
            line += f" row={word['c'] & 1} {r[word['a'] & 7]} {r[word['b'] & 7]}"
        self.emit(line)

    def issue_text(self, pc, name, w):
        d, a, b, c = w["d"], w["a"], w["b"], w["c"]
        line = f"{pc:4d} {name} issue"
        if name == "FILL":
            line += f" a={a}:{self.meta(self.regions[a])}"
        elif name not in ("SETI", "PUSHM", "POPM"):
            line += f" a={a}:{self.meta(self.slots[a])}"
        if name in READS_B:
            line += f" b={b}:{self.meta(self.slots[b])}"
        if name == "LEHMER":
            line += f" l={d}:{self.meta(self.slots[d])} mode={c & 3}"
        if name == "MATL":
            line += f" mode={w['imm'] & 3}"
        if name in ("SHL", "SHR"):
            shift = self.registers[b] & 0xfff if w["use_reg"] else w["imm"] & 0xfff
            line += f" shift={shift}"
        if name == "MATROW":
            line += f" shift={w['imm'] & 0xfff}"
        if name in ("MAT", "MATROW", "PUSHM", "MATL"):
            line += f" M={self.matrix_text()}"
        return line

    def written_text(self, name, w):
        d, c = w["d"], w["c"]
        if name in WRITES_D:
            return f" d{d}={self.slot_text(d)}"
        if name in WRITES_D_C:
            return f" d{d}={self.slot_text(d)} c{c}={self.slot_text(c)}"
        return ""

    def done_text(self, pc, name, w):
        line = f"{pc:4d} {name} done" + self.written_text(name, w)
        if name == "CMP":
            line += f" lt={int(self.flags['lt'])} eq={int(self.flags['eq'])}"
        elif name == "LEHMER":
            line += (f" M={self.matrix_text()} q={self.qcount} noq={int(bool(self.flags['noq']))}"
                     f" cert={int(bool(self.flags['certain']))} zero={int(bool(self.flags['zero']))}")
        elif name == "POPM":
            line += f" M={self.matrix_text()}"
        if self.overflow:
            line += " ovf"
        return line

    def receive(self, form):
        pc = self.pending[0]
        self.pending = None
        cycles = super().receive(form)
        self.emit(f"{pc:4d} RECV tag={self.tag} err={int(self.form_error)}", self.transfer_stamp())
        return cycles

    def send(self):
        pc = self.pending[0]
        self.pending = None
        result = super().send()
        line = f"{pc:4d} SEND tag={self.tag} err={int(self.form_error)}"
        if not self.form_error:
            line += " A={} B={} C={}".format(*(hex(self.slots[s].value) for s in (0, 16, 1)))
        self.emit(line, self.transfer_stamp())
        return result

    def transfer_stamp(self):
        return None


class TracingEngine(Tracing, engine.Engine):
    # Lines carry the model's own cycle of each event, so a background completion can stand
    # before lines with smaller stamps.

    def __init__(self, program, lanes, out, branch_costs="specification", costs="model"):
        super().__init__(program, lanes, branch_costs=branch_costs, costs=costs)
        self.hook(out)
        self.issued_pc = None

    def trace_issue(self, name, w, start):
        self.issued_pc = self.pending[0]
        self.pending = None
        self.issue_stamp = start
        self.emit(self.issue_text(self.issued_pc, name, w), start)

    def trace_done(self, name, w, start, end, background):
        pc = self.issued_pc
        if background:
            self.emit(f"{pc:4d} {name} background", self.issue_stamp)
            self.emit("background done" + self.written_text(name, w), end)
        else:
            self.emit(self.done_text(pc, name, w), end)

    # LEHMER.W issues nothing and retires when it has collected the round of its MATL
    def trace_collect(self, name, w, end):
        pc = self.pending[0]
        self.pending = None
        line = (f"{pc:4d} {name} done M={self.matrix_text()} q={self.qcount} noq={int(bool(self.flags['noq']))}"
                f" cert={int(bool(self.flags['certain']))} zero={int(bool(self.flags['zero']))}")
        self.emit(line, end)

    def transfer_stamp(self):
        return max(self.cycles, self.array_free)


def main():
    parser = argparse.ArgumentParser(description="Print the engine model's trace of the forms in a vector file.")
    parser.add_argument("vectors", type=pathlib.Path)
    parser.add_argument("--form", type=int, default=-1, help="index of the one form to run, all when negative")
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("--branch-costs", choices=["specification", "sequencer"], default="specification")
    parser.add_argument("--costs", choices=["model", "rtl"], default="model",
                        help="costs of the instruction tables, or as measured on the RTL")
    args = parser.parse_args()

    records = vector_file.read(args.vectors)

    # Group the chosen forms under their configuration, one model run each
    groups = []
    form = 0
    for record in records:
        if record["kind"] == "config":
            groups.append((record, []))
        else:
            if args.form < 0 or form == args.form:
                groups[-1][1].append((form, record))
            form += 1

    passed = 0
    failed = 0
    for config, forms in groups:
        if not forms:
            continue
        print(f"CONFIG limbs={config['limbs']} iterations={config['iterations']}")
        model = TracingEngine(engine.load_program(), args.lanes, sys.stdout, args.branch_costs, args.costs)
        model.configure(config["limbs"], config["iterations"], config["discriminant"], config["bound"])
        results = model.run([(record["tag"], record["input"]) for _, record in forms])
        model.flush()
        for (number, record), result in zip(forms, results):
            text = "".join(f" {limb:016x}" for limb in result["limbs"])
            print(f"OUT tag={result['tag']} err={int(result['error'])}{text}")
            good = result["limbs"] == record["expected"] and result["error"] == record["error"]
            print(f"{'PASS' if good else 'FAIL'} form {number} tag {record['tag']}")
            passed += good
            failed += not good
    if passed + failed == 0:
        print("FAIL no form was run")
        failed = 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
