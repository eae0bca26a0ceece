#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_places.py : standard-cell power by place and unit
# ----------------------------------------------------------------------------
import argparse
import collections
import hashlib
import json
import os
import re
import sys

WINDOWS = ["workload", "idle", "two_scatter"]
TOLERANCE = 0.005
SEQUENTIAL = re.compile(r"^(SDF|DFF)")
CLOCK_GATE = re.compile(r"^ICG")
KINDS = [
    ("flip-flops, gated clock", "ff gated"),
    ("flip-flops, free clock",  "ff free"),
    ("flip-flops, no clock",    "ff none"),
    ("logic",                   "logic"),
    ("clock buffers, gated",    "cb gated"),
    ("clock buffers, free",     "cb free"),
    ("clock gates",             "gates"),
    ("SRAM clock gates",        "SRAM gt"),
    ("clock logic",             "clk logic"),
    ("repair buffers",          "repair"),
    ("hold buffers",            "hold"),
    ("port buffers",            "port"),
    ("spare cells",             "spare"),
]
TOP_FAMILIES = ["input stage", "output queue", "band hops", "stream registers", "memories", "west control",
                "clock trunk", "other"]
TILE_UNITS = ["accumulate", "scatter", "apply", "control", "clock tree, free", "clock tree, gated", "other"]
RULE = ("A logic, repair, hold or port cell belongs to the unit that holds most of the flip-flop, clock gate "
        "and SRAM pins reached first (fewest cells away) through logic from its output, ties going to the unit "
        "named first; a cell whose output reaches only tile pins or ports goes by the same rule backward to "
        "the registers, SRAMs and ports that drive it.")
LOCATION_RULE = ("A cell's location is the middle of its box in the DEF. Band slot t lies beyond tile t's outer edge "
                 "(below tiles 0 to 3, above tiles 4 to 7) between the middles of the channels beside the tile, "
                 "the first slot of a band starting at the west edge of the first tile and the last reaching "
                 "the east edge of the die. The channel lies between the two tile rows, beside tiles is the "
                 "rest of a tile row's height, and the west end lies west of the first tile column.")
CLOCK_RULE = ("A clock buffer belongs to the one unit of every flip-flop, gate and SRAM clock pin below it, "
              "down to the next gate; one that serves several units, or a tile's clock pin, is clock trunk "
              "(top) or clock tree (tile).")


class PlacesError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Session files
# ----------------------------------------------------------------------------
def read_session(folder):
    report = os.path.join(folder, "power")
    paths = {part: f"{report}.{part}" for part in ("json", "macros.json", "instances.json", "kinds.txt", "cells.txt")}
    for part in ("json", "instances.json", "kinds.txt", "cells.txt"):
        if not os.path.exists(paths[part]):
            raise PlacesError(f"{paths[part]} is missing")
    try:
        groups = json.load(open(paths["json"]))
        macros = json.load(open(paths["macros.json"])) if os.path.exists(paths["macros.json"]) else []
        entries = json.load(open(paths["instances.json"]))
        total = groups["Total"]["total"] - sum(entry["total"] for entry in macros)
        power = {}
        for entry in entries:
            power[plain(entry["name"])] = entry["total"]
    except (ValueError, KeyError, TypeError) as error:
        raise PlacesError(f"unreadable power report in {folder}: {error}")
    if len(power) != len(entries):
        raise PlacesError(f"{paths['instances.json']} names an instance twice")

    kinds = {}
    for number, line in enumerate(open(paths["kinds.txt"]), 1):
        name, _, kind = line.rstrip("\n").partition("\t")
        if not name or kind not in dict(KINDS):
            raise PlacesError(f"unparsed line {number} in {paths['kinds.txt']}: {line.strip()}")
        kinds[plain(name)] = kind
    if set(kinds) != set(power):
        missing = sorted(set(kinds) ^ set(power))
        raise PlacesError(f"{len(missing)} cells have power or a kind but not both in {folder}, "
                          f"first {missing[0]}")

    digest = hashlib.sha256(open(paths["cells.txt"], "rb").read()).hexdigest()
    return {"total": total, "power": power, "kinds": kinds, "macros": {plain(entry["name"]) for entry in macros},
            "cells": paths["cells.txt"], "digest": digest}


