#!/usr/bin/env python3
# =============================================================================
# schedule_model.py
# Position-accurate dataflow and bank timing of the tile
# =============================================================================

import os
import random
import re
import sys

import numpy as np

import ntt_model as model
from ntt_model import NUM_LANES, PRIME_SET, SIZES

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# -----------------------------------------------------------------------------
# Latencies from the shared package
# -----------------------------------------------------------------------------


def package_constants():
    with open(os.path.join(ROOT, "rtl", "ntt_pkg.sv")) as handle:
        text = handle.read()
    constants = {}
    for name, expression in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", text):
        if re.fullmatch(r"[\w\s+\-*/()]+", expression):
            constants[name] = int(eval(expression, {"__builtins__": {}}, dict(constants)))
    return constants


PACKAGE         = package_constants()
LANE_TX_LATENCY = PACKAGE["LANE_TX_LATENCY"]
PASS_GAP        = PACKAGE["PASS_GAP"]

# Each offset is the cycle in which an access is presented to the bank, one
# before the edge that performs it. A read reaches the bank two edges after its
# command, a write four edges after the word is at the transmit pins.
READ_OFFSET  = 1
WRITE_OFFSET = LANE_TX_LATENCY + 3


# -----------------------------------------------------------------------------
# Geometry
# -----------------------------------------------------------------------------


