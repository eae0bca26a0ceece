#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pins.py : tile pin placement by data flow
# ----------------------------------------------------------------------------
import argparse
import fnmatch
import re
import sys

# ----------------------------------------------------------------------------
# Pin groups
# ----------------------------------------------------------------------------
# South faces the band. Groups run west to east in the order of the band:
# the stream and crossbar side of scatter, then the rank bank, the two sum
# banks and the update port of the accumulate loop, which stays beside them.
SOUTH_GROUPS = [
    ("edge stream",   ["edge_*"]),
    ("crossbar out",  ["xbar_out_*"]),
    ("result stream", ["result_*"]),
    ("rank bank",     ["rank_*"]),
    ("sum bank 0",    ["sum0_*"]),
    ("sum bank 1",    ["sum1_*"]),
    ("update port",   ["upd_*"]),
]

# North faces the channel between the rows, which both rows share. The
# command, configuration and residual buses run along it to the control
# end, west of the clock. Reset and scan enable reach every register like
# the clock, so they enter beside it.
NORTH_GROUPS = [
    ("command",       ["cmd_*", "done"]),
    ("configuration", ["cfg_*", "residual*"]),
]
NORTH_PINS = ["clk", "rst_n", "scan_en"]
CLOCK_SHARE = 0.55
CLOCK_CLEARANCE = 2.5

# West carries only the scan data, each pair beside the chain it feeds.
SCAN_PATTERNS = ["scan_in*", "scan_out*"]

CORNER_MARGIN = 1.5
GROUP_GAP_MIN = 0.5


def bit_key(name):
    match = re.match(r"^(.*?)(?:\[(\d+)\])?$", name)
    return match.group(1), int(match.group(2)) if match.group(2) else -1


def order_bank(names):
    # Controls and addresses first, then read and write data bit by bit, so
    # that each bit slice of the datapath sees its two pins side by side.
    data = [n for n in names if re.search(r"_(rdata|wdata)\[", n)]
    controls = sorted((n for n in names if n not in data), key=bit_key)
    bits = sorted({bit_key(n)[1] for n in data})
    interleaved = []
    for bit in bits:
        interleaved += sorted(n for n in data if bit_key(n)[1] == bit)
    return controls + interleaved


def order_group(names):
    if any(re.search(r"_(rdata|wdata)\[", n) for n in names):
        return order_bank(names)
    return sorted(names, key=bit_key)


def take(ports, patterns):
    found = [p for p in ports if any(fnmatch.fnmatchcase(p, pat) for pat in patterns)]
    for name in found:
        ports.remove(name)
    return found


def snap(tracks, layer, position):
    offset, pitch = tracks[layer]
    return round(offset + pitch * round((position - offset) / pitch), 4)


def spread(groups, layers, tracks, low, high, slot):
    # Two layers alternate within a group, so each layer carries a pin every
    # slot and neighbours on one layer stand several tracks apart.
    half = slot / 2
    needed = sum(len(names) for _, names in groups)
    length = high - low
    used = needed * half
    if used + GROUP_GAP_MIN * (len(groups) - 1) > length:
        sys.exit(f"pins.py: {needed} pins need {used:.1f} um of an edge of {length:.1f} um")
    gap = (length - used) / (len(groups) + 1)
    placed = []
    position = low + gap
    for label, names in groups:
        for index, name in enumerate(names):
            layer = layers[index % len(layers)]
            placed.append((name, layer, snap(tracks, layer, position)))
            position += half
        position += gap
    return placed


