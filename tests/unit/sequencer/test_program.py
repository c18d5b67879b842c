#!/usr/bin/env python3
"""Sequencer unit test program"""

import argparse
import os
import sys

# Opcodes, conditions and selectors as in rtl/engine_pkg.sv
OPCODES = {
    "NOP": 0x00, "JMP": 0x01, "BR": 0x02, "CALL": 0x03, "RET": 0x04, "LOOP": 0x05,
    "TICK": 0x06, "SETERR": 0x07, "MOVI": 0x08, "ADDI": 0x09, "ADDR": 0x0A, "SUBR": 0x0B,
    "CMPR": 0x0C, "CMPI": 0x0D, "GET": 0x0E, "SETM": 0x0F,
    "COPY": 0x20, "NEG": 0x21, "ABS": 0x22, "ADD": 0x23, "SUB": 0x24, "CMP": 0x25,
    "SHL": 0x26, "SHR": 0x27, "SETI": 0x28, "MUL": 0x29, "MAT": 0x2A, "MATROW": 0x2B,
    "LEHMER": 0x2C, "SPILL": 0x2D, "FILL": 0x2E, "PUSHM": 0x2F, "POPM": 0x30,
    "RECV": 0x31, "SEND": 0x32, "RCP": 0x33, "DIVSTEP": 0x34, "BRBITS": 0x35, "MATL": 0x36,
}
BRBITS_CONDITIONS = {"BLT": 2, "BGE": 3}
CONDITIONS = ["EQ", "NE", "LT", "GE", "GT", "LE", "NOQ", "QOK", "CERT", "NCERT", "LZERO",
              "NLZERO", "SZ", "SNZ", "SNEG", "SNNEG", "RZ", "RNZ", "RODD", "REVEN", "OVF", "ERRF"]
COND = {name: code for code, name in enumerate(CONDITIONS)}
GET = {"LEN": 0, "BITS": 1, "QCOUNT": 2, "U0": 3, "V0": 4, "U1": 5, "V1": 6,
       "LIMBS": 7, "ITERATIONS": 8, "SIGN": 9}
FAULT_ADDRESS = 0x3FF

# Cycles an instruction adds between two stream operations
COST_SCALAR = 1
COST_JUMP = 2
COST_PREDICTED = 2
COST_MISPREDICTED = 3
COST_FALL_THROUGH = 1

# Event kinds
KIND_OP = 1
KIND_RECV = 2
KIND_SEND = 3
KIND_END = 4

# Marker slot for path checks
MARK = 9

OP_FIELDS = [("opcode", 6), ("dst0", 5), ("dst1", 5), ("src_a", 5), ("src_b", 5), ("src_l", 5),
             ("meta_a", 20), ("meta_b", 20), ("meta_l", 20), ("shift", 12), ("imm", 16),
             ("row", 1), ("region", 3), ("lehmer_mode", 2),
             ("u0", 32), ("v0", 32), ("u1", 32), ("v1", 32), ("truncate", 1)]
RESULT_FIELDS = [("meta0", 20), ("meta1", 20), ("cmp_lt", 1), ("cmp_eq", 1), ("overflow", 1),
                 ("u0", 32), ("v0", 32), ("u1", 32), ("v1", 32)]
LEHMER_FIELDS = [("u0", 32), ("v0", 32), ("u1", 32), ("v1", 32), ("qcount", 7), ("noq", 1),
                 ("certain", 1), ("zero", 1)]
SEND_FIELDS = [("tag", 8), ("error", 1), ("len0", 6), ("len1", 6), ("len2", 6),
               ("sign0", 1), ("sign1", 1), ("sign2", 1)]
EVENT_FIELDS = [("pad", 85), ("round", 16), ("background", 1), ("order", 2), ("kind", 8), ("phase", 8), ("gap", 16), ("latency", 16),
                ("ready_delay", 8), ("recv_tag", 8), ("recv_error", 1), ("pad2", 7),
                ("expect_value", 256), ("expect_mask", 256), ("result", 192), ("lehmer", 144)]


def pack(fields, values, name):
    word = 0
    known = {field for field, _ in fields}
    for key in values:
        if key not in known:
            raise ValueError(f"{name}: no field {key}")
    for field, width in fields:
        value = values.get(field, 0) & ((1 << width) - 1)
        word = (word << width) | value
    return word


def mask_of(fields, values):
    return pack(fields, {key: -1 for key in values}, "mask")


def meta(length, sign=0, zero=0, bits=0):
    return (length << 14) | (sign << 13) | (zero << 12) | bits


def matrix(u0, v0, u1, v1):
    return {"u0": u0, "v0": v0, "u1": u1, "v1": v1}


