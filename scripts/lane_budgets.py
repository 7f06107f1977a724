#!/usr/bin/env python3
# =============================================================================
# lane_budgets.py
# Lane port budgets against every placement, from flat timing
# =============================================================================

import argparse
import os
import statistics
import sys

from own_timing import Missing, clock_pins, missing_files, read_rows, read_summary, read_text, sdc_value, verdict

KEY = "ntt_lane_budgets"
CLOCK = "clk_core"

PERIOD = r"set core_period ([\d.]+)"
UNCERTAINTY = r"set_clock_uncertainty -setup\s+([\d.]+)\s+\[get_clocks clk_core\]"
INPUT_SHARE = r"set_input_delay\s.*-max \[expr \{([\d.]+) \* \$core_period\}\]"
SCAN_SHARE = r"set_input_delay\s.*-max \[expr \{([\d.]+) \* \$core_period\}\] \$scan_inputs"
OUTPUT_SHARE = r"set_output_delay\s.*-max \[expr \{([\d.]+) \* \$core_period\}\]"


def late(values, pick):
    numbers = [float(value) for value in values if value != "---"]
    return pick(numbers) if numbers else None


def main():
    parser = argparse.ArgumentParser(description="Checks the lane budget set against each lane placement.")
    parser.add_argument("--run", required=True, help="flat session folder, func mode at the slow corner")
    parser.add_argument("--lane-sdc", required=True)
    parser.add_argument("--tile-sdc", required=True)
    parser.add_argument("--inputs", nargs="+", default=[])
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    missing = missing_files(arguments.inputs + [arguments.lane_sdc, arguments.tile_sdc])
    if missing:
        return verdict(KEY, [f"missing input {', '.join(missing)}"], "not measured")
    try:
        lane_text = read_text(arguments.lane_sdc)
        tile_text = read_text(arguments.tile_sdc)
        period = sdc_value(lane_text, PERIOD, arguments.lane_sdc)
        lane_uncertainty = sdc_value(lane_text, UNCERTAINTY, arguments.lane_sdc)
        input_budget = sdc_value(lane_text, INPUT_SHARE, arguments.lane_sdc) * period
        scan_budget = sdc_value(lane_text, SCAN_SHARE, arguments.lane_sdc) * period
        output_budget = sdc_value(lane_text, OUTPUT_SHARE, arguments.lane_sdc) * period
        tile_period = sdc_value(tile_text, PERIOD, arguments.tile_sdc)
        tile_uncertainty = sdc_value(tile_text, UNCERTAINTY, arguments.tile_sdc)

        summary = read_summary(arguments.run)
        if (summary.get("mode"), summary.get("corner")) != ("func", "slow"):
            raise Missing(f"{arguments.run} holds {summary.get('mode')} at {summary.get('corner')}, not func at slow")
        registers = clock_pins(arguments.run).get(CLOCK, {})
        rows = read_rows(os.path.join(arguments.run, "lane_pins.tsv"))
    except Missing as error:
        return verdict(KEY, [str(error)], "not measured")

    # The lane constraints charge the setup uncertainty to the lane on both
    # sides, so the outside of an input is its arrival with the top's
    # uncertainty taken back, and the outside of an output is what is left
    # before the required time once the lane's uncertainty is paid.
    lanes = {}
    untimed = {}
    other = 0
    for row in rows:
        instance, port, direction = row[:3]
        lane = lanes.setdefault(instance, {"input": [], "scan": [], "output": []})
        if row[3] == "none":
            untimed.setdefault(port, set()).add(instance)
            continue
        clock, edge = row[3], row[4]
        if clock != CLOCK or edge != "^":
            other += 1
            continue
        if direction == "output":
            lane["output"].append((port, late(row[6:9:2], min)))
        elif port.startswith("scan_in"):
            lane["scan"].append((port, late(row[6:9:2], max)))
        else:
            lane["input"].append((port, late(row[6:9:2], max)))

    failures = []
    table = []
    for instance in sorted(lanes):
        pins = registers.get(instance)
        if not pins:
            failures.append(f"no register clock arrival read in {instance}")
            continue
        mean = statistics.mean(latency for latency, _ in pins.values())
        worst = {}
        for direction, budget in (("input", input_budget), ("scan", scan_budget), ("output", output_budget)):
            shares = []
            for port, time in lanes[instance][direction]:
                if time is None:
                    continue
                if direction != "output":
                    share = time - mean + tile_uncertainty - lane_uncertainty
                else:
                    share = mean + tile_period - lane_uncertainty - time
                shares.append((share, port))
            if not shares:
                failures.append(f"no {direction} time read at {instance}")
                continue
            share, port = max(shares)
            worst[direction] = (share, port, sum(value > budget for value, _ in shares), len(shares))
            if share > budget:
                failures.append(f"{instance} {direction} {port} takes {share:.1f} ps outside, over the budget of {budget:.1f} ps")
        table.append((instance, mean, worst))

    if not table:
        failures.append(f"no lane pin read in {arguments.run}")

    with open(arguments.report, "w") as out:
        out.write("Lane budgets against each placement, flat timing in func mode at the slow corner\n\n")
        out.write(f"Budgets from {arguments.lane_sdc}: inputs arrive within {input_budget:.1f} ps of the lane's mean\n"
                  f"register clock arrival, scan inputs within {scan_budget:.1f} ps, outputs leave {output_budget:.1f} ps for the outside path, with\n"
                  f"{lane_uncertainty:.1f} ps of setup uncertainty charged to the lane ({tile_uncertainty:.1f} ps at the top).\n\n")
        out.write(f"{'lane':<9}{'mean clock':>11}  {'worst input':<22}{'outside':>9}{'margin':>9}{'over':>7}"
                  f"  {'worst scan input':<22}{'outside':>9}{'margin':>9}{'over':>7}"
                  f"  {'worst output':<22}{'outside':>9}{'margin':>9}{'over':>7}\n")
        for instance, mean, worst in table:
            line = f"{instance:<9}{mean:>11.1f}"
            for direction, budget in (("input", input_budget), ("scan", scan_budget), ("output", output_budget)):
                if direction in worst:
                    share, port, over, count = worst[direction]
                    line += f"  {port:<22}{share:>9.1f}{budget - share:>9.1f}{over:>4}/{count:<3}"
                else:
                    line += f"  {'--':<22}{'--':>9}{'--':>9}{'--':>7}"
            out.write(line + "\n")
        out.write("\nTimes in ps. Outside is the share of the path outside the lane, counted from the lane's mean\n"
                  "clock arrival. Over counts the pins over the budget of all pins timed.\n")
        if untimed:
            out.write("\nPins with no arrival or required time in func mode (held by case analysis or tied):\n")
            for port, instances in sorted(untimed.items()):
                out.write(f"  {port:<16}{len(instances)} lanes\n")
        if other:
            out.write(f"\n{other} times at lane pins came from other clocks or edges and were not judged.\n")

    parts = []
    for direction, budget in (("input", input_budget), ("scan", scan_budget), ("output", output_budget)):
        values = [(worst[direction][0], instance) for instance, _, worst in table if direction in worst]
        if values:
            share, instance = max(values)
            parts.append(f"worst {direction} {share:.1f} ps of {budget:.1f} ({instance})")
    figure = ", ".join(parts) or "no lane pin timed"
    return verdict(KEY, failures[:4] + ([f"{len(failures) - 4} more"] if len(failures) > 4 else []), figure)


if __name__ == "__main__":
    sys.exit(main())
