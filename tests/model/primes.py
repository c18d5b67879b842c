"""Prime discriminants for the model tests"""

import random

SMALL_PRIMES = [3, 5, 7, 11, 13, 17, 19, 23, 29, 31, 37, 41, 43, 47]


def is_probable_prime(n, rng, rounds=24):
    if n < 2:
        return False
    for p in SMALL_PRIMES:
        if n % p == 0:
            return n == p
    d, s = n - 1, 0
    while d % 2 == 0:
        d //= 2
        s += 1
    for _ in range(rounds):
        x = pow(rng.randrange(2, n - 1), d, n)
        if x in (1, n - 1):
            continue
        for _ in range(s - 1):
            x = x * x % n
            if x == n - 1:
                break
        else:
            return False
    return True


def prime_discriminant(bits, rng, residue=7, modulus=8):
    # Return D = -p with p prime, p of the given bit length and p = residue mod modulus.
    while True:
        p = rng.getrandbits(bits) | (1 << (bits - 1))
        p += (residue - p) % modulus
        if p.bit_length() == bits and is_probable_prime(p, rng):
            return -p


def generator_form(discriminant):
    # (2, 1, (1 - D) / 8) for D = 1 mod 8
    assert discriminant % 8 == 1
    return 2, 1, (1 - discriminant) // 8


def seeded(seed):
    return random.Random(seed)


def prime_form(discriminant, prime):
    # Return (l, b, c) of discriminant D for a small prime l that splits, or None.
    for b in range(prime % 2 if discriminant % 2 == 0 else 1, 2 * prime, 2):
        if (b * b - discriminant) % (4 * prime) == 0:
            return prime, b, (b * b - discriminant) // (4 * prime)
    return None


def ambiguous_discriminant(bits, rng):
    # Return (D, q) with D = -q r for primes q and r, q + r = 0 mod 4, so that
    # (q, q, (q + r) / 4) is a form with gcd(a, b) = q.
    q = -prime_discriminant(max(6, bits // 4), rng, 3, 4)
    r = -prime_discriminant(bits - q.bit_length(), rng, 1, 4)
    return -q * r, q
