#!/usr/bin/env python3
# =============================================================================
# eco_cones.py
# Changed register cones between two tile netlists
# =============================================================================
"""Finds the registers whose next state differs between the routed netlist of
a release and the synthesized netlist of its patched RTL, and writes the
netlist change that gives the routed netlist the new next states.

Both netlists are simulated with the same random values on their ports,
register states and lane outputs, with scan_en low. A net of the new netlist
whose values equal those of a routed net is taken from the routed netlist,
and only the gates with no such match are copied. Routed gates that drive
nothing once the changed registers take their new inputs are listed for
removal. The result is checked by the equivalence and RTL comparisons of
sign-off, not here.

Usage: eco_cones.py ROUTED.v NEW.v LIBERTY_DIR LANE.lib OUT.tcl OUT.rpt
"""

import gzip
import hashlib
import os
import re
import sys
import zlib

import numpy as np

WORDS = 320
CHUNKS = 24
SEED = 20261227

# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------


def liberty_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def group_body(text, start):
    """Text of the group whose opening brace ends at start"""
    depth = 1
    position = start
    while depth:
        brace = text.find("{", position)
        close = text.find("}", position)
        if brace != -1 and brace < close:
            depth += 1
            position = brace + 1
        else:
            depth -= 1
            position = close + 1
    return text[start:position - 1]


def read_cells(directory, lane_lib):
    """Cell name -> {"inputs": [...], "outputs": {pin: function or None}}"""
    cells = {}
    files = [os.path.join(directory, name) for name in sorted(os.listdir(directory))
             if "_SS_" in name and ".lib" in name]
    files.append(lane_lib)
    for path in files:
        text = liberty_text(path)
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name in cells:
                continue
            body = group_body(text, match.end())
            cell = {"inputs": [], "outputs": {},
                    "sequential": bool(re.search(r"\b(ff|latch|clock_gating_integrated_cell)\s*[\(:]", body))}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_\[\]]+)\"?\s*\)\s*\{", body):
                pin_body = group_body(body, pin.end())
                # Timing and power groups nest inside the pin
                own = re.sub(r"\{[^{}]*\}", "", pin_body)
                while "{" in own:
                    own = re.sub(r"\{[^{}]*\}", "", own)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", own)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    cell["inputs"].append(pin.group(1))
                elif direction.group(1) == "output":
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", own)
                    cell["outputs"][pin.group(1)] = function.group(1) if function else None
            cells[name] = cell
    return cells


def compile_function(expression):
    """Liberty function -> Python expression over a dict of pin values"""
    if expression.strip() in ("0", "1"):
        return compile(f"v['__{expression.strip()}']", expression, "eval")
    text = expression.replace("!", "~").replace("*", "&").replace("+", "|").replace("'", "")
    text = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", r"v['\1']", text)
    return compile(text, expression, "eval")


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

