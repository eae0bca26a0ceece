#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# break_engine_floorplan.py : broken copies of the engine layout for its check
# ----------------------------------------------------------------------------
import argparse
import os
import re
import sys

FAULTS = [
    "place.def: the westmost north-row tile turned from FS to N",
    "place.def: irq moved from the west edge to the middle of the south edge",
    "place.def: the second south-row tile moved 4 um east",
    "place.def: the first R0 sum macro turned to R90",
    "place.def: the westmost north-band rank macro moved into the channel between the rows",
    "gas_engine.def: the first M7 wire of a signal net moved to M8",
    "gas_engine.def: every M8 strap of VSS removed",
    "engine_power.toml: the feed points of one VDD bump in the middle of the die removed",
    "engine_power.toml: the feed points of the east column of VSS bumps removed",
    "truncated/place.def: cut off before its PINS section",
]


def fail(text):
    sys.exit(f"break_engine_floorplan.py: {text}")


def break_placed(source, output, truncated):
    text = open(source).read()
    unit = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(value) for value in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text, re.M).groups()]
    tiles = re.findall(r"^(\s*- (\S+) gas_tile \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+) ;)$", text, re.M)
    north = sorted((t for t in tiles if t[4] == "FS"), key=lambda t: int(t[2]))
    south = sorted((t for t in tiles if t[4] == "N"), key=lambda t: int(t[2]))
    if len(north) < 1 or len(south) < 2:
        fail(f"{source} has {len(north)} FS and {len(south)} N tiles")
    line = north[0][0]
    text = text.replace(line, line.replace(" FS ;", " N ;"), 1)
    line, x = south[1][0], int(south[1][2])
    text = text.replace(line, line.replace(f"( {x} ", f"( {x + 4 * unit} ", 1), 1)

    sums = re.findall(r"^\s*- \S+ fakeregfile_128x64 \+ (?:PLACED|FIXED) \( -?\d+ -?\d+ \) N ;$", text, re.M)
    ranks = re.findall(r"^(\s*- \S+ fakeram_256x64 \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) \w+ ;)$", text, re.M)
    if not sums or not ranks:
        fail(f"{source} has {len(sums)} R0 sum macros and {len(ranks)} rank macros")
    text = text.replace(sums[0], sums[0].replace(" N ;", " E ;"), 1)
    line, x, y = min(ranks, key=lambda rank: (-int(rank[2]), int(rank[1])))
    channel_y = (int(south[0][3]) + int(north[0][3])) // 2
    text = text.replace(line, line.replace(f"( {x} {y} )", f"( {x} {channel_y} )"), 1)

    # A pin's shape is drawn about its placement point, so the point moves
    # to half the shape's height above the south edge.
    pin = re.search(r"^(\s*- irq \+ NET irq .*?\+ LAYER \S+ \( -?\d+ (-?\d+) \) .*?\+ (?:PLACED|FIXED) )"
                    r"\( -?\d+ -?\d+ \)", text, re.M | re.S)
    if not pin:
        fail(f"{source} has no placed irq pin")
    moved = f"( {(die[0] + die[2]) // 2} {die[1] - int(pin.group(2))} )"
    text = text[:pin.start()] + pin.group(1) + moved + text[pin.end():]
    with open(output, "w") as stream:
        stream.write(text)

    cut = text.index("\nPINS ")
    with open(truncated, "w") as stream:
        stream.write(text[:cut + 1])


def break_final(source, output):
    section = None
    net = None
    moved = removed = 0
    with open(source) as reader, open(output, "w") as writer:
        for line in reader:
            words = line.split()
            if words and words[0] in ("NETS", "SPECIALNETS"):
                section = words[0]
            elif words[:1] == ["END"]:
                section = None
            elif section == "SPECIALNETS" and words[:1] == ["-"]:
                net = words[1]
            elif section == "SPECIALNETS" and net == "VSS" and words[:2] == ["NEW", "M8"] and "STRIPE" in words:
                removed += 1
                continue
            elif section == "NETS" and not moved and words[:2] == ["NEW", "M7"] and line.count("(") == 2:
                line = line.replace("NEW M7 ", "NEW M8 ", 1)
                moved += 1
            writer.write(line)
    if not moved or not removed:
        fail(f"{source}: {moved} signal wires moved, {removed} VSS M8 straps removed")


def drop_points(text, rail, keep):
    match = re.search(rf"^sources\.{rail} = \[(.*)\]$", text, re.M)
    if not match:
        fail(f"no sources.{rail}")
    points = re.findall(r'\["(\w+)", ([\d.]+), ([\d.]+)\]', match.group(1))
    xs = sorted({float(x) for _, x, _ in points})
    ys = sorted({float(y) for _, _, y in points})
    kept = [(layer, x, y) for layer, x, y in points if keep(float(x), float(y), xs, ys)]
    if len(kept) == len(points):
        fail(f"no {rail} feed point removed")
    listed = ", ".join(f'["{layer}", {x}, {y}]' for layer, x, y in kept)
    return text[:match.start()] + f"sources.{rail} = [{listed}]" + text[match.end():]


def break_power(source, output):
    # Feed points within a pad (16 um) of a point belong to its bump.
    text = open(source).read()
    text = drop_points(text, "VDD", lambda x, y, xs, ys: abs(x - xs[len(xs) // 2]) > 16 or
                       abs(y - ys[len(ys) // 2]) > 16)
    text = drop_points(text, "VSS", lambda x, y, xs, ys: x < xs[-1] - 16)
    with open(output, "w") as stream:
        stream.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placed", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--power", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    os.makedirs(os.path.join(args.work, "truncated"), exist_ok=True)
    break_placed(args.placed, os.path.join(args.work, "place.def"),
                 os.path.join(args.work, "truncated", "place.def"))
    break_final(args.final, os.path.join(args.work, "gas_engine.def"))
    break_power(args.power, os.path.join(args.work, "engine_power.toml"))
    for fault in FAULTS:
        print(f"break_engine_floorplan.py: {fault}")


if __name__ == "__main__":
    main()
