#!/usr/bin/env python3
# =============================================================================
# clock_report.py
# Skew and insertion delay of the lane and the tile
# =============================================================================

import argparse
import json
import math
import os
import re
import statistics
import sys

from own_timing import Missing, clock_pins, missing_files, read_summary, read_text, sdc_value, verdict

KEY = "ntt_clock_report"
CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")
CLOCK = "clk_core"

# The top's registers are clocked late by the lanes' insertion delay, to
# within 5% of the period.
MEAN_SHARE = 0.05



def clock_slew_limits(text, path):
    """Values of set_max_transition -clock_path; a limit that is not a plain number cannot be judged."""
    limits = []
    for line in text.splitlines():
        words = line.split("#", 1)[0].split()
        if words[:1] != ["set_max_transition"] or "-clock_path" not in words:
            continue
        values = [word for word in words[1:] if re.fullmatch(r"[\d.]+", word)]
        if not values:
            raise Missing(f"clock slew limit unread in {path}: {line.strip()}")
        limits.append(float(values[0]))
    return limits


def spread(latencies):
    values = list(latencies)
    return min(values), statistics.mean(values), max(values), max(values) - min(values), len(values)


def row(label, figures):
    low, mean, high, skew, count = figures
    return f"  {label:<28}{count:>7}{low:>9.1f}{mean:>9.1f}{high:>9.1f}{skew:>9.1f}\n"


