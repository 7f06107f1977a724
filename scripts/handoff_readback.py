#!/usr/bin/env python3
# =============================================================================
# handoff_readback.py
# Readback of every hand-off view as a check
# =============================================================================

import argparse
import csv
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
import time

from handoff_pins import read_def

DESIGNS = ("ntt_lane", "ntt_tile")
SIGNOFF_REPORT = "build/signoff/{design}/report.json"
SIGNOFF_SPEF = "build/signoff/{design}/parasitics/{tag}.spef"

# The sign-off configuration of each level, where it is not named after the
# level (the tile is signed off by its revision 2 configuration)
SIGNOFF_NAME = {}
RECORDED = "runs/signoff.csv"
TAGS = {"slow": "SS", "typical": "TT", "fast": "FF"}

# Kit Liberty timing groups on output ports, and the lane view read once for
# each corner under one library name
EXPECTED_WARNINGS = {"1212", "1140"}

SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty",
    "set_clock_latency", "set_clock_transition", "set_propagated_clock", "set_clock_groups",
    "set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay", "set_false_path",
    "set_multicycle_path", "set_case_analysis", "set_timing_derate", "set_driving_cell",
    "set_input_transition", "set_load", "set_max_transition", "set_max_capacitance",
    "set_max_fanout", "set_disable_timing", "set_sense", "set_clock_sense", "group_path",
    "set_units", "set_logic_zero", "set_logic_one", "set_ideal_network",
}
FOREIGN = re.compile(r"\bsource\b|/opt/signoff|at_mean_arrival|mean_clock_arrival|clock_arrival::|\bsta::|\bord::")
# A driving cell tied to one library drives the ports alike at every corner.
CORNER_BOUND = re.compile(r"^set_driving_cell\b.*\s-library\s")


class Report:
    def __init__(self):
        self.lines = []
        self.failed = 0

    def check(self, name, passed, text):
        self.lines.append(f"{'PASS' if passed else 'FAIL'}  {name}: {text}")
        self.failed += not passed
        print(self.lines[-1], flush=True)

    def note(self, text=""):
        self.lines.append(text)
        print(text, flush=True)


def views(design, corners, modes):
    names = [f"{design}{suffix}" for suffix in (".odb", ".def", ".gds", ".lef", ".v", ".pg.v",
                                               "_pins.txt", "_budgets.txt")]
    names += [f"{design}_{corner}.{kind}" for kind in ("lib", "spef") for corner in corners]
    names += [f"{design}_{mode}.sdc" for mode in modes] + [f"{design}_budgets_{mode}.sdc" for mode in modes]
    return names


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def def_components(path, master):
    count = 0
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 3 and words[0] == "-" and words[2] == master:
                count += 1
            elif words[:2] == ["END", "COMPONENTS"]:
                break
    return count


def spef_totals(path):
    """Design name, net count and total net capacitance in pF."""
    design, scale, nets, ended, total = None, None, 0, 0, 0.0
    units = {"PF": 1.0, "FF": 1e-3}
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                nets += 1
                total += float(line.split()[2])
            elif line.startswith("*END"):
                ended += 1
            elif line.startswith("*DESIGN "):
                design = line.split('"')[1]
            elif line.startswith("*C_UNIT"):
                words = line.split()
                scale = float(words[1]) * units[words[2].upper()]
    if design is None or scale is None or not nets:
        raise ValueError("no design name, capacitance unit or nets")
    if ended != nets:
        raise ValueError(f"{nets} nets begin and {ended} end, so the file is cut short")
    return design, nets, total * scale


# -----------------------------------------------------------------------------
# Layout views
# -----------------------------------------------------------------------------