def legalize(wanted, layers, tracks, low, high, slot):
    # Pins with a wanted place are set in order and pushed apart by half a
    # slot, then pulled back from the far end if they overrun it.
    half = slot / 2
    wanted = sorted(wanted, key=lambda item: item[1])
    places = []
    last = low - half
    for name, position in wanted:
        position = max(position, last + half, low)
        places.append([name, position])
        last = position
    overrun = places[-1][1] - high if places else 0
    if overrun > 0:
        for index in range(len(places) - 1, -1, -1):
            limit = high if index == len(places) - 1 else places[index + 1][1] - half
            places[index][1] = min(places[index][1], limit)
    if places and places[0][1] < low:
        sys.exit("pins.py: west edge overfull")
    result = []
    for index, (name, position) in enumerate(places):
        layer = layers[index % len(layers)]
        result.append((name, layer, snap(tracks, layer, position)))
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ports", required=True, help="file of 'name direction' lines")
    parser.add_argument("--die", required=True, nargs=4, type=float, metavar=("LX", "LY", "UX", "UY"))
    parser.add_argument("--tracks", required=True, nargs="+", help="LAYER:OFFSET:PITCH")
    parser.add_argument("--ns-layers", required=True, nargs=2)
    parser.add_argument("--we-layers", required=True, nargs="+")
    parser.add_argument("--slot", required=True, type=float)
    parser.add_argument("--chains", required=True, type=int)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    tracks = {}
    for item in args.tracks:
        layer, offset, pitch = item.split(":")
        tracks[layer] = (float(offset), float(pitch))

    ports = []
    for line in open(args.ports):
        fields = line.split()
        if len(fields) != 2:
            sys.exit(f"pins.py: unreadable line in {args.ports}: {line.rstrip()}")
        ports.append(fields[0])
    total = len(ports)

    die_lx, die_ly, die_ux, die_uy = args.die
    width = die_ux - die_lx
    height = die_uy - die_ly

    # ------------------------------------------------------------------------
    # South edge
    # ------------------------------------------------------------------------
    south = []
    for label, patterns in SOUTH_GROUPS:
        names = take(ports, patterns)
        if not names:
            sys.exit(f"pins.py: no port matches the group {label} ({' '.join(patterns)})")
        south.append((label, order_group(names)))
    south_pins = spread(south, args.ns_layers, tracks,
                        die_lx + CORNER_MARGIN, die_ux - CORNER_MARGIN, args.slot)

    # ------------------------------------------------------------------------
    # North edge
    # ------------------------------------------------------------------------
    north_pins = []
    clock_x = die_lx + width * CLOCK_SHARE
    for index, name in enumerate(NORTH_PINS):
        if name not in ports:
            sys.exit(f"pins.py: port {name} is missing")
        ports.remove(name)
        layer = args.ns_layers[1]
        position = clock_x + (index - 1) * 1.0
        north_pins.append((name, layer, snap(tracks, layer, position)))
    north = []
    for label, patterns in NORTH_GROUPS:
        names = take(ports, patterns)
        if not names:
            sys.exit(f"pins.py: no port matches the group {label} ({' '.join(patterns)})")
        north.append((label, order_group(names)))
    north_pins += spread(north, args.ns_layers, tracks,
                         die_lx + CORNER_MARGIN, clock_x - CLOCK_CLEARANCE, args.slot)

    # ------------------------------------------------------------------------
    # West edge
    # ------------------------------------------------------------------------
    wanted = []
    scan = take(ports, SCAN_PATTERNS)
    if len(scan) != 2 * args.chains:
        sys.exit(f"pins.py: {len(scan)} scan data ports for {args.chains} chains")
    # Chain k is stitched in the k-th of equal bands from south to north, so
    # its two ends are wanted at that band's height.
    for name in scan:
        kind, chain = bit_key(name)
        wanted.append((name, die_ly + height * (chain + 0.5) / args.chains + (0.3 if kind == "scan_out" else 0.0)))
    west_pins = legalize(wanted, args.we_layers, tracks,
                         die_ly + CORNER_MARGIN, die_uy - CORNER_MARGIN, args.slot)

    if ports:
        sys.exit(f"pins.py: {len(ports)} ports have no side, such as {ports[0]}")

    # ------------------------------------------------------------------------
    # Pin placement script
    # ------------------------------------------------------------------------
    with open(args.output, "w") as out:
        out.write("# Pin placement written by flow/tile/pins.py\n")
        for name, layer, x in south_pins:
            out.write(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {die_ly:.3f}}} -force_to_die_boundary\n")
        for name, layer, x in north_pins:
            out.write(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {die_uy:.3f}}} -force_to_die_boundary\n")
        for name, layer, y in west_pins:
            out.write(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{die_lx:.3f} {y:.3f}}} -force_to_die_boundary\n")
    print(f"pins.py: {total} pins, south {len(south_pins)}, north {len(north_pins)}, west {len(west_pins)}")


if __name__ == "__main__":
    main()