def read_cells(path):
    units = None
    ports = {}
    instances = {}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        try:
            if fields[0] == "units" and len(fields) == 2:
                units = int(fields[1])
            elif fields[0] == "port" and len(fields) == 4:
                ports[plain(fields[1])] = (fields[2], plain(fields[3]))
            elif fields[0] == "instance" and len(fields) == 6:
                box = [int(value) for value in fields[3].split()]
                pins = []
                for direction, column in (("in", fields[4]), ("out", fields[5])):
                    for item in column.split():
                        pin, separator, net = item.partition(":")
                        if not separator:
                            raise ValueError(item)
                        pins.append((direction, pin, plain(net)))
                if len(box) != 4:
                    raise ValueError(fields[3])
                instances[plain(fields[1])] = {"master": fields[2], "box": box, "pins": pins}
            else:
                raise ValueError(fields[0])
        except ValueError:
            raise PlacesError(f"unparsed line {number} in {path}: {line.strip()[:120]}")
    if units is None or not instances:
        raise PlacesError(f"no units or no instances in {path}")
    return ports, instances


# ----------------------------------------------------------------------------
# Units by name
# ----------------------------------------------------------------------------
def top_unit(name):
    patterns = [
        (r"u_xbar\.g_source\[(\d+)\]\.", "input stage"),
        (r"u_xbar\.g_destination\[(\d+)\]\.", "output queue"),
        (r"u_xbar\.(g_band|hop_)", "band hops"),
        (r"u_(edge|result)_(port|north)(\d+)\.", "stream registers"),
        (r"u_mem(\d+)\.", "memories"),
        (r"(u_apb_regs|u_phase_ctrl|u_residual_sum|u_bist_ctrl|u_band_\w+_gate|u_\w+_cdc|u_core_\w+|u_apb_\w+|"
         r"band_\w+_q|tile_release_q|edge_open_q|result_busy_q)\b", "west control"),
    ]
    for pattern, family in patterns:
        match = re.match(pattern, name)
        if match:
            index = match.group(match.lastindex)
            return f"{family} {index}" if index.isdigit() else family
    return "other"


def tile_unit(name):
    match = re.match(r"u_(accumulate|scatter|apply|ctrl)(\.|_gate\.|_control_gate\.)", name)
    if not match:
        return "other"
    return "control" if match.group(1) == "ctrl" else match.group(1)


def family_of(unit):
    return re.sub(r" \d+$", "", unit)


# ----------------------------------------------------------------------------
# Attribution
# ----------------------------------------------------------------------------
def postorder(nodes, children, level):
    done = set()
    visiting = set()
    for start in nodes:
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if expanded:
                visiting.discard(name)
                done.add(name)
                yield name
                continue
            if name in done:
                continue
            if name in visiting:
                raise PlacesError(f"{level}: a logic loop runs through {name}")
            visiting.add(name)
            stack.append((name, True))
            stack.extend((other, False) for other in children(name) if other not in done)


