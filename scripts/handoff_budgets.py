#!/usr/bin/env python3
# =============================================================================
# handoff_budgets.py
# Port budgets of a level from its hand-off constraints
# =============================================================================

import argparse
import os
import re
import sys

DELAY = re.compile(r"^(set_input_delay|set_output_delay)\s+(\S+)\s+(.*)$")
CLOCK = re.compile(r"^create_clock\s+(.*)$")
OBJECTS = re.compile(r"\[(get_ports|get_pins|get_clocks)\s+\{([^}]*)\}\]")
FLAGS = {"-min", "-max", "-rise", "-fall", "-add_delay", "-clock_fall",
         "-network_latency_included", "-source_latency_included"}


def parse_delay(line):
    """Command, value, options and ports of one port delay line."""
    command, value, rest = DELAY.match(line).groups()
    found = {"command": command, "value": float(value), "flags": set(),
             "clock": None, "reference": None, "ports": None}
    position = 0
    while position < len(rest):
        if rest[position].isspace():
            position += 1
            continue
        objects = OBJECTS.match(rest, position)
        if objects:
            kind, names = objects.groups()
            if kind == "get_ports" and found["ports"] is None:
                found["ports"] = names.split()
            else:
                raise ValueError(f"unexpected [{kind}] in: {line}")
            position = objects.end()
            continue
        word = rest[position:].split(None, 1)[0]
        position += len(word)
        if word in FLAGS:
            found["flags"].add(word)
        elif word in ("-clock", "-reference_pin"):
            while position < len(rest) and rest[position].isspace():
                position += 1
            objects = OBJECTS.match(rest, position)
            if not objects:
                raise ValueError(f"{word} without an object in: {line}")
            found["clock" if word == "-clock" else "reference"] = objects.group(2)
            position = objects.end()
        else:
            raise ValueError(f"unknown option {word} in: {line}")
    if found["ports"] is None or found["clock"] is None:
        raise ValueError(f"port delay without ports or clock: {line}")
    return found


def parse_clock(line):
    words = CLOCK.match(line).group(1).split()
    if "-name" not in words or "-period" not in words:
        raise ValueError(f"clock without name or period: {line}")
    return words[words.index("-name") + 1], float(words[words.index("-period") + 1])


def read_mode(path):
    """Clock lines, periods, port delay lines and rows of one mode's SDC."""
    clocks, periods, delays, rows = [], {}, [], {}
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if line.startswith("create_clock"):
            name, period = parse_clock(line)
            periods[name] = period
            clocks.append(line)
        elif line.startswith("set_propagated_clock"):
            clocks.append(line)
        elif line.startswith(("set_input_delay", "set_output_delay")):
            try:
                delay = parse_delay(line)
            except ValueError as error:
                raise ValueError(f"{path}:{number}: {error}")
            delays.append(line)
            direction = "input" if delay["command"] == "set_input_delay" else "output"
            edge = "fall" if "-clock_fall" in delay["flags"] else "rise"
            sides = [side for side in ("-min", "-max") if side in delay["flags"]] or ["-min", "-max"]
            transitions = [side for side in ("-rise", "-fall") if side in delay["flags"]] or ["-rise", "-fall"]
            for port in delay["ports"]:
                key = (port, direction, delay["clock"], edge, delay["reference"] or "-")
                row = rows.setdefault(key, {})
                for side in sides:
                    for transition in transitions:
                        if row.get((side, transition), delay["value"]) != delay["value"]:
                            raise ValueError(f"{path}:{number}: {port} has two {side} delays")
                        row[(side, transition)] = delay["value"]
    return clocks, periods, delays, rows


def budget(row, side):
    values = {row[key] for key in row if key[0] == side}
    if len(values) > 1:
        raise ValueError("rise and fall delays differ")
    return values.pop() if values else None


def main():
    parser = argparse.ArgumentParser(description="Port budgets of a level from its hand-off constraints")
    parser.add_argument("--design", required=True)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--modes", required=True, help="modes, separated by spaces")
    arguments = parser.parse_args()

    table = []
    for mode in arguments.modes.split():
        source = os.path.join(arguments.dir, f"{arguments.design}_{mode}.sdc")
        try:
            clocks, periods, delays, rows = read_mode(source)
            for (port, direction, clock, edge, reference), row in rows.items():
                if clock not in periods:
                    raise ValueError(f"{port} counts from {clock}, which the mode does not create")
                low, high = budget(row, "-min"), budget(row, "-max")
                share = "-" if high is None else f"{100 * high / periods[clock]:.1f}"
                table.append((mode, port, direction, clock, edge, low, high, share, reference))
        except (OSError, ValueError) as error:
            print(f"FAIL  budgets {arguments.design}: {error}")
            return 1
        if not delays:
            print(f"FAIL  budgets {arguments.design}: {source} has no port delays")
            return 1

        output = os.path.join(arguments.dir, f"{arguments.design}_budgets_{mode}.sdc")
        with open(output, "w") as handle:
            handle.write(f"# {arguments.design} port budgets, {mode} mode, written by "
                         f"scripts/handoff_budgets.py from {os.path.basename(source)}\n")
            handle.write(f"current_design {arguments.design}\n")
            handle.write("\n".join(clocks + delays) + "\n")

    width = max(len(row[1]) for row in table)
    output = os.path.join(arguments.dir, f"{arguments.design}_budgets.txt")
    with open(output, "w") as handle:
        handle.write(f"# {arguments.design} port budgets, written by scripts/handoff_budgets.py "
                     f"from the hand-off constraints of the modes {', '.join(arguments.modes.split())}\n")
        handle.write("# delays in ps from the clock edge at the reference pin; share is the "
                     "largest delay over the clock period, in percent\n")
        handle.write(f"# {'mode':<5}  {'port':<{width}}  {'direction':<9}  {'clock':<10}  {'edge':<4}  "
                     f"{'min_ps':>9}  {'max_ps':>9}  {'share':>5}  reference\n")
        for mode, port, direction, clock, edge, low, high, share, reference in table:
            low = "-" if low is None else f"{low:.3f}"
            high = "-" if high is None else f"{high:.3f}"
            handle.write(f"{mode:<7}  {port:<{width}}  {direction:<9}  {clock:<10}  {edge:<4}  "
                         f"{low:>9}  {high:>9}  {share:>5}  {reference}\n")
    print(f"{arguments.design}: {len(table)} port budgets over {len(arguments.modes.split())} modes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
