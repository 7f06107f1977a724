#!/usr/bin/env python3
# =============================================================================
# flat_timing.py
# Flat setup and hold of the tile with routed lanes
# =============================================================================

import argparse
import json
import os
import re
import sys
import tomllib

from own_timing import Missing, inner_paths, missing_files, number, paths, read_summary, verdict

KEY = "ntt_flat_timing"
SHOWN = 10
IN_FULL = 3

# Margins of the floorplan note, section 10, at every mode and corner
MARGIN = {"setup": 10.0, "hold": 5.0}
CLASSES = ("reg", "port")

CLOCKS = ("clk_core", "clk_fabric")
SIGNOFF_CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
SIGNOFF_ITEM = re.compile(r"^(-?[\d.e+-]+) ns .*?, (\S+) to (\S+)$")

# A few lane nets have loads that the lane SPEF leaves unjoined. Many more
# drivers with parasitics on part of their net only mean that a SPEF does not
# fit its netlist or was read at the wrong instance.
PARTLY_ANNOTATED_LIMIT = 50


def mark(path):
    domains = path["domains"]
    if len(set(domains)) > 1:
        return "crosses " + " > ".join(domains)
    return "inside " + domains[0] if domains and domains[0] != "top" else "top only"


def references(summary, folder):
    """{clock: (register, arrival, top mean, top count, all mean, all count)} of the port budgets."""
    found = {}
    for clock in CLOCKS:
        register = summary.get(f"reference_{clock}", "none")
        if register == "none":
            raise Missing(f"no port budget reference of {clock} in {folder}")
        found[clock] = (register, number(summary, f"reference_arrival_{clock}", folder),
                        number(summary, f"top_mean_{clock}", folder), int(number(summary, f"top_registers_{clock}", folder)),
                        number(summary, f"all_mean_{clock}", folder), int(number(summary, f"all_registers_{clock}", folder)))
    return found


def signoff_ports(report, mode, corner):
    """{setup|hold: (slack in ps, start, end, note)} of the worst port path among the tile's sign-off items.

    The input item is the worst path into a register. Where it starts at a register, the sign-off's
    worst input port path is not in its report, and only the output item is compared.
    """
    items = {item["name"]: item["text"] for item in report["checks"]["slack"]["items"]}
    found = {}
    for side in ("setup", "hold"):
        read = {}
        for name in (side, f"output_{side}"):
            key = f"{name}/{mode}/{corner}"
            if key not in items:
                raise Missing(f"no item {key} in the sign-off report")
            match = SIGNOFF_ITEM.match(items[key])
            if not match:
                raise Missing(f"unread item {key}: {items[key]}")
            read[name] = (float(match.group(1)) * 1000, match.group(2), match.group(3))
        choices = [read[f"output_{side}"]]
        note = ""
        if "/" not in read[side][1]:
            choices.append(read[side])
        else:
            note = ", outputs only"
        found[side] = min(choices) + (note,)
    return found