def attribute(level, kinds, ports, instances, tile_module):
    # Every instance gets a unit: registers, gates and SRAMs by name, logic
    # by the pins its output reaches first, clock cells by their sinks.
    named_unit = top_unit if level == "top" else tile_unit
    macros = {name for name in instances if name not in kinds}
    tiles = {name for name in macros if instances[name]["master"] == tile_module}

    def is_register(name):
        master = instances[name]["master"]
        return name in macros or SEQUENTIAL.match(master) or CLOCK_GATE.match(master)

    loads = collections.defaultdict(list)
    drivers = collections.defaultdict(list)
    for name, instance in instances.items():
        for direction, pin, net in instance["pins"]:
            (loads if direction == "in" else drivers)[net].append((name, pin))
    for port, (direction, net) in ports.items():
        (drivers if direction == "INPUT" else loads)[net].append((None, port))

    unit = {}
    for name in instances:
        if name in tiles:
            unit[name] = "tile " + re.sub(r"\D", "", name) if level == "top" else "other"
        elif is_register(name):
            unit[name] = named_unit(name)

    clock_cells = {name for name, kind in kinds.items()
                   if kind.startswith("clock buffers") or kind == "clock logic"}
    data_cells = [name for name in instances if name not in unit and name not in clock_cells]

    def fanout(name):
        for direction, _, net in instances[name]["pins"]:
            if direction == "out":
                yield from loads[net]

    def fanin(name):
        for direction, pin, net in instances[name]["pins"]:
            if direction == "in":
                yield from drivers[net]

    def nearest(cells, neighbours, counted):
        # Nearest register pins of each cell in one direction, by unit,
        # solved in an order that takes every neighbour before its cell.
        result = {}
        for name in postorder(cells, lambda name: (other for other, _ in neighbours(name) if other in cells),
                              level):
            depth, reached = None, collections.Counter()
            for other, _ in neighbours(name):
                if other is None or other in tiles:
                    continue
                if other in cells:
                    below, units = result[other]
                    if below is None:
                        continue
                    below += 1
                elif counted(other):
                    below, units = 1, collections.Counter([unit[other]])
                else:
                    continue
                if depth is None or below < depth:
                    depth, reached = below, collections.Counter(units)
                elif below == depth:
                    reached.update(units)
            result[name] = (depth, reached)
        return result

    cells = set(data_cells)
    forward = nearest(cells, fanout, lambda other: other in unit)
    backward = None
    for name in data_cells:
        depth, reached = forward[name]
        if depth is None:
            if backward is None:
                backward = nearest(cells, fanin, lambda other: other in unit)
            depth, reached = backward[name]
        if depth is None:
            unit[name] = "other"
        else:
            unit[name] = sorted(reached.items(), key=lambda item: (-item[1], item[0]))[0][0]

    # Clock cells take the units of the clock pins below them.
    sinks = {}
    feeds = {}
    shared = "clock trunk" if level == "top" else None
    for name in postorder(clock_cells, lambda name: (other for other, _ in fanout(name) if other in clock_cells),
                          level):
        reached = set()
        for other, _ in fanout(name):
            if other in clock_cells:
                reached |= sinks[other]
            elif other in unit:
                reached.add(unit[other])
        sinks[name] = reached
    for name in clock_cells:
        reached = sinks[name]
        if len(reached) == 1 and not next(iter(reached)).startswith("tile "):
            unit[name] = next(iter(reached))
        elif shared:
            unit[name] = shared
            feeds[name] = reached
        else:
            unit[name] = "clock tree, " + ("gated" if kinds.get(name, "").endswith("gated") else "free")
            feeds[name] = reached

    # Each clock gate's domain: the buffers and flip-flops below its output.
    domain = {}
    for gate in (name for name in instances if CLOCK_GATE.match(instances[name]["master"])):
        stack = [gate]
        while stack:
            name = stack.pop()
            for other, pin in fanout(name):
                if other is None or other in domain or other == gate:
                    continue
                if other in clock_cells:
                    domain[other] = gate
                    stack.append(other)
                elif SEQUENTIAL.match(instances[other]["master"]) and pin == "CLK":
                    domain[other] = gate
        domain[gate] = gate
    return unit, feeds, tiles, domain


