#!/usr/bin/env python3
# =============================================================================
# handoff_pin_compare.py
# Pin order of a level against an earlier release's
# =============================================================================

import argparse
import re
import sys

ROW = re.compile(r"^([NESW])\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)$")
DIE = re.compile(r"^# die\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+um$")
TOLERANCE = 0.0005


def read_list(path):
    """Die box and rows of a pin list written by handoff_pins.py."""
    die = None
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            match = DIE.match(line)
            if match:
                die = [float(value) for value in match.groups()]
                continue
            if line.startswith("#") or not line.strip():
                continue
            match = ROW.match(line)
            if not match:
                raise ValueError(f"{path} line {number} is not a pin row: {line}")
            side, order, name, direction, layer, x, y = match.groups()
            rows.append((side, int(order), name, direction, layer, float(x), float(y)))
    if die is None or not rows:
        raise ValueError(f"{path} has no die line or no pins")
    return die, rows


def along(row):
    return row[5] if row[0] in "NS" else row[6]


def inset(row, die):
    """Distance of the pin's centre from the die edge that it stands on."""
    side, x, y = row[0], row[5], row[6]
    return {"N": die[3] - y, "S": y - die[1], "E": die[2] - x, "W": x - die[0]}[side]


def main():
    parser = argparse.ArgumentParser(description="Compares a level's pin list with an earlier release's.")
    parser.add_argument("--design", required=True)
    parser.add_argument("--base", required=True, help="pin list of the earlier release")
    parser.add_argument("--new", required=True, help="pin list of this layout")
    parser.add_argument("--same-die", action="store_true", help="the die must be equal too")
    arguments = parser.parse_args()

    try:
        base_die, base_rows = read_list(arguments.base)
        new_die, new_rows = read_list(arguments.new)
    except (OSError, ValueError) as error:
        print(f"FAIL  {arguments.design}: {error}")
        return 1

    faults = []
    if len(base_rows) != len(new_rows):
        faults.append(f"{len(new_rows)} pins against {len(base_rows)}")
    for old, new in zip(base_rows, new_rows):
        if old[:5] != new[:5]:
            faults.append(f"{' '.join(map(str, new[:5]))} where {' '.join(map(str, old[:5]))} was")
        elif abs(along(old) - along(new)) > TOLERANCE:
            faults.append(f"{new[2]} at {along(new):.3f} along edge {new[0]}, was {along(old):.3f}")
        elif abs(inset(old, base_die) - inset(new, new_die)) > TOLERANCE:
            faults.append(f"{new[2]} {inset(new, new_die):.3f} um inside edge {new[0]}, "
                          f"was {inset(old, base_die):.3f}")
    if arguments.same_die and any(abs(a - b) > TOLERANCE for a, b in zip(base_die, new_die)):
        faults.append("die " + " ".join(f"{value:.3f}" for value in new_die) + " differs")

    die_text = " x ".join(f"{new_die[index + 2] - new_die[index]:.3f}" for index in (0, 1))
    if faults:
        shown = "; ".join(faults[:4]) + (f"; and {len(faults) - 4} more" if len(faults) > 4 else "")
        print(f"FAIL  {arguments.design}: {len(faults)} difference{'s' if len(faults) > 1 else ''} from the earlier release: {shown}")
        return 1
    if arguments.same_die:
        print(f"PASS  {arguments.design}: {len(new_rows)} pins, their order and the die ({die_text} um) "
              f"equal the earlier release's")
    else:
        old_text = " x ".join(f"{base_die[index + 2] - base_die[index]:.3f}" for index in (0, 1))
        print(f"PASS  {arguments.design}: {len(new_rows)} pins and their order equal the earlier release's, "
              f"each at its place along its edge and at the boundary of the die ({die_text} um, was {old_text})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