def check_layout(report, directory, design, dies):
    import klayout.db as db

    units, die, pins = dies[design]
    size = ((die[2] - die[0]) / units, (die[3] - die[1]) / units)

    lef = os.path.join(directory, f"{design}.lef")
    layout = db.Layout()
    layout.read(lef)
    cells = [cell.name for cell in layout.each_cell()]
    box = layout.cell(design).dbbox() if design in cells else None
    with open(lef) as handle:
        lef_pins = {line.split()[1] for line in handle if line.strip().startswith("PIN ")}
    def_pins = {pin["name"] for pin in pins}
    passed = (cells == [design] and box is not None and
              abs(box.width() - size[0]) < 1e-3 and abs(box.height() - size[1]) < 1e-3 and
              lef_pins == def_pins)
    report.check(f"lef {design}", passed,
                 f"macros {', '.join(cells) or 'none'}, "
                 f"{box.width() if box else 0:.3f} x {box.height() if box else 0:.3f} um "
                 f"(die {size[0]:.3f} x {size[1]:.3f}), {len(lef_pins)} pins against "
                 f"{len(def_pins)} in the DEF")

    gds = os.path.join(directory, f"{design}.gds")
    layout = db.Layout()
    layout.read(gds)
    tops = [cell.name for cell in layout.top_cells()]
    top = layout.cell(design)
    box = top.dbbox() if top else None
    passed = (tops == [design] and box is not None and
              abs(box.width() - size[0]) < 1e-3 and abs(box.height() - size[1]) < 1e-3)
    text = (f"top cell {', '.join(tops)}, {box.width() if box else 0:.3f} x "
            f"{box.height() if box else 0:.3f} um, {layout.cells()} cells")
    if design == "ntt_tile" and top:
        lane = layout.cell("ntt_lane")
        placed = sum(1 for instance in top.each_inst() if instance.cell.name == "ntt_lane")
        wanted = def_components(os.path.join(directory, f"{design}.def"), "ntt_lane")
        lane_units, lane_die, _ = dies["ntt_lane"]
        lane_size = ((lane_die[2] - lane_die[0]) / lane_units, (lane_die[3] - lane_die[1]) / lane_units)
        merged = (lane is not None and not lane.is_empty() and lane.child_cells() > 0 and
                  abs(lane.dbbox().width() - lane_size[0]) < 1e-3)
        passed = passed and merged and placed == wanted
        text += (f", {placed} lanes placed of {wanted} in the DEF, lane cell "
                 f"{'merged with ' + str(lane.child_cells()) + ' child cells' if merged else 'empty or missing'}")
    report.check(f"gds {design}", passed, text)


# -----------------------------------------------------------------------------
# Text views
# -----------------------------------------------------------------------------

def check_sdc(report, path):
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    unknown, foreign, bound, commands = [], [], [], 0
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        commands += 1
        word = line.split()[0]
        if word not in SDC_COMMANDS:
            unknown.append(f"{word} (line {number})")
        if FOREIGN.search(line):
            foreign.append(f"line {number}")
        if CORNER_BOUND.search(line):
            bound.append(f"line {number}")
    passed = commands > 0 and not unknown and not foreign and not bound
    text = (f"{commands} commands, none sources a file, calls a tool's procedure "
            f"or ties a driver to one corner")
    if not passed:
        text = (f"{commands} commands; unknown: {', '.join(unknown[:5]) or 'none'}; "
                f"sourcing or tool calls: {', '.join(foreign[:5]) or 'none'}; "
                f"drivers of one library: {', '.join(bound[:5]) or 'none'}")
    report.check(f"sdc {os.path.basename(path)}", passed, text)


def clock_to_output(path):
    """Cell name and the mean of the first entry of every clock-to-output table."""
    cell, values, edge = None, [], False
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
            if match and cell is None:
                cell = match.group(1)
            elif "timing_type" in line:
                edge = "rising_edge" in line or "falling_edge" in line
            elif edge and line.strip().startswith("values("):
                values.append(float(line.split('"')[1].split(",")[0]))
                edge = False
    if cell is None or not values:
        raise ValueError("no cell or no clock-to-output arc")
    return cell, sum(values) / len(values)


# The fast view must not carry the slow clock-to-output, which a session with
# several corners writes into every view.
def check_liberty(report, directory, design, corners):
    means = {}
    for corner in corners:
        path = os.path.join(directory, f"{design}_{corner}.lib")
        try:
            cell, means[corner] = clock_to_output(path)
            if cell != design:
                report.check(f"lib {design} {corner}", False, f"cell {cell}, not {design}")
        except (OSError, ValueError, IndexError) as error:
            report.check(f"lib {design} {corner}", False, f"unparsed: {error}")
    if len(means) == len(corners):
        ordered = all(means[a] > means[b] for a, b in zip(corners, corners[1:]))
        report.check(f"lib {design}", ordered, "clock to output, mean of the first table entries: "
                     + ", ".join(f"{corner} {means[corner]:.1f} ps" for corner in corners))


def check_pins(report, directory, design, dies):
    signals = sum(pin["use"] not in ("POWER", "GROUND") for pin in dies[design][2])
    with open(os.path.join(directory, f"{design}_pins.txt")) as handle:
        rows = [line.split() for line in handle if line.strip() and not line.startswith("#")]
    passed = len(rows) == signals and all(len(row) == 7 and row[0] in "NESW" for row in rows)
    report.check(f"pins {design}", passed, f"{len(rows)} rows for {signals} signal pins in the DEF")


