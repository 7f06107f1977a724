#!/usr/bin/env python3
# =============================================================================
# hold_classes.py
# Hold buffers of the tile counted by class
# =============================================================================

import argparse
import csv
import hashlib
import os
import statistics
import sys

from own_timing import Missing, missing_files, verdict

KEY = "ntt_hold_classes"
CLASSES = (
    ("a", "scan stitches inside the top"),
    ("b", "lane pins into the top"),
    ("c", "top into lane pins"),
    ("d", "tile input ports"),
    ("e", "the rest"),
)
ORDER = [name for name, _ in CLASSES]
STAGE_TITLES = {"place": "placement", "tree": "clock tree", "route": "routing", "eco": "ECO"}
EXAMPLES = (0.25, 0.5, 0.75)

# The policy's hold margin of the floorplan note (section 10)
MARGIN_PS = 5.0

# The router's timer reads a few port drives about 1 ps apart from
# sign-off's timer, so a path may differ by more than the usual agreement,
# but only a few.
AGREEMENT_PS = 0.5
AGREEMENT_SHARE = 0.01


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

def read_table(path, columns):
    if not os.path.isfile(path):
        raise Missing(f"no {path}")
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t", quoting=csv.QUOTE_NONE)
        if reader.fieldnames is None or not set(columns) <= set(reader.fieldnames):
            raise Missing(f"{path} lacks the columns {', '.join(sorted(set(columns) - set(reader.fieldnames or [])))}")
        return list(reader)


def read_summary(path):
    if not os.path.isfile(path):
        raise Missing(f"no {path}")
    with open(path) as handle:
        return dict(line.rstrip("\n").split("\t", 1) for line in handle if "\t" in line)


def plain(name):
    """The database escapes brackets in instance names; the timer and the power table do not."""
    return name.replace("\\", "")


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:16]


class Trace:
    """Hold buffers of one database with their chains' drivers and loads."""

    def __init__(self, folder, label):
        self.label = label
        self.summary = read_summary(os.path.join(folder, f"{label}.summary.tsv"))
        rows = read_table(os.path.join(folder, f"{label}.buffers.tsv"),
                          ("buffer", "master", "area_um2", "driver_kind", "driver", "driver_pin",
                           "hold_before", "other_before", "loads"))
        self.buffers = {row["buffer"]: row for row in rows}
        if str(len(self.buffers)) != self.summary.get("hold_buffers"):
            raise Missing(f"{label}: {len(self.buffers)} buffers listed, {self.summary.get('hold_buffers')} counted")
        self.loads = {name: [] for name in self.buffers}
        for row in read_table(os.path.join(folder, f"{label}.loads.tsv"),
                              ("buffer", "load_kind", "load", "load_pin", "nearest_buffer")):
            if row["buffer"] not in self.loads:
                raise Missing(f"{label}: load of unknown buffer {row['buffer']}")
            self.loads[row["buffer"]].append(row)
        for name, row in self.buffers.items():
            if row["driver_kind"] == "none":
                raise Missing(f"{label}: the chain of {name} has no driver with a timing view")
            if int(row["loads"]) != len(self.loads[name]):
                raise Missing(f"{label}: {name} lists {len(self.loads[name])} of {row['loads']} loads")
            for load in self.loads[name]:
                if load["load_kind"] == "none":
                    raise Missing(f"{label}: {name} feeds {load['load']} without a timing view")

    def pair_class(self, name, load):
        """Class of one driver and one load; the driver's side decides first."""
        driver = self.buffers[name]
        if driver["driver_kind"] == "lane":
            return "b"
        if load["load_kind"] == "lane":
            return "c"
        if driver["driver_kind"] == "port":
            return "d"
        if (driver["driver_kind"] == "register" and driver["driver_pin"] in ("Q", "QN")
                and load["load_kind"] == "register" and load["load_pin"] == "SI"):
            return "a"
        return "e"

    def classes(self, name):
        found = {self.pair_class(name, load) for load in self.loads[name]}
        return found or {"e"}

    def buffer_class(self, name):
        """A buffer whose loads span classes goes to the first of them in the order a to e."""
        found = self.classes(name)
        return next(name for name in ORDER if name in found)


