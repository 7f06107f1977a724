#!/usr/bin/env python3
# =============================================================================
# scan_shift.py
# Scan chains traced in a netlist, shift bench written
# =============================================================================

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)

SHIFT_MARGIN = 64

# Tile chain 12 L + j is chain j of lane L, whose instance is u_lane<L>.
LANE_CHAINS = 12

# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = []


def bit_names(name, width, select=None):
    if select is None:
        if name not in width:
            return [name]
        msb, lsb = width[name]
    else:
        msb, lsb = select
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def parse_expression(tokens, position, width):
    """Bits of a connection, most significant first."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = parse_expression(tokens, position, width)
            bits += part
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if "'" in token:
        size = int(token.split("'")[0])
        return ["constant"] * size, position + 1
    name = token
    position += 1
    if tokens[position] == "[":
        msb = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            lsb = int(tokens[position + 3])
            return bit_names(name, width, (msb, lsb)), position + 5
        return [f"{name}[{msb}]"], position + 3
    return bit_names(name, width), position


def read_netlist(path):
    with open(path) as handle:
        tokens = [token for token in TOKEN.findall(handle.read()) if not token.startswith(("//", "/*"))]
    modules = {}
    module = None
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            module = Module(tokens[position + 1])
            modules[module.name] = module
            position += 2
            while tokens[position] != ";":
                if re.match(r"[A-Za-z_\\]", tokens[position]):
                    module.ports.append(tokens[position])
                position += 1
            position += 1
        elif token == "endmodule":
            module = None
            position += 1
        elif token in ("input", "output", "inout", "wire"):
            end = tokens.index(";", position)
            words = tokens[position + 1:end]
            declared = None
            if words and words[0] == "[":
                declared = (int(words[1]), int(words[3]))
                words = words[5:]
            for name in words:
                if name != ",":
                    if declared:
                        module.width[name] = declared
                    if token != "wire":
                        module.direction[name] = token
            position = end + 1
        elif token == "assign":
            end = tokens.index(";", position)
            equal = tokens.index("=", position)
            target, _ = parse_expression(tokens, position + 1, module.width)
            source, _ = parse_expression(tokens, equal + 1, module.width)
            for target_bit, source_bit in zip(target, source):
                module.instances.append(("assign", f"assign {target_bit}", {"A": [source_bit], "Y": [target_bit]}))
            position = end + 1
        elif module is not None:
            cell = token
            position += 1
            if tokens[position] == "#":
                depth = 0
                while True:
                    position += 1
                    depth += {"(": 1, ")": -1}.get(tokens[position], 0)
                    if depth == 0:
                        break
                position += 1
            name = tokens[position]
            position += 2
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ".":
                    pin = tokens[position + 1]
                    position += 3
                    if tokens[position] == ")":
                        pins[pin] = []
                    else:
                        pins[pin], position = parse_expression(tokens, position, module.width)
                    position += 1
                else:
                    position += 1
            module.instances.append((cell, name, pins))
            position = tokens.index(";", position) + 1
        else:
            position += 1
    return modules


# -----------------------------------------------------------------------------
# Chain tracing
# -----------------------------------------------------------------------------


class Chain:
    def __init__(self, index):
        self.index = index
        self.length = 0
        self.inversions = 0
        self.flops = []
        self.blocks = []
        self.fault = None


class Tracer:
    """Follows each chain from its scan_in bit to its scan_out bit through
    buffers, inverters and the chains of hardened lane instances."""

    def __init__(self, module, blocks):
        self.module = module
        self.blocks = blocks
        self.loads = {}
        self.outputs = {}
        self.flop_names = []
        self.cells = {}
        for cell, name, pins in module.instances:
            self.cells[name] = cell
            for pin, bits in pins.items():
                for position, bit in enumerate(bits):
                    self.loads.setdefault(bit, []).append((cell, name, pin, position))
            self.outputs[name] = pins
            if cell.startswith("SDF"):
                self.flop_names.append(name)

    def fanout(self, net):
        """Scan loads and scan outputs that a net reaches, each with the
        inversions on the way."""
        found = []
        ports = []
        pending = [(net, 0)]
        visited = set()
        while pending:
            net, parity = pending.pop()
            if net in visited:
                continue
            visited.add(net)
            if re.fullmatch(r"scan_out\[\d+\]", net):
                ports.append((net, parity))
            for cell, name, pin, position in self.loads.get(net, []):
                if cell.startswith("SDF") and pin == "SI":
                    found.append(("flop", name, 0, parity))
                elif cell in self.blocks and pin == "scan_in":
                    width = len(self.outputs[name]["scan_in"])
                    found.append(("block", name, width - 1 - position, parity))
                elif pin == "A" and re.match(r"(BUF|HB|INV|assign)", cell):
                    inverting = 1 if cell.startswith("INV") else 0
                    pending.append((self.outputs[name]["Y"][0], parity ^ inverting))
        return found, ports

    def trace(self, index):
        chain = Chain(index)
        end = f"scan_out[{index}]"
        net = f"scan_in[{index}]"
        seen = set()
        while True:
            found, ports = self.fanout(net)
            if len(found) > 1:
                chain.fault = f"forks after {chain.length} flops"
                return chain
            if not found:
                reached = [parity for port, parity in ports if port == end]
                if not reached and ports:
                    chain.fault = f"reaches {ports[0][0]} after {chain.length} flops"
                    return chain
                if not reached:
                    chain.fault = f"stops after {chain.length} flops"
                    return chain
                chain.inversions += reached[0]
                return chain
            kind, name, block_chain, parity = found[0]
            if (name, block_chain) in seen:
                chain.fault = f"meets {name} a second time"
                return chain
            seen.add((name, block_chain))
            chain.inversions += parity
            if kind == "flop":
                chain.length += 1
                chain.inversions += 1
                chain.flops.append(name)
                net = self.outputs[name]["QN"][0]
            else:
                inner = self.blocks[self.cells[name]][block_chain]
                if inner.fault:
                    chain.fault = f"enters {name} chain {block_chain}, which {inner.fault}"
                    return chain
                chain.blocks.append((name, block_chain))
                chain.length += inner.length
                chain.inversions += inner.inversions
                width = len(self.outputs[name]["scan_out"])
                net = self.outputs[name]["scan_out"][width - 1 - block_chain]


# -----------------------------------------------------------------------------
# Flow report
# -----------------------------------------------------------------------------


def stitch_report(path):
    """Chain lengths of the last stitch report in a flow log."""
    with open(path) as handle:
        text = handle.read()
    start = text.rfind("Scan chains:")
    if start < 0:
        return {}
    lengths = {}
    for line in text[start:].splitlines()[1:]:
        match = re.match(r"\s*(\S+)\s+chain\s+(\d+)\s+(\d+) flops", line)
        if not match:
            break
        lengths[int(match.group(2))] = int(match.group(3))
    return lengths


# -----------------------------------------------------------------------------
# Bench files
# -----------------------------------------------------------------------------


def write_harness(path, module, chains):
    connections = []
    for port in module.ports:
        if module.direction.get(port) == "output":
            target = "scan_out" if port == "scan_out" else ""
        elif port.startswith("clk_"):
            target = "clock"
        elif port == "scan_en":
            target = "1'b1"
        elif port == "scan_in":
            target = "scan_in"
        else:
            target = "'0"
        connections.append(f"    .{port:<16}({target})")
    with open(path, "w") as handle:
        handle.write("`timescale 1ns / 1ps\n\n")
        handle.write("module scan_shift_harness (\n")
        handle.write("  input  logic clock,\n")
        handle.write(f"  input  logic [{chains - 1}:0] scan_in,\n")
        handle.write(f"  output logic [{chains - 1}:0] scan_out\n);\n\n")
        handle.write(f"  {module.name} u_top (\n")
        handle.write(",\n".join(connections))
        handle.write("\n  );\n\nendmodule\n")


def write_chains(path, lengths, inversions):
    count = len(lengths)
    with open(path, "w") as handle:
        handle.write(f"localparam int CHAINS = {count};\n")
        handle.write(f"localparam int SHIFTS = {max(lengths) + SHIFT_MARGIN};\n")
        handle.write("localparam int LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};\n")
        handle.write("localparam bit INVERT [CHAINS] = '{" + ", ".join(str(value % 2) for value in inversions) + "};\n")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Traces the scan chains of a netlist and writes the shift bench.")
    parser.add_argument("--netlist", required=True, help="netlist of the level")
    parser.add_argument("--report", required=True, help="flow log with the level's stitch report")
    parser.add_argument("--lane-netlist", help="lane netlist, for the tile")
    parser.add_argument("--lane-report", help="flow log with the lane's stitch report, for the tile")
    parser.add_argument("--cells", required=True, help="cell models")
    parser.add_argument("--out", required=True, help="folder of the bench files")
    arguments = parser.parse_args()

    # A file list of an earlier run must not outlive a failed one.
    file_list = os.path.join(arguments.out, "files.f")
    if os.path.exists(file_list):
        os.remove(file_list)

    inputs = [arguments.netlist, arguments.report, arguments.cells]
    if arguments.lane_netlist or arguments.lane_report:
        inputs += [arguments.lane_netlist, arguments.lane_report]
    missing = [str(path) for path in inputs if not path or not os.path.isfile(path)]
    if missing:
        print(f"FAIL  scan trace: missing {', '.join(missing)}")
        return 1

    faults = []
    expected = stitch_report(arguments.report)
    if not expected:
        faults.append(f"no stitch report in {arguments.report}")

    # Lane chains
    blocks = {}
    lane_expected = {}
    if arguments.lane_netlist:
        lane = next(iter(read_netlist(arguments.lane_netlist).values()))
        lane_expected = stitch_report(arguments.lane_report)
        if not lane_expected:
            faults.append(f"no stitch report in {arguments.lane_report}")
        lane_tracer = Tracer(lane, {})
        lane_chains = []
        for index in range(len(bit_names("scan_in", lane.width))):
            chain = lane_tracer.trace(index)
            if not chain.fault and chain.length != lane_expected.get(index):
                chain.fault = f"holds {chain.length} flops, {lane_expected.get(index)} in the stitch report"
            lane_chains.append(chain)
        blocks[lane.name] = lane_chains

    # Top chains
    modules = read_netlist(arguments.netlist)
    top = next(module for module in modules.values() if "scan_in" in module.direction)
    chain_count = len(bit_names("scan_in", top.width))
    tracer = Tracer(top, blocks)
    lengths = []
    inversions = []
    on_chains = set()
    for index in range(chain_count):
        chain = tracer.trace(index)
        on_chains.update(chain.flops)
        lane_index, lane_chain = divmod(index, LANE_CHAINS)
        if index in expected:
            length = expected[index]
            through = []
        elif blocks and lane_chain in lane_expected:
            length = lane_expected[lane_chain]
            through = [(f"u_lane{lane_index}", lane_chain)]
        else:
            length = 0
            through = []
            faults.append(f"chain {index} has no length in the stitch reports")
        lengths.append(length)
        inversions.append(length if chain.fault else chain.inversions)
        if chain.fault:
            faults.append(f"chain {index} {chain.fault}")
        elif chain.length != length:
            faults.append(f"chain {index} holds {chain.length} flops, {length} in the stitch report")
        elif chain.blocks != through:
            faults.append(f"chain {index} passes through {chain.blocks}, {through} expected")

    left_out = [name for name in tracer.flop_names if name not in on_chains]
    if left_out:
        faults.append(f"{len(left_out)} flops of {top.name} on no chain, such as {left_out[0]}")

    # Bench files
    os.makedirs(arguments.out, exist_ok=True)
    harness = os.path.join(arguments.out, "scan_shift_harness.sv")
    write_harness(harness, top, chain_count)
    write_chains(os.path.join(arguments.out, "scan_chains.svh"), lengths, inversions)
    sources = [arguments.cells, os.path.join(ROOT, "tb/models/fakeram_256x64.sv")]
    if arguments.lane_netlist:
        sources.append(arguments.lane_netlist)
    sources += [arguments.netlist, harness, os.path.join(ROOT, "tests/scan/scan_shift_tb.sv")]
    with open(file_list, "w") as handle:
        handle.write(f"+incdir+{os.path.abspath(arguments.out)}\n")
        handle.write("\n".join(os.path.abspath(path) for path in sources) + "\n")

    for fault in faults[:20]:
        print(f"FAIL  scan trace: {fault}")
    if faults:
        print(f"FAIL  scan trace: {len(faults)} faults in {top.name}")
        return 1
    print(f"PASS  scan trace: {chain_count} chains of {top.name}, {min(lengths)} to {max(lengths)} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
