#!/usr/bin/env python3
"""Sequencer and datapath model"""

import argparse
import collections
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import assemble
import lehmer
import vector_file

ROOT = pathlib.Path(__file__).resolve().parents[1]
LIMB = 64
MASK64 = (1 << 64) - 1
SLOT_LIMBS = 32
SLOT_BITS = SLOT_LIMBS * LIMB
REGIONS = 6
QUEUE_ENTRIES = 32
STACK_DEPTH = 4
SLOT_A, SLOT_B, SLOT_C, SLOT_D, SLOT_L = 0, 16, 1, 31, 15

PHASES = ["egcd", "bx", "pgcd", "compose", "reduce", "check", "transfer"]
SCALAR = {"NOP", "JMP", "BR", "CALL", "RET", "LOOP", "TICK", "SETERR", "MOVI", "ADDI",
          "ADDR", "SUBR", "CMPR", "CMPI", "GET", "SETM", "BRBITS"}
SLOT_STATE_READERS = {"GET", "BR", "BRBITS"}

# reciprocal unit: operand fetch on the stream control, then one quotient bit a cycle
RCP_FETCH = 3
RCP_BITS = 64
# windowed round: top limbs of the sources combined with M on the array
WINDOW_LIMBS = 4
WINDOW_FIXED = 6
WINDOW_BIAS = 1 << 31
WINDOW_MIN_BITS = 64 * (WINDOW_LIMBS - 1) - 31
# a plain LEHMER reads its six limbs in three cycles
LEHMER_FETCH = 3
# division step: top limbs, product through the array, shift, then the multiply-subtract
DIVSTEP_ESTIMATE = 7
DIVSTEP_DRAIN = 3
DIVSTEP_PRECISION = 63
DIVSTEP_DIGIT = 62
# MUL retires each column in the cycle that the next column starts, and one carry limb at the end
MUL_FIXED = 7
# cycles of drain that the next independent operation overlaps with its reads
STREAM_OVERLAP = 3
# operations that the stream control holds, the running one included
BACKGROUND_QUEUE = 2

# RTL costs, measured with the trace harness at four lanes
# The sequencer registers a stream operation when it takes it, so the stream control starts one
# cycle after decode.
RTL_ISSUE = 1
# cycles from issue to completion above the costs of the model, from the pipeline drain
RTL_EXTRA = {"COPY": 1, "NEG": 1, "ABS": 2, "ADD": 1, "SUB": 1, "CMP": 2, "SHL": 0, "SETI": 2,
             "MUL": 0, "MAT": 3, "MATROW": 3, "LEHMER": 2, "SPILL": 0, "FILL": 0, "PUSHM": 0,
             "POPM": 0, "RCP": 0, "DIVSTEP": 3}
# MUL retires one product a cycle at four lanes, with no flush cycle between columns
RTL_MUL_FIXED = 10
# SHR reads only the limbs at and above the shift
RTL_SHR_FIXED = 7
# A held instruction is taken in the cycle after the pending bit clears.
RTL_HOLD_RELEASE = 1
# DIVSTEP, RCP, truncated MUL and the drain overlap, measured at four lanes
RTL_DIVSTEP_FIXED = 14
# two more cycles of DIVSTEP and one more of a whole MUL at two lanes
RTL_TWO_LANE_DIVSTEP = 2
RTL_TWO_LANE_MUL = 1
RTL_DIVSTEP_SHORT = 6
RTL_RCP = 5
RTL_RCP_READY = 68
RTL_MUL_TRUNCATED_FIXED = 9
RTL_OVERLAP = 4
RTL_OVERLAP_OPERATIONS = {"COPY", "NEG", "ABS", "ADD", "SUB", "CMP", "SHL", "SHR", "MUL", "MAT", "MATROW"}
COND_OVF = 20


class ModelError(Exception):
    """The microcode broke a rule of the instruction set."""


