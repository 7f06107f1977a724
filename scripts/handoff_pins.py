#!/usr/bin/env python3
# =============================================================================
# handoff_pins.py
# Pin order of a routed level from its DEF
# =============================================================================

import argparse
import os
import re
import sys

EDGES = ("N", "E", "S", "W")
PIN = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)")
RECT = re.compile(r"\+\s+LAYER\s+(\S+)(?:\s+MASK\s+\d+)?(?:\s+SPACING\s+\d+|\s+DESIGNRULEWIDTH\s+\d+)?"
                  r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACE = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
DIRECTION = re.compile(r"\+\s+DIRECTION\s+(\S+)")
USE = re.compile(r"\+\s+USE\s+(\S+)")


def orient(x, y, orientation):
    """A point of a pin shape turned by the pin's orientation."""
    turns = {
        "N": (x, y), "S": (-x, -y), "E": (y, -x), "W": (-y, x),
        "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x),
    }
    if orientation not in turns:
        raise ValueError(f"unknown orientation {orientation}")
    return turns[orientation]


def read_def(path):
    """Design name, units, die box and the pins, each a dict with its shapes."""
    design = None
    units = None
    die = None
    pins = []
    text = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                words = line.split()
                if words[:1] == ["DESIGN"] and len(words) > 1:
                    design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["DIEAREA"]:
                    numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                    if len(numbers) != 4:
                        raise ValueError(f"die area other than a rectangle: {line.strip()}")
                    die = numbers
                elif words[:1] == ["PINS"]:
                    inside = True
                continue
            if line.startswith("END PINS"):
                break
            if PIN.match(line):
                if text is not None:
                    pins.append(text)
                text = line
            elif text is not None:
                text += line
    if text is not None:
        pins.append(text)
    if design is None or units is None or die is None or not inside:
        raise ValueError("DEF without design name, units, die area or pins")
    return design, units, die, [parse_pin(entry) for entry in pins]


def parse_pin(text):
    name = PIN.match(text).group(1)
    direction = DIRECTION.search(text)
    use = USE.search(text)
    pin = {
        "name": name,
        "direction": direction.group(1).lower() if direction else "inout",
        "use": use.group(1).upper() if use else "SIGNAL",
        "shapes": [],
    }
    for port in re.split(r"\+\s+PORT\b", text)[1:] or [text]:
        rects = RECT.findall(port)
        place = PLACE.search(port)
        if not place:
            raise ValueError(f"pin {name} is not placed")
        x0, y0, orientation = int(place.group(2)), int(place.group(3)), place.group(4)
        if not rects:
            raise ValueError(f"pin {name} has no shape")
        for layer, *corners in rects:
            xl, yl, xh, yh = (int(value) for value in corners)
            ax, ay = orient(xl, yl, orientation)
            bx, by = orient(xh, yh, orientation)
            pin["shapes"].append((layer, x0 + min(ax, bx), y0 + min(ay, by),
                                  x0 + max(ax, bx), y0 + max(ay, by)))
    return pin


def edge(shape, die):
    """The die edge that the shape touches, else the nearest one."""
    _, xl, yl, xh, yh = shape
    gaps = {"W": xl - die[0], "S": yl - die[1], "E": die[2] - xh, "N": die[3] - yh}
    return min(EDGES, key=lambda side: (gaps[side], EDGES.index(side)))


def main():
    parser = argparse.ArgumentParser(description="Pin order of a routed level from its DEF")
    parser.add_argument("def_file")
    parser.add_argument("output")
    arguments = parser.parse_args()

    try:
        design, units, die, pins = read_def(arguments.def_file)
    except (OSError, ValueError) as error:
        print(f"FAIL  pin order: {arguments.def_file}: {error}")
        return 1

    rows = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for shape in pin["shapes"]:
            side = edge(shape, die)
            x = (shape[1] + shape[3]) / 2 / units
            y = (shape[2] + shape[4]) / 2 / units
            rows.append([side, 0, pin["name"], pin["direction"], shape[0], x, y])
    if not rows:
        print(f"FAIL  pin order: {arguments.def_file} has no signal pins")
        return 1

    # Each edge counts from its lower or left end.
    for side in EDGES:
        along = sorted((row for row in rows if row[0] == side),
                       key=lambda row: (row[5] if side in "NS" else row[6], row[2]))
        for order, row in enumerate(along, 1):
            row[1] = order

    rows.sort(key=lambda row: (EDGES.index(row[0]), row[1]))
    width = max(len(row[2]) for row in rows)
    with open(arguments.output, "w") as handle:
        handle.write(f"# {design} pin order, written by scripts/handoff_pins.py from "
                     f"{os.path.basename(arguments.def_file)}\n")
        handle.write("# die " + " ".join(f"{value / units:.3f}" for value in die) + " um\n")
        handle.write(f"# {'edge':<4} {'order':>5}  {'pin':<{width}}  {'direction':<9}  "
                     f"{'layer':<5}  {'x_um':>9}  {'y_um':>9}\n")
        for side, order, name, direction, layer, x, y in rows:
            handle.write(f"{side:<6} {order:>5}  {name:<{width}}  {direction:<9}  "
                         f"{layer:<5}  {x:9.3f}  {y:9.3f}\n")
    counts = ", ".join(f"{side} {sum(row[0] == side for row in rows)}" for side in EDGES)
    print(f"{design}: {len(rows)} pins ({counts})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