class Program:
    def __init__(self):
        self.words = {}
        self.address = 0
        self.labels = {}
        self.fixups = []
        self.events = []
        self.serial = 0

    # Assembly
    def label(self, name):
        if name in self.labels:
            raise ValueError(f"label {name} defined twice")
        self.labels[name] = self.address

    def origin(self, address):
        self.address = address

    def new_label(self, stem):
        self.serial += 1
        return f"{stem}_{self.serial}"

    def emit(self, mnemonic, d=0, a=0, b=0, c=0, use_reg=0, imm=0, target=0, background=0):
        if self.address in self.words:
            raise ValueError(f"address {self.address} used twice")
        word = (OPCODES[mnemonic] << 58) | ((d & 63) << 52) | ((a & 63) << 46) | ((b & 63) << 40)
        word |= ((c & 63) << 34) | ((use_reg & 1) << 33) | ((background & 1) << 32)
        word |= (imm & 0xFFFF) << 16
        if isinstance(target, str):
            self.fixups.append((self.address, target))
        else:
            word |= target & 0x3FF
        self.words[self.address] = word
        self.address += 1

    def link(self):
        for address, name in self.fixups:
            self.words[address] |= self.labels[name] & 0x3FF

    # Control and scalar instructions
    def jmp(self, target):
        self.emit("JMP", target=target)

    def br(self, cond, a, target):
        self.emit("BR", a=a, c=COND[cond] if isinstance(cond, str) else cond, target=target)

    def movi(self, d, value):
        self.emit("MOVI", d=d, imm=value)

    def get(self, d, selector, a=0):
        self.emit("GET", d=d, a=a, c=GET[selector])

    def setm(self, row, a, b):
        self.emit("SETM", a=a, b=b, c=row)

    # Stream operations, each an expected event
    def stream(self, mnemonic, d=0, a=0, b=0, c=0, use_reg=0, imm=0, bit32=0, **event):
        self.expect(mnemonic, d=d, a=a, b=b, c=c, use_reg=use_reg, imm=imm, **event)
        self.emit(mnemonic, d=d, a=a, b=b, c=c, use_reg=use_reg, imm=imm, background=bit32)

    def background(self, mnemonic, **fields):
        self.stream(mnemonic, bit32=1, background=1, **fields)

    def brbits(self, cond, a, b, target):
        self.emit("BRBITS", a=a, b=b, c=BRBITS_CONDITIONS[cond], target=target)

    def expect(self, mnemonic, d=0, a=0, b=0, c=0, use_reg=0, imm=0, expect=None, result=None,
               lehmer=None, latency=3, ready_delay=0, gap=0, phase=0, background=0, order=0, round=0):
        fields = {"opcode": OPCODES[mnemonic], "dst0": d & 31, "dst1": c & 31, "src_a": a & 31,
                  "src_b": b & 31, "src_l": d & 31, "imm": imm & 0xFFFF, "row": c & 1,
                  "region": (a if mnemonic == "FILL" else d) & 7, "lehmer_mode": c & 3}
        if not use_reg:
            fields["shift"] = imm & 0xFFF
        fields.update(expect or {})
        self.events.append({
            "kind": KIND_OP, "background": background, "order": order, "round": round,
            "phase": phase, "gap": gap, "latency": latency,
            "ready_delay": ready_delay,
            "expect_value": pack(OP_FIELDS, fields, mnemonic),
            "expect_mask": mask_of(OP_FIELDS, fields),
            "result": pack(RESULT_FIELDS, result or {}, "result"),
            "lehmer": pack(LEHMER_FIELDS, lehmer or {}, "lehmer"),
            "note": f"{mnemonic} {imm:#x} at {self.address}",
        })

    def mark(self, ident, gap=0, expected=True, order=0):
        # A SETI into the marker slot shows which path ran.
        if expected:
            self.marked(ident, gap, order)
        self.emit("SETI", d=MARK, imm=ident)

    def marked(self, ident, gap=0, order=0):
        self.expect("SETI", d=MARK, imm=ident, gap=gap, latency=2, order=order)

    def probe(self, u0, v0, u1, v1, gap=0, order=0):
        self.stream("PUSHM", expect=matrix(u0, v0, u1, v1), gap=gap, order=order)

    def recv(self, tag, error=0, latency=6, phase=0, gap=0):
        self.events.append({"kind": KIND_RECV, "phase": phase, "gap": gap, "latency": latency,
                            "recv_tag": tag, "recv_error": error,
                            "note": f"RECV at {self.address}"})
        self.emit("RECV")

    def send(self, expect, latency=8, phase=0, gap=0):
        self.events.append({"kind": KIND_SEND, "phase": phase, "gap": gap, "latency": latency,
                            "expect_value": pack(SEND_FIELDS, expect, "send"),
                            "expect_mask": mask_of(SEND_FIELDS, expect),
                            "note": f"SEND at {self.address}"})
        self.emit("SEND")

    def end(self, phase):
        self.events.append({"kind": KIND_END, "phase": phase, "note": f"end at {self.address}"})
        self.emit("RECV")

    # Path checks
    def forward_branch(self, cond, a, taken, ident, start_gap=0, b=None):
        # start marker, BR (or BRBITS of a and b) over a marker, end marker
        skip = self.new_label("forward")
        self.mark(ident, gap=start_gap)
        if b is None:
            self.br(cond, a, skip)
        else:
            self.brbits(cond, a, b, skip)
        self.mark(ident + 1, gap=1 + COST_FALL_THROUGH, expected=not taken)
        self.label(skip)
        self.mark(ident + 2, gap=(1 + COST_MISPREDICTED) if taken else 1)

    def backward_branch(self, cond, a, taken, ident, b=None):
        start = self.new_label("start")
        back = self.new_label("back")
        finish = self.new_label("finish")
        self.jmp(start)
        self.label(back)
        self.mark(ident + 1, expected=False)
        self.jmp(finish)
        self.label(start)
        self.mark(ident)
        if b is None:
            self.br(cond, a, back)
        else:
            self.brbits(cond, a, b, back)
        if taken:
            self.marked(ident + 1, gap=1 + COST_PREDICTED)
        self.mark(ident + 2, gap=1 + COST_MISPREDICTED, expected=not taken)
        self.label(finish)
        self.mark(ident + 3, gap=(1 + COST_JUMP) if taken else 1)


