#!/usr/bin/env python3
# =============================================================================
# xreset.py
# File list of the four-state reset bench
# =============================================================================

import argparse
import json
import os
import re
import shutil
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def drop_reset(source, signal, folder):
    """Copy of an RTL file whose first assignment to the signal, the one in
    its reset branch, is taken out."""
    with open(source) as handle:
        lines = handle.readlines()
    pattern = re.compile(rf"^\s*{re.escape(signal)}\s*<=")
    for number, line in enumerate(lines):
        if pattern.match(line):
            del lines[number]
            break
    else:
        return None
    os.makedirs(folder, exist_ok=True)
    copy = os.path.join(folder, os.path.basename(source))
    with open(copy, "w") as handle:
        handle.writelines(lines)
    print(f"xreset: {source} line {number + 1} taken out in {copy}")
    return copy


def main():
    parser = argparse.ArgumentParser(description="Writes the file list of the four-state reset bench.")
    parser.add_argument("--design", default=os.path.join(ROOT, "designs/ntt_tile.json"))
    parser.add_argument("--netlist", help="tile netlist in place of the RTL")
    parser.add_argument("--lane-netlist", help="lane netlist, with --netlist")
    parser.add_argument("--cells", help="cell models, with --netlist")
    parser.add_argument("--drop-reset", metavar="FILE:SIGNAL", help="RTL copy without the reset of SIGNAL")
    parser.add_argument("--out", required=True, help="folder of the file list")
    arguments = parser.parse_args()

    # A file list of an earlier run must not outlive a failed one.
    file_list = os.path.join(arguments.out, "files.f")
    if os.path.exists(file_list):
        os.remove(file_list)

    models = os.path.join(ROOT, "tb/models")
    if arguments.netlist:
        sources = [arguments.cells, os.path.join(models, "fakeram_256x64.sv"), arguments.lane_netlist,
                   arguments.netlist]
    elif os.path.isfile(arguments.design):
        with open(arguments.design) as handle:
            design = json.load(handle)
        sources = [os.path.join(ROOT, path) for path in design["files"]]
        sources += sorted(os.path.join(models, name) for name in os.listdir(models) if name.endswith(".sv"))
    else:
        sources = [arguments.design]
    sources.append(os.path.join(ROOT, "tests/xreset/xreset_tb.sv"))

    missing = [str(path) for path in sources if not path or not os.path.isfile(path)]
    if missing:
        print(f"FAIL  xreset: missing {', '.join(missing)}")
        return 1

    if arguments.drop_reset:
        path, signal = arguments.drop_reset.split(":")
        source = os.path.join(ROOT, path)
        copy = drop_reset(source, signal, os.path.join(arguments.out, "rtl"))
        if copy is None or source not in sources:
            print(f"FAIL  xreset: no reset of {signal} in {path} of the bench")
            return 1
        sources[sources.index(source)] = copy

    os.makedirs(arguments.out, exist_ok=True)
    with open(file_list, "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in sources) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
