#!/usr/bin/env python3
# =============================================================================
# slvt_share.py
# SLVT share of the standard cells in a final DEF
# =============================================================================

import argparse
import os
import re
import sys

from own_timing import verdict

KEY = "ntt_slvt_share"
STANDARD = re.compile(r"_ASAP7_75t_(L|SL|R|SRAM)$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
SLVT = "_ASAP7_75t_SL"
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def lef_areas(paths):
    areas = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"] and len(words) > 1:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name and len(words) >= 4:
                    areas[name] = float(words[1]) * float(words[3])
                    name = None
    return areas


def share(path, areas):
    """(slvt area, cell area, slvt count, cell count), or an error text."""
    if not os.path.isfile(path):
        return f"missing DEF {path}"
    totals = [0.0, 0.0, 0, 0]
    unknown = set()
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = COMPONENT.match(line) if inside else None
            if not match:
                continue
            master = match.group(2)
            if not STANDARD.search(master) or master.startswith(PHYSICAL):
                continue
            if master not in areas:
                unknown.add(master)
                continue
            slvt = master.endswith(SLVT)
            totals[0] += areas[master] if slvt else 0.0
            totals[1] += areas[master]
            totals[2] += slvt
            totals[3] += 1
    if unknown:
        return f"{len(unknown)} masters of {path} not in the LEFs ({', '.join(sorted(unknown)[:3])})"
    if not totals[3]:
        return f"no standard cell in {path}"
    return totals


def main():
    parser = argparse.ArgumentParser(description="Judges the SLVT share of each level's standard cells.")
    parser.add_argument("--lef", nargs="+", required=True, help="technology and cell LEFs of the platform")
    parser.add_argument("--def", dest="defs", nargs="+", required=True, help="LEVEL=DEF for each level")
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share of the cells, in percent")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    missing = [path for path in arguments.lef if not os.path.isfile(path)]
    if missing:
        return verdict(KEY, [f"missing LEF {', '.join(missing)}"], "not counted")
    areas = lef_areas(arguments.lef)

    failures = []
    results = []
    for pair in arguments.defs:
        level, _, path = pair.partition("=")
        totals = share(path, areas)
        if isinstance(totals, str):
            failures.append(f"{level}: {totals}")
            continue
        by_area = 100 * totals[0] / totals[1]
        by_count = 100 * totals[2] / totals[3]
        results.append((level, path, by_area, by_count, totals))
        if by_count > arguments.limit:
            failures.append(f"{level} {by_count:.1f}% over {arguments.limit:g}% of the cells")

    with open(arguments.report, "w") as out:
        out.write("SLVT share of the standard cells, fillers, decaps and taps left out\n\n")
        out.write(f"{'level':<8}{'SLVT cells':>12}{'cells':>9}{'share':>8}{'SLVT area':>12}{'cell area':>12}{'share':>8}\n")
        for level, path, by_area, by_count, totals in results:
            out.write(f"{level:<8}{totals[2]:>12}{totals[3]:>9}{by_count:>7.1f}%"
                      f"{totals[0]:>12.1f}{totals[1]:>12.1f}{by_area:>7.1f}%\n")
        out.write(f"\nThe limit is {arguments.limit:g}% of the cells. Areas in um2 from the platform LEFs.\n")
        for level, path, *_ in results:
            out.write(f"{level}: {path}\n")

    figure = ", ".join(f"{level} {by_count:.1f}% of the cells ({by_area:.1f}% of the area)"
                       for level, _, by_area, by_count, _ in results) or "no level counted"
    return verdict(KEY, failures, figure + f", at most {arguments.limit:g}%")


if __name__ == "__main__":
    sys.exit(main())
