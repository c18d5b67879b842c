"""Reciprocal unit test cases"""

TOP_BIT = 1 << 63
MASK64 = (1 << 64) - 1
KD_EDGES = (0, 1, 2, 63, 64, 65, 127, 128, 1024, 2048, 4095)


def transition(mu):
    # Smallest divisor D = dtop + 1 with floor(2^127 / D) = mu.
    return (1 << 127) // (mu + 1) + 1


def edge_words(span):
    # Leading words at the ends of the range, with one bit set or cleared, and at quotient steps.
    words = []
    for k in range(span):
        words.append(TOP_BIT + k)
        words.append(MASK64 - k)
    for i in range(63):
        words.append(TOP_BIT | (1 << i))
        words.append(TOP_BIT | ((1 << i) - 1))
        words.append(MASK64 ^ (1 << i))
        words.append(MASK64 ^ ((1 << (63 - i)) - 1))
    for mu in [TOP_BIT, TOP_BIT + 1, MASK64 - 1, MASK64 - 2] + [TOP_BIT | (1 << i) for i in range(63)]:
        divisor = transition(mu)
        for dtop in (divisor - 2, divisor - 1):
            if TOP_BIT <= dtop <= MASK64:
                words.append(dtop)
    return words


def random_transitions(rng, count):
    # Leading words on both sides of random quotient steps.
    words = []
    for _ in range(count):
        divisor = transition(rng.randrange(TOP_BIT, MASK64 - 1))
        words.extend(dtop for dtop in (divisor - 2, divisor - 1) if TOP_BIT <= dtop <= MASK64)
    return words


def random_value(rng):
    # A positive value of 1 to 2,048 bits, sometimes with long runs of ones or zeros.
    bits = rng.choice((rng.randint(1, 64), rng.randint(1, 2048)))
    kind = rng.random()
    if kind < 0.2:
        return (1 << bits) - 1
    if kind < 0.4:
        return (1 << (bits - 1)) | rng.getrandbits(rng.randint(0, bits - 1))
    return rng.getrandbits(bits) | (1 << (bits - 1))