# -----------------------------------------------------------------------------
# Paths
# -----------------------------------------------------------------------------

PATH_COLUMNS = ("load_kind", "load", "load_pin", "nearest_buffer", "start", "end", "slack_ps", "launch_ps",
                "start_delay_ps", "hold_buffers", "hold_delay_ps", "other_cells_ps", "wires_ps", "arrival_ps",
                "capture_ps", "capture_early_ps", "uncertainty_ps", "crpr_ps", "library_ps", "required_ps")
NUMBERS = PATH_COLUMNS[6:]


def read_paths(path):
    paths = {}
    unreached = 0
    for row in read_table(path, PATH_COLUMNS):
        if row["slack_ps"] == "none":
            unreached += 1
            continue
        try:
            for column in NUMBERS:
                row[column] = float(row[column])
        except ValueError:
            raise Missing(f"{path}: unread figure in the path to {row['load']}")
        total = (row["launch_ps"] + row["start_delay_ps"] + row["hold_delay_ps"] + row["other_cells_ps"]
                 + row["wires_ps"])
        if abs(total - row["arrival_ps"]) > 0.05:
            raise Missing(f"{path}: the delays to {row['end']} add up to {total:.3f}, not {row['arrival_ps']:.3f} ps")
        paths[(row["load"], row["load_pin"], row["nearest_buffer"])] = row
    return paths, unreached


def class_paths(trace, paths):
    """{class: [path]}, each load behind a chain once, by its pair class"""
    found = {name: {} for name in ORDER}
    for name, loads in trace.loads.items():
        for load in loads:
            path = paths.get((load["load"], load["load_pin"], load["nearest_buffer"]))
            if path is not None:
                found[trace.pair_class(name, load)][(load["load"], load["load_pin"], load["nearest_buffer"])] = path
    return {name: sorted(rows.values(), key=lambda row: row["slack_ps"]) for name, rows in found.items()}


def skew(path):
    """Capture after launch, with the pessimism of the common clock path removed"""
    return path["capture_ps"] + path["crpr_ps"] - path["launch_ps"]


def demand(path):
    return path["uncertainty_ps"] + path["library_ps"]


def spread(path):
    """Late less early arrival at the capturing clock pin, from the derates"""
    return path["capture_ps"] - path["capture_early_ps"]


def spare(path):
    """The load would keep the margin without any of its hold buffers, if the wires stayed as they are."""
    return path["slack_ps"] - path["hold_delay_ps"] >= MARGIN_PS


def median(rows, value):
    return statistics.median(value(row) for row in rows)


def by_class_apart(by_class, signoff):
    rows = []
    for paths in by_class.values():
        for row in paths:
            entry = signoff.get(row["end"])
            if entry is not None and entry[1] == row["start"] and abs(row["slack_ps"] - entry[0]) > AGREEMENT_PS:
                rows.append(row)
    return rows


