#!/usr/bin/env python3
# =============================================================================
# gen_cases.py
# Writes the testbench transform cases
# =============================================================================

import os
import sys

import numpy as np

import ntt_model as model
import schedule_model
from ntt_model import PRIME_SET

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TARGET = os.path.join(ROOT, "tests", "cases")
BEAT_DIGITS = model.NUM_LANES * model.WORD_BITS // 4

# -----------------------------------------------------------------------------
# Files
# -----------------------------------------------------------------------------


def write_beats(name, comment, beats):
    with open(os.path.join(TARGET, name), "w") as handle:
        handle.write(f"// {comment}\n")
        for beat in beats:
            handle.write(f"{beat:0{BEAT_DIGITS}x}\n")


def direction(inverse_flag):
    return "inv" if inverse_flag else "fwd"


def table_file(prime, size, inverse_flag):
    name = f"twiddle_{size}_{direction(inverse_flag)}_p{prime.index}.hex"
    if not os.path.exists(os.path.join(TARGET, name)):
        beats = model.load_beats(prime, size, inverse_flag)
        write_beats(name, f"table load, {size} points, {direction(inverse_flag)}, "
                          f"prime {prime.index}, {len(beats)} beats", beats)
    return name

# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------


class Case:
    def __init__(self, name, prime, size, inverse_flag, table_set, label, values):
        self.name = name
        self.prime = prime
        self.size = size
        self.inverse = inverse_flag
        self.table_set = table_set
        self.label = label
        self.values = np.asarray(values, dtype=np.int64)
        if inverse_flag:
            self.expected = model.inverse(self.values, prime, size)
        else:
            self.expected = model.forward(self.values, prime, size)

    def write(self):
        tables = table_file(self.prime, self.size, self.inverse)
        what = f"{self.size} points, {direction(self.inverse)}, prime {self.prime.index}"
        write_beats(f"{self.name}_in.hex", f"{self.name} input beats, {what}",
                    model.pack(self.values, self.size))
        write_beats(f"{self.name}_out.hex", f"{self.name} expected output beats, {what}",
                    model.pack(self.expected, self.size))
        return (f"{self.name:<14} {self.size:5d} {self.prime.index:5d} {self.inverse:7d} "
                f"{self.table_set:3d} {self.label:5d} {tables:<24} {self.name + '_in.hex':<20} "
                f"{self.name + '_out.hex'}")

    def check(self):
        beats = model.pack(self.values, self.size)
        output, errors = schedule_model.transform(self.prime, self.size, self.inverse, beats)
        if errors or not np.array_equal(model.unpack(output, self.size), self.expected):
            print(f"FAIL {self.name}: the dataflow model disagrees with the reference")
            return 1
        return 0


def random_values(rng, prime, size):
    values = rng.integers(0, prime.q, size)
    values[0] = prime.q - 1
    values[1] = 0
    return values


def build_cases():
    rng = np.random.default_rng(20240611)
    cases = []
    label = 0

    def add(name, prime, size, inverse_flag, values):
        nonlocal label
        label += 1
        case = Case(name, prime, size, inverse_flag, len(cases) % 2, label, values)
        cases.append(case)
        return case

    # Round trips
    prime = PRIME_SET[0]
    forward_case = add("fwd4096_p0", prime, 4096, 0, random_values(rng, prime, 4096))
    add("inv4096_p0", prime, 4096, 1, forward_case.expected)

    prime = PRIME_SET[5]
    forward_case = add("fwd1024_p5", prime, 1024, 0, random_values(rng, prime, 1024))
    add("inv1024_p5", prime, 1024, 1, forward_case.expected)

    # Other primes
    for index in (1, 2, 3, 4, 5):
        prime = PRIME_SET[index]
        add(f"fwd4096_p{index}", prime, 4096, 0, random_values(rng, prime, 4096))

    # Negacyclic product of X^4095 and X
    prime = PRIME_SET[0]
    left = np.zeros(4096, dtype=np.int64)
    right = np.zeros(4096, dtype=np.int64)
    left[4095] = 1
    right[1] = 1
    left_case = add("prod_left", prime, 4096, 0, left)
    right_case = add("prod_right", prime, 4096, 0, right)
    product = add("prod_inv", prime, 4096, 1, left_case.expected * right_case.expected % prime.q)
    expected = np.zeros(4096, dtype=np.int64)
    expected[0] = prime.q - 1
    assert np.array_equal(product.expected, expected)

    # Inverse 4,096 points on the other primes
    for index in (1, 2, 3, 4, 5):
        forward_case = next(case for case in cases if case.name == f"fwd4096_p{index}")
        add(f"inv4096_p{index}", PRIME_SET[index], 4096, 1, forward_case.expected)

    # Round trips of 1,024 points on the other primes
    for index in (0, 1, 2, 3, 4):
        prime = PRIME_SET[index]
        forward_case = add(f"fwd1024_p{index}", prime, 1024, 0, random_values(rng, prime, 1024))
        add(f"inv1024_p{index}", prime, 1024, 1, forward_case.expected)
    return cases


def main():
    os.makedirs(TARGET, exist_ok=True)
    for name in os.listdir(TARGET):
        if name.endswith(".hex"):
            os.remove(os.path.join(TARGET, name))

    cases = build_cases()
    failures = sum(case.check() for case in cases)
    rows = [case.write() for case in cases]

    header = (f"{'// name':<14} {'size':>5} {'prime':>5} {'inverse':>7} {'set':>3} {'label':>5} "
              f"{'tables':<24} {'input':<20} expected")
    with open(os.path.join(TARGET, "index.txt"), "w") as handle:
        handle.write(header + "\n")
        for row in rows:
            handle.write(row + "\n")

    total = sum(os.path.getsize(os.path.join(TARGET, name)) for name in os.listdir(TARGET))
    print(f"wrote {len(cases)} cases, {total / 1e6:.2f} MB in tests/cases")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
