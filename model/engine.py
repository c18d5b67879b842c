"""Sequencer and datapath model"""

import collections
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import assemble
import lehmer

LIMB = 64
MASK64 = (1 << 64) - 1
SLOT_LIMBS = 32
SLOT_BITS = SLOT_LIMBS * LIMB
REGIONS = 6
QUEUE_ENTRIES = 32
STACK_DEPTH = 4
SLOT_A, SLOT_B, SLOT_C, SLOT_D, SLOT_L = 0, 16, 1, 31, 15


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


class Engine:
    def __init__(self, program, lanes=4, trace=False, branch_costs="specification"):
        self.program = program
        self.branch_costs = branch_costs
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

    def stream(self, name, w):
        # Run one multi-limb operation and return its cycle count.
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
        if name == "MUL":
            self.write(d, self.slots[a].value * self.slots[b].value)
            return ceil_div(la * lb * 4, lanes) + la + lb + 6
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


def form_limbs(fields, limbs):
    words = []
    for value in fields:
        words += split_limbs(value, limbs)
    return words