def main():
    parser = argparse.ArgumentParser(description="Judges flat setup and hold of both levels.")
    parser.add_argument("--runs", required=True, help="folder with one session folder for each mode_corner")
    parser.add_argument("--lane-runs", required=True, help="folder with the lane's own sessions")
    parser.add_argument("--config", required=True, help="sign-off configuration that lists the modes")
    parser.add_argument("--signoff", required=True, help="report of the tile's sign-off run, for its port slacks")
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
    try:
        with open(arguments.signoff) as handle:
            signoff = json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        return verdict(KEY, [f"sign-off report unread: {error}"], "not timed")

    failures = []
    rows = []
    worst = {(name, side): None for name in CLASSES for side in MARGIN}
    sections = []
    picked = []
    compared = []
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
                at_ports = {side: paths(os.path.join(folder, f"{side}_ports.rpt")) for side in ("setup", "hold")}
                inner = inner_paths(folder)
                reference = references(summary, folder)
                sign = signoff_ports(signoff, mode, SIGNOFF_CORNERS[corner])
            except (Missing, KeyError, TypeError) as error:
                failures.append(f"{run}: {error}")
                continue
            for clock, (register, *_) in reference.items():
                if register.split("/", 1)[0].startswith("u_lane"):
                    failures.append(f"{run}: {clock} budgets count from {register}, inside a lane")
            picked.append((run, reference))
            compared.append((run, ports, sign))
            partly = summary.get("drivers_partly_without", "none")
            if not partly.isdigit() or int(partly) > PARTLY_ANNOTATED_LIMIT:
                failures.append(f"{run}: {partly} drivers have parasitics on part of their net only")
            rows.append((mode, corner, overall["setup"], totals["setup"], overall["hold"], totals["hold"],
                         figures["setup"], figures["hold"], ports["setup"], ports["hold"],
                         summary.get("drivers_without_parasitics", "--"), summary.get("drivers_partly_without", "--")))
            for side, margin in MARGIN.items():
                if not reported[side] or not at_ports[side]:
                    failures.append(f"{run} reported no {side} path")
                for name, value in (("reg", figures[side]), ("port", ports[side])):
                    if value < margin:
                        failures.append(f"{name} {side} {value:.1f} ps in {mode} at {corner}, "
                                        f"under the {margin:.0f} ps margin")
                    if worst[(name, side)] is None or value < worst[(name, side)][0]:
                        worst[(name, side)] = (value, run)
            sections.append((run, reported, through, inner, at_ports))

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
        out.write(f"\nEvery mode and corner is judged, on the paths between registers and macros (reg) and on the\n"
                  f"paths from or to the tile's ports (port), against margins of {MARGIN['setup']:.0f} ps of setup and "
                  f"{MARGIN['hold']:.0f} ps of hold.\n"
                  "No RC and part RC count the drivers whose nets have no parasitics or only some (unread inputs,\n"
                  "ties and unused bank outputs among them).\n")

        out.write("\nPort budget references, times in ps. The constraints count each port's budget from the\n"
                  "register nearest the mean clock arrival of the top's own registers, as the tile's sign-off\n"
                  "does with the lanes as macros. All is the mean over every register of the clock, lanes'\n"
                  "included.\n\n")
        out.write(f"{'run':<14}{'clock':<12}{'reference register':<56}{'arrival':>9}{'top mean':>10}"
                  f"{'offset':>8}{'top regs':>10}{'all mean':>10}{'all regs':>10}\n")
        for run, reference in picked:
            for clock, (register, arrival, top_mean, top_count, all_mean, all_count) in reference.items():
                out.write(f"{run:<14}{clock:<12}{register:<56}{arrival:>9.2f}{top_mean:>10.2f}"
                          f"{arrival - top_mean:>+8.2f}{top_count:>10}{all_mean:>10.2f}{all_count:>10}\n")

        out.write(f"\nPort paths beside the tile's sign-off ({arguments.signoff}), worst slack in ps. The\n"
                  "sign-off's figure is the worst of its input and output items that start or end at a port.\n\n")
        out.write(f"{'run':<14}{'side':<7}{'flat':>8}{'sign-off':>10}{'apart':>8}  sign-off path\n")
        for run, flat, sign in compared:
            for side in ("setup", "hold"):
                slack, start, end, note = sign[side]
                out.write(f"{run:<14}{side:<7}{flat[side]:>8.1f}{slack:>10.1f}{flat[side] - slack:>+8.1f}  "
                          f"{start} -> {end}{note}\n")

        out.write("\nRegister-to-register paths inside each lane, worst slack in ps (alone: the lane with its own\n"
                  "constraints in func mode)\n\n")
        for run, reported, through, inner, _ in sections:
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

        for run, reported, through, inner, at_ports in sections:
            for side in ("setup", "hold"):
                for title, found in (("paths", reported[side]), ("paths through lane pins", through[side]),
                                     ("port paths", at_ports[side])):
                    out.write(f"\n{'=' * 78}\n{run}, {side}: worst {min(SHOWN, len(found))} of {len(found)} reported {title}\n")
                    out.write(f"{'=' * 78}\n")
                    for path in found[:SHOWN]:
                        out.write(f"{path['slack']:>9.1f}  {path['start']} -> {path['end']}  [{mark(path)}]\n")
                    for path in found[:IN_FULL]:
                        out.write(f"\n[{mark(path)}]\n{path['text']}\n")

    parts = []
    for name in CLASSES:
        for side in MARGIN:
            if worst[(name, side)] is not None:
                parts.append(f"{name} {side} {worst[(name, side)][0]:.1f} ps ({worst[(name, side)][1]})")
    for side in MARGIN:
        values = [through[side][0]["slack"] for _, _, through, _, _ in sections if through[side]]
        if values:
            parts.append(f"{side} through lane pins {min(values):.1f} ps")
    figure = ", ".join(parts) or "no slack read"
    figure += f", report {arguments.report}"
    return verdict(KEY, failures, figure)


if __name__ == "__main__":
    sys.exit(main())
