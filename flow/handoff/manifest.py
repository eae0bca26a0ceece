#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# manifest.py : file list of the hand-off folder with digests
# ----------------------------------------------------------------------------
import argparse
import hashlib
import os
import re
import subprocess
import sys


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    if result.returncode:
        sys.exit(f"manifest.py: git {' '.join(words)} failed: {result.stderr.strip()}")
    return result.stdout


def table(paths, root):
    rows = []
    for path in paths:
        rows.append(f"{digest(path)}  {os.path.getsize(path):>11}  {os.path.relpath(path, root)}")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Write the manifest of the hand-off folder.")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--sources", nargs="+", required=True, help="final databases the views were built from")
    parser.add_argument("--rules", required=True, help="the kit's extraction rules")
    parser.add_argument("--scan", nargs="*", default=[], help="scan chain descriptions in the folder")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # The statement on extraction corners below holds only for rules with
    # one model, so other rules stop the manifest.
    with open(args.rules) as stream:
        models = re.findall(r"^DensityModel\s+(\d+)", stream.read(), re.M)
    if len(models) != 1:
        sys.exit(f"manifest.py: {args.rules} holds {len(models)} extraction models; write one SPEF for each")

    commit = git("rev-parse", "HEAD").strip()
    changed = [line[3:] for line in git("status", "--porcelain", "--untracked-files=all").splitlines()]
    state = "clean checkout" if not changed else f"checkout with {len(changed)} uncommitted paths"

    files = []
    output = os.path.abspath(args.output)
    for folder, _, names in os.walk(args.folder):
        for name in names:
            path = os.path.join(folder, name)
            if os.path.abspath(path) != output:
                files.append(path)
    files.sort(key=lambda path: os.path.relpath(path, args.folder))
    for path in args.sources:
        if not os.path.isfile(path):
            sys.exit(f"manifest.py: source {path} is missing")

    # Each scan description must be traced from netlists of this folder.
    present = {digest(path) for path in files if path.endswith(".v")}
    for path in args.scan:
        if not os.path.isfile(path):
            sys.exit(f"manifest.py: scan description {path} is missing")
        with open(path) as stream:
            traced = re.findall(r"^# netlist ([0-9a-f]{64}) (\S+)$", stream.read(), re.M)
        stale = [name for value, name in traced if value not in present]
        if not traced or stale:
            sys.exit(f"manifest.py: {path} was traced from netlists that the folder does not hold "
                     f"({', '.join(stale) or 'none named'})")

    scan_note = []
    if args.scan:
        names = " and ".join(os.path.relpath(path, args.folder) for path in args.scan)
        scan_note = [f"Scan chains: {names} list every chain of the netlists",
                     "in this folder, as traced from them, with each flip-flop's position and polarity.",
                     "Each names its netlists by digest.",
                     ""]

    lines = [
        "Quilting-GAS hand-off views",
        "",
        f"Built from commit {commit} ({state}).",
        "",
        "Extraction corners: the kit has one set of extraction rules "
        f"({os.path.basename(args.rules)}, one model),",
        "which the layout flow and the sign-off command both use. Each level therefore has one SPEF,",
        "and it serves SS, TT and FF alike.",
        "",
        "Timing models: functional mode, one corner a file, written from the mode's constraints",
        "without their driving cells. Their setup and hold checks already carry the constraints'",
        "derates and their clock-to-output arcs do not. The chip's global derates, which act on arcs",
        "and not on checks, complete them, as in the engine's own timing with the tile's model.",
        "",
        "Constraints: the SDC files source the sign-off command's helper /opt/signoff/sdc.tcl.",
        "",
        *scan_note,
        "Final databases (sha256, bytes, path):",
        *table(args.sources, "."),
        "",
        "Files (sha256, bytes, path in this folder):",
        *table(files, args.folder),
    ]
    if changed:
        lines += ["", "Uncommitted paths at the build:", *[f"  {path}" for path in changed]]
    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"manifest.py: {len(files)} files, commit {commit[:7]}, {state}")


if __name__ == "__main__":
    main()