# ----------------------------------------------------------------------------
# Places by location
# ----------------------------------------------------------------------------
def locations(instances, tiles, kinds):
    # Band slot t is tile t's column beyond its outer edge. Columns meet at
    # the middle of the channels between tiles; the west end lies west of the
    # first tile.
    boxes = {name: instances[name]["box"] for name in tiles}
    if len(boxes) != 8:
        raise PlacesError(f"{len(boxes)} tile instances in the top's layout")
    south_top = min(box[3] for box in boxes.values())
    south = sorted((name for name in boxes if boxes[name][3] == south_top), key=lambda name: boxes[name][0])
    north = sorted((name for name in boxes if boxes[name][3] != south_top), key=lambda name: boxes[name][0])
    if len(south) != 4 or len(north) != 4:
        raise PlacesError("the tiles do not stand in two rows of four")
    columns = [(boxes[a][0], boxes[a][2]) for a in south]
    cuts = [(columns[k][1] + columns[k + 1][0]) / 2 for k in range(3)]
    west = columns[0][0]
    south_low = min(boxes[name][1] for name in south)
    north_low = min(boxes[name][1] for name in north)
    north_high = max(boxes[name][3] for name in north)

    place = {}
    for name, instance in instances.items():
        if name in tiles or name not in kinds:
            continue
        x0, y0, x1, y1 = instance["box"]
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        column = sum(x > cut for cut in cuts)
        if x < west:
            place[name] = "west end"
        elif y < south_low:
            place[name] = "band slot " + re.sub(r"\D", "", south[column])
        elif y > north_high:
            place[name] = "band slot " + re.sub(r"\D", "", north[column])
        elif south_top <= y <= north_low:
            place[name] = "channel"
        else:
            place[name] = "beside tiles, " + ("south" if y < south_top else "north")
    return place


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def group_key(name, unit, kind):
    if re.match(r"^(_\d|hold|rebuffer|load_slew|split|wire|max_|input\d|output\d|clkbuf|clkload|remap|"
                r"delaybuf|place)", name):
        return f"{unit}, {kind}"
    pattern = re.sub(r"\$.*$", "", name)
    match = re.match(r"(u_xbar\.g_(source|destination)\[\d+\]\.)(.*)", pattern)
    if match:
        return match.group(1) + re.sub(r"\[\d+\]", "[*]", match.group(3))
    match = re.match(r"(u_(edge|result)_(port|north)\d+\.|u_mem\d+\.)(.*)", pattern)
    if match:
        return match.group(1) + re.sub(r"\[\d+\]", "[*]", match.group(4))
    return re.sub(r"\[\d+\]", "[*]", pattern)


def kind_table(title, sums, order):
    rows = list(sums)
    used = [(kind, short) for kind, short in KINDS if any(sums[row].get(kind) for row in rows)]
    lines = [title, "", f"{'':26s}" + "".join(f"{short:>10s}" for _, short in used) + f"{'total':>10s}"]
    for row in [*order, *sorted(set(rows) - set(order))]:
        if row not in rows:
            continue
        lines.append(f"{row:26s}" + "".join(f"{1e3 * sums[row].get(kind, 0.0):10.3f}" for kind, _ in used)
                     + f"{1e3 * sum(sums[row].values()):10.3f}")
    lines.append(f"{'sum':26s}" + "".join(f"{1e3 * sum(sums[row].get(kind, 0.0) for row in rows):10.3f}"
                                          for kind, _ in used)
                 + f"{1e3 * sum(sum(sums[row].values()) for row in rows):10.3f}")
    return lines + [""]


def summed(power, assign, kinds):
    sums = collections.defaultdict(lambda: collections.defaultdict(float))
    for name, value in power.items():
        if name not in assign:
            raise PlacesError(f"{name} has no place or unit")
        sums[assign[name]][kinds[name]] += value
    return sums


