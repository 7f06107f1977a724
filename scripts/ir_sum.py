#!/usr/bin/env python3
# =============================================================================
# ir_sum.py
# Static IR drop of lane and top summed per rail
# =============================================================================

import argparse
import hashlib
import json
import os
import re
import sys

from own_timing import verdict

KEY = "ntt_ir_sum"
DROP = re.compile(r"^\s*(-?[\d.]+)\s*%")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def rail_drops(path):
    """{rail: percent} from the ir check of a sign-off report, or an error text."""
    if not os.path.isfile(path):
        return f"missing report {path}"
    try:
        with open(path) as handle:
            report = json.load(handle)
        check = report["checks"]["ir"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        return f"no ir check read in {path} ({error.__class__.__name__})"
    if check.get("status") not in ("pass", "fail"):
        return f"the ir check in {path} is {check.get('status')}"

    # The drop is measured on the layout that the report names, so a DEF
    # changed since then makes the figure stale.
    for name, digest in report.get("inputs", {}).items():
        if name.endswith(".def") and os.path.isfile(name) and sha256(name) != digest:
            return f"{path} was written for an earlier {name}"

    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = DROP.match(item.get("text", ""))
        if not match:
            return f"drop of {name} unread in {path}"
        drops[name.split("/", 1)[1]] = float(match.group(1))
    if not drops:
        return f"no rail drop in the ir check of {path}"
    return drops


OWN_ROW = re.compile(r"^(lanes at their cells|lanes spread on straps)\s+(\w+)\s+[\d.]+\s+([\d.]+)\s")
OWN_DESIGN = re.compile(r"^Design\s+(\S+) \(sha256 ([0-9a-f]{64})\)")
JUDGED = "lanes at their cells"
SPREAD = "lanes spread on straps"


def own_drops(path):
    """({rail: percent} judged, {rail: percent} spread) at the lane pins from the project's own IR report of the top, or an error text."""
    if not os.path.isfile(path):
        return f"missing report {path}"
    # The lane's own drop counts from its pins, so the top's share is its
    # worst drop at the lane sinks, not at its own cells.
    drops = {JUDGED: {}, SPREAD: {}}
    design = None
    section = None
    with open(path) as handle:
        for line in handle:
            if match := OWN_DESIGN.match(line):
                design = match.groups()
            if line.startswith("Worst drop at"):
                section = line.strip()
            match = OWN_ROW.match(line)
            if match and section == "Worst drop at a lane sink":
                drops[match.group(1)][match.group(2)] = float(match.group(3))
    if design is None:
        return f"no design digest in {path}"
    if os.path.isfile(design[0]) and sha256(design[0]) != design[1]:
        return f"{path} was written for an earlier {design[0]}"
    if not drops[JUDGED]:
        return f"no rail drop with the {JUDGED} read in {path}"
    return drops[JUDGED], drops[SPREAD]


def main():
    parser = argparse.ArgumentParser(description="Sums the lane's and the top's static IR drop for each rail.")
    parser.add_argument("--lane", required=True, help="the lane's sign-off report.json")
    parser.add_argument("--tile", required=True, help="the tile's sign-off report.json")
    parser.add_argument("--top-own", help="the project's own IR report of the top, which stands in for the tile's")
    parser.add_argument("--limit", type=float, default=3.0, help="percent of the supply for each rail")
    parser.add_argument("--top-limit", type=float, default=2.0, help="percent of the supply for the top's share")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    failures = []
    levels = {}
    spread = {}
    # The sign-off command draws each lane's power at one node of its pins,
    # so the project's own reading of the top stands in where it is given.
    top_source = arguments.top_own or arguments.tile
    for level, path in (("lane", arguments.lane), ("top", top_source)):
        drops = own_drops(path) if level == "top" and arguments.top_own else rail_drops(path)
        if isinstance(drops, str):
            failures.append(drops)
        elif isinstance(drops, tuple):
            levels[level], spread = drops
        else:
            levels[level] = drops

    sums = {}
    if len(levels) == 2:
        for rail in sorted(set(levels["lane"]) | set(levels["top"])):
            if rail not in levels["lane"] or rail not in levels["top"]:
                failures.append(f"{rail} is measured at one level only")
                continue
            if levels["top"][rail] > arguments.top_limit:
                failures.append(f"{rail} drops {levels['top'][rail]:.2f}% in the top, over {arguments.top_limit:g}%")
            sums[rail] = levels["lane"][rail] + levels["top"][rail]
            if sums[rail] > arguments.limit:
                failures.append(f"{rail} drops {sums[rail]:.2f}%, over {arguments.limit:g}%")

    with open(arguments.report, "w") as out:
        out.write("Static IR drop per rail, lane and top summed, in percent of the supply\n\n")
        out.write(f"{'rail':<8}{'lane':>8}{'top':>8}{'sum':>8}{'spread':>8}{'spr_sum':>8}{'top_lim':>8}{'limit':>8}\n")
        for rail in sorted(set().union(*levels.values()) if levels else []):
            values = [levels.get(level, {}).get(rail) for level in ("lane", "top")]
            cells = "".join(f"{value:>8.3f}" if value is not None else f"{'--':>8}" for value in values)
            total = f"{sums[rail]:>8.3f}" if rail in sums else f"{'--':>8}"
            even = f"{spread[rail]:>8.3f}" if rail in spread else f"{'--':>8}"
            even_total = (f"{spread[rail] + values[0]:>8.3f}" if rail in spread and values[0] is not None
                          else f"{'--':>8}")
            out.write(f"{rail:<8}{cells}{total}{even}{even_total}{arguments.top_limit:>8.1f}{arguments.limit:>8.1f}\n")
        out.write(f"\nLane from {arguments.lane}, top from {top_source}.\n")
        if arguments.top_own:
            out.write(f"The top is judged with the {JUDGED}. The spread columns, with the\n"
                      f"{SPREAD}, are listed and not judged.\n")

    if sums:
        rail = max(sums, key=sums.get)
        figure = f"worst rail {rail} {sums[rail]:.2f}% of {arguments.limit:g}% (lane {levels['lane'][rail]:.2f}, top {levels['top'][rail]:.2f})"
    else:
        figure = "no sum"
    return verdict(KEY, failures, figure)


if __name__ == "__main__":
    sys.exit(main())
