#!/usr/bin/env python3
# =============================================================================
# bad_inputs.py
# Input copies that the own checks must reject
# =============================================================================

import argparse
import json
import re
import sys

RAISED_DROP = 2.5
RECORDED_SKEW_NS = 0.001
CUT_SHARE = 0.05
RAISED_INPUT = 650
SRAM_FACTOR = 40


def budget(text):
    """Lane constraints with both port budgets cut to 5% of the period."""
    return re.sub(r"(set_(?:input|output)_delay\s.*-max \[expr \{)[\d.]+( \* \$core_period\}\])",
                  rf"\g<1>{CUT_SHARE}\g<2>", text)


def inputs(text):
    """Tile constraints whose coefficient inputs arrive 650 ps after the clock, not 375."""
    return re.sub(r"^(\s*set coef_input\s+)[\d.]+\s*$", rf"\g<1>{RAISED_INPUT}", text, count=1, flags=re.M)


def skew(text):
    """A lane sign-off report that records 1 ps of clock skew."""
    report = json.loads(text)
    report["figures"]["clock_skew_ns"] = RECORDED_SKEW_NS
    return json.dumps(report, indent=1)


def rail(text):
    """A sign-off report whose VDD drop is raised to 2.5%."""
    report = json.loads(text)
    items = [item for item in report["checks"]["ir"]["items"] if item["name"] == "drop/VDD"]
    if not items:
        raise KeyError("drop/VDD")
    for item in items:
        item["text"] = re.sub(r"^\s*[\d.]+\s*%", f"{RAISED_DROP:.5f} %", item["text"])
    return json.dumps(report, indent=1)


def slvt(text):
    """A DEF with its LVT INVx1 and BUFx2 cells swapped to SLVT, which puts
    over a quarter of the cells but well under a quarter of their area on
    SLVT."""
    return re.sub(r"\b((INVx1|BUFx2)_ASAP7_75t_)L\b", r"\1SL", text)


def sram(text):
    """A lane power table with the first SRAM's power multiplied by 40."""
    lines = text.split("\n")
    for index, line in enumerate(lines):
        fields = line.split("\t")
        if len(fields) == 6 and fields[1].startswith("fakeram"):
            fields[2:] = [repr(float(value) * SRAM_FACTOR) for value in fields[2:]]
            lines[index] = "\t".join(fields)
            return "\n".join(lines)
    raise KeyError("fakeram")


def main():
    faults = {"budget": budget, "inputs": inputs, "skew": skew, "rail": rail, "slvt": slvt, "sram": sram}
    parser = argparse.ArgumentParser(description="Writes a copy of an input with one fault.")
    parser.add_argument("fault", choices=sorted(faults))
    parser.add_argument("source")
    parser.add_argument("copy")
    arguments = parser.parse_args()

    try:
        with open(arguments.source) as handle:
            text = handle.read()
        changed = faults[arguments.fault](text)
    except (OSError, ValueError, KeyError) as error:
        print(f"bad_inputs: no {arguments.fault} copy of {arguments.source} ({error})")
        return 1
    if changed == text:
        print(f"bad_inputs: the {arguments.fault} fault changed nothing in {arguments.source}")
        return 1
    with open(arguments.copy, "w") as handle:
        handle.write(changed)
    return 0


if __name__ == "__main__":
    sys.exit(main())