def read_signoff_paths(path):
    """{end: (slack_ps, start)} of the hold checks in sign-off's own session"""
    if not os.path.isfile(path):
        raise Missing(f"no {path}")
    found = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[:3] == ["slack", "min", "hold"] and len(fields) == 7:
                slack = float(fields[4]) * 1000
                if fields[5] not in found or slack < found[fields[5]][0]:
                    found[fields[5]] = (slack, fields[6])
    if not found:
        raise Missing(f"no hold slack in {path}")
    return found


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def path_lines(path, label):
    lines = [f"  {label}  {path['start']}", f"  {'':>{len(label)}}  -> {path['end']}"]
    lines.append(
        f"  {'':>{len(label)}}  launch {path['launch_ps']:.1f}, capture {path['capture_ps']:.1f} "
        f"(early {path['capture_early_ps']:.1f}), pessimism {path['crpr_ps']:.1f}, skew {skew(path):+.1f}; "
        f"start {path['start_delay_ps']:.1f}, "
        f"{int(path['hold_buffers'])} hold buffers {path['hold_delay_ps']:.1f}, other cells "
        f"{path['other_cells_ps']:.1f}, wires {path['wires_ps']:.1f}; needs {demand(path):.1f} "
        f"(uncertainty {path['uncertainty_ps']:.1f}, library {path['library_ps']:.1f}); "
        f"slack {path['slack_ps']:.1f}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Counts the tile's hold buffers by class.")
    parser.add_argument("--runs", required=True, help="folder of the sessions")
    parser.add_argument("--stages", nargs="+", default=["place", "tree", "route", "eco"])
    parser.add_argument("--power", required=True, help="sign-off's power table of the final layout")
    parser.add_argument("--signoff-paths", required=True, help="sign-off's timing facts, func mode, fast corner")
    parser.add_argument("--signoff-slow-paths", required=True, help="the same at the slow corner")
    parser.add_argument("--layouts", nargs="+", default=[])
    parser.add_argument("--inputs", nargs="+", default=[])
    parser.add_argument("--report", required=True)
    parser.add_argument("--limit", type=int, help="most hold buffers of the final layout")
    arguments = parser.parse_args()

    missing = missing_files(arguments.layouts + arguments.inputs
                            + [arguments.power, arguments.signoff_paths, arguments.signoff_slow_paths])
    if missing:
        return verdict(KEY, [f"missing input {', '.join(missing)}"], "not counted")
    if arguments.stages != ["place", "tree", "route", "eco"]:
        return verdict(KEY, [f"stages {' '.join(arguments.stages)}, not place tree route eco"], "not counted")

    try:
        traces = {stage: Trace(arguments.runs, stage) for stage in arguments.stages}
        final = traces["eco"]
        paths, unreached = read_paths(os.path.join(arguments.runs, "eco.paths.tsv"))
        flat_paths, flat_unreached = read_paths(os.path.join(arguments.runs, "flat.paths.tsv"))
        timing = read_summary(os.path.join(arguments.runs, "eco.summary.tsv"))
        flat_timing = read_summary(os.path.join(arguments.runs, "flat.summary.tsv"))
        power_rows = read_table(arguments.power, ("instance", "cell", "total_w"))
        signoff = read_signoff_paths(arguments.signoff_paths)
        signoff_slow = read_signoff_paths(arguments.signoff_slow_paths)
    except (Missing, OSError) as error:
        return verdict(KEY, [str(error)], "not counted")

    failures = []

    # Stages
    names = {stage: set(trace.buffers) for stage, trace in traces.items()}
    # A stage may take out hold buffers of the one before it, as the tree
    # stage's setup pass does at the input ports. They are counted as gone,
    # and the final layout's buffers are classed as they stand.
    origin = {}
    earlier = set()
    previous = set()
    removed = {}
    for stage in arguments.stages:
        for name in names[stage] - earlier:
            origin[name] = stage
        removed[stage] = len(previous - names[stage])
        previous = names[stage]
        earlier = names[stage] | earlier
    resized = sorted(name for name in names["route"] & names["eco"]
                     if traces["route"].buffers[name]["master"] != final.buffers[name]["master"])

    # Power of each buffer, from the final layout
    power = {}
    for row in power_rows:
        power[row["instance"]] = (row["cell"], row["total_w"])
    top_watts = 0.0
    try:
        top_watts = sum(float(row["total_w"]) for row in power_rows)
    except ValueError:
        failures.append(f"unread power in {arguments.power}")
    for name, row in final.buffers.items():
        entry = power.get(plain(name))
        if entry is None:
            failures.append(f"{name} missing from the power table")
        elif entry[0] != row["master"]:
            failures.append(f"{name} is a {row['master']} in the layout and a {entry[0]} in the power table")
    if failures:
        return verdict(KEY, failures[:5] + ([f"and {len(failures) - 5} more"] if len(failures) > 5 else []),
                       "not counted")

    def microwatts(name):
        return float(power[plain(name)][1]) * 1e6

    # Classes of the buffers in the final layout: those from before the ECO
    # as the tree stage's database has them (the route stage's for its own),
    # the ECO's own and the whole release as the final one has them. Buffers
    # that a later stage took out are counted in the stage table only.
    def before_trace(name):
        return traces["route"] if origin[name] == "route" else traces["tree"]

    columns = {
        "place": [name for name in final.buffers if origin[name] == "place"],
        "tree": [name for name in final.buffers if origin[name] == "tree"],
        "route": [name for name in final.buffers if origin[name] == "route"],
        "before": [name for name in final.buffers if origin[name] != "eco"],
        "eco": [name for name in final.buffers if origin[name] == "eco"],
        "all": sorted(final.buffers),
    }
    table = {}
    for column, members in columns.items():
        for name in members:
            trace = final if column in ("eco", "all") else before_trace(name)
            entry = table.setdefault((column, trace.buffer_class(name)), [0, 0.0, 0.0])
            entry[0] += 1
            entry[1] += float(trace.buffers[name]["area_um2"])
            entry[2] += microwatts(name)
    changed = sum(1 for name in names["tree"] if traces["tree"].buffer_class(name) != final.buffer_class(name))
    mixed = {}
    for name in final.buffers:
        found = final.classes(name)
        if len(found) > 1:
            mixed.setdefault("".join(sorted(found)), []).append(name)

    # Timing of the loads behind the chains
    by_class = class_paths(final, paths)
    flat_by_class = class_paths(final, flat_paths)
    compared = []
    for rows in by_class.values():
        for row in rows:
            entry = signoff.get(row["end"])
            if entry is not None and entry[1] == row["start"]:
                compared.append(row["slack_ps"] - entry[0])
    apart = [value for value in compared if abs(value) > AGREEMENT_PS]
    if not compared:
        failures.append("no path to compare with sign-off's slacks")
    elif len(apart) > AGREEMENT_SHARE * len(compared):
        failures.append(f"{len(apart)} of {len(compared)} slacks differ from sign-off's by more than {AGREEMENT_PS} ps")
    if timing.get("hold_worst_ps") in (None, "none"):
        failures.append("no worst hold slack in the final session")
    if not any(key.startswith("reference_") for key in timing):
        failures.append("no port budget register in the final session")
    if not flat_by_class["b"] and by_class["b"]:
        failures.append("chains from the lanes untimed on the flat design")

    # Mixed loads: which load is nearer its limit
    mixed_first = 0
    mixed_timed = 0
    for group, members in mixed.items():
        for name in members:
            worst = {}
            for load in final.loads[name]:
                path = paths.get((load["load"], load["load_pin"], load["nearest_buffer"]))
                if path is None:
                    continue
                pair = final.pair_class(name, load)
                worst[pair] = min(worst.get(pair, float("inf")), path["slack_ps"])
            if len(worst) > 1:
                mixed_timed += 1
                assigned = final.buffer_class(name)
                if worst[assigned] == min(worst.values()):
                    mixed_first += 1

    # Text
    out = ["Hold buffers of the tile by class, fast corner, func mode, times in ps", "", "Layouts read:"]
    for name in arguments.layouts:
        out.append(f"  {name:<58} sha256 {checksum(name)}")
    out.append("Timing inputs:")
    for name in arguments.inputs + [arguments.power]:
        out.append(f"  {name:<58} sha256 {checksum(name)}")

    out.append("\nHold buffers (hold*) in each database:\n")
    out.append(f"{'stage':<12}{'database':<70}{'buffers':>9}{'new':>7}{'gone':>6}")
    for stage, layout in zip(arguments.stages, arguments.layouts or [""] * len(arguments.stages)):
        new = sum(1 for value in origin.values() if value == stage)
        out.append(f"{STAGE_TITLES[stage]:<12}{layout:<70}{len(names[stage]):>9,}{new:>7,}{removed[stage]:>6}")
    out.append(f"\nBuffers of earlier stages resized by the ECO: {len(resized)}")
    sizes = {}
    for name in resized:
        key = (traces["route"].buffers[name]["master"], final.buffers[name]["master"])
        sizes[key] = sizes.get(key, 0) + 1
    for (before, after), count in sorted(sizes.items()):
        out.append(f"  {before} -> {after}: {count}")
    out.append(f"Buffers before the ECO whose class differs in the final database: {changed}")
    out.append(f"Buffers of the final database whose loads span classes: {sum(len(v) for v in mixed.values())}")
    for group, members in sorted(mixed.items()):
        out.append(f"  classes {group}: {len(members)}, counted in {ORDER[min(ORDER.index(c) for c in group)]}")
    if mixed_timed:
        out.append(f"  of these, {mixed_first} of {mixed_timed} timed have their least slack at the load of the class"
                   f" they are counted in")

    shown = [stage for stage in arguments.stages if any(value == stage for value in origin.values())] + ["all"]
    out.append("\nHold buffers by class and by the stage that inserted them. Buffers before the ECO are classified")
    out.append("on the tree stage's database, the ECO's and all on the final one.\n")
    out.append(f"{'class':<36}" + "".join(f"{STAGE_TITLES.get(column, 'all'):>12}" for column in shown))
    for name, title in CLASSES:
        out.append(f"({name}) {title:<32}" + "".join(f"{table.get((column, name), (0,))[0]:>12,}" for column in shown))
    out.append(f"{'total':<36}" + "".join(f"{sum(table.get((column, name), (0,))[0] for name in ORDER):>12,}"
                                         for column in shown))

    out.append("\nCell area (um2, from the masters of each database) and power (uW, workload, final layout) by class.\n")
    out.append(f"{'class':<36}" + "".join(f"{title:>20}" for title in ("before the ECO", "ECO", "all")))
    out.append(f"{'':<36}" + f"{'area    power':>20}" * 3)
    totals = {column: [0.0, 0.0] for column in ("before", "eco", "all")}
    for name, title in CLASSES:
        line = f"({name}) {title:<32}"
        for column in ("before", "eco", "all"):
            _, area, watts = table.get((column, name), (0, 0.0, 0.0))
            totals[column] = [totals[column][0] + area, totals[column][1] + watts]
            line += f"{area:>11.1f}{watts:>9.1f}"
        out.append(line)
    out.append(f"{'total':<36}" + "".join(f"{totals[column][0]:>11.1f}{totals[column][1]:>9.1f}"
                                         for column in ("before", "eco", "all")))
    out.append(f"\nPower of the top's own cells, every row of the table: {top_watts * 1e3:.2f} mW; hold buffers "
               f"{totals['all'][1] / 1e3:.2f} mW ({100 * totals['all'][1] / 1e6 / top_watts:.1f}%)")

    out.append("\nChains by driver and load kind (final database, one row a buffer and load):\n")
    kinds = {}
    for name, loads in final.loads.items():
        driver = final.buffers[name]
        for load in loads:
            key = (driver["driver_kind"], driver["driver_pin"] if driver["driver_kind"] == "register" else "",
                   load["load_kind"], load["load_pin"] if load["load_kind"] == "register" else "")
            kinds[key] = kinds.get(key, 0) + 1
    for key, count in sorted(kinds.items(), key=lambda item: -item[1]):
        out.append(f"  {key[0]:<9}{key[1]:<4}-> {key[2]:<9}{key[3]:<4}{count:>7,}")
    buses = {}
    for name, row in final.buffers.items():
        if final.buffer_class(name) == "d":
            bus = row["driver"].split("[")[0]
            buses[bus] = buses.get(bus, 0) + 1
    out.append("Buffers of class (d) by input port:")
    for bus, count in sorted(buses.items(), key=lambda item: -item[1]):
        out.append(f"  {bus:<24}{count:>7,}")
    chained = sum(1 for row in final.buffers.values() if int(row["other_before"]))
    out.append(f"Buffers with another buffer (not hold*) between them and the driver: {chained:,}")

    out.append(f"\nTiming session: {timing.get('design')}, {timing.get('sdc')}; worst hold {timing.get('hold_worst_ps')} ps,"
               f" {timing.get('unannotated_drivers')} unannotated drivers, none with a load")
    out.append(f"Loads timed through their nearest buffer: {timing.get('loads_timed')}, without a hold path: {unreached}")
    for key in sorted(timing):
        if key.startswith("reference_") and not key.startswith("reference_early_"):
            clock = key[len("reference_"):]
            out.append(f"Port budgets of {clock} count from sign-off's register {timing[key]}, early arrival "
                       f"{timing.get('reference_early_' + clock)} ps; the timer's own pick "
                       f"{timing.get('own_reference_' + clock)}, {timing.get('own_reference_early_' + clock)} ps")
    out.append(f"Against sign-off's own session, same start and end: {len(compared)} paths, slack differs by "
               f"{min(compared, default=0):+.3f} to {max(compared, default=0):+.3f} ps, "
               f"{len(apart)} by more than {AGREEMENT_PS} ps")
    for row in by_class_apart(by_class, signoff):
        out.append(f"  {row['slack_ps'] - signoff[row['end']][0]:+.3f}  {row['start']} -> {row['end']}")
    out.append(f"Flat session on the lanes' netlists: {flat_timing.get('loads_timed')} loads timed, "
               f"without a hold path: {flat_unreached}")

    out.append("\nTypical paths by class, medians over the class's loads. Launch is the launching clock pin's")
    out.append("early arrival (the port's arrival for a port), capture the capturing clock pin's late arrival,")
    out.append("skew the capture after the launch less the pessimism of the common clock path, start the")
    out.append("clock-to-output or lane view delay, and needs the uncertainty and the library's hold time.")
    out.append("Slack is start, buffers, cells and wires less skew and needs. Spread is the late less the")
    out.append("early arrival at the capturing clock pin. Slow is sign-off's hold slack at the slow corner, the")
    out.append(f"worst path to the same end. Spare counts the loads whose slack less the buffers' delay keeps the")
    out.append(f"{MARGIN_PS:.0f} ps margin, so that they would hold without their hold buffers at this corner.\n")
    out.append(f"{'class':<8}{'paths':>6}{'launch':>9}{'capture':>9}{'spread':>8}{'skew':>8}{'start':>8}"
               f"{'buffers':>9}{'delay':>8}{'cells':>8}{'wires':>8}{'needs':>8}{'slack':>8}{'slow':>8}{'spare':>7}")
    for name, _ in CLASSES:
        for label, rows in ((name, by_class[name]), (f"{name} flat", flat_by_class[name] if name in "bc" else [])):
            if not rows:
                continue
            out.append(f"{label:<8}{len(rows):>6}{median(rows, lambda r: r['launch_ps']):>9.1f}"
                       f"{median(rows, lambda r: r['capture_ps']):>9.1f}{median(rows, spread):>8.1f}"
                       f"{median(rows, skew):>+8.1f}"
                       f"{median(rows, lambda r: r['start_delay_ps']):>8.1f}"
                       f"{median(rows, lambda r: r['hold_buffers']):>9.1f}"
                       f"{median(rows, lambda r: r['hold_delay_ps']):>8.1f}"
                       f"{median(rows, lambda r: r['other_cells_ps']):>8.1f}"
                       f"{median(rows, lambda r: r['wires_ps']):>8.1f}{median(rows, demand):>8.1f}"
                       f"{median(rows, lambda r: r['slack_ps']):>8.1f}"
                       f"{median(rows, lambda r: signoff_slow.get(r['end'], (float('nan'),))[0]):>8.1f}"
                       f"{sum(1 for row in rows if spare(row)):>7}")

    out.append("\nExamples at the quartiles of slack in each class:")
    for name, title in CLASSES:
        rows = flat_by_class[name] if name in "bc" and flat_by_class[name] else by_class[name]
        out.append(f"\n({name}) {title}" + (", flat" if rows is not by_class[name] else ""))
        if not rows:
            out.append("  no hold buffer")
            continue
        for quartile in EXAMPLES:
            row = rows[min(len(rows) - 1, int(quartile * len(rows)))]
            out.extend(path_lines(row, f"{int(quartile * 100):>2}%"))

    if arguments.limit is not None and len(final.buffers) > arguments.limit:
        failures.append(f"{len(final.buffers):,} hold buffers, over the limit of {arguments.limit:,}")
    figure = (f"{len(final.buffers):,} hold buffers, " + ", ".join(
        f"{name} {table.get(('all', name), (0,))[0]:,}" for name in ORDER))
    out.append("")
    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(out) + "\n")
        handle.write(f"{'FAIL' if failures else 'PASS'}  {KEY}: {figure}\n")
    print(f"Report: {arguments.report}")
    return verdict(KEY, failures, figure)


if __name__ == "__main__":
    sys.exit(main())
