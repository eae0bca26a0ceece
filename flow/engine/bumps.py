#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bumps.py : sign-off feed points under the engine's supply bumps
# ----------------------------------------------------------------------------
import argparse
import re
import sys

NETS = ("VDD", "VSS")


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^\s*set\s+(engine_\w+)\s+(\S+)", line)
        if match:
            try:
                settings[match.group(1)] = float(match.group(2))
            except ValueError:
                settings[match.group(1)] = match.group(2)
    return settings


def read_straps(path, layer):
    # Every stripe of a supply net on the layer, as (x, y_low, y_high, width).
    text = open(path).read()
    unit = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(value) / unit for value in
           re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
    section = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not section:
        sys.exit(f"bumps.py: {path} has no SPECIALNETS")
    straps = {net: [] for net in NETS}
    net = None
    for line in section.group(1).splitlines():
        header = re.match(r"^\s*- (\S+)", line)
        if header:
            net = header.group(1)
            continue
        wire = re.search(rf"(?:ROUTED|NEW) {layer} (\d+) .*?\( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", line)
        if net in straps and wire:
            width, x1, y1, x2, y2 = wire.groups()
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            if x1 != x2:
                continue
            low, high = sorted((int(y1), int(y2)))
            straps[net].append((int(x1) / unit, low / unit, high / unit, int(width) / unit))
    return die, straps


def main():
    parser = argparse.ArgumentParser(
        description="Write the points where each rail's M9 straps pass under its bump pads, "
                    "as power.sources for the sign-off configuration.")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    pitch = settings["engine_bump_pitch"]
    pad = settings["engine_bump_pad"]
    layer = "M9"
    die, straps = read_straps(args.def_file, layer)

    # VDD bumps stand at (pitch/2 + i pitch, y0 + j pitch) and VSS bumps half
    # a pitch off in both directions, with the rows symmetric about the die's
    # middle, as the grid script places its mesh; a pad must lie on the die.
    first_y = ((die[3] - pitch / 2) / 2) % (pitch / 2)
    first_x = {"VDD": pitch / 2, "VSS": pitch}
    first = {"VDD": first_y, "VSS": first_y + pitch / 2}
    half = pad / 2
    if first_y < half:
        sys.exit(f"bumps.py: the first bump row at {first_y:.2f} um leaves its pad off the die")
    points = {net: [] for net in NETS}
    bumps = {net: 0 for net in NETS}
    for net in NETS:
        if not straps[net]:
            sys.exit(f"bumps.py: no {layer} straps of {net} in {args.def_file}")
        y = first[net]
        while y + half <= die[3]:
            x = first_x[net]
            while x + half <= die[2]:
                under = [s for s in straps[net]
                         if s[0] + s[3] / 2 > x - half and s[0] - s[3] / 2 < x + half and s[1] <= y <= s[2]]
                if not under:
                    sys.exit(f"bumps.py: no {net} strap under the bump at ({x:.1f}, {y:.1f})")
                bumps[net] += 1
                for strap in under:
                    for offset in (-half * 0.75, 0.0, half * 0.75):
                        along = min(max(y + offset, strap[1]), strap[2])
                        points[net].append((strap[0], along))
                x += pitch
            y += pitch

    with open(args.output, "w") as out:
        out.write("# Feed points written by flow/engine/bumps.py from the placed DEF:\n")
        out.write(f"# each {layer} strap under a {pad:g} um bump pad, three points along the pad.\n")
        for net in NETS:
            listed = ", ".join(f'["{layer}", {x:.3f}, {y:.3f}]' for x, y in points[net])
            out.write(f"sources.{net} = [{listed}]\n")
    for net in NETS:
        print(f"bumps.py: {net} {bumps[net]} bumps, {len(points[net])} points")


if __name__ == "__main__":
    main()