def check_total(label, session, tables):
    for table in tables:
        grouped = sum(sum(row.values()) for row in table.values())
        if abs(grouped - session["total"]) > TOLERANCE * session["total"]:
            raise PlacesError(f"{label}: the grouped cells add to {1e3 * grouped:.4f} mW against "
                              f"{1e3 * session['total']:.4f} mW from the power report")
    return grouped


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, help="the power check's work folder")
    parser.add_argument("--windows", nargs="+", default=WINDOWS)
    parser.add_argument("--tiles", nargs="+", default=["u_tile0", "u_tile2"])
    parser.add_argument("--tile-module", default="gas_tile")
    parser.add_argument("--top-groups", type=int, default=15)
    parser.add_argument("--output", required=True)
    args = parser.parse_args(argv)

    lines = ["Standard-cell power by place and unit at TT, in mW, from the power check's sessions in",
             f"{args.work}", "", RULE, CLOCK_RULE, ""]
    figures = {}
    try:
        sessions = {(window, scope): read_session(os.path.join(args.work, window, scope))
                    for window in args.windows for scope in ["top", *args.tiles]}
        solved = {}
        for (window, scope), session in sessions.items():
            level = "top" if scope == "top" else "tile"
            key = (level, session["digest"])
            if key not in solved:
                ports, instances = read_cells(session["cells"])
                if set(instances) != set(session["kinds"]) | session["macros"]:
                    raise PlacesError(f"{session['cells']} and the kinds and macros of {window} {scope} "
                                      "do not name the same instances")
                unit, feeds, tiles, domain = attribute(level, session["kinds"], ports, instances,
                                                       args.tile_module)
                place = locations(instances, tiles, session["kinds"]) if level == "top" else {}
                solved[key] = (unit, feeds, place, domain)
            unit, feeds, place, domain = solved[key]
            figure = {
                "session": session, "unit": unit, "feeds": feeds, "place": place, "domain": domain,
                "units": summed(session["power"], unit, session["kinds"]),
                "families": summed(session["power"], {name: family_of(value) for name, value in unit.items()},
                                   session["kinds"]),
                "places": summed(session["power"], place, session["kinds"]) if place else {},
            }
            tables = [figure["units"], figure["families"]] + ([figure["places"]] if place else [])
            figure["grouped"] = check_total(f"{window} {scope}", session, tables)
            figures[(window, scope)] = figure
    except (OSError, PlacesError) as error:
        sys.exit(f"power_places.py: FAIL, {error}")

    # ------------------------------------------------------------------------
    # Top by place
    # ------------------------------------------------------------------------
    lines += ["Each level's grouped cells against its total from the power report (limit 0.5%):", ""]
    for (window, scope), figure in figures.items():
        total = figure["session"]["total"]
        lines.append(f"{window:12s} {scope:8s} {1e3 * figure['grouped']:9.3f} of {1e3 * total:9.3f} mW "
                     f"({100 * (figure['grouped'] - total) / total:+.3f}%)")
    lines.append("")
    for window in args.windows:
        figure = figures[(window, "top")]
        lines += kind_table(f"Top, {window}: power by place (unit family) and kind of cell in mW:",
                            figure["families"], TOP_FAMILIES)
    for window in args.windows:
        figure = figures[(window, "top")]
        units = figure["units"]
        lines += [f"Top, {window}: each unit family by tile index in mW:", "",
                  f"{'':18s}" + "".join(f"{t:>8d}" for t in range(8)) + f"{'shared':>9s}{'total':>9s}"]
        for family in TOP_FAMILIES:
            row = [sum(units.get(f"{family} {t}", {}).values()) for t in range(8)]
            common = sum(units.get(family, {}).values())
            if not any(row) and not common:
                continue
            lines.append(f"{family:18s}" + "".join(f"{1e3 * value:8.3f}" for value in row)
                         + f"{1e3 * common:9.3f}{1e3 * (sum(row) + common):9.3f}")
        lines.append("")
    order = [f"band slot {t}" for t in range(8)] + ["channel", "beside tiles, south", "beside tiles, north",
                                                    "west end"]
    lines += [LOCATION_RULE, ""]
    for window in args.windows:
        lines += kind_table(f"Top, {window}: power by location in the layout and kind of cell in mW:",
                            figures[(window, "top")]["places"], order)
    for window in args.windows:
        figure = figures[(window, "top")]
        matrix = collections.defaultdict(lambda: collections.defaultdict(float))
        for name, value in figure["session"]["power"].items():
            matrix[figure["place"][name]][family_of(figure["unit"][name])] += value
        families = [family for family in TOP_FAMILIES if any(matrix[row].get(family) for row in matrix)]
        lines += [f"Top, {window}: power by location and unit family in mW:", "",
                  f"{'':20s}" + "".join(f"{family[:12]:>13s}" for family in families) + f"{'total':>9s}"]
        for row in order:
            if row in matrix:
                lines.append(f"{row:20s}" + "".join(f"{1e3 * matrix[row].get(family, 0.0):13.3f}"
                                                     for family in families)
                             + f"{1e3 * sum(matrix[row].values()):9.3f}")
        lines.append(f"{'sum':20s}" + "".join(f"{1e3 * sum(matrix[row].get(family, 0.0) for row in matrix):13.3f}"
                                             for family in families)
                     + f"{1e3 * sum(sum(row.values()) for row in matrix.values()):9.3f}")
        lines.append("")

    # ------------------------------------------------------------------------
    # Clock trunk by the places that it feeds
    # ------------------------------------------------------------------------
    trunk = collections.defaultdict(lambda: collections.defaultdict(float))
    counts = collections.Counter()
    for window in args.windows:
        figure = figures[(window, "top")]
        for name, reached in figure["feeds"].items():
            label = feed_label(reached)
            trunk[label][window] += figure["session"]["power"].get(name, 0.0)
            if window == args.windows[0]:
                counts[label] += 1
    lines += ["Clock trunk cells of the top by the band slots whose units they feed (band hops and west control "
              "aside), in mW:", "",
              f"{'feeds':58s}{'cells':>6s}" + "".join(f"{window:>12s}" for window in args.windows)]
    for label in sorted(trunk, key=lambda item: -trunk[item][args.windows[0]]):
        lines.append(f"{label[:58]:58s}{counts[label]:6d}" + "".join(f"{1e3 * trunk[label][window]:12.3f}"
                                                                      for window in args.windows))
    lines.append("")

    # ------------------------------------------------------------------------
    # Tiles by unit
    # ------------------------------------------------------------------------
    for scope in args.tiles:
        for window in args.windows:
            figure = figures[(window, scope)]
            lines += kind_table(f"{scope}, {window}: power by unit and kind of cell in mW:",
                                figure["units"], TILE_UNITS)

    for scope in args.tiles:
        below = collections.defaultdict(lambda: collections.defaultdict(float))
        cells = collections.Counter()
        for window in args.windows:
            figure = figures[(window, scope)]
            for name, value in figure["session"]["power"].items():
                gate = figure["domain"].get(name)
                if gate:
                    below[gate][window] += value
                    if window == args.windows[0]:
                        cells[gate] += 1
        lines += [f"{scope}: each clock gate with the clock buffers and flip-flops below it, in mW:", "",
                  f"{'clock gate':48s}{'cells':>6s}" + "".join(f"{window:>12s}" for window in args.windows)]
        for gate in sorted(below):
            lines.append(f"{gate[:48]:48s}{cells[gate]:6d}" + "".join(f"{1e3 * below[gate][window]:12.3f}"
                                                                     for window in args.windows))
        lines.append("")

    # ------------------------------------------------------------------------
    # Rise from idle
    # ------------------------------------------------------------------------
    if "idle" in args.windows and "two_scatter" in args.windows:
        for scope in ["top", *args.tiles]:
            rise = collections.defaultdict(lambda: collections.defaultdict(float))
            cells = collections.Counter()
            for window in args.windows:
                figure = figures[(window, scope)]
                for name, value in figure["session"]["power"].items():
                    key = group_key(name, figure["unit"][name], figure["session"]["kinds"][name])
                    rise[key][window] += value
                    if window == args.windows[0]:
                        cells[key] += 1
            ranked = sorted(rise, key=lambda key: -(rise[key]["two_scatter"] - rise[key]["idle"]))
            lines += [f"{scope}: the {args.top_groups} instance groups with most two_scatter power above idle, in mW "
                      "(indices folded to [*], unnamed cells grouped by unit and kind):", "",
                      f"{'group':66s}{'cells':>6s}" + "".join(f"{window:>12s}" for window in args.windows)
                      + f"{'rise':>9s}"]
            for key in ranked[:args.top_groups]:
                lines.append(f"{key[:66]:66s}{cells[key]:6d}" + "".join(f"{1e3 * rise[key][window]:12.3f}"
                                                                         for window in args.windows)
                             + f"{1e3 * (rise[key]['two_scatter'] - rise[key]['idle']):9.3f}")
            lines.append("")

    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    open(args.output, "w").write("\n".join(lines) + "\n")
    print(f"power_places.py: PASS, {len(figures)} sessions grouped within {100 * TOLERANCE:.1f}% ({args.output})")


def feed_label(reached):
    # Trunk cells are sorted by the band slots whose units they clock.
    indices = sorted({int(match.group(1)) for unit in reached
                      for match in [re.search(r" (\d+)$", unit)] if match and not unit.startswith("tile ")})
    if any(unit.startswith("tile ") for unit in reached):
        return "tile clock pins and what shares their buffers"
    if not indices:
        return " and ".join(sorted(reached)) + " only" if reached else "no clock pin"
    if len(indices) == 1:
        return f"one band slot, {indices[0]}"
    if max(indices) < 4:
        return "several slots of the south band"
    if min(indices) >= 4:
        return "several slots of the north band"
    return "slots of both bands"


if __name__ == "__main__":
    main()
