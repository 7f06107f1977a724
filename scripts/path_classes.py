#!/usr/bin/env python3
# =============================================================================
# path_classes.py
# Worst flat paths by class, bank hops and station segments
# =============================================================================

import argparse
import hashlib
import os
import re
import sys

from own_timing import LANE_PIN, Missing, missing_files, read_summary, verdict

KEY = "ntt_path_classes"
SHOWN = 5
SIDES = {"slow": "setup", "fast": "hold"}
CLASSES = (
    ("lane", "inside a lane"),
    ("top", "inside the top"),
    ("through", "through lane pins"),
    ("port", "tile ports"),
)
HOPS = (
    ("pair_transmit", "0 to 1", "pair buffer output to transmit station"),
    ("transmit_crossbar", "1 to 2", "transmit station to crossbar station"),
    ("crossbar_receive", "2 to 3", "crossbar station to receive station"),
    ("receive_write", "3 to 4", "receive station to bank write register"),
    ("write_sram", "4 to 5", "bank write register to SRAM"),
)
SEGMENTS = (
    ("key_in", "west key-stream ports to first station"),
    ("key_hop", "first to second key-stream station"),
    ("key_out", "second key-stream station to east ports"),
    ("coef_in", "register-file inputs to their first registers"),
    ("coef_out", "last registers to register-file outputs"),
    ("feed", "input station to lane feed registers"),
    ("collect", "lane transmit station to output station"),
)

# Margin policy for flat timing
MARGIN = {"setup": 10.0, "hold": 5.0}
CLOCKS = ("clk_core", "clk_fabric")

PIN_LINE = re.compile(r"^\s*((?:-?[\d.]+\s+)+)([\^v])\s+(\S+)\s+\((\S+)\)")
VALUE_LINE = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(?:[\^v]\s+)?(.+?)\s*$")
ARRIVAL = re.compile(r"^\s*(-?[\d.]+)\s+data arrival time")
SLACK = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)")


# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

def parse_path(block):
    """One path of report_checks -format full with input pins, slew, cap and fanout."""
    lines = block.split("\n")
    path = {"start": lines[0].split()[1], "pins": [], "launch": 0.0, "capture": 0.0, "crpr": 0.0,
            "uncertainty": 0.0, "check": 0.0, "external": 0.0, "external_side": None, "arrival": None}
    for line in lines:
        if line.startswith("Endpoint: "):
            path["end"] = line.split()[1]
        elif line.startswith("Path Group: "):
            path["group"] = line.split(None, 2)[2]
    arrival_side = True
    for line in lines:
        match = SLACK.match(line)
        if match:
            path["slack"] = float(match.group(1))
            continue
        match = ARRIVAL.match(line)
        if match and arrival_side:
            path["arrival"] = float(match.group(1))
            arrival_side = False
            continue
        match = PIN_LINE.match(line)
        if match:
            if arrival_side:
                numbers = [float(value) for value in match.group(1).split()]
                path["pins"].append({"pin": match.group(3), "cell": match.group(4), "delay": numbers[-2],
                                     "time": numbers[-1], "driver": len(numbers) >= 4,
                                     "fanout": int(numbers[0]) if len(numbers) == 5 else 0})
            continue
        match = VALUE_LINE.match(line)
        if not match:
            continue
        value, time, text = float(match.group(1)), float(match.group(2)), match.group(3)
        if text.startswith("clock network delay"):
            path["launch" if arrival_side else "capture"] = value
        elif text == "clock reconvergence pessimism":
            path["crpr"] = value
        elif text == "clock uncertainty":
            path["uncertainty"] = value
        elif text.startswith("library"):
            path["check"] = value
        elif text in ("input external delay", "output external delay"):
            path["external"] = value
            path["external_side"] = text.split()[0]
    if "slack" not in path or "end" not in path or path["arrival"] is None or not path["pins"]:
        raise Missing(f"unparsed path from {path['start']}")
    return measure(path)


