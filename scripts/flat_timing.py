#!/usr/bin/env python3
# =============================================================================
# flat_timing.py
# Flat setup and hold of the tile with routed lanes
# =============================================================================

import argparse
import os
import sys
import tomllib

from own_timing import Missing, inner_paths, missing_files, number, paths, read_summary, verdict

KEY = "ntt_flat_timing"
SHOWN = 10
IN_FULL = 3

# Setup is judged at the slow corner and hold at the fast one.
JUDGED = {"setup": "slow", "hold": "fast"}

# A few lane nets have loads that the lane SPEF leaves unjoined. Many more
# drivers with parasitics on part of their net only mean that a SPEF does not
# fit its netlist or was read at the wrong instance.
PARTLY_ANNOTATED_LIMIT = 50


def mark(path):
    domains = path["domains"]
    if len(set(domains)) > 1:
        return "crosses " + " > ".join(domains)
    return "inside " + domains[0] if domains and domains[0] != "top" else "top only"


def main():
    parser = argparse.ArgumentParser(description="Judges flat setup and hold of both levels.")
    parser.add_argument("--runs", required=True, help="folder with one session folder for each mode_corner")
    parser.add_argument("--lane-runs", required=True, help="folder with the lane's own sessions")
    parser.add_argument("--config", required=True, help="sign-off configuration that lists the modes")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--inputs", nargs="+", default=[])
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    missing = missing_files(arguments.inputs)
    if missing:
        return verdict(KEY, [f"missing input {', '.join(missing)}"], "not timed")

    try:
        with open(arguments.config, "rb") as handle:
            modes = {mode["name"]: " ".join(mode["sdc"]) for mode in tomllib.load(handle).get("mode", [])}
    except (OSError, tomllib.TOMLDecodeError, KeyError) as error:
        return verdict(KEY, [f"modes unread in {arguments.config}: {error}"], "not timed")
    if not modes:
        return verdict(KEY, [f"no mode in {arguments.config}"], "not timed")

    failures = []
    rows = []
    worst = {"setup": None, "hold": None}
    sections = []
    for mode in modes:
        for corner in arguments.corners:
            run = f"{mode}_{corner}"
            folder = os.path.join(arguments.runs, run)
            try:
                summary = read_summary(folder)
                if summary.get("sdc") != modes[mode]:
                    failures.append(f"{run} read {summary.get('sdc')}, not {modes[mode]}")
                overall = {side: number(summary, f"{side}_wns", folder) for side in ("setup", "hold")}
                figures = {side: number(summary, f"internal_{side}_wns", folder) for side in ("setup", "hold")}
                ports = {side: number(summary, f"port_{side}_wns", folder) for side in ("setup", "hold")}
                totals = {side: number(summary, f"{side}_tns", folder) for side in ("setup", "hold")}
                reported = {side: paths(os.path.join(folder, f"{side}.rpt")) for side in ("setup", "hold")}
                through = {side: paths(os.path.join(folder, f"{side}_lanes.rpt")) for side in ("setup", "hold")}
                inner = inner_paths(folder)
            except Missing as error:
                failures.append(f"{run}: {error}")
                continue
            partly = summary.get("drivers_partly_without", "none")
            if not partly.isdigit() or int(partly) > PARTLY_ANNOTATED_LIMIT:
                failures.append(f"{run}: {partly} drivers have parasitics on part of their net only")
            rows.append((mode, corner, overall["setup"], totals["setup"], overall["hold"], totals["hold"],
                         figures["setup"], figures["hold"], ports["setup"], ports["hold"],
                         summary.get("drivers_without_parasitics", "--"), summary.get("drivers_partly_without", "--")))
            for side, judged_corner in JUDGED.items():
                if corner != judged_corner:
                    continue
                if not reported[side]:
                    failures.append(f"{run} reported no {side} path")
                if figures[side] < 0:
                    failures.append(f"{side} {figures[side]:.1f} ps in {mode} at {corner}")
                if worst[side] is None or figures[side] < worst[side][0]:
                    worst[side] = (figures[side], run)
            sections.append((run, reported, through, inner))

    lane_inner = {}
    for corner in arguments.corners:
        try:
            lane_inner[corner] = inner_paths(os.path.join(arguments.lane_runs, corner)).get("lane", {})
        except Missing:
            lane_inner[corner] = {}

    with open(arguments.report, "w") as out:
        out.write("Flat timing of the tile with routed lanes, slack in ps\n\n")
        out.write(f"{'mode':<8}{'corner':<8}{'setup WNS':>12}{'setup TNS':>14}{'hold WNS':>12}{'hold TNS':>14}"
                  f"{'reg setup':>11}{'reg hold':>10}{'port setup':>12}{'port hold':>11}{'no RC':>8}{'part RC':>9}\n")
        for (mode, corner, setup, setup_total, hold, hold_total, reg_setup, reg_hold, port_setup, port_hold,
             bare, partly) in rows:
            out.write(f"{mode:<8}{corner:<8}{setup:>12.1f}{setup_total:>14.1f}{hold:>12.1f}{hold_total:>14.1f}"
                      f"{reg_setup:>11.1f}{reg_hold:>10.1f}{port_setup:>12.1f}{port_hold:>11.1f}{bare:>8}{partly:>9}\n")
        out.write("\nSetup is judged at the slow corner and hold at the fast one, on the paths between registers\n"
                  "and macros (reg). Port paths are listed but judged by the tile's sign-off: a port's budget\n"
                  "counts from a register near the mean clock arrival, which flat timing takes among the lanes'\n"
                  "registers and the tile's sign-off among the top's own. No RC and part RC count the drivers\n"
                  "whose nets have no parasitics or only some (unread inputs, ties and unused bank outputs among\n"
                  "them).\n")

        out.write("\nRegister-to-register paths inside each lane, worst slack in ps (alone: the lane with its own\n"
                  "constraints in func mode)\n\n")
        for run, reported, through, inner in sections:
            for side in ("max", "min"):
                values = [(slack, group) for group, sides in inner.items()
                          if (slack := sides.get(side)) is not None]
                if not values:
                    continue
                slack, group = min(values)
                mode, corner = run.split("_", 1)
                alone = lane_inner.get(corner, {}).get(side) if mode == "func" else None
                alone_text = f"{alone:.1f}" if alone is not None else "--"
                word = "setup" if side == "max" else "hold"
                out.write(f"{run:<14}{word:<6} flat {slack:>8.1f} ({group})   alone {alone_text:>8}\n")

        for run, reported, through, inner in sections:
            for side in ("setup", "hold"):
                for title, found in (("paths", reported[side]), ("paths through lane pins", through[side])):
                    out.write(f"\n{'=' * 78}\n{run}, {side}: worst {min(SHOWN, len(found))} of {len(found)} reported {title}\n")
                    out.write(f"{'=' * 78}\n")
                    for path in found[:SHOWN]:
                        out.write(f"{path['slack']:>9.1f}  {path['start']} -> {path['end']}  [{mark(path)}]\n")
                    for path in found[:IN_FULL]:
                        out.write(f"\n[{mark(path)}]\n{path['text']}\n")

    parts = []
    for side in ("setup", "hold"):
        if worst[side] is not None:
            parts.append(f"{side} WNS {worst[side][0]:.1f} ps ({worst[side][1]})")
    for side, corner in JUDGED.items():
        values = [through[side][0]["slack"] for run, _, through, _ in sections
                  if run.endswith("_" + corner) and through[side]]
        if values:
            parts.append(f"{side} through lane pins {min(values):.1f} ps")
    figure = ", ".join(parts) or "no slack read"
    figure += f", report {arguments.report}"
    return verdict(KEY, failures, figure)


if __name__ == "__main__":
    sys.exit(main())
