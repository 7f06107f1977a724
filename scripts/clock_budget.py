#!/usr/bin/env python3
# =============================================================================
# clock_budget.py
# Clock tree stages, loads and power tabulated
# =============================================================================

import argparse
import collections
import csv
import json
import os
import re
import statistics
import sys

LEVELS = ("lane", "tile")
SINKS = ("register", "sram", "lane")
CORE = "clk_core"

# Core margin and strip width of the tile (floorplan note, section 1)
CORE_MARGIN = 1.08
STRIP = 12.0
CENTRE = (161.424, 298.872)


class Missing(Exception):
    pass


def read_table(path, columns):
    if not os.path.isfile(path):
        raise Missing(f"missing input {path}")
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise Missing(f"no rows in {path}")
    for number, row in enumerate(rows, 2):
        if None in row or any(row.get(column) in (None, "") for column in columns):
            raise Missing(f"unparsed line {number} of {path}")
    return rows


def number(text, path):
    try:
        return float(text)
    except ValueError:
        raise Missing(f"unparsed value '{text}' in {path}")


def spread(values):
    values = list(values)
    return min(values), statistics.mean(values), max(values)


# -----------------------------------------------------------------------------
# Tree
# -----------------------------------------------------------------------------

class Tree:
    """One level at one corner, from the timer session's tables."""

    def __init__(self, folder):
        path = os.path.join(folder, "tree.tsv")
        rows = read_table(path, ("clock", "kind", "pin", "cell", "driver", "early", "late", "pin_ff"))
        self.pins = {}
        for row in rows:
            row["mid"] = (number(row["early"], path) + number(row["late"], path)) / 2
            row["pin_ff"] = number(row["pin_ff"], path)
            self.pins[row["pin"]] = row
        net_path = os.path.join(folder, "nets.tsv")
        self.nets = {}
        for row in read_table(net_path, ("net", "driver", "loads", "pin_ff", "wire_ff", "total_ff")):
            for column in ("pin_ff", "wire_ff", "total_ff"):
                row[column] = number(row[column], net_path)
            row["loads"] = int(number(row["loads"], net_path))
            self.nets[row["driver"]] = row
        self.loads = collections.defaultdict(list)
        for row in rows:
            if row["driver"] != "-" and not row["kind"].endswith("_out"):
                self.loads[row["driver"]].append(row)
        self.chains = {}
        for row in rows:
            if row["kind"] in SINKS:
                self.chains[row["pin"]] = self.chain(row)
        unknown = [row["pin"] for row in rows if row["kind"] in ("unknown", "logic")]
        if unknown:
            raise Missing(f"clock reaches {len(unknown)} pins of no known kind in {path}, first {unknown[0]}")

    def chain(self, sink):
        """Stages from the port: (instance, cell, input arrival, output arrival, next input arrival)."""
        stages = []
        load = sink
        while True:
            driver = self.pins.get(load["driver"])
            if driver is None:
                raise Missing(f"no driver {load['driver']} for {load['pin']}")
            if driver["kind"] == "port":
                stages.append(("port", "port", driver["mid"], driver["mid"], load["mid"]))
                break
            cell_input = self.pins[driver["driver"]]
            stages.append((driver["pin"].rsplit("/", 1)[0], driver["cell"], cell_input["mid"], driver["mid"],
                           load["mid"]))
            load = cell_input
        return stages[::-1]


def role(instance, cell, last):
    if instance == "port":
        return "port, input wire"
    if cell.startswith("ICG"):
        return "clock gate"
    if instance.startswith("sram_clock_buffer"):
        return "bank buffer"
    if re.search(r"_clk_core_delay\d+$", instance):
        return "lane pin buffer"
    if last:
        return "leaf buffer"
    return "tree buffer"


def sink_group(tree, row, places):
    if row["clock"] != CORE:
        return f"{row['clock']} registers"
    if row["kind"] == "sram":
        return "bank clock pins"
    if row["kind"] == "lane":
        return "lane clock pins"
    if places is None:
        return "registers"
    return f"registers, {places.get(row['pin'].rsplit('/', 1)[0].replace(chr(92), ''), 'unplaced')}"


def shape(tree, chain):
    return tuple(role(stage[0], stage[1], index == len(chain) - 1) for index, stage in enumerate(chain))


