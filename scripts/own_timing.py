# =============================================================================
# own_timing.py
# Readers for the session files of the own checks
# =============================================================================

import os
import re

LANE_PIN = re.compile(r"^(u_lane\d+)/")
PIN_LINE = re.compile(r"^\s*-?[\d.]+\s+-?[\d.]+\s+[\^v]\s+(\S+)")
SLACK_LINE = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)")


class Missing(Exception):
    pass


def verdict(key, failures, figure):
    if failures:
        print(f"FAIL  {key}: {figure}; {'; '.join(failures)}")
        return 1
    print(f"PASS  {key}: {figure}")
    return 0


def missing_files(paths):
    return [path for path in paths if not os.path.isfile(path)]


def read_summary(folder):
    path = os.path.join(folder, "summary.txt")
    if not os.path.isfile(path):
        log = os.path.join(folder, "session.log")
        raise Missing(f"no results in {folder}" + (f" (see {log})" if os.path.isfile(log) else ""))
    summary = {}
    with open(path) as handle:
        for line in handle:
            key, _, value = line.rstrip("\n").partition("\t")
            summary[key] = value
    return summary


def number(summary, key, where):
    try:
        return float(summary[key])
    except (KeyError, ValueError):
        raise Missing(f"{key} unread in {where}")


def read_rows(path):
    if not os.path.isfile(path):
        raise Missing(f"no {path}")
    with open(path) as handle:
        return [line.rstrip("\n").split("\t") for line in handle if line.strip()]


def clock_pins(folder):
    """{clock: {group: {pin: (latency, slew)}}}, latency midway between early and late."""
    found = {}
    for row in read_rows(os.path.join(folder, "clock_pins.tsv")):
        clock, group, pin, early, late, slew = row
        try:
            latency = (float(early) + float(late)) / 2
        except ValueError:
            continue
        try:
            slew_value = float(slew)
        except ValueError:
            slew_value = float("nan")
        found.setdefault(clock, {}).setdefault(group, {})[pin] = (latency, slew_value)
    return found


def domain(pin, lanes=None):
    match = LANE_PIN.match(pin)
    if match and (lanes is None or match.group(1) in lanes):
        return match.group(1)
    return "top"


def paths(path):
    """Paths of a report_checks report: start, end, slack, domains in order and text."""
    if not os.path.isfile(path):
        raise Missing(f"no {path}")
    with open(path) as handle:
        text = handle.read()
    found = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        start = block.split("\n", 1)[0].split()[1]
        end_match = re.search(r"^Endpoint: (\S+)", block, re.M)
        slack = None
        domains = []
        in_data = True
        for line in block.split("\n"):
            if "data arrival time" in line:
                in_data = False
            match = PIN_LINE.match(line)
            if match and in_data:
                here = domain(match.group(1))
                if not domains or domains[-1] != here:
                    domains.append(here)
            match = SLACK_LINE.match(line)
            if match:
                slack = float(match.group(1))
        if slack is None or end_match is None:
            continue
        found.append({"start": start, "end": end_match.group(1), "slack": slack,
                      "domains": domains, "text": block.rstrip()})
    found.sort(key=lambda item: item["slack"])
    return found


def inner_paths(folder):
    """{group: {max|min: slack}} of the register-to-register paths inside each group."""
    found = {}
    for group, side, slack in read_rows(os.path.join(folder, "inner.tsv")):
        found.setdefault(group, {})[side] = None if slack == "none" else float(slack)
    return found


def sdc_value(text, pattern, path):
    match = re.search(pattern, text, re.M)
    if not match:
        raise Missing(f"{pattern} unread in {path}")
    return float(match.group(1))


def read_text(path):
    if not os.path.isfile(path):
        raise Missing(f"no {path}")
    with open(path) as handle:
        return handle.read()