IDENT = r"(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?)"


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Returns (inputs, outputs, instances {name: (cell, {pin: net})})"""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    inputs, outputs = [], []
    for direction, width, names in re.findall(r"\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text):
        for name in names.split(","):
            name = clean(name)
            if width:
                high, low = map(int, width[1:-1].split(":"))
                bits = [f"{name}[{bit}]" for bit in range(low, high + 1)]
            else:
                bits = [name]
            (inputs if direction == "input" else outputs).extend(bits)
    instances = {}
    pattern = re.compile(r"\n\s*([A-Za-z_][A-Za-z0-9_]*)\s+" + IDENT + r"\s*\((.*?)\);", re.S)
    for cell, name, body in pattern.findall(text):
        if cell in ("module", "input", "output", "wire", "endmodule"):
            continue
        pins = {}
        for pin, bus, net in re.findall(r"\.([A-Za-z0-9_]+)\s*\(\s*(?:\{([^}]*)\}|" + IDENT + r")?\s*\)", body):
            if bus:
                bits = [clean(bit) for bit in re.findall(IDENT, bus)]
                for position, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{position}]"] = bit
            elif net:
                pins[pin] = clean(net)
        instances[clean(name)] = (cell, pins)
    return inputs, outputs, instances


# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------


class Design:
    def __init__(self, label, path, cells):
        self.label = label
        self.inputs, self.outputs, self.instances = read_netlist(path)
        self.cells = cells
        self.driver = {}
        self.loads = {}
        self.registers = {}
        self.unknown = set()
        for name, (cell, pins) in self.instances.items():
            info = cells.get(cell)
            if info is None:
                self.unknown.add(cell)
                continue
            for pin, net in pins.items():
                if pin in info["outputs"]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
            if info["sequential"] and "D" in pins:
                self.registers[name] = cell
        self.values = {}
        self.zero = np.zeros(WORDS, dtype=np.uint64)

    def support(self, net, memo):
        """Names of the ports, registers and lane pins that a net depends on"""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            if current in self.inputs:
                memo[current] = frozenset([current])
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                memo[current] = frozenset()
                stack.pop()
                continue
            name, pin = driver
            cell, pins = self.instances[name]
            info = self.cells[cell]
            if name in self.registers:
                memo[current] = frozenset([("reg", name)])
                stack.pop()
                continue
            if info["sequential"] or info["outputs"].get(pin) is None:
                memo[current] = frozenset([("pin", name, pin)])
                stack.pop()
                continue
            inputs = [pins[p] for p in info["inputs"] if p in pins]
            waiting = [n for n in inputs if n not in memo]
            if waiting:
                stack.extend(waiting)
                continue
            stack.pop()
            result = set()
            for n in inputs:
                result |= memo[n]
            memo[current] = frozenset(result)
        return memo[net]

    def source_value(self, net, variables):
        if net in self.values:
            return self.values[net]
        return None

    def simulate(self, variables, constants):
        """variables: key -> array. Keys: port names, ('reg', name), ('pin', inst, pin)."""
        values = {}
        for port in self.inputs:
            values[port] = constants[port] if port in constants else variables(port)
        order = []
        for name, (cell, pins) in self.instances.items():
            info = self.cells.get(cell)
            if info is None:
                continue
            for pin, function in info["outputs"].items():
                net = pins.get(pin)
                if net is None:
                    continue
                if info["sequential"] or function is None or function in ("IQ", "IQN"):
                    if name in self.registers:
                        state = variables(("reg", name))
                        values[net] = ~state if function == "IQN" or pin == "QN" else state
                    else:
                        values[net] = variables(("pin", name, pin))
        self.compiled = {}
        # Combinational nets in dependency order, iteratively
        pending = [net for net in self.driver if net not in values]
        stack = []
        for start in pending:
            if start in values:
                continue
            stack.append(start)
            while stack:
                net = stack[-1]
                if net in values:
                    stack.pop()
                    continue
                name, pin = self.driver[net]
                cell, pins = self.instances[name]
                info = self.cells[cell]
                missing = [pins[p] for p in info["inputs"] if p in pins and pins[p] not in values]
                missing = [m for m in missing if m in self.driver or m in self.inputs]
                if missing:
                    stack.extend(missing)
                    if len(stack) > 200000:
                        raise RuntimeError(f"{self.label}: combinational loop near {net}")
                    continue
                stack.pop()
                function = info["outputs"][pin]
                code = self.compiled.get((cell, pin))
                if code is None:
                    code = compile_function(function)
                    self.compiled[(cell, pin)] = code
                inputs = {p: values[pins[p]] if pins.get(p) in values else variables(("open", name, p))
                          for p in info["inputs"]}
                inputs["__0"] = self.zero
                inputs["__1"] = ~self.zero
                values[net] = eval(code, {}, {"v": inputs})
        self.values = values
        return values


def main():
    routed_path, new_path, liberty_dir, lane_lib, out_tcl, out_report = sys.argv[1:7]
    cells = read_cells(liberty_dir, lane_lib)
    old = Design("routed", routed_path, cells)
    new = Design("new", new_path, cells)
    for design in (old, new):
        unknown = design.unknown - {"TAPCELL_ASAP7_75t_R", "FILLERxp5_ASAP7_75t_R"}
        unknown = {cell for cell in unknown if not cell.startswith(("FILLER", "DECAP", "TAPCELL"))}
        if unknown:
            raise SystemExit(f"eco_cones: {design.label} netlist has cells without a Liberty view: {sorted(unknown)[:8]}")

    # Each chunk of words gives every source the same values in both
    # netlists. A fifth of the words each at a one-bit probability of 1/2,
    # 1/8, 7/8, 1/32 and 31/32, so that wide AND and OR terms and decoded
    # conditions take both values.
    depths = np.array([(0, 3, -3, 5, -5)[index % 5] for index in range(WORDS)])

    def chunk_variables(chunk):
        table = {}

        def variables(key):
            if key not in table:
                seed = zlib.crc32(repr(key).encode()) ^ (chunk * 0x9E3779B1) ^ SEED
                generator = np.random.default_rng(seed)
                draws = generator.integers(0, 2**64 - 1, size=(5, WORDS), dtype=np.uint64, endpoint=True)
                words = draws[0].copy()
                for depth in range(1, 5):
                    words = np.where(depths <= -depth - 0, words | draws[depth], words)
                    words = np.where(depths >= depth + 0, words & draws[depth], words)
                table[key] = words
            return table[key]

        return variables

    zero = np.zeros(WORDS, dtype=np.uint64)
    constants = {"scan_en": zero}

    def signatures(design):
        digests = {}
        ones = {}
        for chunk in range(CHUNKS):
            values = design.simulate(chunk_variables(chunk), constants)
            for net, value in values.items():
                digest = digests.get(net)
                if digest is None:
                    digest = hashlib.blake2b(digest_size=16)
                    digests[net] = digest
                    ones[net] = 0
                digest.update(value.tobytes())
                ones[net] += int(np.unpackbits(value.view(np.uint8)).sum())
        return {net: digest.digest() for net, digest in digests.items()}, ones

    old_values, old_ones = signatures(old)
    new_values, new_ones = signatures(new)
    patterns = CHUNKS * WORDS * 64

    def signature(values, net):
        return values[net]

    # Routed nets by value, preferring a net whose driver is not a buffer
    by_value = {}
    for net, key in old_values.items():
        if net not in old.driver and net not in old.inputs:
            continue
        if net.startswith("clknet") or net in ("clk_core", "clk_fabric"):
            continue
        if old_ones[net] < 64 or old_ones[net] > patterns - 64:
            continue
        driver = old.driver.get(net)
        rank = 1
        if driver:
            cell = old.instances[driver[0]][0]
            if cell.startswith(("BUF", "HB")):
                rank = 2
        else:
            rank = 0
        if key not in by_value or rank < by_value[key][0]:
            by_value[key] = (rank, net)
    constant_keys = set()

    # Registers whose next state changed, and new ones
    changed = []
    added = []
    for name, cell in sorted(new.registers.items()):
        new_d = new.instances[name][1]["D"]
        if name not in old.registers:
            added.append(name)
            continue
        old_d = old.instances[name][1]["D"]
        if signature(new_values, new_d) != signature(old_values, old_d):
            changed.append(name)
    missing = sorted(set(old.registers) - set(new.registers))
    if missing:
        raise SystemExit(f"eco_cones: registers of the routed netlist missing in the new one: {missing[:8]}")

    # Ports and lane inputs must keep their functions
    different = []
    for port in old.outputs:
        if port.startswith("scan_out"):
            continue
        if port in new_values and signature(new_values, port) != signature(old_values, port):
            different.append(port)
    for name, (cell, pins) in new.instances.items():
        if cell != "ntt_lane":
            continue
        old_pins = old.instances[name][1]
        for pin, net in pins.items():
            if pin in cells[cell]["outputs"] or pin.startswith(("scan_", "clk")):
                continue
            if net in new_values and old_pins.get(pin) in old_values:
                if signature(new_values, net) != signature(old_values, old_pins[pin]):
                    different.append(f"{name}/{pin}")
    if different:
        raise SystemExit(f"eco_cones: outputs changed outside the registers: {different[:8]}")

    # Cones: copy a gate only where no routed net carries its value
    mapped = {}
    copies = []
    new_nets = []

    def new_register_net(net):
        name = f"eco_{len(new_nets)}"
        new_nets.append(name)
        mapped[net] = name
        return name

    for name in added:
        qn = new.instances[name][1]["QN"]
        new_register_net(qn)

    def need(net, root):
        if net in mapped:
            return mapped[net]
        key = new_values[net]
        if net != root and key in by_value:
            mapped[net] = by_value[key][1]
            return mapped[net]
        if net in new.inputs:
            mapped[net] = net
            return net
        driver = new.driver.get(net)
        if driver is None:
            raise SystemExit(f"eco_cones: net {net} of the new netlist has no driver")
        gate, pin = driver
        cell, pins = new.instances[gate]
        if gate in new.registers:
            if gate in old.registers:
                mapped[net] = old.instances[gate][1][pin]
                return mapped[net]
            return mapped[net]
        output = new_register_net(net)
        connections = {}
        copies.append((gate, cell, connections))
        for input_pin in cells[cell]["inputs"]:
            if input_pin in pins:
                connections[input_pin] = need(pins[input_pin], root)
        for output_pin in cells[cell]["outputs"]:
            if output_pin in pins:
                connections[output_pin] = output if pins[output_pin] == net else new_register_net(pins[output_pin])
        return output

    targets = {}
    for name in changed + added:
        d = new.instances[name][1]["D"]
        targets[name] = need(d, d)

    # Routed gates left without loads
    loads = {net: set(load) for net, load in ((n, [f"{i}/{p}" for i, p in l]) for n, l in old.loads.items())}
    for name in changed:
        loads[old.instances[name][1]["D"]].discard(f"{name}/D")
    used = set(mapped.values())
    removed = []
    queue = [old.instances[name][1]["D"] for name in changed]
    while queue:
        net = queue.pop()
        if loads.get(net) or net in used or net in old.outputs:
            continue
        driver = old.driver.get(net)
        if driver is None:
            continue
        gate = driver[0]
        cell, pins = old.instances[gate]
        if gate in old.registers or cell == "ntt_lane" or cells[cell]["sequential"]:
            continue
        if any(loads.get(pins[p]) or pins[p] in used for p in cells[cell]["outputs"] if p in pins):
            continue
        if gate in removed:
            continue
        removed.append(gate)
        for pin in cells[cell]["inputs"]:
            if pin in pins:
                loads.get(pins[pin], set()).discard(f"{gate}/{pin}")
                queue.append(pins[pin])

    # Clock references for the new registers: existing registers of the same
    # module on the same clock net in the new netlist
    references = {}
    for name in added:
        clock = new.instances[name][1]["CLK"]
        module = name.split(".")[0]
        same = [other for other, cell in new.registers.items()
                if other in old.registers and new.instances[other][1].get("CLK") == clock and other.split(".")[0] == module]
        if not same:
            raise SystemExit(f"eco_cones: no register of {module} shares the clock of {name}")
        references[name] = sorted(same)

    # -------------------------------------------------------------------------
    # Outputs
    # -------------------------------------------------------------------------

    def quote(name):
        return "{" + name + "}"

    with open(out_tcl, "w") as handle:
        handle.write("# Generated by scripts/eco_cones.py: the netlist change of the ECO\n")
        handle.write(f"# routed {routed_path}\n# new    {new_path}\n")
        for net in new_nets:
            handle.write(f"eco_net {net}\n")
        for index, (gate, cell, connections) in enumerate(copies):
            pins = " ".join(f"{pin} {quote(net)}" for pin, net in connections.items())
            handle.write(f"eco_gate eco_cell_{index} {cell} {{{pins}}}\n")
        for name in added:
            qn = mapped[new.instances[name][1]["QN"]]
            refs = " ".join(quote(r) for r in references[name])
            handle.write(f"eco_register {quote(name)} {new.registers[name]} {quote(targets[name])} {quote(qn)} {{{refs}}}\n")
        for name in changed:
            handle.write(f"eco_reconnect {quote(name)} D {quote(targets[name])}\n")
        for gate in removed:
            handle.write(f"eco_remove {quote(gate)}\n")

    with open(out_report, "w") as handle:
        handle.write(f"routed netlist   {routed_path}\n")
        handle.write(f"new netlist      {new_path}\n")
        handle.write(f"patterns         {patterns}\n")
        handle.write(f"registers        {len(old.registers)} routed, {len(new.registers)} new\n")
        handle.write(f"changed          {len(changed)}: {' '.join(changed[:20])}\n")
        handle.write(f"added            {len(added)}: {' '.join(added)}\n")
        handle.write(f"gates copied     {len(copies)}\n")
        handle.write(f"nets reused      {sum(1 for n, m in mapped.items() if not m.startswith('eco_'))}\n")
        handle.write(f"gates removed    {len(removed)}\n")
        for gate, cell, connections in copies:
            handle.write(f"  copy   {cell:28s} {gate}\n")
        for gate in removed:
            handle.write(f"  remove {old.instances[gate][0]:28s} {gate}\n")
        for net, routed in sorted(mapped.items()):
            if not routed.startswith("eco_"):
                handle.write(f"  reuse  {routed:28s} for {net}\n")
    print(open(out_report).read().split("  copy")[0], end="")


if __name__ == "__main__":
    main()