def stage_rows(tree, pins):
    """Mean, least and most cell and wire delay at each stage of the most common path shape."""
    shapes = collections.Counter(shape(tree, tree.chains[pin]) for pin in pins)
    common, count = shapes.most_common(1)[0]
    chosen = [pin for pin in pins if shape(tree, tree.chains[pin]) == common]
    rows = []
    for index, label in enumerate(common):
        stages = [tree.chains[pin][index] for pin in chosen]
        cells = collections.Counter(stage[1] for stage in set(stages))
        instances = {stage[0] for stage in stages}
        fanout = [tree.nets[f"{instance}/{'GCLK' if label == 'clock gate' else 'Y'}"]["loads"]
                  for instance in instances if instance != "port"] or [1]
        cell = [stage[3] - stage[2] for stage in stages]
        wire = [stage[4] - stage[3] for stage in stages]
        rows.append({"stage": index, "role": label, "cells": cells, "instances": len(instances),
                     "fanout": statistics.mean(fanout), "cell": spread(cell), "wire": spread(wire)})
    return rows, count, len(pins), shapes


# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

def def_units_and_die(path):
    units, die = None, None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [float(value) for value in re.findall(r"-?\d+", line)]
                die = values
            elif line.startswith("COMPONENTS"):
                break
    if units is None or die is None:
        raise Missing(f"no units or die area in {path}")
    return units, [value / units for value in die]


def placements(path, wanted, units):
    found = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside and line.lstrip().startswith("- "):
                words = line.split()
                name = words[1].replace("\\", "")
                if name in wanted:
                    match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                    if not match:
                        raise Missing(f"unparsed placement of {name} in {path}")
                    found[name] = (int(match.group(1)) / units, int(match.group(2)) / units)
    return found


def region(x, y, die):
    low, high = die[0] + CORE_MARGIN + STRIP, die[2] - CORE_MARGIN - STRIP
    if y >= high:
        return "north strip"
    if y < low:
        return "south strip"
    if x < low:
        return "west strip"
    if x >= high:
        return "east strip"
    if CENTRE[0] <= x <= CENTRE[1] and CENTRE[0] <= y <= CENTRE[1]:
        return "centre cell"
    return "channels"


def wire_lengths(path, nets, units):
    """Routed length by layer of the named nets, in um."""
    lengths = collections.Counter()
    vias = collections.Counter()
    seen = set()
    inside, current, text = False, None, []

    def finish(name, body):
        layer, last = None, None
        for token in re.findall(r"(?:NEW|ROUTED|FIXED|COVER)\s+\S+|\([^)]*\)|RECT|VIRTUAL|\S+", body):
            words = token.split()
            if words[0] in ("NEW", "ROUTED", "FIXED", "COVER"):
                layer, last = words[1], None
            elif token.startswith("(") and layer is not None:
                values = token[1:-1].split()
                if len(values) < 2:
                    raise Missing(f"unparsed point {token} of net {name} in {path}")
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                if last is not None and layer is not None:
                    lengths[layer] += (abs(x - last[0]) + abs(y - last[1])) / units
                last = (x, y)
            elif token in ("RECT", "VIRTUAL"):
                last = None
            elif layer is not None and last is not None and re.match(r"^[A-Za-z]\w*$", token) and token not in (
                    "USE", "CLOCK", "SIGNAL", "SHAPE", "STRIPE", "MASK", "WEIGHT", "SOURCE", "TIMING"):
                vias[token] += 1

    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS"):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                current, text = stripped.split()[1].replace("\\", ""), [stripped]
            elif current is not None:
                text.append(stripped)
            if current is not None and stripped.endswith(";"):
                if current in nets:
                    finish(current, " ".join(text))
                    seen.add(current)
                current, text = None, []
    missing = set(nets) - seen
    if missing:
        raise Missing(f"{len(missing)} clock nets not in {path}, first {sorted(missing)[0]}")
    return lengths, vias


# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

