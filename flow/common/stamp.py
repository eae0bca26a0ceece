#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# stamp.py : content stamp of a stage's inputs for make
# ----------------------------------------------------------------------------
import argparse
import hashlib
import os
import sys


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(
        description="Rewrite STAMP only when the content of the inputs differs from the last run, "
                    "so that make reruns a stage on a change of content and never on a change of date.")
    parser.add_argument("stamp")
    parser.add_argument("inputs", nargs="*")
    parser.add_argument("--text", action="append", default=[], help="a setting that also counts")
    args = parser.parse_args()

    lines = []
    for path in args.inputs:
        if not os.path.isfile(path):
            sys.exit(f"stamp.py: input {path} is missing")
        lines.append(f"{digest(path)}  {path}")
    for text in args.text:
        lines.append(f"setting  {text}")
    content = "\n".join(lines) + "\n"

    if os.path.isfile(args.stamp):
        with open(args.stamp) as stream:
            if stream.read() == content:
                return
    os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
    temporary = args.stamp + ".new"
    with open(temporary, "w") as stream:
        stream.write(content)
    os.replace(temporary, args.stamp)
    print(f"stamp.py: {args.stamp} changed")


if __name__ == "__main__":
    main()