def check_spef(report, directory, design, corners, flow):
    totals = {}
    for corner in corners:
        path = os.path.join(directory, f"{design}_{corner}.spef")
        try:
            name, nets, total = spef_totals(path)
            totals[corner] = total
            report.check(f"spef {design} {corner}", name == design,
                         f"design {name}, {nets} nets, {total:.3f} pF")
        except (OSError, ValueError, IndexError, KeyError) as error:
            report.check(f"spef {design} {corner}", False, f"unparsed: {error}")
    try:
        _, nets, total = spef_totals(os.path.join(flow, "6_final.spef"))
        report.note(f"      the flow's 6_final.spef: {nets} nets, {total:.3f} pF")
    except (OSError, ValueError, IndexError, KeyError) as error:
        report.note(f"      the flow's 6_final.spef was not read: {error}")
    return totals


def compare_lane_views(report, directory, corners, lane_db):
    """Hand-off lane views against those that the tile was built on."""
    for corner in corners:
        ours = os.path.join(directory, f"ntt_lane_{corner}.lib")
        theirs = os.path.join(lane_db, f"ntt_lane_{corner}.lib")
        try:
            with open(ours) as first, open(theirs) as second:
                left, right = first.read().splitlines(), second.read().splitlines()
        except OSError as error:
            report.note(f"      ntt_lane_{corner}.lib was not compared: {error}")
            continue
        differ = sum(a != b for a, b in zip(left, right)) + abs(len(left) - len(right))
        report.note(f"      ntt_lane_{corner}.lib: {differ} of {len(right)} lines differ from {theirs}")


def signoff_figures(design, handoff_def):
    """Sign-off figures in ps, their source and whether they are of this layout."""
    path = SIGNOFF_REPORT.format(design=SIGNOFF_NAME.get(design, design))
    if os.path.isfile(path):
        with open(path) as handle:
            data = json.load(handle)
        figures = {key: value * 1000 for key, value in data.get("figures", {}).items()
                   if key.endswith("_ns") and ("slack" in key)}
        wires = {key: value for key, value in data.get("figures", {}).items()
                 if key.startswith("wire_capacitance_")}
        digests = [value for key, value in data.get("inputs", {}).items() if key.endswith(".def")]
        same = sha256(handoff_def) in digests
        return figures, wires, f"{path}, {'the same DEF' if same else 'another DEF'}", same
    figures = {}
    if os.path.isfile(RECORDED):
        with open(RECORDED) as handle:
            for row in csv.DictReader(handle):
                if row["name"] == SIGNOFF_NAME.get(design, design) and row["figure"] in ("setup_slack_ns", "hold_slack_ns"):
                    figures[row["figure"]] = float(row["value"]) * 1000
    return figures, {}, f"{path} missing, so the recorded figures of {RECORDED}", False


# -----------------------------------------------------------------------------
# Timing
# -----------------------------------------------------------------------------

def run_sta(report, arguments, work):
    environment = dict(os.environ, HANDOFF_DIR=os.path.abspath(arguments.dir),
                       HANDOFF_CORNERS=arguments.corners, HANDOFF_MODES=arguments.modes)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "handoff_readback.tcl")
    log = os.path.join(work, "sta.log")
    start = time.time()
    with open(log, "w") as handle:
        status = subprocess.run(shlex.split(arguments.sta) + [script], env=environment,
                                stdout=handle, stderr=subprocess.STDOUT).returncode
    with open(log) as handle:
        lines = handle.read().splitlines()
    results = {}
    for line in lines:
        words = line.split()
        if words[:1] == ["RESULT"]:
            results[tuple(words[1:-1])] = words[-1]
        elif words[:1] == ["FAIL"]:
            report.check("sta", False, line.split(None, 1)[1])
    warnings = {}
    for line in lines:
        match = re.match(r"^(Warning|Error):? (\d+)", line)
        if match and not (match.group(1) == "Warning" and match.group(2) in EXPECTED_WARNINGS):
            warnings.setdefault(match.group(2), line)
    steps = sum(line.startswith("DONE") for line in lines)
    ended = "END" in lines
    report.check("sta session", status == 0 and ended and not warnings,
                 f"exit {status}, {steps} steps done, {'ended' if ended else 'did not end'}, "
                 f"{len(warnings)} unexpected message kinds, {time.time() - start:.0f} s (log {log})")
    for line in list(warnings.values())[:8]:
        report.note(f"      {line}")
    return results