def main():
    parser = argparse.ArgumentParser(description="Reports and judges clock latency and skew of both levels.")
    parser.add_argument("--flat-runs", required=True)
    parser.add_argument("--lane-runs", required=True)
    parser.add_argument("--lane-signoff", required=True, help="the lane's sign-off report.json")
    parser.add_argument("--tile-sdc", required=True)
    parser.add_argument("--sdc", nargs="+", default=[], help="constraint files searched for a clock slew limit")
    parser.add_argument("--inputs", nargs="+", default=[])
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    failures = []
    lines = ["Clock latency and skew of the lane and the tile, in ps\n\n",
             "Latency is taken at register clock pins, midway between early and late arrival, with the\n",
             "banks and clock gates left out. Skew is the spread of latency across a group.\n"]

    # Lane alone, against the skew that its sign-off recorded
    try:
        with open(arguments.lane_signoff) as handle:
            recorded = 1000 * float(json.load(handle)["figures"]["clock_skew_ns"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        recorded = None
        failures.append(f"lane skew unread in {arguments.lane_signoff} ({error.__class__.__name__})")
    lane_skew = {}
    for corner in CORNERS:
        folder = os.path.join(arguments.lane_runs, corner)
        try:
            read_summary(folder)
            pins = clock_pins(folder).get(CLOCK, {}).get("lane", {})
            if not pins:
                raise Missing(f"no lane register clock arrival in {folder}")
        except Missing as error:
            failures.append(f"lane alone at {corner}: {error}")
            continue
        lane_skew[corner] = spread(latency for latency, _ in pins.values())
        # The two timers round their arrivals apart by a few hundredths of a
        # ps, so the skew is held to sign-off's at the report's 0.1 ps.
        if recorded is not None and lane_skew[corner][3] > recorded + 0.05:
            failures.append(f"lane skew {lane_skew[corner][3]:.1f} ps at {corner}, over the {recorded:.1f} ps that its sign-off records")

    # Flat, the tile's own registers against the lanes'
    missing = missing_files(arguments.inputs)
    try:
        period = sdc_value(read_text(arguments.tile_sdc), r"set core_period ([\d.]+)", arguments.tile_sdc)
    except Missing as error:
        period = None
        failures.append(str(error))
    flat = {}
    if missing:
        failures.append(f"missing input {', '.join(missing)}")
    else:
        for mode in MODES:
            for corner in CORNERS:
                folder = os.path.join(arguments.flat_runs, f"{mode}_{corner}")
                try:
                    read_summary(folder)
                    flat[mode, corner] = clock_pins(folder)
                except Missing as error:
                    failures.append(f"flat {mode} at {corner}: {error}")

    means = {}
    for corner in CORNERS:
        clocks = flat.get(("func", corner))
        if clocks is None:
            continue
        groups = clocks.get(CLOCK, {})
        top = groups.get("top", {})
        lanes = {pin: value for group, pins in groups.items() if group != "top" for pin, value in pins.items()}
        if not top or not lanes:
            failures.append(f"flat func at {corner} read no {'top' if not top else 'lane'} register")
            continue
        means[corner] = (statistics.mean(value for value, _ in top.values()),
                         statistics.mean(value for value, _ in lanes.values()))
        gap = abs(means[corner][0] - means[corner][1])
        if period is not None and gap > MEAN_SHARE * period:
            failures.append(f"top mean {means[corner][0]:.1f} ps is {gap:.1f} ps from the lanes' {means[corner][1]:.1f} ps at {corner}, over {MEAN_SHARE * period:.1f}")

    # Clock-pin slew, where the constraints bound it
    limits = []
    for path in arguments.sdc:
        try:
            limits += clock_slew_limits(read_text(path), path)
        except Missing as error:
            failures.append(str(error))
    worst_slew = {}
    for (mode, corner), clocks in flat.items():
        slews = [(slew, pin) for groups in clocks.values() for pins in groups.values()
                 for pin, (_, slew) in pins.items() if not math.isnan(slew)]
        if slews:
            worst_slew[mode, corner] = max(slews)
        if limits and not slews:
            failures.append(f"no clock-pin slew read in flat {mode} at {corner}")
        elif limits and max(slews)[0] > min(limits):
            failures.append(f"clock-pin slew {max(slews)[0]:.1f} ps at {max(slews)[1]} in {mode} at {corner}, over {min(limits):.1f} ps")

    header = f"  {'group':<28}{'pins':>7}{'min':>9}{'mean':>9}{'max':>9}{'skew':>9}\n"
    for corner in CORNERS:
        lines.append(f"\n{corner}\n{header}")
        if corner in lane_skew:
            lines.append(row("lane alone", lane_skew[corner]))
        clocks = flat.get(("func", corner), {})
        for clock in sorted(clocks):
            groups = clocks[clock]
            top = groups.get("top", {})
            if top:
                lines.append(row(f"top, {clock}", spread(value for value, _ in top.values())))
            lanes = [value for group, pins in groups.items() if group != "top" for value, _ in pins.values()]
            if lanes:
                lines.append(row("lanes flat, all", spread(lanes)))
            for group in sorted(group for group in groups if group != "top"):
                lines.append(row(f"lanes flat, {group}", spread(value for value, _ in groups[group].values())))
        if corner in means:
            lines.append(f"  top mean {means[corner][0]:.1f} against lanes {means[corner][1]:.1f}: "
                         f"{means[corner][0] - means[corner][1]:+.1f}\n")
    if recorded is not None:
        lines.append(f"The lane's sign-off records a skew of {recorded:.1f} ps.\n")
    if limits:
        lines.append(f"\nThe constraints bound clock-pin slew at {min(limits):.1f} ps.\n")
    else:
        lines.append("\nThe constraints set no clock-path slew limit (set_max_transition -clock_path), so clock-pin\n"
                     "slew is reported and not judged.\n")
    for (mode, corner), (slew, pin) in sorted(worst_slew.items()):
        lines.append(f"  worst clock-pin slew {mode:<6}{corner:<8}{slew:>7.1f}  {pin}\n")
    with open(arguments.report, "w") as out:
        out.writelines(lines)

    parts = []
    if means:
        corner = max(means, key=lambda name: abs(means[name][0] - means[name][1]))
        parts.append(f"top mean {means[corner][0] - means[corner][1]:+.1f} ps from the lanes' at {corner}")
    if lane_skew:
        corner = max(lane_skew, key=lambda name: lane_skew[name][3])
        recorded_text = f" (recorded {recorded:.1f})" if recorded is not None else ""
        parts.append(f"lane skew {lane_skew[corner][3]:.1f} ps at {corner}{recorded_text}")
    figure = ", ".join(parts) or "no clock read"
    return verdict(KEY, failures[:5] + ([f"{len(failures) - 5} more"] if len(failures) > 5 else []), figure)


if __name__ == "__main__":
    sys.exit(main())