def measure(path):
    """Splits the data path into the launch, the cells and the wires."""
    pins = path["pins"]
    first = pins[0]
    path["start_time"] = first["time"] - first["delay"] if first["driver"] else first["time"]
    cells = [pin for pin in pins if pin["driver"] and not pin["cell"] == "in"]
    wires = [pin for pin in pins if not pin["driver"]]
    launch_cell = cells[0] if cells and not first["driver"] else None
    path["clock_to_q"] = launch_cell["delay"] if launch_cell else 0.0
    logic = [pin for pin in cells if pin is not launch_cell]
    path["logic"] = logic
    path["depth"] = len(logic)
    path["cell_delay"] = sum(pin["delay"] for pin in logic)
    path["wire_delay"] = sum(pin["delay"] for pin in wires)
    longest = max(wires, key=lambda pin: pin["delay"]) if wires else None
    path["longest_wire"] = (longest["delay"], longest["pin"]) if longest else (0.0, "--")
    path["data"] = path["arrival"] - path["start_time"]
    path["end_pin"] = pins[-1]["pin"]
    path["fanout"] = max(pin["fanout"] for pin in pins)
    return path


def domain(pin):
    match = LANE_PIN.match(pin)
    return match.group(1) if match else "top"


def read_sections(file_name):
    """{title: [paths]} of a session report, worst first."""
    if not os.path.isfile(file_name):
        raise Missing(f"no {file_name}")
    with open(file_name) as handle:
        text = handle.read()
    sections = {}
    for part in re.split(r"^### ", text, flags=re.M)[1:]:
        title, _, body = part.partition("\n")
        blocks = [block for block in re.split(r"\n(?=Startpoint: )", body) if block.startswith("Startpoint: ")]
        found = [parse_path(block) for block in blocks]
        if "No paths found" not in body and not found and body.strip():
            raise Missing(f"unread section {title} in {file_name}")
        sections[title] = sorted(found, key=lambda path: path["slack"])
    if not sections:
        raise Missing(f"no section in {file_name}")
    return sections


# -----------------------------------------------------------------------------
# Reading a path
# -----------------------------------------------------------------------------

def skew(path, side):
    """Clock skew that the path pays: capture early for setup, capture late for hold."""
    apart = path["capture"] + path["crpr"] - path["launch"]
    return apart if side == "hold" else -apart


def repeaters(path):
    """Delay share of the buffers and inverters among the path's cells."""
    total = sum(pin["delay"] for pin in path["logic"])
    plain = sum(pin["delay"] for pin in path["logic"] if re.match(r"(BUF|INV|HB)", pin["cell"]))
    return plain / total if total > 0 else 0.0


def limit(path, side, period, floor):
    """What bounds the path, read from its worst instance."""
    against = skew(path, side)
    span = floor.span(path) or 0.0
    wire, wire_pin = path["longest_wire"]
    if path["external_side"] is not None:
        budget = abs(path["external"])
        return "budget", f"{path['external_side']} delay {budget:.1f} ps of the {period:.1f} ps period, " \
                         f"skew {against:+.1f} ps against the reference register, derates included"
    if side == "hold":
        if against > path["check"] + abs(path["uncertainty"]):
            return "clock skew", f"capture {against:.1f} ps after launch against {path['data']:.1f} ps of data path"
        stitch = ", a scan stitch from Q to SI" if path["end_pin"].endswith("/SI") else ""
        return "logic depth", f"{path['depth']} cells, {path['data']:.1f} ps of data path{stitch}"
    if against > 0.1 * path["data"]:
        return "clock skew", f"capture {against:.1f} ps early against {path['data']:.1f} ps of data path"
    if span > 150 and repeaters(path) > 0.5:
        return "long wire", f"{span:.0f} um through {path['depth']} cells, " \
                            f"{repeaters(path):.0%} of their delay in buffers and inverters"
    if wire > 50:
        return "long wire", f"{wire:.1f} ps into {wire_pin}"
    return "logic depth", f"{path['depth']} cells, {path['cell_delay']:.1f} ps of cells, " \
                          f"wires {path['wire_delay']:.1f} ps over {span:.0f} um"


def local(name):
    return LANE_PIN.sub("", name)


def worst_distinct(paths):
    """Worst instance of each path, the same lane path in every lane counted once."""
    seen = {}
    for path in sorted(paths, key=lambda item: item["slack"]):
        key = (local(path["start"]), local(path["end"]))
        seen.setdefault(key, {"path": path, "lanes": []})["lanes"].append(domain(path["end"]))
    return list(seen.values())


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

