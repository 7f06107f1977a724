#!/usr/bin/env python3
# =============================================================================
# break_chain.py
# Netlist copy with one scan chain broken
# =============================================================================

import argparse
import re
import sys

SCAN_INPUT = re.compile(r"(SDF[HL]x\d+_ASAP7_75t_\w+\s+(\\\S+|\w+)\s*\((?:[^;]*?))\.SI\(([^()]*)\)", re.S)


def main():
    parser = argparse.ArgumentParser(description="Writes a netlist copy with one scan chain broken.")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--fault", choices=("swap", "tie"), default="swap",
                        help="swap the scan inputs of the first and last scan flop, or tie the first one low")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()
    flops = list(SCAN_INPUT.finditer(text))
    if len(flops) < 2:
        print(f"break_chain: fewer than two scan flops in {arguments.netlist}")
        return 1

    first, last = flops[0], flops[-1]
    if arguments.fault == "swap":
        edits = [(first, last.group(3)), (last, first.group(3))]
    else:
        edits = [(first, "1'b0")]
    for flop, net in sorted(edits, key=lambda edit: -edit[0].start(3)):
        text = text[:flop.start(3)] + net + text[flop.end(3):]
        print(f"break_chain: {flop.group(2)} SI now {net}")

    with open(arguments.copy, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