def ceil_div(numerator, denominator):
    return -(-numerator // denominator)


def signed32(value):
    value &= 0xffffffff
    return value - (1 << 32) if value & 0x80000000 else value


def bit_length(value):
    # smallest k with -2^k <= v < 2^k
    return (value if value >= 0 else ~value).bit_length()


def limb_length(value):
    # shortest two's complement length in limbs, at least 1
    return max(1, ceil_div(bit_length(value) + 1, LIMB))


def to_signed(value, limbs):
    width = limbs * LIMB
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def split_limbs(value, limbs):
    return [(value >> (LIMB * i)) & MASK64 for i in range(limbs)]


class Slot:
    def __init__(self, value=0, length=1, known=True):
        self.value = value
        self.length = length
        self.known = known

    @classmethod
    def of(cls, value):
        return cls(value, limb_length(value), True)

    def copy(self):
        return Slot(self.value, self.length, self.known)


def euclid_state(a, b, steps):
    # Remainders after the given number of Euclidean steps on a >= b >= 0.
    for _ in range(steps):
        if b == 0:
            return None
        a, b = b, a - (a // b) * b
    return a, b


class Engine:
    def __init__(self, program, lanes=4, trace=False, branch_costs="specification", costs="model"):
        if costs == "rtl":
            branch_costs = "sequencer"
        self.program = program
        self.branch_costs = branch_costs
        self.costs = costs
        self.words = [assemble.decode(word) for word in program.words()]
        self.lanes = lanes
        self.trace = trace
        self.slots = [Slot() for _ in range(32)]
        self.regions = [Slot() for _ in range(REGIONS)]
        self.registers = [0] * 8
        self.matrix = [0, 0, 0, 0]
        self.flags = {"lt": False, "eq": False, "gt": False, "noq": False,
                      "certain": False, "zero": False}
        self.qcount = 0
        self.queue = collections.deque()
        self.stack = []
        self.overflow = False
        self.form_error = False
        self.limbs = 17
        self.iterations = 1
        self.cycles = 0
        self.phase = "idle"
        self.phase_cycles = collections.Counter()
        self.operation_cycles = collections.Counter()
        self.label_cycles = collections.Counter()
        self.squarings = 0
        self.lehmer_rounds = collections.Counter()
        # LEHMER.W issues no operation, so no interlock on the slots that its MATL writes holds it.
        self.hold_window = False
        self.array_free = 0
        self.queue_ends = []
        self.queue_depth = BACKGROUND_QUEUE
        self.array_writes = set()
        self.array_operation = None
        self.divstep_limbs = None
        self.window_bias = WINDOW_BIAS
        # The unit's stricter tests on approximate windows. The round check's own test turns them off.
        self.window_margin = 1
        self.chained = None
        self.window_results = collections.Counter()
        self.ready = collections.defaultdict(int)
        self.reciprocal = None
        self.reciprocal_ready = 0
        self.divsteps = 0
        self.background_cycles = collections.Counter()

    # one limb product a cycle at four lanes, and never more than the banks' one limb pair a cycle
    def lanes_ratio(self, products):
        return max(products, ceil_div(products * 4, self.lanes))

    # configuration as committed over APB
    def configure(self, limbs, iterations, discriminant, bound):
        self.limbs = limbs
        self.iterations = iterations
        self.slots[SLOT_D] = Slot(to_signed(discriminant, limbs), limbs, False)
        self.slots[SLOT_L] = Slot(to_signed(bound, limbs), limbs, False)

    # slot access
    def read(self, index):
        return self.slots[index]

    def value(self, index):
        return self.slots[index].value

    def known(self, index, what):
        slot = self.slots[index]
        if not slot.known:
            raise ModelError(f"{what} of slot {index} is read before the slot is rewritten")
        return slot

    def write(self, index, value):
        if not -(1 << (SLOT_BITS - 1)) <= value < (1 << (SLOT_BITS - 1)):
            self.overflow = True
            value = to_signed(value, SLOT_LIMBS)
        self.slots[index] = Slot.of(value)

    def cost(self, cycles):
        self.cycles += cycles
        self.phase_cycles[self.phase] += cycles
        return cycles

    def condition(self, code, operand):
        names = {0: "eq", 2: "lt", 4: "gt"}
        if code in (0, 2, 4):
            return self.flags[names[code]]
        if code == 1:
            return not self.flags["eq"]
        if code == 3:
            return not self.flags["lt"]
        if code == 5:
            return not self.flags["gt"]
        if code in (6, 7):
            return self.flags["noq"] == (code == 6)
        if code in (8, 9):
            return self.flags["certain"] == (code == 8)
        if code in (10, 11):
            return self.flags["zero"] == (code == 10)
        if code in (12, 13, 14, 15):
            slot = self.known(operand, "state")
            if code in (12, 13):
                return (slot.value == 0) == (code == 12)
            return (slot.value < 0) == (code == 14)
        if code in (16, 17):
            return (self.registers[operand] == 0) == (code == 16)
        if code in (18, 19):
            return bool(self.registers[operand] & 1) == (code == 18)
        if code == 20:
            return self.overflow
        if code == 21:
            return self.form_error
        raise ModelError(f"unknown condition {code}")

    def get(self, selector, operand):
        if selector == 0:
            return self.slots[operand].length
        if selector == 1:
            return bit_length(self.known(operand, "bits").value)
        if selector == 2:
            return self.qcount
        if 3 <= selector <= 6:
            return self.matrix[selector - 3]
        if selector == 7:
            return self.limbs
        if selector == 8:
            return self.iterations
        if selector == 9:
            return int(self.known(operand, "sign").value < 0)
        raise ModelError(f"unknown GET selector {selector}")

    def lehmer_round(self, mode, bound_slot, a_slot, b_slot):
        a = self.known(a_slot, "bits").value
        b = self.slots[b_slot].value
        if not (a >= b >= 0 and a > 0):
            raise ModelError(f"LEHMER needs a >= b >= 0 and a > 0, got slots {a_slot} and {b_slot}")
        top = (bit_length(a) - 1) // LIMB
        bound = self.slots[bound_slot].value
        inputs = []
        for value in (a, b, bound):
            inputs.append((value >> (LIMB * top)) & MASK64)
            inputs.append((value >> (LIMB * (top - 1))) & MASK64 if top > 0 else 0)
        result = lehmer.lehmer_round(mode, *inputs, top >= 2)
        self.matrix = [result["u0"], result["v0"], result["u1"], result["v1"]]
        self.qcount = result["qcount"]
        self.flags["noq"] = result["noq"]
        self.flags["certain"] = result["certain"]
        self.flags["zero"] = result["zero"]
        self.lehmer_rounds[mode] += 1
        return 5 + result["cycles"]

    def operate(self, name, w):
        # Run one multi-limb operation at the costs of the instruction table and return its cycle count.
        d, a, b, c = w["d"], w["a"], w["b"], w["c"]
        la = self.slots[a].length
        lb = self.slots[b].length
        n = max(la, lb) + 1
        lanes = self.lanes
        shift = self.registers[b] & 0xfff if w["use_reg"] else w["imm"] & 0xfff
        if name == "COPY":
            self.write(d, self.slots[a].value)
            return la + 5
        if name in ("NEG", "ABS"):
            value = self.slots[a].value
            self.write(d, -value if name == "NEG" or value < 0 else value)
            return la + 6
        if name in ("ADD", "SUB"):
            x, y = self.slots[a].value, self.slots[b].value
            self.write(d, x + y if name == "ADD" else x - y)
            return n + 5
        if name == "CMP":
            x, y = self.slots[a].value, self.slots[b].value
            self.flags["lt"], self.flags["eq"], self.flags["gt"] = x < y, x == y, x > y
            return n + 4
        if name == "SHL":
            self.write(d, self.slots[a].value << shift)
            return la + ceil_div(shift, LIMB) + 6
        if name == "SHR":
            self.write(d, self.slots[a].value >> shift)
            return la + 6
        if name == "SETI":
            self.write(d, w["simm"])
            return 2
        if name == "MAT":
            x, y = self.slots[a].value, self.slots[b].value
            u0, v0, u1, v1 = self.matrix
            self.write(d, u0 * x + v0 * y)
            self.write(c, u1 * x + v1 * y)
            return ceil_div(2 * n * 4, lanes) + 6
        if name == "MATROW":
            x, y = self.slots[a].value, self.slots[b].value
            u, v = self.matrix[2 * (c & 1)], self.matrix[2 * (c & 1) + 1]
            digit = w["imm"]
            self.write(d, u * x + (v * y << (32 * digit)))
            return ceil_div(n * 4, lanes) + ceil_div(digit, 2) + 6
        if name == "LEHMER":
            return self.lehmer_round(c & 3, d, a, b)
        if name == "SPILL":
            self.regions[d] = self.slots[a].copy()
            return la + 5
        if name == "FILL":
            region = self.regions[a]
            self.slots[d] = region.copy()
            return region.length + 5
        if name == "PUSHM":
            if len(self.queue) >= QUEUE_ENTRIES:
                raise ModelError("matrix queue overflow")
            self.queue.append(tuple(self.matrix))
            return 3
        if name == "POPM":
            if not self.queue:
                raise ModelError("matrix queue underflow")
            self.matrix = list(self.queue.popleft())
            return 4
        raise ModelError(f"unknown stream operation {name}")

    def stream(self, name, w):
        cycles = self.stream_cycles(name, w)
        if self.costs == "rtl":
            cycles += RTL_EXTRA.get(name, 0)
            if name == "SHR":
                shift = self.registers[w["b"]] & 0xfff if w["use_reg"] else w["imm"] & 0xfff
                cycles = max(1, self.last_length - shift // LIMB) + RTL_SHR_FIXED
        return cycles

    def stream_cycles(self, name, w):
        # MUL without per-column flush cycles, and MUL or SUB truncated to R[c] limbs
        self.last_length = self.slots[w["a"]].length
        if name not in ("MUL", "SUB"):
            return self.operate(name, w)
        a, b = self.slots[w["a"]], self.slots[w["b"]]
        limit = self.registers[w["c"] & 7] if w["use_reg"] else None
        if limit is not None and not 1 <= limit <= SLOT_LIMBS:
            raise ModelError(f"truncation to {limit} limbs")
        if name == "SUB":
            if limit is None:
                return self.operate(name, w)
            self.write(w["d"], to_signed(a.value - b.value, limit))
            return min(max(a.length, b.length) + 1, limit) + 5
        if w["d"] in (w["a"], w["b"]):
            raise ModelError("MUL onto a source")
        product = a.value * b.value
        columns = a.length + b.length
        if limit is not None:
            product = to_signed(product, limit)
            columns = min(columns, limit)
        self.write(w["d"], product)
        count = sum(max(0, min(b.length, columns - i)) for i in range(a.length))
        fixed = MUL_FIXED
        if self.costs == "rtl":
            if limit is not None and limit < a.length + b.length:
                fixed = RTL_MUL_TRUNCATED_FIXED
            else:
                fixed = RTL_MUL_FIXED + (RTL_TWO_LANE_MUL if self.lanes == 2 else 0)
        return ceil_div(count * 4, self.lanes) + fixed

    def reciprocal_of(self, slot):
        value = self.known(slot, "bits").value
        if value <= 0:
            raise ModelError(f"RCP of slot {slot}, which is not positive")
        bits = bit_length(value)
        top = value >> (bits - 64) if bits >= 64 else value << (64 - bits)
        return {"slot": slot, "value": value, "bits": bits, "mu": (1 << 127) // (top + 1)}

    def divstep(self, w):
        # One quotient digit of at most 62 bits, never above the true digit.
        num_slot, den_slot, quo_slot = w["a"], w["b"], w["c"]
        numerator = self.known(num_slot, "bits").value
        denominator = self.slots[den_slot].value
        recip = self.reciprocal
        if recip is None or recip["value"] != denominator:
            raise ModelError("DIVSTEP without the reciprocal of its divisor")
        if numerator < 0:
            raise ModelError("DIVSTEP on a negative remainder")
        kd = recip["bits"]
        kn = bit_length(numerator)
        self.divstep_limbs = None
        if kn < kd:
            self.step_flags(kn - kd)
            return DIVSTEP_ESTIMATE
        shift = max(0, kn - kd - (DIVSTEP_DIGIT - 1))
        if kn >= DIVSTEP_PRECISION:
            top = numerator >> (kn - DIVSTEP_PRECISION)
        else:
            top = numerator << (DIVSTEP_PRECISION - kn)
        digit = (top * recip["mu"]) >> (126 + kd + shift - kn)
        if digit * denominator << shift > numerator:
            raise ModelError("DIVSTEP digit above the true quotient")
        quotient = self.slots[quo_slot].value
        self.write(num_slot, numerator - (digit * denominator << shift))
        self.write(quo_slot, quotient + (digit << shift))
        self.divsteps += 1
        self.step_flags(bit_length(self.slots[num_slot].value) - kd)

        # limbs rewritten: the remainder from the digit's lowest limb, the quotient with its carry
        low = shift // LIMB
        num_limbs = ceil_div(kn, LIMB) - low
        self.divstep_limbs = self.lanes_ratio(num_limbs)
        carry_limbs = 2
        updated = quotient + (digit << shift)
        while (quotient >> (LIMB * (low + carry_limbs))) != (updated >> (LIMB * (low + carry_limbs))):
            carry_limbs += 1
        return DIVSTEP_ESTIMATE + self.lanes_ratio(num_limbs) + DIVSTEP_DRAIN + carry_limbs

    def window_round(self, w):
        # Start the next round on M times the top limbs of the sources, before the MAT writes.
        mode, d, c, a_slot, b_slot = w["imm"] & 3, w["d"], w["c"], w["a"], w["b"]
        a, b = self.slots[a_slot].value, self.slots[b_slot].value
        u0, v0, u1, v1 = self.matrix
        top = (max(bit_length(a), bit_length(b)) - 1) // LIMB
        approximate = top >= WINDOW_LIMBS
        shift = LIMB * (top - WINDOW_LIMBS + 1) if approximate else 0
        a_top, b_top = a >> shift, b >> shift
        bias = self.window_bias if approximate else 0
        window0 = max(0, u0 * a_top + v0 * b_top - bias)
        window1 = max(0, min(u1 * a_top + v1 * b_top - bias, window0))
        bound = self.known(SLOT_L, "bits").value
        refused = (window0 == 0
                   or (approximate and bit_length(window0) < WINDOW_MIN_BITS)
                   or (mode == lehmer.MODE_BOUND and bit_length(window0) + shift < bit_length(bound)))
        if refused:
            result = {"u0": 1, "v0": 0, "u1": 0, "v1": 1, "qcount": 0, "noq": True,
                      "certain": False, "zero": False, "cycles": 3}
        else:
            index = (bit_length(window0) - 1) // LIMB
            inputs = []
            for value in (window0, window1, max(0, bound) >> shift):
                inputs.append((value >> (LIMB * index)) & MASK64)
                inputs.append((value >> (LIMB * (index - 1))) & MASK64 if index > 0 else 0)
            strict = approximate and self.window_margin > 0
            result = lehmer.lehmer_round(mode, *inputs, approximate or index >= 2, approximate=strict)
        self.lehmer_rounds[("window", mode)] += 1
        self.window_results[result["noq"]] += 1
        return result

    def check_round(self, result, first, second):
        # The matrix must be exactly the Euclidean steps on the full remainders.
        if result["noq"]:
            return
        state = euclid_state(first, second, result["qcount"])
        got = (result["u0"] * first + result["v0"] * second, result["u1"] * first + result["v1"] * second)
        if state != got:
            raise ModelError("a windowed round accepted a quotient that the full remainders refute")

    def branch_cycles(self, name, pc, target, taken):
        # Costs of the sequencer's fetch, which predicts backward branches taken.
        if name in ("JMP", "CALL", "RET"):
            return 2
        backward = target <= pc
        if taken:
            return 2 if backward else 3
        return 3 if backward else 1

    def receive(self, form):
        tag, limbs = form
        count = 3 * self.limbs
        error = len(limbs) != count
        padded = (list(limbs) + [0] * count)[:count]
        fields = [to_signed(sum(padded[k * self.limbs + i] << (LIMB * i) for i in range(self.limbs)), self.limbs)
                  for k in range(3)]
        if fields[0] <= 0:
            error = True
        for slot, value in zip((SLOT_A, SLOT_B, SLOT_C), fields):
            self.slots[slot] = Slot(value, self.limbs, False)
        self.form_error = error
        self.overflow = False
        self.tag = tag
        return 3 * self.limbs

    def send(self):
        values = [self.slots[slot].value for slot in (SLOT_A, SLOT_B, SLOT_C)]
        if self.form_error:
            limbs = [0] * (3 * self.limbs)
            fields = None
        else:
            limbs = []
            for value in values:
                limbs += split_limbs(value, self.limbs)
            fields = tuple(values)
        return {"tag": self.tag, "error": self.form_error, "limbs": limbs, "fields": fields}

    def delay_background(self, now, cycles):
        self.array_free += cycles
        self.queue_ends = [end + cycles if end > now else end for end in self.queue_ends]
        for slot, ready in self.ready.items():
            if ready > now:
                self.ready[slot] = ready + cycles

    def step_flags(self, excess):
        # flags as CMPI of bits(NUM) - bits(DEN) against 1, so GT asks for another step
        self.flags["lt"], self.flags["eq"], self.flags["gt"] = excess < 1, excess == 1, excess > 1

    def run(self, forms, step_limit=200_000_000):
        pending = collections.deque(forms)
        results = []
        pc = 0
        steps = 0
        time = self.cycles
        while True:
            steps += 1
            if steps > step_limit:
                raise ModelError("step limit reached")
            if pc in self.program.phases:
                self.phase = self.program.phases[pc]
            if pc >= len(self.words):
                raise ModelError(f"program counter {pc} left the program")
            w = self.words[pc]
            name = assemble.MNEMONICS.get(w["opcode"])
            if name is None:
                raise ModelError(f"unknown opcode at {pc}")
            next_pc = pc + 1
            start = time
            rtl = self.costs == "rtl"
            issue = RTL_ISSUE if rtl else 0

            if name in ("RECV", "SEND"):
                start = max(time, self.array_free)
                if name == "RECV":
                    if not pending:
                        break
                    cycles = self.receive(pending.popleft())
                else:
                    results.append(self.send())
                    cycles = 3 * self.limbs
                time = start + cycles
            elif name in SCALAR:
                if name in SLOT_STATE_READERS:
                    for slot in self.state_reads(name, w):
                        start = max(start, self.released(slot))
                if rtl and name == "BR" and w["c"] == COND_OVF:
                    # a background operation in flight can still set the sticky flag
                    start = max([start] + [end + RTL_HOLD_RELEASE for end in self.queue_ends])
                next_pc = self.scalar(name, w, pc, next_pc)
                cycles = 1
                if self.branch_costs == "sequencer" and name in ("JMP", "CALL", "RET", "BR", "LOOP", "BRBITS"):
                    cycles = self.branch_cycles(name, pc, w["target"], next_pc != pc + 1)
                time = start + cycles
            elif name == "LEHMER" and w["background"] and self.chained and self.chained["slots"] == (w["a"], w["b"]):
                # collect the round that the last MATL started
                if self.hold_window:
                    for slot in (w["a"], w["b"], w["d"]):
                        start = max(start, self.released(slot))
                    time = start
                result = self.chained["result"]
                self.matrix = [result["u0"], result["v0"], result["u1"], result["v1"]]
                self.qcount = result["qcount"]
                self.flags["noq"] = result["noq"]
                self.flags["certain"] = result["certain"]
                self.flags["zero"] = result["zero"]
                time = max(time + 1, self.chained["done"] + 1)
                self.chained = None
                self.operation_cycles[name] += time - start
                self.trace_collect(name, w, time)
            elif name == "LEHMER":
                # the operand fetch takes three cycles from a background operation in flight
                for slot in (w["a"], w["b"], w["d"]):
                    start = max(start, self.released(slot))
                start += issue
                if self.array_free > start:
                    self.delay_background(start, LEHMER_FETCH)
                self.trace_issue(name, w, start)
                cycles = self.stream(name, w)
                self.operation_cycles[name] += cycles
                time = start + cycles
                self.trace_done(name, w, start, time, False)
            else:
                if rtl:
                    # the sequencer holds an operation that reads a pending slot until that slot is written
                    for slot in self.sources(name, w):
                        time = max(time, self.released(slot))
                if w["background"]:
                    # wait only for room in the issue queue of the stream control
                    while sum(end > time for end in self.queue_ends) >= self.queue_depth:
                        time = min(end for end in self.queue_ends if end > time)
                    self.queue_ends = [end for end in self.queue_ends if end > time]
                start = max(time + issue, self.array_free)
                # a queued operation that reads nothing of the one ahead starts during its drain
                overlap = STREAM_OVERLAP
                if rtl:
                    # a running MATL counts as MAT, but a MATL never starts under another operation
                    running = "MAT" if self.array_operation == "MATL" else self.array_operation
                    overlap = RTL_OVERLAP if {name, running} <= RTL_OVERLAP_OPERATIONS else 0
                if start == self.array_free > time + issue and not (self.sources(name, w) & self.array_writes):
                    start = max(time + issue, start - overlap)
                self.array_writes = set(self.written(name, w))
                self.array_operation = name
                if name == "DIVSTEP":
                    start = max(start, self.reciprocal_ready)
                self.trace_issue(name, w, time + issue if w["background"] else start)
                if name == "MATL":
                    result = self.window_round(w)
                    window = ceil_div(WINDOW_LIMBS * 8, self.lanes)
                    unit_start = RTL_EXTRA["LEHMER"] if rtl else 0
                    self.chained = {"slots": (w["d"], w["c"]), "result": result,
                                    "done": start + WINDOW_FIXED + window + result["cycles"] + unit_start}
                    cycles = window + self.stream("MAT", w)
                    self.check_round(result, self.slots[w["d"]].value, self.slots[w["c"]].value)
                elif name == "RCP":
                    self.reciprocal = self.reciprocal_of(w["a"])
                    cycles = RCP_FETCH
                    self.reciprocal_ready = start + RCP_FETCH + RCP_BITS
                    if rtl:
                        cycles = RTL_RCP
                        self.reciprocal_ready = start + RTL_RCP_READY
                elif name == "DIVSTEP":
                    cycles = self.divstep(w)
                    if rtl:
                        cycles = RTL_DIVSTEP_SHORT
                        if self.divstep_limbs is not None:
                            cycles = RTL_DIVSTEP_FIXED + self.divstep_limbs
                            if self.lanes == 2:
                                cycles += RTL_TWO_LANE_DIVSTEP
                else:
                    cycles = self.stream(name, w)
                self.operation_cycles[name] += cycles
                self.array_free = start + cycles
                if w["background"]:
                    self.queue_ends.append(start + cycles)
                    for slot in self.written(name, w):
                        self.ready[slot] = start + cycles
                    self.background_cycles[(self.phase, name)] += cycles
                    time += 1
                else:
                    time = start + cycles
                self.trace_done(name, w, start, start + cycles, bool(w["background"]))

            self.label_cycles[(self.phase, name)] += time - self.cycles
            if self.trace:
                print(f"{self.cycles:8d} {pc:4d} {name:7s} +{time - self.cycles}")
            self.cost(time - self.cycles)
            pc = next_pc
        return results

    def released(self, slot):
        # first cycle in which an instruction that waits on the slot can start
        ready = self.ready[slot]
        if self.costs == "rtl" and ready > 0:
            ready += RTL_HOLD_RELEASE
        return ready

    # trace hooks
    def trace_issue(self, name, w, start):
        pass

    def trace_done(self, name, w, start, end, background):
        pass

    def trace_collect(self, name, w, end):
        pass

    def state_reads(self, name, w):
        if name == "BRBITS":
            return (w["a"], w["b"])
        if name == "GET" and w["c"] in (0, 1, 9):
            return (w["a"],)
        if name == "BR" and 12 <= w["c"] <= 15:
            return (w["a"],)
        return ()

    def sources(self, name, w):
        if name in ("SETI", "RECV", "SEND", "PUSHM", "POPM", "FILL"):
            return set()
        if name == "LEHMER":
            return {w["a"], w["b"], w["d"]}
        if name in ("COPY", "NEG", "ABS", "SHL", "SHR", "RCP", "SPILL"):
            return {w["a"]}
        return {w["a"], w["b"]}

    def written(self, name, w):
        if name in ("MAT", "MATL"):
            return (w["d"], w["c"])
        if name in ("RCP", "CMP", "LEHMER", "SPILL", "PUSHM", "POPM"):
            return ()
        if name == "DIVSTEP":
            return (w["d"], w["c"])
        return (w["d"],)

    def scalar(self, name, w, pc, next_pc):
        r = self.registers
        if name == "JMP":
            return w["target"]
        if name == "BR":
            return w["target"] if self.condition(w["c"], w["a"]) else next_pc
        if name == "BRBITS":
            below = bit_length(self.known(w["a"], "bits").value) < bit_length(self.known(w["b"], "bits").value)
            return w["target"] if below == (w["c"] == 2) else next_pc
        if name == "CALL":
            if len(self.stack) >= STACK_DEPTH:
                raise ModelError(f"return stack overflow at {pc}")
            self.stack.append(pc + 1)
            return w["target"]
        if name == "RET":
            if not self.stack:
                raise ModelError(f"return stack underflow at {pc}")
            return self.stack.pop()
        if name == "LOOP":
            r[w["a"]] = signed32(r[w["a"]] - 1)
            return w["target"] if r[w["a"]] != 0 else next_pc
        if name == "TICK":
            self.squarings += 1
        elif name == "SETERR":
            self.form_error = True
            self.error_code = w["simm"]
        elif name == "MOVI":
            r[w["d"] & 7] = signed32(w["simm"])
        elif name == "ADDI":
            r[w["d"] & 7] = signed32(r[w["a"] & 7] + w["simm"])
        elif name == "ADDR":
            r[w["d"] & 7] = signed32(r[w["a"] & 7] + r[w["b"] & 7])
        elif name == "SUBR":
            r[w["d"] & 7] = signed32(r[w["a"] & 7] - r[w["b"] & 7])
        elif name in ("CMPR", "CMPI"):
            x = r[w["a"] & 7]
            y = r[w["b"] & 7] if name == "CMPR" else w["simm"]
            self.flags["lt"], self.flags["eq"], self.flags["gt"] = x < y, x == y, x > y
        elif name == "GET":
            r[w["d"] & 7] = signed32(self.get(w["c"], w["a"]))
        elif name == "SETM":
            row = w["c"] & 1
            self.matrix[2 * row] = r[w["a"] & 7]
            self.matrix[2 * row + 1] = r[w["b"] & 7]
        return next_pc


def load_program(path=None):
    return assemble.assemble_file(path or ROOT / "microcode" / "nudupl.ucode")


def form_limbs(fields, limbs):
    words = []
    for value in fields:
        words += split_limbs(value, limbs)
    return words


def measure(path, lanes, program, branch_costs="specification", costs="model", window_hold=False):
    # Run the whole file as one stream and return cycles a squaring by phase.
    records = vector_file.read(path)
    config = next(record for record in records if record["kind"] == "config")
    forms = [record for record in records if record["kind"] == "form"]
    machine = Engine(program, lanes, branch_costs=branch_costs, costs=costs)
    machine.hold_window = window_hold and costs == "rtl"
    machine.configure(config["limbs"], config["iterations"], config["discriminant"], config["bound"])
    results = machine.run([(form["tag"], form["input"]) for form in forms])
    mismatches = sum(result["limbs"] != form["expected"] for result, form in zip(results, forms))
    squarings = machine.squarings
    table = {phase: machine.phase_cycles.get(phase, 0) / squarings for phase in PHASES}
    return machine.cycles / squarings, table, mismatches, squarings, machine


def main():
    parser = argparse.ArgumentParser(description="Cycles a squaring by phase on the workload vectors.")
    parser.add_argument("--program", default=str(ROOT / "microcode" / "nudupl.ucode"))
    parser.add_argument("--vectors", default=str(ROOT / "tests" / "cases" / "workload.mem"))
    parser.add_argument("--lanes", type=int, nargs="+", default=[2, 4, 6])
    parser.add_argument("--operations", action="store_true", help="also list cycles by operation")
    parser.add_argument("--branch-costs", choices=["specification", "sequencer"], default="specification",
                        help="one cycle for every scalar operation, or the fetch costs of the sequencer description")
    parser.add_argument("--costs", choices=["model", "rtl"], default="model",
                        help="the costs of the instruction tables, or the ones measured on the RTL, with the "
                             "sequencer's branch costs and interlocks")
    parser.add_argument("--window-hold", action="store_true",
                        help="with RTL costs, hold LEHMER.W until its MATL has written the remainders")
    args = parser.parse_args()

    program = load_program(args.program)
    columns = {}
    failed = 0
    for lanes in args.lanes:
        total, table, mismatches, squarings, machine = measure(args.vectors, lanes, program, args.branch_costs,
                                                               args.costs, args.window_hold)
        print(f"LANES {lanes}: {squarings} squarings, {total:.0f} cycles a squaring, {mismatches} results differ")
        failed += mismatches
        columns[lanes] = (total, table)
        if args.operations:
            ranked = sorted(machine.label_cycles.items(), key=lambda item: -item[1])[:24]
            for (phase, name), cycles in ranked:
                hidden = machine.background_cycles.get((phase, name), 0)
                note = f"  ({hidden / squarings:.1f} in the background)" if hidden else ""
                print(f"    {phase:9s} {name:8s} {cycles / squarings:8.1f}{note}")

    # print the table by phase
    print()
    print("phase      " + "".join(f"  LANES {lanes:<2d}" for lanes in args.lanes))
    for phase in PHASES:
        print(f"{phase:10s} " + "".join(f"{columns[lanes][1][phase]:10.0f}" for lanes in args.lanes))
    print(f"{'total':10s} " + "".join(f"{columns[lanes][0]:10.0f}" for lanes in args.lanes))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