def division_cases(p, ident):
    # RCP in the background marks no slot and writes none, so a GET of its d field goes ahead
    p.background("RCP", d=25, a=12, latency=20, expect={"meta_a": meta(2, 0, 0, 103)},
                 result={"meta0": meta(7, 0, 0, 999)})
    p.get(1, "LEN", a=25)
    p.get(2, "BITS", a=25)
    p.setm(0, 1, 2)
    p.probe(2, 70, 70, 1, order=1)

    # RCP in the foreground writes no slot either
    p.stream("RCP", d=25, a=12, latency=6, expect={"meta_a": meta(2, 0, 0, 103)},
             result={"meta0": meta(7, 0, 0, 999)})
    p.get(1, "LEN", a=25)
    p.get(2, "BITS", a=25)
    p.setm(0, 1, 2)
    p.probe(2, 70, 70, 1)

    # Set the state of the dividend, divisor and quotient slots
    p.stream("COPY", d=27, a=27, result={"meta0": meta(4, 0, 0, 250)})
    p.stream("COPY", d=21, a=21, result={"meta0": meta(4, 1, 0, 200)})
    p.stream("COPY", d=26, a=26, result={"meta0": meta(3, 1, 0, 190)})

    # DIVSTEP takes the quotient state through c, writes a and c, and sets GT
    p.stream("DIVSTEP", d=27, a=27, b=21, c=26,
             expect={"src_l": 26, "meta_a": meta(4, 0, 0, 250), "meta_b": meta(4, 1, 0, 200),
                     "meta_l": meta(3, 1, 0, 190)},
             result={"meta0": meta(3, 0, 0, 150), "meta1": meta(5, 0, 0, 300)})
    p.forward_branch("GT", 0, True, ident)
    ident += 4
    p.get(1, "BITS", a=27)
    p.get(2, "BITS", a=26)
    p.setm(0, 1, 2)
    p.probe(150, 300, 70, 1)

    # DIVSTEP waits for a pending quotient slot, then sets EQ and LT
    p.background("COPY", d=26, a=20, latency=15, result={"meta0": meta(6, 0, 0, 330)})
    p.stream("DIVSTEP", d=27, a=27, b=21, c=26,
             expect={"src_l": 26, "meta_a": meta(3, 0, 0, 150), "meta_l": meta(6, 0, 0, 330)},
             result={"meta0": meta(2, 0, 0, 80), "meta1": meta(6, 0, 0, 331), "cmp_eq": 1}, order=2)
    p.forward_branch("EQ", 0, True, ident)
    ident += 4
    p.forward_branch("GT", 0, False, ident)
    ident += 4
    p.stream("DIVSTEP", d=27, a=27, b=21, c=26, expect={"src_l": 26, "meta_a": meta(2, 0, 0, 80)},
             result={"meta0": meta(1, 0, 0, 9), "meta1": meta(6, 0, 0, 332), "cmp_lt": 1})
    p.forward_branch("LT", 0, True, ident)
    ident += 4
    p.get(1, "BITS", a=27)
    p.get(2, "BITS", a=26)
    p.setm(0, 1, 2)
    p.probe(9, 332, 70, 1)
    return ident


