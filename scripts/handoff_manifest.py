#!/usr/bin/env python3
# =============================================================================
# handoff_manifest.py
# Manifest of the hand-off folder with checksums
# =============================================================================

import argparse
import datetime
import hashlib
import os
import re
import subprocess
import sys

FINAL = ("6_final.odb", "6_final.def", "6_final.gds", "6_final.v", "6_final.spef")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout


def stamp(path):
    moment = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    return moment.strftime("%Y-%m-%d %H:%M:%S UTC")


def readback_summary(path):
    """Verdict and the tile's worst slacks from the readback report."""
    with open(path) as handle:
        text = handle.read()
    verdict = "PASS" if re.search(r"^readback PASS$", text, re.M) else "FAIL"
    figures = []
    for side, corner in (("setup", "slow"), ("hold", "fast")):
        match = re.search(rf"^\s+ntt_tile\s+{side}\s+{corner}\s+(\S+)\s+(\S+)$", text, re.M)
        if match:
            figures.append(f"{side} {corner} {match.group(1)} ps (sign-off {match.group(2)} ps)")
    return verdict, figures


def main():
    parser = argparse.ArgumentParser(description="Manifest of the hand-off folder with checksums")
    parser.add_argument("--dir", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--database", action="append", default=[], help="LEVEL=RESULTS_FOLDER")
    parser.add_argument("--files", nargs="+", required=True)
    arguments = parser.parse_args()

    name = os.path.basename(arguments.output)
    present = sorted(entry for entry in os.listdir(arguments.dir) if entry != name)
    missing = sorted(set(arguments.files) - set(present))
    extra = sorted(set(present) - set(arguments.files))
    if missing or extra:
        print(f"FAIL  manifest: missing {', '.join(missing) or 'none'}; "
              f"not hand-off views {', '.join(extra) or 'none'}")
        return 1

    commit = git("rev-parse", "HEAD").strip()
    changed = [line for line in git("status", "--porcelain", "--untracked-files=no").splitlines() if line]
    tree = "clean" if not changed else f"modified, {len(changed)} tracked files differ from the commit"
    verdict, figures = readback_summary(os.path.join(arguments.dir, "readback.txt"))

    lines = [
        "# Easterly-NTT hand-off manifest, written by scripts/handoff_manifest.py",
        f"commit    {commit}",
        f"tree      {tree}",
        f"written   {datetime.datetime.now(datetime.timezone.utc).strftime('%Y-%m-%d %H:%M:%S UTC')}",
        f"readback  {verdict}" + (f", ntt_tile {'; '.join(figures)}" if figures else "") + " (readback.txt)",
        "",
        "# final databases the views were made from",
        f"# {'level':<8}  {'sha256':<64}  {'bytes':>11}  {'modified':<23}  path",
    ]
    for entry in arguments.database:
        level, folder = entry.split("=", 1)
        for final in FINAL:
            path = os.path.join(folder, final)
            lines.append(f"{level:<10}  {sha256(path)}  {os.path.getsize(path):>11}  {stamp(path):<23}  {path}")
    lines += ["", "# files of the hand-off", f"# {'sha256':<64}  {'bytes':>11}  file"]
    for entry in sorted(arguments.files):
        path = os.path.join(arguments.dir, entry)
        lines.append(f"{sha256(path)}  {os.path.getsize(path):>13}  {entry}")
    if changed:
        lines += ["", "# tracked files that differ from the commit"] + [f"#   {line}" for line in changed]

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"manifest: {len(arguments.files)} files, commit {commit[:12]}, tree {tree.split(',')[0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
