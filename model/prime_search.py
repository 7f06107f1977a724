#!/usr/bin/env python3
# =============================================================================
# prime_search.py
# Repeats the search for power-of-two inner roots
# =============================================================================

import sys
from math import gcd

LOW  = 1 << 27
HIGH = 1 << 28

STATED = {
    "primes with q = 1 mod 4096":          3397,
    "least order of 2":                    17109,
    "least shift, 16th root (mod 4096)":   1282,
    "least shift, 32nd root (mod 1024)":   307,
}

# -----------------------------------------------------------------------------
# Arithmetic
# -----------------------------------------------------------------------------


def is_prime(n):
    # Bases 2, 3, 5 and 7 decide every n below 3,215,031,751.
    if n < 2:
        return False
    for p in (2, 3, 5, 7):
        if n % p == 0:
            return n == p
    d, s = n - 1, 0
    while d % 2 == 0:
        d //= 2
        s += 1
    for a in (2, 3, 5, 7):
        x = pow(a, d, n)
        if x in (1, n - 1):
            continue
        for _ in range(s - 1):
            x = x * x % n
            if x == n - 1:
                break
        else:
            return False
    return True


def prime_factors(n):
    factors = []
    p = 2
    while p * p <= n:
        if n % p == 0:
            factors.append(p)
            while n % p == 0:
                n //= p
        p += 1
    if n > 1:
        factors.append(n)
    return factors


def order_of_two(q):
    order = q - 1
    for p in prime_factors(q - 1):
        while order % p == 0 and pow(2, order // p, q) == 1:
            order //= p
    return order


def least_shift(q, order, root):
    step = order // gcd(order, root)
    for multiple in range(1, 2 * root + 1):
        shift = multiple * step
        for sign in (1, -1):
            x = sign * pow(2, shift, q) % q
            if pow(x, root, q) == 1 and pow(x, root // 2, q) != 1:
                return shift
    return None


def primes(modulus):
    first = (LOW // modulus + 1) * modulus + 1
    return [q for q in range(first, HIGH, modulus) if is_prime(q)]

# -----------------------------------------------------------------------------
# Search
# -----------------------------------------------------------------------------


def main():
    primes_4096 = primes(4096)
    orders = {q: order_of_two(q) for q in primes_4096}
    shifts_16 = [least_shift(q, orders[q], 16) for q in primes_4096]

    primes_1024 = primes(1024)
    shifts_32 = [least_shift(q, order_of_two(q), 32) for q in primes_1024]

    found = {
        "primes with q = 1 mod 4096":          len(primes_4096),
        "least order of 2":                    min(orders.values()),
        "least shift, 16th root (mod 4096)":   min(s for s in shifts_16 if s is not None),
        "least shift, 32nd root (mod 1024)":   min(s for s in shifts_32 if s is not None),
    }

    failures = 0
    print(f"{'figure':<36} {'found':>7} {'stated':>7}")
    for name, value in found.items():
        mark = "" if value == STATED[name] else "  MISMATCH"
        failures += bool(mark)
        print(f"{name:<36} {value:7d} {STATED[name]:7d}{mark}")

    # Neighbouring moduli, printed for comparison only
    for modulus in (2048, 4096):
        shift = min(s for s in (least_shift(q, order_of_two(q), 32) for q in primes(modulus))
                    if s is not None)
        print(f"{f'least shift, 32nd root (mod {modulus})':<36} {shift:7d} {'-':>7}")
    print("prime_search: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