def checksum(file_name):
    digest = hashlib.sha256()
    with open(file_name, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def read_def(def_name):
    """Cell origins, port places and lane placements of a DEF, in um."""
    if not os.path.isfile(def_name):
        raise Missing(f"no {def_name}")
    cells, ports, lanes = {}, {}, {}
    scale = None
    section = None
    port = None
    component = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
    with open(def_name) as handle:
        for line in handle:
            if scale is None and line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith(("COMPONENTS", "PINS")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS":
                match = component.match(line)
                if match:
                    name, master, x, y, orientation = match.groups()
                    place = (int(x) / scale, int(y) / scale)
                    cells[name.replace("\\", "")] = place
                    if master == "ntt_lane":
                        lanes[name] = {"origin": place, "orientation": orientation}
            elif section == "PINS":
                match = re.match(r"^\s*- (\S+) \+ NET", line)
                if match:
                    port = match.group(1).replace("\\", "")
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match and port:
                    ports[port] = (int(match.group(1)) / scale, int(match.group(2)) / scale)
                    port = None
    if scale is None or not cells:
        raise Missing(f"no placed cells in {def_name}")
    return cells, ports, lanes


def read_lane_lef(lef_name):
    """Side of the lane and the centre of its transmit and receive pins, in um."""
    if not os.path.isfile(lef_name):
        raise Missing(f"no {lef_name}")
    with open(lef_name) as handle:
        lef = handle.read()
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", lef, re.M)
    if not size:
        raise Missing(f"no SIZE in {lef_name}")
    centres = {}
    for name, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END (?:\S+)", lef, re.M | re.S):
        rect = re.search(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", body)
        bus = name.split("[")[0]
        if rect and bus in ("tx_data", "rx_data"):
            left, bottom, right, top = (float(value) for value in rect.groups())
            centres.setdefault(bus, []).append(((left + right) / 2, (bottom + top) / 2))
    if set(centres) != {"tx_data", "rx_data"}:
        raise Missing(f"no tx_data or rx_data pins in {lef_name}")
    pins = {bus: (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
            for bus, points in centres.items()}
    return float(size.group(1)), float(size.group(2)), pins


class Floor:
    """Places of cells and ports on the tile, the lanes' cells taken through their placement."""

    def __init__(self, tile_def, lane_def, lane_lef):
        self.cells, self.ports, self.lanes = read_def(tile_def)
        self.lane_cells, _, _ = read_def(lane_def)
        self.width, self.height, self.lane_pins = read_lane_lef(lane_lef)
        if len(self.lanes) != 8:
            raise Missing(f"{len(self.lanes)} lanes placed in {tile_def}, 8 expected")

    def transform(self, lane, point):
        place = self.lanes[lane]
        flip_x = place["orientation"] in ("FN", "S")
        flip_y = place["orientation"] in ("FS", "S")
        x, y = point
        return (place["origin"][0] + (self.width - x if flip_x else x),
                place["origin"][1] + (self.height - y if flip_y else y))

    def place(self, pin):
        if pin in self.ports:
            return self.ports[pin]
        instance = pin.rsplit("/", 1)[0]
        match = LANE_PIN.match(instance)
        if match and match.group(1) in self.lanes:
            inner = self.lane_cells.get(instance[len(match.group(0)):])
            return self.transform(match.group(1), inner) if inner else None
        return self.cells.get(instance)

    def span(self, path):
        """Manhattan length through the cells of the data path, in um."""
        total = 0.0
        last = None
        for pin in path["pins"]:
            here = self.place(pin["pin"])
            if here is None:
                return None
            if last is not None:
                total += abs(here[0] - last[0]) + abs(here[1] - last[1])
            last = here
        return total

    def pin_centre(self, lane, bus):
        return self.transform(lane, self.lane_pins[bus])

    def farthest(self):
        """Lane pairs from the farthest, by the Manhattan distance from transmit to receive pins."""
        pairs = []
        for source in self.lanes:
            for destination in self.lanes:
                if source != destination:
                    (sx, sy) = self.pin_centre(source, "tx_data")
                    (dx, dy) = self.pin_centre(destination, "rx_data")
                    pairs.append((round(abs(sx - dx) + abs(sy - dy), 1), source, destination))
        return sorted(pairs, key=lambda pair: (-pair[0], pair[1], pair[2]))


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def breakdown(path, side, floor):
    span = floor.span(path)
    span_text = f"{span:.0f} um" if span is not None else "an unplaced span"
    wire, wire_pin = path["longest_wire"]
    external = f", {path['external_side']} delay {abs(path['external']):.1f}" if path["external_side"] else ""
    launch = f"clock to Q {path['clock_to_q']:.1f}" if path["clock_to_q"] else "from the port"
    return [
        f"  clocks: launch {path['launch']:.1f}, capture {path['capture']:.1f}, CRPR {path['crpr']:.1f}, "
        f"skew paid {skew(path, side):.1f}",
        f"  data:   {launch}, {path['depth']} cells {path['cell_delay']:.1f}, "
        f"wires {path['wire_delay']:.1f}, {path['data']:.1f} in all over {span_text}, fanout up to {path['fanout']}",
        f"          longest wire {wire:.1f} into {wire_pin}",
        f"  check:  library {side} {abs(path['check']):.1f}, uncertainty {abs(path['uncertainty']):.1f}{external}",
    ]


COLUMNS = f"{'delay':>8}{'skew':>8}{'library':>9}{'span um':>9}{'setup':>9}{'hold':>9}"


def columns(path, hold, floor):
    span = floor.span(path)
    span_text = f"{span:.0f}" if span is not None else "--"
    return f"{path['data']:>8.1f}{skew(path, 'setup'):>8.1f}{abs(path['check']):>9.1f}{span_text:>9}" \
           f"{path['slack']:>9.1f}{hold:>9.1f}"


def placement(key):
    return key[0] if key[0] == key[1] else f"{key[0]} to {key[1]}"


def hop_rows(sections, hop):
    """{(source, destination): worst path} of one hop."""
    rows = {}
    for title, found in sections.items():
        name, source, destination = title.split()
        if name == hop:
            rows[(source, destination)] = found[0] if found else None
    return rows


def main():
    parser = argparse.ArgumentParser(description="Lists the worst flat paths by class.")
    parser.add_argument("--runs", required=True, help="folder with func_slow and func_fast sessions")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--def", dest="tile_def", required=True, help="routed tile DEF")
    parser.add_argument("--lane-def", required=True, help="routed lane DEF")
    parser.add_argument("--lane-lef", required=True, help="lane abstract")
    parser.add_argument("--period", type=float, default=937.5)
    parser.add_argument("--inputs", nargs="+", default=[])
    parser.add_argument("--layouts", nargs="+", default=[])
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    missing = missing_files(arguments.inputs + arguments.layouts)
    if missing:
        return verdict(KEY, [f"missing input {', '.join(missing)}"], "not listed")
    if set(arguments.corners) != set(SIDES):
        return verdict(KEY, [f"corners {' '.join(arguments.corners)}, not slow and fast"], "not listed")

    failures = []
    sessions = {}
    for corner in arguments.corners:
        folder = os.path.join(arguments.runs, f"func_{corner}")
        try:
            summary = read_summary(folder)
            if (summary.get("mode"), summary.get("corner")) != ("func", corner):
                raise Missing(f"{folder} holds {summary.get('mode')} at {summary.get('corner')}")
            expected = "max" if SIDES[corner] == "setup" else "min"
            if summary.get("path_delay") != expected:
                raise Missing(f"{folder} reports {summary.get('path_delay')} paths, not {expected}")
            reports = {name: read_sections(os.path.join(folder, f"{name}.rpt"))
                       for name in ("lane", "top", "through", "port_setup", "port_hold", "hops", "segments")}
            reports["port"] = reports[f"port_{SIDES[corner]}"]
            for clock in CLOCKS:
                if summary.get(f"reference_{clock}", "none") == "none":
                    raise Missing(f"no port budget reference of {clock}")
                if LANE_PIN.match(summary[f"reference_{clock}"]):
                    raise Missing(f"{clock} budgets count from {summary[f'reference_{clock}']}, inside a lane")
        except Missing as error:
            failures.append(f"func_{corner}: {error}")
            continue
        loaded = summary.get("unannotated_with_loads", "unread")
        partly = summary.get("partially_annotated", "unread")
        if loaded != "0":
            failures.append(f"func_{corner}: {loaded} unannotated drivers with a load")
        if partly != "0":
            failures.append(f"func_{corner}: {partly} partially annotated drivers")
        sessions[corner] = (summary, reports)
    if failures:
        return verdict(KEY, failures, "not listed")

    try:
        floor = Floor(arguments.tile_def, arguments.lane_def, arguments.lane_lef)
    except (Missing, OSError) as error:
        return verdict(KEY, [str(error)], "not listed")

    worst = {}
    out = []
    out.append("Worst flat paths by class, func mode, times in ps\n")
    out.append("Layouts read:")
    for name in arguments.layouts:
        out.append(f"  {name:<58} sha256 {checksum(name)}")
    out.append("Timing inputs:")
    for name in arguments.inputs:
        out.append(f"  {name:<58} sha256 {checksum(name)}")

    out.append("\nSessions (drivers without parasitics, and those of them with a load):\n")
    out.append(f"{'corner':<8}{'side':<7}{'no RC':>7}{'loaded':>8}{'part RC':>9}{'lane cells':>12}{'top cells':>11}")
    for corner in arguments.corners:
        summary = sessions[corner][0]
        out.append(f"{corner:<8}{SIDES[corner]:<7}{summary['unannotated_drivers']:>7}"
                   f"{summary['unannotated_with_loads']:>8}{summary['partially_annotated']:>9}"
                   f"{int(summary['lane_cells']):>12,}{int(summary['top_cells']):>11,}")

    out.append("\nPort budget references: the register nearest the mean clock arrival of the top's own\n"
               "registers, from which the constraints count each port's budget (times in ps):\n")
    out.append(f"{'corner':<8}{'clock':<12}{'reference register':<56}{'arrival':>9}{'top mean':>10}{'offset':>8}")
    for corner in arguments.corners:
        summary = sessions[corner][0]
        for clock in CLOCKS:
            arrival, mean = float(summary[f"reference_arrival_{clock}"]), float(summary[f"top_mean_{clock}"])
            out.append(f"{corner:<8}{clock:<12}{summary[f'reference_{clock}']:<56}{arrival:>9.2f}{mean:>10.2f}"
                       f"{arrival - mean:>+8.2f}")

    # Classes
    for corner in arguments.corners:
        side = SIDES[corner]
        reports = sessions[corner][1]
        out.append(f"\n{'=' * 100}\n{side.capitalize()} at the {corner} corner\n{'=' * 100}")
        for name, title in CLASSES:
            found = sorted([path for paths in reports[name].values() for path in paths],
                           key=lambda path: path["slack"])
            if not found:
                failures.append(f"no {name} path at {corner}")
                out.append(f"\n{title}: no path")
                continue
            if name == "lane":
                entries = worst_distinct(found)[:SHOWN]
            else:
                entries = [{"path": path, "lanes": []} for path in found[:SHOWN]]
            out.append(f"\n{title}\n{'-' * len(title)}")
            for entry in entries:
                path = entry["path"]
                mark = "  below margin" if path["slack"] < MARGIN[side] else ""
                lanes = f"  ({len(entry['lanes'])} lanes)" if entry["lanes"] else ""
                out.append(f"{path['slack']:>9.2f}  {path['start']}")
                out.append(f"{'':>11}-> {path['end_pin']}{lanes}{mark}")
            head = entries[0]["path"]
            kind, reason = limit(head, side, arguments.period, floor)
            worst[(side, name)] = (head["slack"], kind)
            out.append(f"  limit: {kind}, {reason}")
            out.extend(breakdown(head, side, floor))
            if name == "lane":
                out.append("  The same lane path in every lane counts once, at its worst lane.")

    # Tile ports at both corners
    out.append(f"\n{'=' * 100}\nTile ports, setup and hold at both corners\n{'=' * 100}")
    for corner in arguments.corners:
        for side in ("setup", "hold"):
            found = sorted([path for paths in sessions[corner][1][f"port_{side}"].values() for path in paths],
                           key=lambda path: path["slack"])
            title = f"{side} at the {corner} corner"
            if not found:
                failures.append(f"no port {side} path at {corner}")
                out.append(f"\n{title}: no path")
                continue
            out.append(f"\n{title}\n{'-' * len(title)}")
            for path in found[:SHOWN]:
                mark = "  below margin" if path["slack"] < MARGIN[side] else ""
                out.append(f"{path['slack']:>9.2f}  {path['start']}")
                out.append(f"{'':>11}-> {path['end_pin']}{mark}")
            kind, reason = limit(found[0], side, arguments.period, floor)
            worst[(f"{side} {corner}", "ports")] = (found[0]["slack"], kind)
            out.append(f"  limit: {kind}, {reason}")
            out.extend(breakdown(found[0], side, floor))

    # Bank hops
    slow, fast = sessions["slow"][1], sessions["fast"][1]
    out.append(f"\n{'=' * 100}\nBank hops (specification 4.6), setup at slow, hold at fast\n{'=' * 100}")
    out.append("\nDelay runs from the launching clock pin to the capturing pin. Delay, skew paid, library\n"
               "setup, the uncertainty of 30 ps and the setup slack add up to the period.\n")
    out.append(f"{'hop':<8}{'path':<42}{'placement':<20}" + COLUMNS)
    hops = {}
    for hop, edges, text in HOPS:
        setup_rows, hold_rows = hop_rows(slow["hops"], hop), hop_rows(fast["hops"], hop)
        if not setup_rows or any(path is None for path in setup_rows.values()) or \
                any(path is None for path in hold_rows.values()) or set(setup_rows) != set(hold_rows):
            failures.append(f"bank hop {hop} not timed in every placement")
            continue
        hops[hop] = (setup_rows, hold_rows)
        key = min(setup_rows, key=lambda pair: setup_rows[pair]["slack"])
        hold = min(path["slack"] for path in hold_rows.values())
        out.append(f"{edges:<8}{text:<42}{placement(key):<20}" + columns(setup_rows[key], hold, floor))
    pairs = floor.farthest()
    farthest = [pair for pair in pairs if pair[0] == pairs[0][0]]
    if len(hops) == len(HOPS):
        distance, source, destination = min(
            farthest, key=lambda pair: hops["transmit_crossbar"][0][(pair[1], pair[2])]["slack"])
        out.append(f"\nFarthest lane pair, {source} to {destination}, {distance:.1f} um from transmit to receive pins "
                   f"({len(farthest)} pairs at that distance):\n")
        out.append(f"{'hop':<8}{'path':<42}{'placement':<20}" + COLUMNS)
        for hop, edges, text in HOPS:
            key = (source, destination) if hop == "transmit_crossbar" else \
                (source, source) if hop == "pair_transmit" else (destination, destination)
            out.append(f"{edges:<8}{text:<42}{placement(key):<20}" +
                       columns(hops[hop][0][key], hops[hop][1][key]["slack"], floor))
        out.append("\nSetup slack of each placement, worst over the destinations for hop 1 to 2:\n")
        lanes = sorted(floor.lanes)
        out.append(f"{'hop':<8}" + "".join(f"{lane:>10}" for lane in lanes))
        for hop, edges, _ in HOPS:
            values = []
            for lane in lanes:
                rows = [path["slack"] for (source, destination), path in hops[hop][0].items()
                        if (source if hop in ("pair_transmit", "transmit_crossbar") else destination) == lane]
                values.append(min(rows))
            out.append(f"{edges:<8}" + "".join(f"{value:>10.1f}" for value in values))
        worst[("setup", "hops")] = (min(path["slack"] for rows, _ in hops.values() for path in rows.values()), "")

    # Station segments
    out.append(f"\n{'=' * 100}\nStation segments, setup at slow, hold at fast\n{'=' * 100}\n")
    out.append(f"{'segment':<48}{'placement':<11}{'budget':>8}" + COLUMNS)
    for segment, text in SEGMENTS:
        setup_rows = {title.split()[1]: found for title, found in slow["segments"].items()
                      if title.split()[0] == segment}
        hold_rows = {title.split()[1]: found for title, found in fast["segments"].items()
                     if title.split()[0] == segment}
        if not setup_rows or any(not found for found in list(setup_rows.values()) + list(hold_rows.values())) \
                or set(setup_rows) != set(hold_rows):
            failures.append(f"segment {segment} not timed")
            continue
        place = min(setup_rows, key=lambda name: setup_rows[name][0]["slack"])
        path = setup_rows[place][0]
        hold = min(found[0]["slack"] for found in hold_rows.values())
        budget = f"{abs(path['external']):.1f}" if path["external_side"] else "--"
        out.append(f"{text:<48}{place:<11}{budget:>8}" + columns(path, hold, floor))
    out.append("\nBudget is the port's external delay, which counts from the mean clock arrival and adds to the\n"
               "sum above. Placement names the worst lane for the segments that reach the lanes.")

    with open(arguments.report, "w") as handle:
        handle.write("\n".join(out) + "\n")

    parts = []
    for side in ("setup", "hold"):
        figures = [f"{name} {worst[(side, name)][0]:.1f}" for name, _ in CLASSES if (side, name) in worst]
        parts.append(f"{side} " + ", ".join(figures))
    ports = [f"{key} {worst[(key, 'ports')][0]:.1f}" for key in
             (f"{side} {corner}" for side in ("setup", "hold") for corner in arguments.corners)
             if (key, "ports") in worst]
    if ports:
        parts.append("ports " + ", ".join(ports))
    if ("setup", "hops") in worst:
        parts.append(f"bank hops setup {worst[('setup', 'hops')][0]:.1f}")
    figure = "; ".join(parts) + f" ps, report {arguments.report}"
    return verdict(KEY, failures, figure)


if __name__ == "__main__":
    sys.exit(main())
