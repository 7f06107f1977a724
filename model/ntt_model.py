#!/usr/bin/env python3
# =============================================================================
# ntt_model.py
# Reference transforms, twiddle tables and port order
# =============================================================================

import sys

import numpy as np

# -----------------------------------------------------------------------------
# Number system
# -----------------------------------------------------------------------------

PRIMES = (
    134250497,
    134348801,
    136314881,
    138412033,
    167772161,
    268369921,
)

R_BITS     = 28
R          = 1 << R_BITS
ROOT_ORDER = 8192
NUM_LANES  = 8
COEF_BITS  = 28
COEF_MASK  = (1 << COEF_BITS) - 1
WORD_BITS  = 56
SIZES      = (4096, 1024)


def factorize(n):
    factors = []
    d = 2
    while d * d <= n:
        if n % d == 0:
            factors.append(d)
            while n % d == 0:
                n //= d
        d += 1
    if n > 1:
        factors.append(n)
    return factors


def primitive_root(q):
    factors = factorize(q - 1)
    g = 2
    while any(pow(g, (q - 1) // f, q) == 1 for f in factors):
        g += 1
    return g


def mont(a, b, q):
    return a * b * pow(R, -1, q) % q


def to_mont(w, q):
    return w * R % q


class Prime:
    def __init__(self, index):
        self.index = index
        self.q = PRIMES[index]
        self.g = primitive_root(self.q)
        self.psi = pow(self.g, (self.q - 1) // ROOT_ORDER, self.q)
        assert pow(self.psi, ROOT_ORDER // 2, self.q) == self.q - 1

    def psi_power(self, exponent):
        return pow(self.psi, exponent % ROOT_ORDER, self.q)

    def psi_n(self, size):
        return self.psi_power(4096 // size)

    def omega_n(self, size):
        return self.psi_power(2 * 4096 // size)

    def omega_32(self):
        return self.psi_power(256)

    def omega_16(self):
        return self.psi_power(512)

    def mont(self, a, b):
        return mont(a, b, self.q)

    def to_mont(self, w):
        return to_mont(w, self.q)


PRIME_SET = tuple(Prime(index) for index in range(len(PRIMES)))

# -----------------------------------------------------------------------------
# Reference transforms
# -----------------------------------------------------------------------------


def bit_reverse_order(size):
    bits = size.bit_length() - 1
    return np.array([int(format(n, f"0{bits}b")[::-1], 2) for n in range(size)])


def cyclic_transform(values, omega, q):
    size = len(values)
    data = np.asarray(values, dtype=np.int64)[bit_reverse_order(size)]
    length = 2
    while length <= size:
        half = length // 2
        step = pow(omega, size // length, q)
        twiddles = np.array([pow(step, j, q) for j in range(half)], dtype=np.int64)
        blocks = data.reshape(size // length, length)
        upper = blocks[:, :half]
        lower = blocks[:, half:] * twiddles % q
        data = np.concatenate(((upper + lower) % q, (upper - lower) % q), axis=1).reshape(size)
        length *= 2
    return data


def twist_powers(root, size, q):
    powers = np.empty(size, dtype=np.int64)
    value = 1
    for n in range(size):
        powers[n] = value
        value = value * root % q
    return powers


def forward(values, prime, size):
    q = prime.q
    psi_n = prime.psi_n(size)
    twisted = np.asarray(values, dtype=np.int64) * twist_powers(psi_n, size, q) % q
    return cyclic_transform(twisted, psi_n * psi_n % q, q)


def inverse(values, prime, size):
    q = prime.q
    psi_inv = pow(prime.psi_n(size), -1, q)
    spectrum = cyclic_transform(values, psi_inv * psi_inv % q, q)
    scale = pow(size, -1, q)
    return spectrum * twist_powers(psi_inv, size, q) % q * scale % q


def forward_literal(values, prime, size):
    q = prime.q
    psi_n = prime.psi_n(size)
    psi_powers = [pow(psi_n, n, q) for n in range(2 * size)]
    result = []
    for k in range(size):
        total = 0
        for n in range(size):
            total += int(values[n]) * psi_powers[n] * psi_powers[2 * n * k % (2 * size)]
        result.append(total % q)
    return result


def inverse_literal(values, prime, size):
    q = prime.q
    psi_n = prime.psi_n(size)
    psi_powers = [pow(psi_n, n, q) for n in range(2 * size)]
    scale = pow(size, -1, q)
    result = []
    for n in range(size):
        total = 0
        for k in range(size):
            total += int(values[k]) * psi_powers[-2 * n * k % (2 * size)]
        result.append(total * scale * psi_powers[-n % (2 * size)] % q)
    return result


def negacyclic_product(left, right, q):
    left = np.asarray(left, dtype=np.int64) % q
    product = np.zeros(len(left), dtype=np.int64)
    for shift in np.flatnonzero(right):
        rotated = np.roll(left, shift)
        rotated[:shift] = (q - rotated[:shift]) % q
        product = (product + rotated * int(right[shift]) % q) % q
    return [int(value) for value in product]


# -----------------------------------------------------------------------------
# Port order
# -----------------------------------------------------------------------------


def port_index(size, beat, lane, half):
    if size == 4096:
        return (beat // 16) + 16 * (lane + 8 * ((beat // 8) % 2)) + 256 * ((beat % 8) + 8 * half)
    return lane + 8 * (beat // 16) + 32 * ((beat % 16) + 16 * half)


def num_beats(size):
    return size // (2 * NUM_LANES)


def make_word(low, high):
    return (int(low) & COEF_MASK) | ((int(high) & COEF_MASK) << COEF_BITS)


def split_word(word):
    return word & COEF_MASK, (word >> COEF_BITS) & COEF_MASK


def make_beat(words):
    beat = 0
    for lane, word in enumerate(words):
        beat |= word << (WORD_BITS * lane)
    return beat


def split_beat(beat):
    mask = (1 << WORD_BITS) - 1
    return [(beat >> (WORD_BITS * lane)) & mask for lane in range(NUM_LANES)]


def pack(values, size):
    beats = []
    for beat in range(num_beats(size)):
        words = []
        for lane in range(NUM_LANES):
            low = values[port_index(size, beat, lane, 0)]
            high = values[port_index(size, beat, lane, 1)]
            words.append(make_word(low, high))
        beats.append(make_beat(words))
    return beats


def unpack(beats, size):
    values = np.zeros(size, dtype=np.int64)
    for beat, data in enumerate(beats):
        for lane, word in enumerate(split_beat(data)):
            low, high = split_word(word)
            values[port_index(size, beat, lane, 0)] = low
            values[port_index(size, beat, lane, 1)] = high
    return values

# -----------------------------------------------------------------------------
# Twiddle tables
# -----------------------------------------------------------------------------
#
# Each entry gives the digits of the coefficient that a lane multiplies at a
# twiddle address, low half first. The digits follow from the read order of
# the passes and the exchange addresses.


def pass2_digits(size, lane, address):
    if size == 4096:
        slot, h, i = address // 16, (address // 8) % 2, address % 8
        outer = (slot % 8) + 8 * h
        inner = 8 * (slot // 8) + lane
        return [(outer, i, inner), (outer, i + 8, inner)]
    slot, i = address // 16, address % 16
    return [(i, lane + 8 * slot), (i + 16, lane + 8 * slot)]


def pass3_digits(lane, address):
    slot, h, i = address // 16, (address // 8) % 2, address % 8
    return [(i, 8 * h + lane, slot), (i + 8, 8 * h + lane, slot)]


def t1_value(prime, size, inverse_flag, digits):
    q = prime.q
    if size == 4096:
        omega = prime.omega_n(4096)
        if not inverse_flag:
            n0, n1, k2 = digits
            low = n0 + 16 * n1
            return prime.psi_power(low) * pow(omega, low * k2, q) % q
        k2, k1, n0 = digits
        scale = pow(4096, -1, q)
        return scale * prime.psi_power(-n0) * pow(omega, -(n0 * (k2 + 16 * k1)), q) % q
    omega = prime.omega_n(1024)
    if not inverse_flag:
        n0, k1 = digits
        return prime.psi_power(4 * n0) * pow(omega, n0 * k1, q) % q
    k1, n0 = digits
    scale = pow(1024, -1, q)
    return scale * prime.psi_power(-4 * n0) * pow(omega, -(n0 * k1), q) % q


def t2_value(prime, inverse_flag, digits):
    q = prime.q
    omega = prime.omega_n(4096)
    if not inverse_flag:
        n0, k1, _ = digits
        return pow(omega, 16 * n0 * k1, q)
    k2, n1, _ = digits
    return prime.psi_power(-16 * n1) * pow(omega, -(16 * n1 * k2), q) % q


def twiddle_tables(prime, size, inverse_flag):
    positions = 256 if size == 4096 else 64
    t1 = [[0] * positions for _ in range(NUM_LANES)]
    t2 = [[0] * 256 for _ in range(NUM_LANES)] if size == 4096 else None
    for lane in range(NUM_LANES):
        for address in range(positions):
            halves = [prime.to_mont(t1_value(prime, size, inverse_flag, digits))
                      for digits in pass2_digits(size, lane, address)]
            t1[lane][address] = make_word(*halves)
            if size == 4096:
                halves = [prime.to_mont(t2_value(prime, inverse_flag, digits))
                          for digits in pass3_digits(lane, address)]
                t2[lane][address] = make_word(*halves)
    return t1, t2


def load_beats(prime, size, inverse_flag):
    t1, t2 = twiddle_tables(prime, size, inverse_flag)
    beats = [make_beat([t1[lane][address] for lane in range(NUM_LANES)])
             for address in range(len(t1[0]))]
    if t2 is not None:
        beats += [make_beat([t2[lane][address] for lane in range(NUM_LANES)])
                  for address in range(256)]
    return beats


def tables_from_beats(beats, size):
    words = [split_beat(beat) for beat in beats]
    positions = 256 if size == 4096 else 64
    t1 = [[words[address][lane] for address in range(positions)] for lane in range(NUM_LANES)]
    if size == 1024:
        return t1, None
    t2 = [[words[256 + address][lane] for address in range(256)] for lane in range(NUM_LANES)]
    return t1, t2

# -----------------------------------------------------------------------------
# Self-check
# -----------------------------------------------------------------------------


def self_check():
    rng = np.random.default_rng(1)
    failures = 0

    # Literal definition at 1,024 points
    prime = PRIME_SET[0]
    values = rng.integers(0, prime.q, 1024)
    if list(forward(values, prime, 1024)) != forward_literal(values, prime, 1024):
        print("FAIL forward 1024 against the literal sum")
        failures += 1
    spectrum = rng.integers(0, prime.q, 1024)
    if list(inverse(spectrum, prime, 1024)) != inverse_literal(spectrum, prime, 1024):
        print("FAIL inverse 1024 against the literal sum")
        failures += 1

    # Round trip and negacyclic product
    for prime in PRIME_SET:
        for size in SIZES:
            values = rng.integers(0, prime.q, size)
            if not np.array_equal(inverse(forward(values, prime, size), prime, size), values):
                print(f"FAIL round trip prime {prime.index} size {size}")
                failures += 1
            left = rng.integers(0, prime.q, size)
            right = np.zeros(size, dtype=np.int64)
            right[rng.integers(0, size, 3)] = rng.integers(0, prime.q, 3)
            pointwise = forward(left, prime, size) * forward(right, prime, size) % prime.q
            if list(inverse(pointwise, prime, size)) != negacyclic_product(left, right, prime.q):
                print(f"FAIL negacyclic product prime {prime.index} size {size}")
                failures += 1

    # Port order is a bijection
    for size in SIZES:
        indices = {port_index(size, beat, lane, half)
                   for beat in range(num_beats(size))
                   for lane in range(NUM_LANES)
                   for half in (0, 1)}
        if indices != set(range(size)):
            print(f"FAIL port order size {size}")
            failures += 1

    for prime in PRIME_SET:
        print(f"prime {prime.index}  q {prime.q:9d}  g {prime.g:2d}  psi {prime.psi:9d}")
    print("ntt_model: " + ("FAIL" if failures else "PASS"))
    return failures


if __name__ == "__main__":
    sys.exit(1 if self_check() else 0)
