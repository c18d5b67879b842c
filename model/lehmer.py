"""Lehmer unit model"""

MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1
COFACTOR_LIMIT = 1 << 31
TRIAL_LIMIT = 255

MODE_GCD = 0
MODE_BOUND = 1
MODE_SINGLE = 2


def leading_zeros(value, width=64):
    return width - value.bit_length()


def signed_row(u, v, index):
    # Row n of the Euclidean cofactors has u of sign (-1)^n and v of the other sign.
    if index & 1:
        return -u, v
    return u, -v


def lehmer_round(mode, a_hi, a_lo, b_hi, b_lo, l_hi, l_lo, low_present, approximate=False):
    # Windows that are only lower bounds of the remainders make every acceptance test one unit stricter.
    margin = 1 if approximate else 0

    # form the windows at the alignment of A
    shift = leading_zeros(a_hi)
    a_wide = ((a_hi << 64) | a_lo) << shift
    b_wide = ((b_hi << 64) | b_lo) << shift
    l_wide = ((l_hi << 64) | l_lo) << shift
    r0 = (a_wide >> 64) & MASK64
    r1 = (b_wide >> 64) & MASK64
    bound = (l_wide >> 64) & MASK64
    exact = not low_present and (a_wide & MASK64) == 0 and (b_wide & MASK64) == 0

    # align the divisor under the dividend
    z1 = leading_zeros(r1) if r1 else 0
    j = z1
    d = (r1 << j) & MASK64
    u0, v0, u1, v1 = 1, 0, 0, 1
    tu, tv = 0, (1 << j) & MASK32
    count = 0
    first = True
    trials = 0
    shadow = (u0, v0, u1, v1, count)
    zero = False

    # run the loop, one trial a cycle from cycle 2
    cycle = 2
    while True:
        overflow = max(u0, v0, u1, v1) >= COFACTOR_LIMIT
        if first:
            if count & 1:
                neg1, pos0, pos1 = v1, u0, u1
            else:
                neg1, pos0, pos1 = u1, v0, v1
            jebelean_fail = (not exact and count > 0
                             and not (r1 >= neg1 + margin and r0 - r1 >= pos0 + pos1 + margin))
            reject = overflow or jebelean_fail
            wide = (u1 << j) > MASK32 or (v1 << j) > MASK32
            below = mode == MODE_BOUND and not r0 > bound + margin + (0 if exact else pos0)
            stop = (r1 == 0 or wide or below
                    or (mode == MODE_SINGLE and count == 1)
                    or trials == TRIAL_LIMIT)
            if not reject:
                shadow = (u0, v0, u1, v1, count)
                zero = exact and r1 == 0
        else:
            reject = overflow or trials == TRIAL_LIMIT
            stop = False
        if reject or stop:
            break

        # trial subtraction
        ok = r0 >= d
        rem = r0 - d if ok else r0
        su = u0 + tu if ok else u0
        sv = v0 + tv if ok else v0
        if j > 0:
            r0, u0, v0 = rem, su, sv
            d >>= 1
            tu >>= 1
            tv >>= 1
            j -= 1
            first = False
        else:
            # swap and align the new divisor
            r0, u0, v0 = r1, u1, v1
            r1, u1, v1 = rem, su, sv
            znew = leading_zeros(rem) if rem else z1
            j = znew - z1
            z1 = znew
            d = (rem << j) & MASK64
            tu = (su << j) & MASK32
            tv = (sv << j) & MASK32
            count += 1
            first = True
        trials += 1
        cycle += 1

    su0, sv0, su1, sv1, qcount = shadow
    out_u0, out_v0 = signed_row(su0, sv0, qcount)
    out_u1, out_v1 = signed_row(su1, sv1, qcount + 1)
    return {
        "u0": out_u0,
        "v0": out_v0,
        "u1": out_u1,
        "v1": out_v1,
        "qcount": qcount,
        "noq": qcount == 0,
        "certain": mode == MODE_SINGLE and qcount == 1,
        "zero": zero,
        "cycles": cycle + 1,
    }


def limbs_of(value, top):
    # Return limbs top and top - 1 of a nonnegative integer.
    high = (value >> (64 * top)) & MASK64
    low = (value >> (64 * (top - 1))) & MASK64 if top > 0 else 0
    return high, low


def round_inputs(a, b, bound=0):
    # Build the port values for full integers A >= B >= 0 and a bound L.
    top = (a.bit_length() - 1) // 64
    a_hi, a_lo = limbs_of(a, top)
    b_hi, b_lo = limbs_of(b, top)
    l_hi, l_lo = limbs_of(bound, top)
    return a_hi, a_lo, b_hi, b_lo, l_hi, l_lo, top >= 2
