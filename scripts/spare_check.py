#!/usr/bin/env python3
# =============================================================================
# spare_check.py
# Spare cell distance and count check
# =============================================================================

import argparse
import csv
import os
import sys
from collections import defaultdict

import numpy

# Spares beyond this vertical distance are not searched, so a worse site
# reads as at least this far.
SEARCH_UM = 200.0


def fail(text):
    print(f"FAIL  spare check: {text}")
    sys.exit(1)


def read_table(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


# -----------------------------------------------------------------------------
# Distance
# -----------------------------------------------------------------------------


def worst_distance(rows, spares):
    """Worst Manhattan distance from a site centre to the nearest spare of
    one kind, and the site, over all rows. Along a row the distance is the
    lower envelope of one V per spare, taken by two running minima."""
    worst = (-1.0, None)
    xs = numpy.array([spare[0] for spare in spares])
    ys = numpy.array([spare[1] for spare in spares])
    for row in rows:
        site = row["site"]
        count = row["sites"]
        y = row["y"] + row["height"] / 2
        dy = numpy.abs(ys - y)
        near = dy <= SEARCH_UM
        start = numpy.full(count, numpy.inf)
        if near.any():
            index = numpy.clip(numpy.rint((xs[near] - row["x"]) / site - 0.5).astype(int), 0, count - 1)
            # A spare off the row's ends starts its V at the nearest site.
            offset = numpy.abs(xs[near] - (row["x"] + (index + 0.5) * site))
            numpy.minimum.at(start, index, dy[near] + offset)
        steps = numpy.arange(count) * site
        forward = numpy.minimum.accumulate(start - steps) + steps
        backward = (numpy.minimum.accumulate((start + steps)[::-1]))[::-1] - steps
        distance = numpy.minimum(forward, backward)
        at = int(numpy.argmax(distance))
        if distance[at] > worst[0]:
            worst = (float(distance[at]), (row["x"] + (at + 0.5) * site, y))
    return worst


# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="output folder of spare_list.tcl")
    parser.add_argument("--distance", type=float, default=40.0, help="um")
    parser.add_argument("--share", type=float, default=1.0, help="percent of the counted cells")
    arguments = parser.parse_args()

    spares = read_table(os.path.join(arguments.folder, "spares.tsv"))
    count_path = os.path.join(arguments.folder, "counts.tsv")
    if not os.path.isfile(count_path):
        fail(f"no file {count_path}")
    with open(count_path) as handle:
        counts = {row[0]: row[1] for row in csv.reader(handle, delimiter="\t") if len(row) == 2}
    if "counted" not in counts or "design" not in counts:
        fail(f"{count_path} lacks the counted cells")
    rows = []
    for row in read_table(os.path.join(arguments.folder, "rows.tsv")):
        rows.append({"x": float(row["x_um"]), "y": float(row["y_um"]), "site": float(row["site_um"]),
                     "sites": int(row["sites"]), "height": float(row["height_um"])})
    if not rows:
        fail("the layout has no rows")
    counted = int(counts["counted"])

    free = [spare for spare in spares if spare["state"] == "free"]
    faults = []
    if not free:
        fail(f"{counts['design']} has no free spare cells")

    # Groups and their kinds, used spares included
    groups = defaultdict(set)
    for spare in spares:
        if spare["state"] != "tie":
            groups[spare["group"]].add(spare["kind"])
    kinds = set().union(*groups.values())
    short = sorted(group for group, members in groups.items() if members != kinds)
    if short:
        faults.append(f"{len(short)} groups lack a kind, such as {short[0]}")
    used = [spare["instance"] for spare in spares if spare["state"] not in ("free", "tie")]
    if used:
        print(f"{len(used)} spares are used or open, such as {used[0]}, and are not counted")

    # Count
    share = 100.0 * len(free) / counted if counted else 0.0
    print(f"{counts['design']}: {len(groups)} groups, {len(free)} free spare cells, "
          f"{counted} standard cells counted, {share:.2f}% (at least {arguments.share}%)")
    if share < arguments.share:
        faults.append(f"{len(free)} spare cells are {share:.2f}% of {counted}, under {arguments.share}%")

    # Distance, kind by kind
    print(f"{'kind':<8} {'spares':>6} {'worst um':>9}  site (um)")
    for kind in sorted(kinds):
        places = [(float(spare["x_um"]), float(spare["y_um"])) for spare in free if spare["kind"] == kind]
        distance, site = worst_distance(rows, places)
        where = f"{site[0]:.3f}, {site[1]:.3f}" if site else "--"
        print(f"{kind:<8} {len(places):>6} {distance:>9.2f}  {where}")
        if not distance <= arguments.distance:
            faults.append(f"a site at {where} um is {distance:.2f} um from the nearest {kind}, over {arguments.distance} um")

    if faults:
        for fault in faults:
            print(f"FAIL  spare check: {fault}")
        sys.exit(1)
    print(f"PASS  spare check: every site within {arguments.distance} um of each kind, {share:.2f}% spares")


if __name__ == "__main__":
    main()
