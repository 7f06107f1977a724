#!/usr/bin/env python3
# =============================================================================
# handoff_spoil.py
# Spoiled copies of hand-off views for the readback rejects
# =============================================================================

import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Spoiled copies of hand-off views for the readback rejects")
    parser.add_argument("fault", choices=("source", "truncate", "rename"))
    parser.add_argument("file", help="a view in the current folder, which is replaced by its spoiled copy")
    arguments = parser.parse_args()

    with open(arguments.file, "rb") as handle:
        data = handle.read()
    if arguments.fault == "source":
        data = b"source /opt/signoff/sdc.tcl\n" + data
    elif arguments.fault == "truncate":
        data = data[:len(data) // 2]
    else:
        # The first standard cell of the netlist takes a master that no library has.
        data, count = re.subn(rb"^(\s*)([A-Za-z0-9]+_ASAP7_75t_[A-Z]+)(\s)", rb"\1NO_SUCH_CELL\3", data,
                              count=1, flags=re.M)
        if not count:
            print(f"no standard cell found in {arguments.file}")
            return 1

    os.remove(arguments.file)
    with open(arguments.file, "wb") as handle:
        handle.write(data)
    print(f"{arguments.file}: {arguments.fault}, {len(data)} bytes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