def power(folder, tree):
    path = os.path.join(folder, "power.tsv")
    rows = read_table(path, ("group", "instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"))
    groups = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    clock_cells = {}
    for row in rows:
        figures = [1e3 * number(row[key], path) for key in ("internal_w", "switching_w", "leakage_w", "total_w")]
        cell = row["cell"]
        kind = "gate" if cell.startswith("ICG") else "sram" if cell.startswith("fakeram") else \
            "lane" if cell == "ntt_lane" else "flop"
        if row["group"] == "clock":
            groups["clock"] = [a + b for a, b in zip(groups["clock"], figures)]
            groups[f"clock {'gate' if kind == 'gate' else 'buffers'}"] = [
                a + b for a, b in zip(groups[f"clock {'gate' if kind == 'gate' else 'buffers'}"], figures)]
            clock_cells[row["instance"]] = figures
        else:
            key = f"{row['group']} {kind}"
            groups[key] = [a + b for a, b in zip(groups[key], figures)]

    # Switching of each clock net split by its wire and pin capacitance, and the
    # pin part by the kind of load.
    split = collections.Counter()
    for driver, net in tree.nets.items():
        instance = driver.rsplit("/", 1)[0]
        if instance not in clock_cells:
            continue
        switching = clock_cells[instance][1]
        split["wire"] += switching * net["wire_ff"] / net["total_ff"]
        pins = tree.loads.get(driver, [])
        pin_total = sum(load["pin_ff"] for load in pins) or 1.0
        for load in pins:
            kind = {"register": "flop pins", "sram": "bank pins", "lane": "lane pins"}.get(load["kind"], "tree pins")
            split[kind] += switching * net["pin_ff"] / net["total_ff"] * load["pin_ff"] / pin_total
    return groups, split


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Tabulates the clock trees of both levels.")
    parser.add_argument("--runs", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--lane-def", required=True)
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--lane-signoff", required=True)
    parser.add_argument("--tile-signoff", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    lines = []
    out = lines.append
    figures = {}
    try:
        for level in LEVELS:
            layout = getattr(arguments, f"{level}_def")
            signoff = getattr(arguments, f"{level}_signoff")
            report_path = os.path.join(signoff, "report.json")
            if not os.path.isfile(report_path):
                raise Missing(f"missing input {report_path}")
            with open(report_path) as handle:
                recorded = json.load(handle).get("figures", {})
            units, die = def_units_and_die(layout)
            trees = {corner: Tree(os.path.join(arguments.runs, f"{level}_{corner}")) for corner in arguments.corners}
            first = trees[arguments.corners[0]]
            places = None
            if level == "tile":
                wanted = {pin.rsplit("/", 1)[0].replace("\\", "") for pin, row in first.pins.items() if row["kind"] == "register"}
                located = placements(layout, wanted, units)
                if len(located) != len(wanted):
                    raise Missing(f"{len(wanted) - len(located)} registers without placement in {layout}")
                places = {name: region(x, y, die) for name, (x, y) in located.items()}
            out(f"\n==== {level} ====\n")

            # Sink arrivals
            out("sink arrivals from the clock port, ps (count, best, mean, worst)")
            groups_by_corner = {}
            for corner, tree in trees.items():
                groups = collections.defaultdict(list)
                for pin, chain in tree.chains.items():
                    row = tree.pins[pin]
                    groups[sink_group(tree, row, places)].append(pin)
                    if row["clock"] == CORE and row["kind"] == "register":
                        groups["registers, all"].append(pin)
                groups_by_corner[corner] = groups
                for name in sorted(groups):
                    low, mean, high = spread(tree.pins[pin]["mid"] for pin in groups[name])
                    figures[(level, corner, name)] = mean
                    out(f"  {corner} {name:<28}{len(groups[name]):>6}{low:>9.1f}{mean:>9.1f}{high:>9.1f}")
                key = f"clock_arrival_clk_core_func_{corner}_ns"
                if key in recorded:
                    out(f"  {corner} sign-off clock_arrival clk_core {1000 * recorded[key]:.1f}")

            # Stage delays
            for corner, tree in trees.items():
                groups = groups_by_corner[corner]
                for name in sorted(groups):
                    if name == "registers, all" and places is None:
                        continue
                    if places is not None and name.startswith("registers, ") and name != "registers, all":
                        continue
                    rows, count, total, shapes = stage_rows(tree, groups[name])
                    out(f"\nstages to {name} at {corner}, {count} of {total} sinks on the common path shape"
                        f" ({len(shapes)} shapes), ps: cell least/mean/most, wire least/mean/most")
                    arrival = 0.0
                    for row in rows:
                        arrival += row["cell"][1] + row["wire"][1]
                        cells = " ".join(f"{cell.replace('_ASAP7_75t', '')}x{n}" if n > 1 else
                                         cell.replace("_ASAP7_75t", "") for cell, n in sorted(row["cells"].items()))
                        out(f"  {row['stage']:>2} {row['role']:<18}{row['instances']:>5} fo {row['fanout']:>5.1f} "
                            f"cell {row['cell'][0]:6.1f} {row['cell'][1]:6.1f} {row['cell'][2]:6.1f}  "
                            f"wire {row['wire'][0]:6.1f} {row['wire'][1]:6.1f} {row['wire'][2]:6.1f}  "
                            f"at {arrival:6.1f}  {cells}")
                    if len(shapes) > 1:
                        for other, n in shapes.most_common()[1:6]:
                            out(f"     also {n} sinks over {len(other)} stages: "
                                f"{', '.join(collections.Counter(other).keys())}")

            # Buffers by cell and stage
            tree = trees["TT"] if "TT" in trees else first
            out("\nclock cells by stage and cell at TT (count, input pin fF, mean load fF, mean fanout)")
            depth = {}
            for chain in tree.chains.values():
                for index, stage in enumerate(chain):
                    if stage[0] != "port":
                        depth[stage[0]] = (index, stage[1], tree.pins[tree.pins[f"{stage[0]}/{'GCLK' if stage[1].startswith('ICG') else 'Y'}"]["driver"]]["clock"])
            table = collections.defaultdict(list)
            for instance, (index, cell, clock) in depth.items():
                output = f"{instance}/{'GCLK' if cell.startswith('ICG') else 'Y'}"
                input_pin = tree.pins[output]["driver"]
                table[(clock, index, cell)].append((tree.pins[input_pin]["pin_ff"], tree.nets[output]["total_ff"],
                                                    tree.nets[output]["loads"]))
            for (clock, index, cell), items in sorted(table.items()):
                out(f"  {clock:<10} stage {index:>2} {cell:<22}{len(items):>5}{items[0][0]:>8.2f}"
                    f"{statistics.mean(i[1] for i in items):>9.2f}{statistics.mean(i[2] for i in items):>7.1f}")
            cells = collections.Counter(cell for (_, cell, _) in depth.values())
            out("  all: " + ", ".join(f"{cell} {n}" for cell, n in sorted(cells.items())))

            # Capacitance and wire
            for clock in sorted({net["clock"] for net in tree.nets.values()}):
                nets = [net for net in tree.nets.values() if net["clock"] == clock]
                out(f"\nclock nets of {clock} at TT: {len(nets)} nets, wire {sum(n['wire_ff'] for n in nets):.1f} fF, "
                    f"pins {sum(n['pin_ff'] for n in nets):.1f} fF, total {sum(n['total_ff'] for n in nets):.1f} fF")
                leaf = [n for n in nets if any(l["kind"] in SINKS for l in tree.loads.get(n["driver"], []))]
                out(f"  nets to sinks: {len(leaf)}, wire {sum(n['wire_ff'] for n in leaf):.1f} fF, "
                    f"pins {sum(n['pin_ff'] for n in leaf):.1f} fF")
                lengths, vias = wire_lengths(layout, {n["net"] for n in nets}, units)
                out(f"  routed length {sum(lengths.values()):.1f} um: " +
                    ", ".join(f"{layer} {length:.1f}" for layer, length in sorted(lengths.items())) +
                    f"; vias {sum(vias.values())}")
                figures[(level, clock, "length")] = lengths

            # Power
            if "TT" in trees:
                groups, split = power(os.path.join(arguments.runs, f"{level}_TT"), trees["TT"])
                out("\npower at TT, mW (internal, switching, leakage, total)")
                for name in sorted(groups):
                    out(f"  {name:<22}" + "".join(f"{value:>9.3f}" for value in groups[name]))
                out("  clock switching split: " + ", ".join(f"{k} {v:.3f}" for k, v in sorted(split.items())))
                reproduced = groups["clock"][3]
                out(f"  sign-off clock_power_mw {recorded.get('clock_power_mw', float('nan')):.4f}, "
                    f"here {reproduced:.4f}")
                for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                            "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "clock_power_mw"):
                    if key not in recorded:
                        raise Missing(f"no {key} in {report_path}")
                    out(f"  sign-off {key:<24}{recorded[key]:9.3f}")
                if abs(reproduced - recorded["clock_power_mw"]) > 0.01 * recorded["clock_power_mw"]:
                    raise Missing(f"{level} clock power {reproduced:.4f} mW is not sign-off's "
                                  f"{recorded['clock_power_mw']:.4f} mW within 1%")
    except Missing as error:
        print("\n".join(lines))
        print(f"FAIL  ntt_clock_budget: {error}")
        return 1

    text = "\n".join(lines) + "\n"
    with open(arguments.report, "w") as handle:
        handle.write(text)
    print(text)
    print(f"PASS  ntt_clock_budget: both levels at {' '.join(arguments.corners)}, report {arguments.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