def timing_table(report, results, corners, dies, directory):
    report.note()
    report.note("Timing of the func mode from the hand-off views, against sign-off (ps)")
    report.note()
    report.note(f"  {'level':<9} {'check':<6} {'corner':<8} {'readback':>9} {'sign-off':>9}")
    sources = []
    for design in DESIGNS:
        figures, _, source, _ = signoff_figures(design, os.path.join(directory, f"{design}.def"))
        sources.append(f"  {design}: {source}")
        for side in ("setup", "hold"):
            for corner in corners:
                value = results.get((design, side, corner))
                reference = figures.get(f"{side}_slack_func_{TAGS[corner]}_ns")
                worst = corners[0] if side == "setup" else corners[-1]
                if reference is None and corner == worst:
                    reference = figures.get(f"{side}_slack_ns")
                reference = "-" if reference is None else f"{reference:.1f}"
                report.note(f"  {design:<9} {side:<6} {corner:<8} {value or '-':>9} {reference:>9}")
    report.note()
    report.note("Sign-off figures from:")
    for line in sources:
        report.note(line)
    wanted = [(design, side, corner) for design in DESIGNS for side in ("setup", "hold") for corner in corners]
    missing = [" ".join(key) for key in wanted if key not in results]
    report.check("sta figures", not missing,
                 f"{len(wanted) - len(missing)} of {len(wanted)} slacks read"
                 + (f", missing {', '.join(missing)}" if missing else ""))


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Readback of every hand-off view as a check")
    parser.add_argument("--dir", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--modes", required=True)
    parser.add_argument("--sta", required=True)
    parser.add_argument("--lane-db", required=True, help="the lane's final results folder")
    parser.add_argument("--tile-db", required=True, help="the tile's final results folder")
    parser.add_argument("--signoff-name", action="append", default=[], metavar="DESIGN=NAME",
                        help="sign-off configuration of a level, where it differs from the level's name")
    arguments = parser.parse_args()
    for pair in arguments.signoff_name:
        design, name = pair.split("=", 1)
        SIGNOFF_NAME[design] = name
    corners, modes = arguments.corners.split(), arguments.modes.split()
    os.makedirs(arguments.work, exist_ok=True)
    report = Report()
    report.note(f"Readback of the hand-off in {arguments.dir}")
    report.note()

    # Files
    missing = []
    for design in DESIGNS:
        for name in views(design, corners, modes):
            path = os.path.join(arguments.dir, name)
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                missing.append(name)
    total = len(DESIGNS) * len(views(DESIGNS[0], corners, modes))
    report.check("files", not missing, f"{total - len(missing)} of {total} present"
                 + (f", missing or empty: {', '.join(missing)}" if missing else ""))

    # Layout and text views
    dies = {}
    for design in DESIGNS:
        try:
            _, units, die, pins = read_def(os.path.join(arguments.dir, f"{design}.def"))
            dies[design] = (units, die, pins)
        except (OSError, ValueError) as error:
            report.check(f"def {design}", False, f"unparsed: {error}")
    flows = {"ntt_lane": arguments.lane_db, "ntt_tile": arguments.tile_db}
    for design in DESIGNS:
        if design in dies and len(dies) == len(DESIGNS):
            try:
                check_layout(report, arguments.dir, design, dies)
                check_pins(report, arguments.dir, design, dies)
            except (OSError, RuntimeError, ValueError) as error:
                report.check(f"layout {design}", False, f"unread: {error}")
        for mode in modes:
            for name in (f"{design}_{mode}.sdc", f"{design}_budgets_{mode}.sdc"):
                path = os.path.join(arguments.dir, name)
                if os.path.isfile(path):
                    check_sdc(report, path)
        check_liberty(report, arguments.dir, design, corners)
        totals = check_spef(report, arguments.dir, design, corners, flows[design])
        _, wires, source, same = signoff_figures(design, os.path.join(arguments.dir, f"{design}.def"))
        for corner, total in totals.items():
            reference = wires.get(f"wire_capacitance_{TAGS[corner]}_pf")
            if reference is not None:
                report.note(f"      {design} {corner}: {total:.3f} pF against sign-off's "
                            f"{reference:.3f} pF ({100 * (total / reference - 1):+.1f}%, {source})")
        if not wires:
            path = SIGNOFF_SPEF.format(design=SIGNOFF_NAME.get(design, design), tag=TAGS[corners[0]])
            try:
                _, nets, total = spef_totals(path)
                report.note(f"      {path}: {nets} nets, {total:.3f} pF, from a sign-off run "
                            f"whose layout is not known to be this one")
            except (OSError, ValueError, IndexError, KeyError) as error:
                report.note(f"      {path} was not read: {error}")

    compare_lane_views(report, arguments.dir, corners, arguments.lane_db)

    # Timing
    if report.failed:
        report.check("sta session", False, "not run, because the checks above failed")
    else:
        results = run_sta(report, arguments, arguments.work)
        timing_table(report, results, corners, dies, arguments.dir)

    report.note()
    if report.failed:
        report.note(f"readback FAIL: {report.failed} checks failed")
    else:
        report.note("readback PASS")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(report.lines) + "\n")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