class Geometry:
    def __init__(self, size):
        self.size = size
        self.radix = 16 if size == 4096 else 32
        self.places = 3 if size == 4096 else 2
        self.half = self.radix // 2
        self.positions = size // (2 * NUM_LANES)

    def digits(self, index):
        return tuple((index // self.radix ** place) % self.radix for place in range(self.places))

    def transformed_place(self, number):
        return self.places - number

    def output_index(self, digits):
        return sum(digits[place] * self.radix ** (self.places - 1 - place)
                   for place in range(self.places))

    def group(self, position):
        if self.size == 4096:
            return (position // 16, (position // 8) % 2), position % 8
        return (position // 16,), position % 16


# -----------------------------------------------------------------------------
# Spec maps
# -----------------------------------------------------------------------------
#
# Each map can be replaced by a faulty variant to show that the checks catch it.


def emit_order(size, number, lane, position, variant):
    rotation = -lane if variant == "rotation" else lane
    if size == 4096 and number < 3:
        k = (position + rotation) % 16
        return (0, k), (1, k)
    if size == 4096:
        h, i = position // 8, position % 8
        return (h, i), (h, i + 8)
    r = (position + rotation) % 16 if number == 1 else position
    return (0, r), (0, r + 16)


def exchange_address(size, number, source, slot, k, variant):
    if size == 4096 and number == 1:
        if variant == "address":
            return "A", 128 * (k // 8) + 16 * (slot // 8) + 8 * (slot % 8) + source
        return "A", 128 * (k // 8) + 16 * (slot % 8) + 8 * (slot // 8) + source
    if size == 4096:
        return "B", 16 * (source + 8 * (slot // 8)) + 8 * (k // 8) + (slot % 8)
    bank = "A" if slot < 2 else "B"
    return bank, 16 * (k // 8) + 8 * (slot % 2) + source


def pass2_1024_read(position, variant):
    s, i = position // 16, position % 16
    half = s % 2 if variant == "select" else s // 2
    return 16 * (s % 2) + i, half


# -----------------------------------------------------------------------------
# Dataflow
# -----------------------------------------------------------------------------


class Dataflow:
    def __init__(self, prime, size, inverse_flag, table_beats, variant=None):
        self.prime = prime
        self.geometry = Geometry(size)
        self.inverse = inverse_flag
        self.variant = variant
        self.t1, self.t2 = model.tables_from_beats(table_beats, size)
        self.errors = []

        q = prime.q
        radix = self.geometry.radix
        root = prime.omega_32() if radix == 32 else prime.omega_16()
        if inverse_flag:
            root = pow(root, -1, q)
        self.dft = [[pow(root, i * j, q) for i in range(radix)] for j in range(radix)]
        stride = 4096 // radix
        self.pre_weight = [prime.to_mont(prime.psi_power(stride * i)) for i in range(radix)]
        self.post_weight = [prime.to_mont(prime.psi_power(-stride * j)) for j in range(radix)]
        self.mont_one = prime.to_mont(1)

    def fail(self, message):
        if len(self.errors) < 20:
            self.errors.append(message)

    # Pass

    def factors(self, number, lane, position, i):
        g = self.geometry
        if number == 1:
            if self.inverse:
                return self.mont_one, self.mont_one
            return self.pre_weight[i], self.pre_weight[i + g.half]
        table = self.t2 if number == 3 else self.t1
        return model.split_word(table[lane][position])

    def check_group(self, number, lane, key, inputs):
        g = self.geometry
        place = g.transformed_place(number)
        shared = None
        for index, (_, label) in enumerate(inputs):
            if label is None:
                self.fail(f"pass {number} lane {lane} group {key}: input {index} never written")
                return
            if label[place] != index:
                self.fail(f"pass {number} lane {lane} group {key}: input {index} holds digit "
                          f"{label[place]} of place {place}")
            rest = label[:place] + label[place + 1:]
            if shared is None:
                shared = rest
            elif rest != shared:
                self.fail(f"pass {number} lane {lane} group {key}: input {index} belongs to "
                          f"{rest}, not {shared}")

    def run_pass(self, number, reads):
        g = self.geometry
        q = self.prime.q
        last = number == g.places
        emitted = [[None] * g.positions for _ in range(NUM_LANES)]

        for lane in range(NUM_LANES):
            groups = {}
            for position in range(g.positions):
                key, i = g.group(position)
                low, high = reads[lane][position]
                factor_low, factor_high = self.factors(number, lane, position, i)
                inputs = groups.setdefault(key, [None] * g.radix)
                inputs[i] = (self.prime.mont(low[0], factor_low), low[1])
                inputs[i + g.half] = (self.prime.mont(high[0], factor_high), high[1])

            results = {}
            place = g.transformed_place(number)
            for key, inputs in groups.items():
                self.check_group(number, lane, key, inputs)
                values = [value for value, _ in inputs]
                label = inputs[0][1]
                outputs = []
                for j in range(g.radix):
                    value = sum(w * x for w, x in zip(self.dft[j], values)) % q
                    if last and self.inverse:
                        value = self.prime.mont(value, self.post_weight[j])
                    out_label = label[:place] + (j,) + label[place + 1:] if label else None
                    outputs.append((value, out_label))
                results[key] = outputs

            for position in range(g.positions):
                slot = position // 16
                (h_low, j_low), (h_high, j_high) = emit_order(g.size, number, lane,
                                                              position % 16, self.variant)
                if g.size == 4096:
                    low = results[(slot, h_low)][j_low]
                    high = results[(slot, h_high)][j_high]
                else:
                    low = results[(slot,)][j_low]
                    high = results[(slot,)][j_high]
                emitted[lane][position] = (low, high)
        return emitted

    # Exchange

    def exchange(self, number, emitted, banks):
        g = self.geometry
        written = {}
        for position in range(g.positions):
            slot, p = position // 16, position % 16
            destinations = [(p + source) % NUM_LANES for source in range(NUM_LANES)]
            if sorted(destinations) != list(range(NUM_LANES)):
                self.fail(f"exchange {number} position {position}: destinations {destinations}")
            for destination in range(NUM_LANES):
                source = (destination - p) % NUM_LANES
                if destinations[source] != destination:
                    self.fail(f"exchange {number} position {position}: lane {destination} "
                              f"expects source {source}")
                k = (p + source) % 16
                bank, address = exchange_address(g.size, number, source, slot, k, self.variant)
                entry = (destination, bank, address)
                written[entry] = written.get(entry, 0) + 1
                banks[bank][destination][address] = emitted[source][position]
        targets = ("A",) if g.size == 4096 and number == 1 else ("B",) if g.size == 4096 else ("A", "B")
        depth = g.positions // len(targets)
        for destination in range(NUM_LANES):
            for bank in targets:
                for address in range(depth):
                    count = written.get((destination, bank, address), 0)
                    if count != 1:
                        self.fail(f"exchange {number} lane {destination} bank {bank} "
                                  f"address {address} written {count} times")

    def bank_reads(self, number, banks):
        g = self.geometry
        empty = ((0, None), (0, None))
        reads = [[None] * g.positions for _ in range(NUM_LANES)]
        for lane in range(NUM_LANES):
            for position in range(g.positions):
                if g.size == 4096:
                    bank = banks["A" if number == 2 else "B"][lane]
                    reads[lane][position] = bank.get(position, empty)
                    continue
                address, half = pass2_1024_read(position, self.variant)
                low = banks["A"][lane].get(address, empty)[half]
                high = banks["B"][lane].get(address, empty)[half]
                reads[lane][position] = (low, high)
        return reads

    # Transform

    def run(self, beats):
        g = self.geometry
        reads = [[None] * g.positions for _ in range(NUM_LANES)]
        for position, beat in enumerate(beats):
            for lane, word in enumerate(model.split_beat(beat)):
                halves = []
                for e, value in enumerate(model.split_word(word)):
                    index = model.port_index(g.size, position, lane, e)
                    halves.append((value, g.digits(index)))
                reads[lane][position] = tuple(halves)

        for number in range(1, g.places + 1):
            emitted = self.run_pass(number, reads)
            if number == g.places:
                break
            banks = {"A": [{} for _ in range(NUM_LANES)], "B": [{} for _ in range(NUM_LANES)]}
            self.exchange(number, emitted, banks)
            reads = self.bank_reads(number + 1, banks)

        output = []
        for position in range(g.positions):
            words = []
            for lane in range(NUM_LANES):
                (low, low_label), (high, high_label) = emitted[lane][position]
                for e, label in ((0, low_label), (1, high_label)):
                    expected = model.port_index(g.size, position, lane, e)
                    if label is None or g.output_index(label) != expected:
                        self.fail(f"output beat {position} lane {lane} half {e}: holds "
                                  f"{label}, port expects index {expected}")
                words.append(model.make_word(low, high))
            output.append(model.make_beat(words))
        return output


def transform(prime, size, inverse_flag, beats, variant=None):
    flow = Dataflow(prime, size, inverse_flag, model.load_beats(prime, size, inverse_flag), variant)
    return flow.run(beats), flow.errors

# -----------------------------------------------------------------------------
# Bank timing
# -----------------------------------------------------------------------------


class Transform:
    def __init__(self, number, size, arrival):
        self.number = number
        self.size = size
        self.arrival = arrival
        self.next_pass = 1
        self.passes = 3 if size == 4096 else 2


PASS_BANKS = {
    (4096, 1): ((), ("A",)),
    (4096, 2): (("A",), ("B",)),
    (4096, 3): (("B",), ()),
    (1024, 1): ((), ("A", "B")),
    (1024, 2): (("A", "B"), ()),
}


def sequence(sizes, arrivals, read_offset=READ_OFFSET, write_offset=WRITE_OFFSET):
    transforms = [Transform(n, size, arrival) for n, (size, arrival) in enumerate(zip(sizes, arrivals))]
    waiting = list(transforms)
    in_flight = []
    owner = {"A": None, "B": None}
    drained = {"A": 0, "B": 0}
    passes = []
    cycle = 0

    while waiting or in_flight:
        started = None
        for item in in_flight:
            reads, writes = PASS_BANKS[(item.size, item.next_pass)]
            if any(owner[bank] is not item or drained[bank] > cycle for bank in reads):
                continue
            if any(owner[bank] is not None and bank not in reads for bank in writes):
                continue
            started = item
            break
        if started is None and waiting and waiting[0].arrival <= cycle and len(in_flight) < 2:
            item = waiting[0]
            _, writes = PASS_BANKS[(item.size, 1)]
            if all(owner[bank] is None for bank in writes):
                started = waiting.pop(0)
                in_flight.append(started)
        if started is None:
            cycle += 1
            continue

        item = started
        number = item.next_pass
        reads, writes = PASS_BANKS[(item.size, number)]
        length = 256 if item.size == 4096 else 64
        for bank in reads:
            owner[bank] = None
        for bank in writes:
            owner[bank] = item
            drained[bank] = cycle + length - 1 + PASS_GAP
        passes.append({"transform": item.number, "size": item.size, "pass": number,
                       "start": cycle, "length": length, "reads": reads, "writes": writes})
        item.next_pass += 1
        if number == item.passes:
            in_flight.remove(item)
        cycle += length

    return passes


def bank_accesses(passes, read_offset=READ_OFFSET, write_offset=WRITE_OFFSET):
    accesses = {"A": [], "B": []}
    for entry in passes:
        first, length = entry["start"], entry["length"]
        for bank in entry["reads"]:
            accesses[bank].append((first + read_offset, first + read_offset + length, "read", entry))
        for bank in entry["writes"]:
            accesses[bank].append((first + write_offset, first + write_offset + length, "write", entry))
    return accesses


def check_timing(passes, read_offset=READ_OFFSET, write_offset=WRITE_OFFSET):
    errors = []
    for bank, windows in bank_accesses(passes, read_offset, write_offset).items():
        windows.sort(key=lambda window: window[0])
        for before, after in zip(windows, windows[1:]):
            if after[0] < before[1]:
                errors.append(f"bank {bank}: {before[2]} of T{before[3]['transform']} "
                              f"P{before[3]['pass']} [{before[0]}, {before[1]}) overlaps "
                              f"{after[2]} of T{after[3]['transform']} P{after[3]['pass']} "
                              f"[{after[0]}, {after[1]})")
            if before[2] == "write" and after[2] == "read" and \
                    before[3]["transform"] != after[3]["transform"]:
                errors.append(f"bank {bank}: T{after[3]['transform']} reads data of "
                              f"T{before[3]['transform']}")
            if before[2] == after[2]:
                errors.append(f"bank {bank}: {before[2]} of T{before[3]['transform']} followed "
                              f"by {after[2]} of T{after[3]['transform']}")
    return errors


def steady_order(passes):
    labels = [f"P{entry['pass']}({entry['transform']})" for entry in passes]
    starts = [entry["start"] for entry in passes if entry["pass"] == 3]
    periods = {b - a for a, b in zip(starts[1:-1], starts[2:-1])}
    return labels, periods

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------


def report(name, errors):
    status = "PASS" if not errors else "FAIL"
    print(f"{status}  {name}")
    for line in errors[:5]:
        print(f"      {line}")
    return 0 if not errors else 1


def check_dataflow(rng):
    failures = 0
    for size in SIZES:
        for prime in PRIME_SET:
            for inverse_flag in (0, 1):
                values = rng.integers(0, prime.q, size)
                output, errors = transform(prime, size, inverse_flag, model.pack(values, size))
                reference = model.inverse(values, prime, size) if inverse_flag else \
                    model.forward(values, prime, size)
                if not np.array_equal(model.unpack(output, size), reference):
                    errors.append("output differs from the reference transform")
                direction = "inverse" if inverse_flag else "forward"
                failures += report(f"{direction:7s} {size} prime {prime.index}", errors)

            values = rng.integers(0, prime.q, size)
            spectrum, errors = transform(prime, size, 0, model.pack(values, size))
            restored, more = transform(prime, size, 1, spectrum)
            errors += more
            if not np.array_equal(model.unpack(restored, size), values):
                errors.append("inverse of forward differs from the input")
            failures += report(f"round   {size} prime {prime.index}", errors)
    return failures


def check_product():
    prime = PRIME_SET[0]
    size = 4096
    left = np.zeros(size, dtype=np.int64)
    right = np.zeros(size, dtype=np.int64)
    left[4095] = 1
    right[1] = 1
    left_spectrum, errors = transform(prime, size, 0, model.pack(left, size))
    right_spectrum, more = transform(prime, size, 0, model.pack(right, size))
    errors += more
    pointwise = model.unpack(left_spectrum, size) * model.unpack(right_spectrum, size) % prime.q
    product, more = transform(prime, size, 1, model.pack(pointwise, size))
    errors += more
    expected = np.zeros(size, dtype=np.int64)
    expected[0] = prime.q - 1
    if not np.array_equal(model.unpack(product, size), expected):
        errors.append("X^4095 times X is not q - 1 at coefficient 0")
    return report("product X^4095 * X prime 0", errors)


def check_faults(rng):
    failures = 0
    cases = (("rotation", 4096), ("address", 4096), ("rotation", 1024), ("select", 1024))
    for variant, size in cases:
        prime = PRIME_SET[1]
        values = rng.integers(0, prime.q, size)
        output, errors = transform(prime, size, 0, model.pack(values, size), variant)
        mismatch = not np.array_equal(model.unpack(output, size), model.forward(values, prime, size))
        caught = bool(errors) and mismatch
        failures += report(f"fault   {variant} {size} is caught", [] if caught else ["not caught"])
    return failures


def check_schedule():
    failures = 0

    passes = sequence([4096] * 8, [0] * 8)
    labels, periods = steady_order(passes)
    errors = check_timing(passes)
    expected = ["P2(2)", "P1(3)", "P3(2)", "P2(3)"]
    index = labels.index("P2(2)")
    if labels[index:index + 4] != expected:
        errors.append(f"order {labels[index:index + 4]}")
    if periods != {768}:
        errors.append(f"completion periods {sorted(periods)}")
    print(f"      order {' '.join(labels[:10])} ...")
    failures += report("timing  4096 stream, period 768", errors)

    steady = passes[labels.index("P1(2)"):labels.index("P3(5)") + 1]
    bound = 0
    while not check_timing(steady, READ_OFFSET, bound + 4):
        bound += 1
    print(f"      steady state holds up to LANE_TX_LATENCY {bound}")
    failures += report(f"timing  4096 steady state, LANE_TX_LATENCY {LANE_TX_LATENCY} within bound",
                       [] if LANE_TX_LATENCY <= bound else [f"bound {bound}"])

    passes = sequence([1024] * 8, [0] * 8)
    failures += report("timing  1024 stream", check_timing(passes))

    passes = sequence([4096], [0])
    failures += report("timing  single 4096", check_timing(passes))
    late = check_timing(passes, READ_OFFSET, PASS_GAP + 5)
    failures += report("timing  single 4096, write offset past the gap is caught",
                       [] if late else ["not caught"])

    chooser = random.Random(7)
    sizes = [chooser.choice(SIZES) for _ in range(400)]
    arrivals = sorted(chooser.randrange(0, 400 * 500) for _ in range(400))
    passes = sequence(sizes, arrivals)
    failures += report("timing  random mix of 400 transforms", check_timing(passes))
    return failures


def main():
    rng = np.random.default_rng(2024)
    failures = 0
    failures += check_schedule()
    failures += check_dataflow(rng)
    failures += check_product()
    failures += check_faults(rng)
    print("schedule_model: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