def build():
    p = Program()

    # Count three squarings before the first commit
    for _ in range(3):
        p.emit("TICK")

    # Scalar arithmetic and SETM, with the matrix read straight after
    p.movi(1, 1000)
    p.movi(2, -7)
    p.emit("ADDR", d=3, a=1, b=2)
    p.emit("SUBR", d=4, a=2, b=1)
    p.emit("ADDI", d=5, a=1, imm=-1)
    p.setm(0, 3, 4)
    p.setm(1, 5, 1)
    p.probe(993, -1007, 999, 1000)

    # Shift from a register written just ahead, then from the immediate
    p.movi(6, 300)
    p.stream("SHL", d=2, a=3, b=6, use_reg=1, expect={"shift": 300, "meta_a": 0},
             result={"meta0": meta(7, 1, 0, 400)}, gap=2)
    p.stream("COPY", d=5, a=2, expect={"meta_a": meta(7, 1, 0, 400)},
             result={"meta0": meta(7, 1, 0, 400)}, gap=1)
    p.stream("SHR", d=4, a=2, imm=65, expect={"meta_a": meta(7, 1, 0, 400)},
             result={"meta0": meta(6, 0, 0, 321)}, gap=1, ready_delay=3)

    # GET of the slot state
    p.get(1, "LEN", a=2)
    p.get(2, "BITS", a=2)
    p.setm(0, 1, 2)
    p.get(3, "SIGN", a=2)
    p.get(4, "SIGN", a=4)
    p.setm(1, 3, 4)
    p.probe(7, 400, 1, 0, gap=7)

    # MAT writes both destinations, and CMP writes none
    p.stream("MAT", d=3, a=5, b=20, c=19,
             expect={"meta_a": meta(7, 1, 0, 400), "meta_b": 0, "u0": 7, "v1": 0},
             result={"meta0": meta(10, 0, 0, 600), "meta1": meta(11, 1, 0, 700)}, gap=1)
    p.stream("ADD", d=6, a=3, b=19,
             expect={"meta_a": meta(10, 0, 0, 600), "meta_b": meta(11, 1, 0, 700)},
             result={"meta0": meta(1, 0, 1, 0)}, gap=1)
    p.stream("CMP", d=3, a=3, b=19, result={"meta0": meta(31, 1, 1, 99), "cmp_lt": 1},
             latency=5)
    p.stream("COPY", d=7, a=3, expect={"meta_a": meta(10, 0, 0, 600)},
             result={"meta0": meta(10, 0, 0, 600)}, gap=1)

    # MATROW takes the row from c[0] and the digit offset from R[c[5:3]]
    p.movi(3, 5)
    p.stream("MATROW", d=10, a=3, b=19, c=1 | (3 << 3), use_reg=1, expect={"shift": 5},
             result={"meta0": meta(12, 0, 0, 760)}, gap=2)

    # Bit 33 truncates MUL and SUB to R[c] limbs and means nothing to other operations
    p.movi(4, 9)
    p.stream("MUL", d=17, a=3, b=19, c=4, use_reg=1, expect={"shift": 9, "truncate": 1},
             result={"meta0": meta(9, 0, 0, 570)}, gap=2)
    p.stream("SUB", d=17, a=3, b=19, c=4, use_reg=1, expect={"shift": 9, "truncate": 1},
             result={"meta0": meta(9, 1, 0, 575)}, gap=1)
    p.stream("MUL", d=17, a=3, b=19, c=4, expect={"truncate": 0},
             result={"meta0": meta(9, 0, 0, 570)}, gap=1)
    p.stream("ADD", d=17, a=3, b=19, c=4, use_reg=1, expect={"truncate": 0},
             result={"meta0": meta(9, 0, 0, 570)}, gap=1)

    # SPILL records the state, FILL restores it
    p.stream("SPILL", d=2, a=3, expect={"meta_a": meta(10, 0, 0, 600)},
             result={"meta0": meta(30, 1, 1, 1)})
    p.stream("SETI", d=3, imm=0x1234, result={"meta0": meta(1, 0, 0, 13)})
    p.stream("FILL", d=8, a=2, expect={"meta_a": meta(10, 0, 0, 600), "region": 2},
             result={"meta0": meta(2, 1, 1, 5)})
    p.stream("COPY", d=12, a=8, b=2, expect={"meta_a": meta(10, 0, 0, 600),
                                            "meta_b": meta(7, 1, 0, 400)},
             result={"meta0": meta(10, 0, 0, 600)}, gap=1)
    p.stream("COPY", d=12, a=3, expect={"meta_a": meta(1, 0, 0, 13)},
             result={"meta0": meta(1, 0, 0, 13)}, gap=1)

    # LEHMER loads M, the quotient count and its flags from the unit
    p.stream("SETI", d=15, imm=5, result={"meta0": meta(1, 0, 0, 3)})
    lehmer = {"u0": -123456, "v0": 654321, "u1": 0x7FFFFFFF, "v1": -0x80000000,
              "qcount": 37, "noq": 0, "certain": 1, "zero": 0}
    p.stream("LEHMER", d=15, a=7, b=19, c=1,
             expect={"meta_l": meta(1, 0, 0, 3), "meta_a": meta(10, 0, 0, 600)},
             result={"u0": 1, "v0": 2, "u1": 3, "v1": 4}, lehmer=lehmer, latency=12, gap=1)
    p.probe(-123456, 654321, 0x7FFFFFFF, -0x80000000, gap=1)
    p.get(1, "U0")
    p.get(2, "V0")
    p.get(3, "U1")
    p.get(4, "V1")
    p.get(5, "QCOUNT")
    p.movi(0, 0)
    p.setm(0, 4, 3)
    p.setm(1, 2, 1)
    p.probe(-0x80000000, 0x7FFFFFFF, 654321, -123456, gap=9)
    p.setm(0, 5, 0)
    p.probe(37, 0, 654321, -123456, gap=2)
    p.stream("POPM", result=matrix(11, -22, 33, -44), latency=4)
    p.probe(11, -22, 33, -44, gap=1)

    # Flags from CMPI and CMPR, signed, with a wrapped sum
    ident = 0x100
    p.movi(1, 5)
    p.emit("CMPI", a=1, imm=5)
    outcome = {"EQ": True, "NE": False, "LT": False, "GE": True, "GT": False, "LE": True}
    for cond, taken in outcome.items():
        p.forward_branch(cond, 0, taken, ident)
        ident += 4
    p.emit("CMPI", a=1, imm=9)
    for cond in ["EQ", "NE", "LT", "GE", "GT", "LE"]:
        p.forward_branch(cond, 0, cond in ("NE", "LT", "LE"), ident)
        ident += 4
    p.emit("CMPI", a=1, imm=-3)
    for cond in ["LT", "GT", "GE", "LE"]:
        p.backward_branch(cond, 0, cond in ("GT", "GE"), ident)
        ident += 4
    p.movi(3, 0x4000)
    for _ in range(17):
        p.emit("ADDR", d=3, a=3, b=3)
    p.emit("CMPR", a=3, b=1)
    p.forward_branch("LT", 0, True, ident)
    ident += 4
    p.emit("ADDI", d=4, a=3, imm=-1)
    p.emit("CMPR", a=4, b=3)
    p.forward_branch("GT", 0, True, ident)
    ident += 4
    p.setm(0, 3, 4)
    p.probe(-0x80000000, 0x7FFFFFFF, 33, -44)

    # Flags from a multi-limb CMP
    p.stream("CMP", a=3, b=19, result={"cmp_eq": 1})
    for cond in ["EQ", "LT", "GT"]:
        p.forward_branch(cond, 0, cond == "EQ", ident)
        ident += 4
    p.stream("CMP", a=3, b=19, result={"cmp_lt": 0, "cmp_eq": 0})
    for cond in ["GT", "LE", "NE"]:
        p.forward_branch(cond, 0, cond != "LE", ident)
        ident += 4

    # Lehmer flags, set and clear
    p.stream("LEHMER", d=15, a=7, b=19, lehmer={"noq": 1, "certain": 0, "zero": 1}, latency=7)
    for cond, taken in [("NOQ", True), ("QOK", False), ("CERT", False), ("NCERT", True),
                        ("LZERO", True), ("NLZERO", False)]:
        p.forward_branch(cond, 0, taken, ident)
        ident += 4
    p.stream("LEHMER", d=15, a=7, b=19, c=2, lehmer={"noq": 0, "certain": 1, "zero": 0})
    for cond, taken in [("NOQ", False), ("QOK", True), ("CERT", True), ("NCERT", False),
                        ("LZERO", False), ("NLZERO", True)]:
        p.backward_branch(cond, 0, taken, ident)
        ident += 4

    # Slot conditions, the second set right behind the write
    for cond, taken in [("SZ", False), ("SNZ", True), ("SNEG", True), ("SNNEG", False)]:
        p.forward_branch(cond, 2, taken, ident)
        ident += 4
    for cond, taken in [("SZ", True), ("SNZ", False), ("SNEG", False), ("SNNEG", True)]:
        p.forward_branch(cond, 6, taken, ident)
        ident += 4
    p.stream("SETI", d=11, imm=0, result={"meta0": meta(1, 0, 1, 0)})
    skip = p.new_label("bypass")
    p.br("SZ", 11, skip)
    p.mark(0xBAD, expected=False)
    p.label(skip)
    p.mark(ident, gap=1 + COST_MISPREDICTED)
    ident += 4

    # Register conditions
    p.movi(0, 0)
    for cond, taken in [("RZ", False), ("RNZ", True), ("RODD", True), ("REVEN", False)]:
        p.forward_branch(cond, 1, taken, ident)
        ident += 4
    for cond, taken in [("RZ", True), ("RNZ", False), ("RODD", False), ("REVEN", True)]:
        p.forward_branch(cond, 0, taken, ident)
        ident += 4
    p.movi(2, 6)
    skip = p.new_label("bypass")
    p.br("REVEN", 2, skip)
    p.mark(0xBAD, expected=False)
    p.label(skip)
    p.mark(ident, gap=1 + COST_SCALAR + COST_MISPREDICTED)
    ident += 4

    # BRBITS on the bits fields of two slots, equal bits included
    p.stream("SETI", d=20, imm=100, result={"meta0": meta(2, 0, 0, 100)})
    p.stream("SETI", d=21, imm=200, result={"meta0": meta(4, 1, 0, 200)}, gap=1)
    p.stream("SETI", d=22, imm=100, result={"meta0": meta(2, 1, 0, 100)}, gap=1)
    for cond, a, b, taken in [("BLT", 20, 21, True), ("BGE", 20, 21, False), ("BLT", 21, 20, False),
                              ("BGE", 21, 20, True), ("BLT", 20, 22, False), ("BGE", 22, 20, True)]:
        p.forward_branch(cond, a, taken, ident, b=b)
        ident += 4
    for cond, a, b, taken in [("BGE", 21, 20, True), ("BLT", 21, 20, False)]:
        p.backward_branch(cond, a, taken, ident, b=b)
        ident += 4

    # Background operations: two in flight, then a foreground one that arrives under them
    p.background("MAT", d=23, a=20, b=21, c=24, latency=20,
                 expect={"meta_a": meta(2, 0, 0, 100), "meta_b": meta(4, 1, 0, 200)},
                 result={"meta0": meta(5, 0, 0, 300), "meta1": meta(6, 1, 0, 350)})
    p.background("COPY", d=25, a=22, latency=6, order=1, expect={"meta_a": meta(2, 1, 0, 100)},
                 result={"meta0": meta(2, 1, 0, 70)})
    p.mark(0x600, order=1)
    p.get(1, "LEN", a=23)
    p.get(2, "BITS", a=24)
    p.setm(0, 1, 2)
    p.get(3, "BITS", a=25)
    p.get(4, "SIGN", a=24)
    p.setm(1, 3, 4)
    p.probe(5, 350, 70, 1)

    # GET waits for a pending slot
    p.background("NEG", d=26, a=20, latency=15, expect={"meta_a": meta(2, 0, 0, 100)},
                 result={"meta0": meta(3, 1, 0, 190)})
    p.get(1, "SIGN", a=26)
    p.get(2, "BITS", a=26)
    p.setm(0, 1, 2)
    p.probe(1, 190, 70, 1, order=2)

    # A stream operation waits for a pending source, and takes its new length
    p.background("ADD", d=27, a=20, b=21, latency=15, result={"meta0": meta(4, 0, 0, 250)})
    p.stream("COPY", d=28, a=27, expect={"meta_a": meta(4, 0, 0, 250)},
             result={"meta0": meta(4, 0, 0, 250)}, order=2)

    # BR on a slot condition and BRBITS wait for a pending slot
    p.background("MUL", d=29, a=20, b=21, latency=12, result={"meta0": meta(1, 0, 1, 0)})
    skip = p.new_label("pending")
    p.br("SZ", 29, skip)
    p.mark(0xBAD, expected=False)
    p.label(skip)
    p.mark(ident, order=2)
    ident += 4
    p.background("SUB", d=30, a=20, b=21, latency=12, result={"meta0": meta(8, 0, 0, 500)})
    skip = p.new_label("pending")
    p.brbits("BGE", 30, 21, skip)
    p.mark(0xBAD, expected=False)
    p.label(skip)
    p.mark(ident, order=2)
    ident += 4

    # A MATROW runs in the background and writes its first destination only
    p.background("MATROW", d=12, a=20, b=21, c=25, latency=9, result={"meta0": meta(9, 0, 0, 560)})
    p.get(1, "LEN", a=12)
    p.get(2, "LEN", a=25)
    p.setm(0, 1, 2)
    p.probe(9, 2, 70, 1)

    # Two operations in flight that write one slot keep it pending until the later one completes
    p.background("NEG", d=26, a=20, latency=15, result={"meta0": meta(3, 1, 0, 190)})
    p.background("COPY", d=26, a=22, latency=6, order=1, result={"meta0": meta(2, 1, 0, 70)})
    p.get(1, "LEN", a=26)
    p.get(2, "BITS", a=26)
    p.setm(0, 1, 2)
    p.probe(2, 70, 70, 1, gap=5)

    # A completion in the cycle of the next issue, or just before or after it
    for latency in (1, 2, 3):
        p.background("NEG", d=26, a=20, latency=latency, result={"meta0": meta(3, 1, 0, 190 + latency)})
        p.background("COPY", d=27, a=22, latency=3, result={"meta0": meta(2, 1, 0, 70 + latency)})
        p.get(1, "BITS", a=26)
        p.get(2, "BITS", a=27)
        p.setm(0, 1, 2)
        p.probe(190 + latency, 70 + latency, 70, 1)

    # Bit 32 on any other stream operation is ignored
    p.stream("SHL", d=12, a=20, imm=3, bit32=1, result={"meta0": meta(2, 0, 0, 103)})
    p.mark(0x610, order=2)

    ident = division_cases(p, ident)

    # MATL takes L from slot 15 and the matrix as it stands, and LEHMER.W waits for its round
    p.stream("SETI", d=15, imm=77, result={"meta0": meta(1, 0, 0, 7)})
    p.stream("SETI", d=4, imm=9, result={"meta0": meta(3, 0, 0, 150)}, gap=1)
    p.stream("SETI", d=19, imm=9, result={"meta0": meta(2, 0, 0, 120)}, gap=1)
    p.movi(1, 11)
    p.movi(2, -12)
    p.setm(0, 1, 2)
    p.setm(1, 2, 1)
    first = {"u0": 5, "v0": -3, "u1": -8, "v1": 13, "qcount": 4, "noq": 0, "certain": 0, "zero": 0}
    p.background("MATL", d=4, a=4, b=19, c=19, imm=1, latency=20, round=40, lehmer=first,
                 expect={"src_l": 15, "meta_a": meta(3, 0, 0, 150), "meta_b": meta(2, 0, 0, 120),
                         "meta_l": meta(1, 0, 0, 7), "u0": 11, "v0": -12, "u1": -12, "v1": 11},
                 result={"meta0": meta(3, 0, 0, 140), "meta1": meta(2, 0, 0, 100)})
    p.background("MAT", d=23, a=23, b=24, c=24, latency=15, order=1,
                 expect={"u0": 11, "v0": -12, "u1": -12, "v1": 11})
    p.emit("LEHMER", d=15, a=4, b=19, background=1)
    p.mark(ident, gap=1)
    ident += 4
    p.get(1, "QCOUNT")
    p.get(2, "U0")
    p.setm(0, 1, 2)
    p.probe(4, 5, -8, 13)
    for cond, taken in [("NOQ", False), ("QOK", True), ("CERT", False), ("LZERO", False)]:
        p.forward_branch(cond, 0, taken, ident)
        ident += 4

    # A round that ended long before its LEHMER.W, with the flags set
    second = {"u0": 1, "v0": 0, "u1": 0, "v1": 1, "qcount": 0, "noq": 1, "certain": 0, "zero": 1}
    p.background("MATL", d=4, a=4, b=19, c=19, imm=0, latency=6, round=4, lehmer=second,
                 expect={"src_l": 15, "meta_a": meta(3, 0, 0, 140), "meta_b": meta(2, 0, 0, 100)})
    for _ in range(12):
        p.emit("NOP")
    p.emit("LEHMER", d=15, a=4, b=19, background=1)
    for cond, taken in [("NOQ", True), ("LZERO", True)]:
        p.forward_branch(cond, 0, taken, ident)
        ident += 4
    p.get(1, "QCOUNT")
    p.get(2, "V1")
    p.setm(0, 1, 2)
    p.probe(0, 1, 0, 1)

    # A MATL or a plain LEHMER waits while a round is uncollected, even on other slots
    third = {"u0": -2, "v0": 3, "u1": 7, "v1": -10, "qcount": 3, "noq": 0, "certain": 0, "zero": 0}
    fourth = {"u0": 9, "v0": -4, "u1": -20, "v1": 9, "qcount": 5, "noq": 0, "certain": 0, "zero": 0}
    p.background("MATL", d=4, a=4, b=19, c=19, latency=6, round=30, lehmer=third, expect={"src_l": 15})
    p.background("MATL", d=5, a=5, b=20, c=20, latency=6, round=9, lehmer=fourth, gap=2, order=2,
                 expect={"src_l": 15})
    p.emit("LEHMER", d=15, a=4, b=19, background=1)
    p.probe(9, -4, -20, 9, gap=1)
    p.background("MATL", d=4, a=4, b=19, c=19, latency=6, round=25, lehmer=fourth,
                 expect={"src_l": 15})
    p.stream("LEHMER", d=15, a=5, b=20, lehmer=third, gap=2, order=2)
    p.probe(-2, 3, 7, -10, gap=1)

    # Undefined conditions never branch
    for cond in [22, 63]:
        p.forward_branch(cond, 0, False, ident)
        ident += 4

    # Sticky overflow and the error flag, clear at first
    p.forward_branch("OVF", 0, False, ident)
    ident += 4
    p.forward_branch("ERRF", 0, False, ident)
    ident += 4
    p.stream("ADD", d=13, a=3, b=19, result={"meta0": meta(32, 0, 0, 2047), "overflow": 1})
    p.stream("ADD", d=13, a=3, b=19, result={"meta0": meta(32, 0, 0, 2047)}, gap=1)
    p.forward_branch("OVF", 0, True, ident)
    ident += 4
    p.forward_branch("ERRF", 0, False, ident)
    ident += 4

    # LOOP, backward three times, then forward
    p.movi(1, 3)
    p.mark(0x300)
    body = p.new_label("loop")
    p.label(body)
    p.mark(0x301, gap=1)
    p.emit("LOOP", a=1, target=body)
    p.marked(0x301, gap=1 + COST_PREDICTED)
    p.marked(0x301, gap=1 + COST_PREDICTED)
    p.mark(0x302, gap=1 + COST_MISPREDICTED)
    p.forward_branch("RZ", 1, True, 0x304)
    p.movi(1, 2)
    p.mark(0x310)
    skip = p.new_label("loop_forward")
    p.emit("LOOP", a=1, target=skip)
    p.mark(0xBAD, expected=False)
    p.label(skip)
    p.mark(0x311, gap=1 + COST_MISPREDICTED)
    skip = p.new_label("loop_forward")
    p.emit("LOOP", a=1, target=skip)
    p.mark(0x312, gap=1 + COST_FALL_THROUGH)
    p.label(skip)
    p.mark(0x313, gap=1)

    # CALL and RET, four deep
    p.mark(0x400)
    p.emit("CALL", target="sub1")
    p.mark(0x401, expected=False)
    p.jmp("calls_done")
    for level in range(1, 5):
        p.label(f"sub{level}")
        p.mark(0x410 + level, expected=False)
        if level < 4:
            p.emit("CALL", target=f"sub{level + 1}")
            p.mark(0x420 + level, expected=False)
        p.emit("RET")
    p.label("calls_done")
    p.mark(0x402, expected=False)
    for ident in [0x411, 0x412, 0x413, 0x414, 0x423, 0x422, 0x421, 0x401, 0x402]:
        p.marked(ident, gap=1 + COST_JUMP)

    # A limb write waits for the running operation
    p.stream("COPY", d=14, a=3, result={"meta0": meta(1, 0, 0, 13)}, latency=30, phase=4)
    p.mark(0x403)

    # A fifth CALL overflows the stack and goes to the fault exit
    p.movi(7, 1)
    p.mark(0x500)
    for level in range(1, 6):
        p.label(f"deep{level}")
        p.emit("CALL", target=f"deep{level + 1}" if level < 5 else "never")
    p.label("never")
    p.mark(0xBAD, expected=False)
    p.marked(0xFA0, gap=1 + 5 * COST_JUMP + COST_JUMP)
    p.label("fault_return1")
    p.forward_branch("ERRF", 0, True, 0x510, start_gap=1 + COST_SCALAR + COST_PREDICTED)
    # The fault emptied the stack, so RET underflows.
    p.movi(7, 2)
    p.mark(0x520)
    p.emit("RET")
    p.mark(0xBAD, expected=False)
    p.marked(0xFA0, gap=1 + 2 * COST_JUMP)
    p.label("fault_return2")

    # SETERR
    p.emit("SETERR", imm=7)
    p.forward_branch("ERRF", 0, True, 0x530, start_gap=1 + 2 * COST_SCALAR + COST_MISPREDICTED
                     + COST_PREDICTED + COST_SCALAR)

    # First form: configuration while waiting, then the error and overflow flags clear
    p.recv(0x5A, error=0, phase=1)
    p.forward_branch("ERRF", 0, False, 0x600, start_gap=1)
    p.forward_branch("OVF", 0, False, 0x604)

    # BR on OVF waits for the background operations
    p.background("ADD", d=12, a=20, b=21, latency=10,
                 result={"meta0": meta(2, 0, 0, 100), "overflow": 1})
    skip = p.new_label("overflow")
    p.br("OVF", 0, skip)
    p.mark(0xBAD, expected=False)
    p.label(skip)
    p.mark(0x608, order=2)
    loaded = meta(9, 0, 0, 9 * 64 - 1)
    p.stream("COPY", d=2, a=0, b=16, expect={"meta_a": loaded, "meta_b": loaded},
             result={"meta0": loaded})
    p.stream("COPY", d=3, a=1, b=31, expect={"meta_a": loaded, "meta_b": loaded},
             result={"meta0": loaded}, gap=1)
    p.stream("LEHMER", d=15, a=3, b=19, expect={"meta_l": loaded}, gap=1)
    p.get(1, "LIMBS")
    p.get(2, "ITERATIONS")
    p.setm(0, 1, 2)
    p.probe(9, 4, 0, 0)
    p.emit("TICK")
    p.emit("TICK")

    # RET with an empty stack from a clear error flag
    p.movi(7, 3)
    p.mark(0x610)
    p.emit("RET")
    p.mark(0xBAD, expected=False)
    p.marked(0xFA0, gap=1 + 2 * COST_JUMP)
    p.label("fault_return3")
    p.forward_branch("ERRF", 0, True, 0x620, start_gap=1 + 2 * COST_SCALAR
                     + 2 * COST_MISPREDICTED + COST_JUMP)

    # Result lengths and signs for SEND
    p.stream("NEG", d=0, a=2, result={"meta0": meta(5, 1, 0, 300)})
    p.stream("ABS", d=16, a=2, result={"meta0": meta(9, 0, 0, 512)}, gap=1)
    p.stream("SUB", d=1, a=2, b=19, result={"meta0": meta(17, 1, 0, 1080)}, gap=1)
    p.send({"tag": 0x5A, "error": 1, "len0": 5, "len1": 9, "len2": 17,
            "sign0": 1, "sign1": 0, "sign2": 1}, phase=2, gap=1)

    # Second form arrives malformed
    p.recv(0xC3, error=1, phase=3)
    p.forward_branch("ERRF", 0, True, 0x700)

    # SEND and RECV wait for the background operations
    p.background("COPY", d=12, a=20, latency=25)
    p.send({"tag": 0xC3, "error": 1, "len0": 9, "len1": 9, "len2": 9,
            "sign0": 0, "sign1": 0, "sign2": 0})

    # Third form is clean
    p.background("NEG", d=12, a=20, latency=25)
    p.recv(0x11, error=0)
    p.forward_branch("ERRF", 0, False, 0x710)
    p.send({"tag": 0x11, "error": 0, "len0": 9, "len1": 9, "len2": 9, "sign0": 0})
    p.end(phase=5)

    # Fault exit dispatches on R7
    p.label("fault_handler")
    p.mark(0xFA0, expected=False)
    p.emit("CMPI", a=7, imm=1)
    p.br("EQ", 0, "fault_return1")
    p.emit("CMPI", a=7, imm=2)
    p.br("EQ", 0, "fault_return2")
    p.jmp("fault_return3")
    p.origin(FAULT_ADDRESS)
    p.jmp("fault_handler")
    p.link()

    return p


