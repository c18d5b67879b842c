"""Reciprocal unit model"""

MASK64 = (1 << 64) - 1
TOP_BIT = 1 << 63
QUOTIENT_BITS = 64
CYCLES = 64


def leading_word(value):
    # Return dtop, the 64 leading bits of a positive value (shifted up when shorter), and kd = bits(value).
    if value <= 0:
        raise ValueError("the reciprocal needs a positive value")
    bits = value.bit_length()
    if bits >= 64:
        return value >> (bits - 64), bits
    return value << (64 - bits), bits


def reciprocal(dtop, kd):
    # mu = floor(2^127 / (dtop + 1)) by restoring division, one quotient bit a cycle.
    if not TOP_BIT <= dtop <= MASK64:
        raise ValueError("dtop must have its top bit set")
    if not 0 <= kd < 1 << 12:
        raise ValueError("kd must fit 12 bits")

    # The top quotient bit is always 1, so the start cycle loads the remainder 2^64 - 1 - dtop.
    remainder = dtop ^ MASK64
    quotient = 1

    # retire bits 62 to 0
    for _ in range(QUOTIENT_BITS - 1):
        shifted = (remainder << 1) & MASK64
        difference = (shifted - dtop - 1) & ((1 << 65) - 1)
        take = bool(remainder >> 63) or not difference >> 64
        remainder = difference & MASK64 if take else shifted
        quotient = (quotient << 1) | int(take)
    return {"mu": quotient, "kd": kd, "remainder": remainder, "cycles": CYCLES}
