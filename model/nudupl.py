"""NUDUPL reference model"""

import math

SLOT_BITS = 2048
FIELD_BITS = 1022
REDUCTION_STEPS = 4000

ERROR_MALFORMED = 1
ERROR_INPUT = 2
ERROR_BOUND = 3
ERROR_OVERFLOW = 4


class SquaringError(Exception):
    def __init__(self, code, reason):
        super().__init__(reason)
        self.code = code
        self.reason = reason


def bits(value):
    # Return the smallest k with -2^k <= value < 2^k.
    return (value if value >= 0 else ~value).bit_length()


def fits(value, width=SLOT_BITS):
    return -(1 << (width - 1)) <= value < (1 << (width - 1))


def fits_limbs(value, limbs):
    return fits(value, 64 * limbs)


def check(value, name):
    # Every value that the microcode writes into a slot must fit one slot.
    if not fits(value):
        raise SquaringError(ERROR_OVERFLOW, name + " overflows a slot")
    return value


def reduction_bound(discriminant):
    # L = floor(|D/4|^(1/4))
    return math.isqrt(math.isqrt(abs(discriminant) // 4))


def limbs_for(discriminant):
    return (abs(discriminant).bit_length() + 1 + 63) // 64


def extended_gcd(a, b):
    # Return (g, s) with s * b = g (mod a), for a > 0 and b >= 0.
    r0, r1 = a, b
    s0, s1 = 0, 1
    while r1:
        q = r0 // r1
        r0, r1 = r1, r0 - q * r1
        s0, s1 = s1, s0 - q * s1
    return r0, s0


def partial_gcd(by, bx, bound):
    # Euclid on (By, Bx) while by > L and bx != 0, carrying (y, dy) and (x, dx).
    row0 = [by[0], by[1], by[2]]
    row1 = [bx[0], bx[1], bx[2]]
    steps = 0
    while row0[0] > bound and row1[0] != 0:
        q = row0[0] // row1[0]
        row0, row1 = row1, [row0[k] - q * row1[k] for k in range(3)]
        steps += 1
    return row0, row1, steps


def normalize(a, b, c):
    # Bring b into (-a, a], checking each value that the microcode writes.
    if b > a:
        numerator = check(b + a, "b + a") - 1
        q, r = divmod(numerator, check(2 * a, "2a"))
        b_new = r + 1 - a
        product = check(q * (check(b + b_new, "b + b'") // 2), "q (b + b')/2")
        c_new = check(c - product, "c'")
    else:
        numerator = check(a - b, "a - b")
        q, r = divmod(numerator, check(2 * a, "2a"))
        b_new = a - r
        product = check(q * (check(b + b_new, "b + b'") // 2), "q (b + b')/2")
        c_new = check(c + product, "c'")
    return b_new, c_new


def reduce_form(a, b, c):
    # Reduce a positive definite form to its canonical representative.
    if a <= 0 or c <= 0:
        raise SquaringError(ERROR_INPUT, "composed form is not positive")
    for _ in range(REDUCTION_STEPS):
        if b > a or b <= -a:
            b, c = normalize(a, b, c)
        if c <= 0:
            raise SquaringError(ERROR_INPUT, "reduction met c <= 0")
        if a > c:
            a, b, c = c, -b, a
            continue
        if a == c and b < 0:
            b = -b
        return a, b, c
    raise SquaringError(ERROR_BOUND, "reduction step bound reached")


def compose(a, b, c, bound):
    # Square (a, b, c) by NUDUPL without the final reduction.
    g, s = extended_gcd(a, abs(b))
    y = s if b >= 0 else -s
    by_ = a // g
    dy_ = b // g
    bx_ = (y * c) % by_
    e = (bx_ * dy_ - c) // by_
    assert (bx_ * dy_ - c) % by_ == 0

    # partial GCD, carrying d = (r Dy - c s) / By with each remainder r
    (by, y, dy), (bx, x, dx), steps = partial_gcd((by_, 0, dy_), (bx_, 1, e), bound)
    if steps & 1:
        by, y, dy = -by, -y, -dy

    # composition products
    gy = check(g * y, "G y")
    gx = check(g * x, "G x")
    area_a = check(by * by, "by^2") - check(gy * dy, "G y dy")
    area_c = check(bx * bx, "bx^2") - check(gx * dx, "G x dx")
    cross = check(2 * check(bx * by, "bx by"), "2 bx by")
    middle = check(2 * check(dx * gy, "G dx y"), "2 G dx y") + check(g * dy_, "G Dy")
    area_b = check(middle, "B") - cross
    return (check(area_a, "A"), check(area_b, "B"), check(area_c, "C")), steps


def square(a, b, c, bound, limbs):
    # One squaring as the engine performs it, with its error rules.
    if a <= 0 or c <= 0:
        raise SquaringError(ERROR_INPUT, "a or c is not positive")
    if bound < 0:
        raise SquaringError(ERROR_INPUT, "L is negative")
    if max(bits(a), bits(b), bits(c)) > FIELD_BITS:
        raise SquaringError(ERROR_INPUT, "field wider than the envelope")
    form, _ = compose(a, b, c, bound)
    result = reduce_form(*form)
    if not all(fits_limbs(v, limbs) for v in result):
        raise SquaringError(ERROR_OVERFLOW, "result does not fit LIMBS limbs")
    return result


def run_form(fields, bound, limbs, iterations):
    # Return (A, B, C) after ITERATIONS squarings, or None for an error result.
    form = tuple(fields)
    for _ in range(iterations):
        try:
            form = square(*form, bound, limbs)
        except SquaringError:
            return None
    return form


def is_reduced(a, b, c):
    if not (abs(b) <= a <= c):
        return False
    if (abs(b) == a or a == c) and b < 0:
        return False
    return True