def write_outputs(p, directory, corrupt):
    rom = os.path.join(directory, "sequencer_rom.sv")
    with open(rom, "w") as out:
        out.write("// Generated by tests/unit/sequencer/test_program.py, do not edit\n\n")
        out.write("module sequencer_rom (\n  input  logic        clk,\n"
                  "  input  logic [9:0]  address,\n  output logic [63:0] word\n);\n\n")
        out.write("  always_ff @(posedge clk) begin\n    case (address)\n")
        for address in sorted(p.words):
            out.write(f"      10'd{address}: word <= 64'h{p.words[address]:016x};\n")
        out.write("      default: word <= '0;\n    endcase\n  end\n\nendmodule\n")
    events = os.path.join(directory, "test_events.hex")
    with open(events, "w") as out:
        for index, event in enumerate(p.events):
            values = {key: value for key, value in event.items() if key != "note"}
            if index == corrupt:
                values["expect_value"] ^= 1 << 140
            out.write(f"{pack(EVENT_FIELDS, values, 'event'):0256x}\n")
    notes = os.path.join(directory, "test_events.txt")
    with open(notes, "w") as out:
        for index, event in enumerate(p.events):
            out.write(f"{index} {event['note']}\n")
    return rom, events


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("directory")
    parser.add_argument("--corrupt", type=int, default=-1,
                        help="flip one expected bit of this event")
    args = parser.parse_args()
    os.makedirs(args.directory, exist_ok=True)
    program = build()
    rom, events = write_outputs(program, args.directory, args.corrupt)
    print(f"test program: {len(program.words)} words, {len(program.events)} events")
    print(f"wrote {rom} and {events}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
