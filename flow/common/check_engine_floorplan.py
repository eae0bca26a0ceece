#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_engine_floorplan.py : engine floorplan, pins, layers and grid targets
# ----------------------------------------------------------------------------
import argparse
import os
import re
import sys
import tomllib

from check_floorplan import Failures, read_settings

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
TILE_MASTER = "gas_tile"
TILES = 8
COLUMNS = 4
SRAMS_PER_TILE = {"fakeram_256x64": 1, "fakeregfile_128x64": 2}
ROW_ORIENTATIONS = {"south": "N", "north": "FS"}
MACRO_ORIENTATIONS = {"N": "R0", "FN": "MY"}
RAILS = ("VDD", "VSS")

# Port groups of the engine's RTL header and the die edge of each
PORT_SIDES = {"Edge streams": "south", "Result streams": "south", "APB3": "west"}

# Figures of the specification that the flow's settings must carry
PLAN_FIGURES = {
    "channel": (r"rows of four with (\d+(?:\.\d+)?) um channels", "engine_channel"),
    "bump pitch": (r"stand at a (\d+(?:\.\d+)?) um pitch", "engine_bump_pitch"),
}
PLAN_MESHES = r"on (M\d) and (M\d) meshes"

# Coordinates are whole nanometres.
EPSILON = 0.0005
ORIENT = {
    "N":  lambda x, y: (x, y),   "S":  lambda x, y: (-x, -y),
    "W":  lambda x, y: (-y, x),  "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),  "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),   "FE": lambda x, y: (-y, -x),
}
WIRE_WORDS = {"RECT", "VIRTUAL", "MASK", "TAPER", "TAPERRULE", "STYLE", "+", "SHAPE", ";"}


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------
def read_plan(path):
    text = " ".join(open(path).read().split())
    figures = {}
    for name, (pattern, _) in PLAN_FIGURES.items():
        match = re.search(pattern, text)
        if not match:
            raise Unreadable(f"{path} states no {name} ('{pattern}')")
        figures[name] = float(match.group(1))
    match = re.search(PLAN_MESHES, text)
    if not match:
        raise Unreadable(f"{path} names no mesh layers ('{PLAN_MESHES}')")
    figures["mesh layers"] = [match.group(1), match.group(2)]
    return figures


def read_lefs(paths):
    # Routing layers bottom up, the metal layers of every via, and the size
    # of every macro.
    routing, vias, sizes = [], {}, {}
    for path in paths:
        block = None
        for line in open(path):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if block is None:
                if words[0] in ("LAYER", "VIA", "VIARULE", "MACRO", "SITE", "UNITS", "PROPERTYDEFINITIONS",
                                "NONDEFAULTRULE", "SPACING") and not line.rstrip().endswith(";"):
                    block = (words[0], words[1] if len(words) > 1 else words[0])
                    if words[0] == "VIA":
                        vias[words[1]] = set()
                continue
            kind, name = block
            if words[0] == "END" and len(words) > 1 and words[1] == name:
                block = None
            elif kind == "LAYER" and words[:2] == ["TYPE", "ROUTING"] and name not in routing:
                routing.append(name)
            elif kind == "VIA" and words[0] == "LAYER":
                vias[name].add(words[1])
            elif kind == "MACRO" and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    if not routing:
        raise Unreadable("no routing layers in " + " ".join(paths))
    return routing, vias, sizes


def read_ports(path):
    # Ports of the module header, in the groups that its comments name.
    text = open(path).read()
    header = re.search(r"^module gas_engine\b.*?\(\n(.*?)^\);", text, re.M | re.S)
    if not header:
        raise Unreadable(f"{path} has no port list of gas_engine")
    groups = {}
    group = None
    for line in header.group(1).splitlines():
        comment = re.match(r"^\s*//\s*(.+?)\s*$", line)
        port = re.match(r"^\s*(?:input|output|inout)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", line)
        if comment:
            group = comment.group(1)
        elif port:
            high, low, name = port.groups()
            bits = [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)] if high else [name]
            groups.setdefault(group, []).extend(bits)
        elif line.strip():
            raise Unreadable(f"{path}: unreadable port line: {line.strip()}")
    return groups


def read_netlist(path, masters):
    instances = {master: set() for master in masters}
    found_module = False
    pattern = re.compile(r"^\s*(" + "|".join(masters) + r")\s+(\\\S+|\w+)\s*\(")
    for line in open(path):
        if line.startswith("module gas_engine"):
            found_module = True
        match = pattern.match(line)
        if match:
            instances[match.group(1)].add(match.group(2).lstrip("\\"))
    if not found_module:
        raise Unreadable(f"{path} has no module gas_engine")
    return instances


def read_power(path):
    with open(path, "rb") as stream:
        power = tomllib.load(stream)
    sources = power.get("power", {}).get("sources", {})
    points = {}
    for rail in RAILS:
        if rail not in sources or not sources[rail]:
            raise Unreadable(f"{path} has no power.sources.{rail}")
        points[rail] = [(layer, float(x), float(y)) for layer, x, y in sources[rail]]
    return points


def unescape(name):
    return name.replace("\\", "")


def points_of(text, unit):
    # Points of a wire, with '*' repeating the coordinate before it
    points = []
    for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", text):
        x = points[-1][0] if x == "*" else int(x) / unit
        y = points[-1][1] if y == "*" else int(y) / unit
        points.append((x, y))
    return points


def read_def(path, masters, lef_vias, routing):
    # Streams the DEF once and keeps the die, the components of the named
    # masters, the pins, the supply straps and the layers of signal wiring.
    design = {"path": path, "name": os.path.basename(path), "components": {}, "pins": {},
              "straps": [], "signal_layers": {}, "first_net": {}, "sections": set(), "unread": []}
    vias = {name: {layer for layer in layers if layer in routing} for name, layers in lef_vias.items()}
    unit = None
    section = None
    statement = ""
    special_net = None
    net = None

    def wire(text, keep_strap):
        words = text.split()
        layer = words[0]
        if layer not in routing:
            design["unread"].append(text.strip())
            return
        rest = re.sub(r"\([^)]*\)", " ", " ".join(words[1:])).split()
        layers = {layer}
        for index, word in enumerate(rest):
            if word in vias:
                layers |= vias[word]
            elif word in WIRE_WORDS or word in ORIENT or re.fullmatch(r"-?\d+", word) or \
                    (index > 0 and rest[index - 1] in ("SHAPE", "TAPERRULE", "STYLE", "MASK")):
                continue
            else:
                design["unread"].append(text.strip())
                return
        if keep_strap:
            shape = re.search(r"\+ SHAPE (\w+)", text)
            width = re.match(r"\S+ (\d+)", text.strip())
            points = points_of(text, unit)
            if shape and shape.group(1) == "STRIPE" and width and len(points) == 2:
                design["straps"].append((special_net, layer, int(width.group(1)) / unit, points[0], points[1]))
        else:
            top = max(layers, key=routing.index)
            design["signal_layers"][top] = design["signal_layers"].get(top, 0) + 1
            design["first_net"].setdefault(top, net)

    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and len(words) >= 4:
                    unit = float(words[3])
                elif words[0] == "DIEAREA":
                    box = re.findall(r"\( (-?\d+) (-?\d+) \)", line)
                    if len(box) != 2 or unit is None:
                        raise Unreadable(f"{path}: DIEAREA is not a rectangle after UNITS")
                    design["die"] = [int(box[0][0]) / unit, int(box[0][1]) / unit,
                                     int(box[1][0]) / unit, int(box[1][1]) / unit]
                elif words[0] in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                    section = words[0]
                    design["sections"].add(section)
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue

            if section == "NETS":
                if words[0] == "-":
                    net = unescape(words[1])
                elif words[0] == "NEW" or (words[0] == "+" and len(words) > 1 and
                                           words[1] in ("ROUTED", "FIXED", "COVER")):
                    wire(line.split(words[0] if words[0] == "NEW" else words[1], 1)[1], False)
                elif words[0] not in ("(", "+", ";"):
                    design["unread"].append(line.strip())
                continue
            if section == "SPECIALNETS":
                if words[0] == "-":
                    special_net = unescape(words[1])
                elif words[0] == "NEW" or (words[0] == "+" and len(words) > 1 and
                                           words[1] in ("ROUTED", "FIXED", "COVER")):
                    wire(line.split(words[0] if words[0] == "NEW" else words[1], 1)[1], True)
                elif words[0] not in ("(", "+", ";"):
                    design["unread"].append(line.strip())
                continue

            # Whole statements of the other sections
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            text, statement = statement.strip(), ""
            if section == "VIAS":
                name = text.split()[1]
                layers = re.findall(r"\+ LAYERS (\S+) \S+ (\S+)", text) + \
                    [(layer,) for layer in re.findall(r"\+ RECT (\S+)", text)]
                vias[name] = {layer for group in layers for layer in group if layer in routing}
            elif section == "COMPONENTS":
                match = re.match(r"- (\S+) (\S+)", text)
                if not match:
                    design["unread"].append(text)
                    continue
                if match.group(2) not in masters:
                    continue
                place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
                design["components"][unescape(match.group(1))] = {
                    "master": match.group(2),
                    "status": place.group(1) if place else "UNPLACED",
                    "x": int(place.group(2)) / unit if place else None,
                    "y": int(place.group(3)) / unit if place else None,
                    "orient": place.group(4) if place else None,
                }
            elif section == "PINS":
                match = re.match(r"- (\S+) \+ NET (\S+)", text)
                if not match:
                    design["unread"].append(text)
                    continue
                shapes = []
                for port in text.split("+ PORT")[1:] or [text]:
                    layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
                    place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
                    if layer and place:
                        corners = [ORIENT[place.group(4)](int(layer.group(i)), int(layer.group(i + 1)))
                                   for i in (2, 4)]
                        x, y = int(place.group(2)), int(place.group(3))
                        xs = [x + corner[0] for corner in corners]
                        ys = [y + corner[1] for corner in corners]
                        shapes.append((layer.group(1), min(xs) / unit, min(ys) / unit,
                                       max(xs) / unit, max(ys) / unit))
                design["pins"][match.group(1)] = {"special": "+ SPECIAL" in text, "shapes": shapes}

    if unit is None or "die" not in design:
        raise Unreadable(f"{path} has no UNITS or DIEAREA")
    missing = [name for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS") if name not in design["sections"]]
    if missing or section is not None:
        raise Unreadable(f"{path} lacks the section {', '.join(missing) or section + ' end'}")
    return design


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
def outline(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(first, second):
    return (first[0] < second[2] - EPSILON and second[0] < first[2] - EPSILON and
            first[1] < second[3] - EPSILON and second[1] < first[3] - EPSILON)


def span(values):
    return f"{min(values):.3f} to {max(values):.3f}" if values else "none"


def clusters(values, tolerance):
    groups = []
    for value in sorted(values):
        if groups and value - groups[-1][-1] <= tolerance:
            groups[-1].append(value)
        else:
            groups.append([value])
    return [sum(group) / len(group) for group in groups]


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def check_instances(design, netlist_name, instances, failures):
    name = design["name"]
    expected = {TILE_MASTER: TILES, **{master: TILES * count for master, count in SRAMS_PER_TILE.items()}}
    for master, count in expected.items():
        in_def = {instance for instance, c in design["components"].items() if c["master"] == master}
        unplaced = sorted(instance for instance in in_def
                          if design["components"][instance]["status"] not in ("PLACED", "FIXED"))
        differ = sorted(in_def ^ instances[master])
        failures.check(len(in_def) == count and in_def == instances[master] and not unplaced,
                       f"instances: {name} holds {len(in_def)} {master} (target {count}), "
                       f"{len(instances[master])} in {netlist_name}, {len(differ)} names differ"
                       f"{' (' + differ[0] + ')' if differ else ''}, {len(unplaced)} not placed or fixed")


def tile_rows(design, sizes):
    tiles = {instance: outline(c, sizes) for instance, c in design["components"].items()
             if c["master"] == TILE_MASTER and c["x"] is not None}
    if not tiles:
        return {"south": [], "north": []}, tiles
    centres = {instance: (box[1] + box[3]) / 2 for instance, box in tiles.items()}
    middle = (min(centres.values()) + max(centres.values())) / 2
    height = sizes[TILE_MASTER][1]
    rows = {"south": [], "north": []}
    if max(centres.values()) - min(centres.values()) > height / 2:
        for instance in tiles:
            rows["south" if centres[instance] < middle else "north"].append(instance)
    for row in rows.values():
        row.sort(key=lambda instance: tiles[instance][0])
    return rows, tiles


def check_orientation(design, rows, failures):
    name = design["name"]
    components = design["components"]
    failures.check(rows["south"] and rows["north"], f"orientation: {name} tiles form a south and a north row "
                                                    f"({len(rows['south'])} and {len(rows['north'])} tiles)")
    for row, orient in ROW_ORIENTATIONS.items():
        wrong = [f"{instance} {components[instance]['orient']}" for instance in rows[row]
                 if components[instance]["orient"] != orient]
        failures.check(rows[row] and not wrong, f"orientation: {name} {len(rows[row])} {row} row tiles {orient}, "
                                                f"{len(wrong)} otherwise{' (' + ', '.join(wrong) + ')' if wrong else ''}")
    macros = {instance: c for instance, c in components.items() if c["master"] in SRAMS_PER_TILE}
    wrong = [f"{instance} {c['orient']}" for instance, c in macros.items() if c["orient"] not in MACRO_ORIENTATIONS]
    counts = ", ".join(f"{sum(c['orient'] == o for c in macros.values())} {o}" for o in MACRO_ORIENTATIONS)
    failures.check(macros and not wrong, f"orientation: {name} {len(macros)} SRAMs N or FN ({counts}), "
                                         f"{len(wrong)} otherwise{' (' + wrong[0] + ')' if wrong else ''}")


def check_channels(design, rows, tiles, sizes, limit, failures):
    name = design["name"]
    components = design["components"]
    failures.check(all(len(row) == COLUMNS for row in rows.values()),
                   f"channels: {name} has two rows of {COLUMNS} tiles "
                   f"({len(rows['south'])} south, {len(rows['north'])} north)")
    order = [f"u_tile{index}" for index in range(TILES)]
    failures.check(rows["south"] + rows["north"] == order,
                   f"channels: {name} south row {' '.join(rows['south']) or 'empty'}, "
                   f"north row {' '.join(rows['north']) or 'empty'}, west to east")

    # Gaps between neighbours in a row, and between the tiles stacked
    # across the two rows
    channels = []
    for row, members in rows.items():
        for west, east in zip(members, members[1:]):
            west_box, east_box = tiles[west], tiles[east]
            channels.append((f"{west}-{east}", east_box[0] - west_box[2],
                             (west_box[2], max(west_box[1], east_box[1]),
                              east_box[0], min(west_box[3], east_box[3]))))
    columns = [gap for _, gap, _ in channels]
    unstacked = []
    for south in rows["south"]:
        south_box = tiles[south]
        stacked = [north for north in rows["north"]
                   if min(south_box[2], tiles[north][2]) - max(south_box[0], tiles[north][0]) > EPSILON]
        if not stacked:
            unstacked.append(south)
        for north in stacked:
            north_box = tiles[north]
            channels.append((f"{south}-{north}", north_box[1] - south_box[3],
                             (max(south_box[0], north_box[0]), south_box[3],
                              min(south_box[2], north_box[2]), north_box[1])))
    between = [gap for _, gap, _ in channels[len(columns):]]
    wrong = [f"{label} {gap:.3f}" for label, gap, _ in channels if not -EPSILON <= gap <= limit + EPSILON]
    wrong += [f"{south} has no tile north of it" for south in unstacked]
    failures.check(columns and between and not wrong,
                   f"channels: {name} between columns {span(columns)} um, between rows {span(between)} um, "
                   f"limit {limit:g} um, {len(wrong)} over, overlapping or unpaired"
                   f"{' (' + ', '.join(wrong) + ')' if wrong else ''}")

    # The SRAMs stand in the bands outside the rows, each beside its own
    # tile's row, never in a channel.
    if not rows["south"] or not rows["north"]:
        failures.check(False, f"channels: {name} bands of the SRAMs (no two rows of tiles to find them by)")
        return
    south_edge = min(tiles[instance][1] for instance in rows["south"])
    north_edge = max(tiles[instance][3] for instance in rows["north"])
    strays = []
    for instance, component in components.items():
        if component["master"] not in SRAMS_PER_TILE or component["x"] is None:
            continue
        box = outline(component, sizes)
        index = re.match(r"u_mem(\d+)\.", instance)
        row = "south" if index and f"u_tile{index.group(1)}" in rows["south"] else "north"
        in_band = box[3] <= south_edge + EPSILON if row == "south" else box[1] >= north_edge - EPSILON
        blocked = [label for label, _, area in channels if area and overlaps(box, area)] + \
                  [tile for tile, area in tiles.items() if overlaps(box, area)]
        if not index or not in_band or blocked:
            strays.append(f"{instance} {'over ' + blocked[0] if blocked else 'outside the ' + row + ' band'}")
    failures.check(not strays, f"channels: {name} every SRAM in its tile's band, none in a channel or over a tile "
                               f"({len(strays)} not{': ' + strays[0] if strays else ''})")


def check_pins(design, port_groups, failures):
    name = design["name"]
    die = design["die"]
    edges = {"south": lambda s: abs(s[2] - die[1]) <= EPSILON, "north": lambda s: abs(s[4] - die[3]) <= EPSILON,
             "west": lambda s: abs(s[1] - die[0]) <= EPSILON, "east": lambda s: abs(s[3] - die[2]) <= EPSILON}
    for side in sorted(set(PORT_SIDES.values())):
        groups = [group for group, group_side in PORT_SIDES.items() if group_side == side]
        missing_groups = [group for group in groups if not port_groups.get(group)]
        ports = [bit for group in groups for bit in port_groups.get(group, [])]
        bases = sorted({re.sub(r"\[\d+\]$", "", bit) for bit in ports})
        absent = [bit for bit in ports if bit not in design["pins"] or not design["pins"][bit]["shapes"]]
        astray = [bit for bit in ports
                  if bit not in absent and not all(edges[side](shape) for shape in design["pins"][bit]["shapes"])]
        failures.check(not missing_groups and ports and not absent and not astray,
                       f"pins: {name} {len(ports) - len(absent) - len(astray)} of {len(ports)} pins of "
                       f"{', '.join(bases)} on the {side} edge, {len(absent)} missing or unplaced, "
                       f"{len(astray)} elsewhere{' (' + (absent + astray)[0] + ')' if absent or astray else ''}"
                       f"{', no RTL group ' + missing_groups[0] if missing_groups else ''}")


def check_signal_layers(design, routing, top, require_wiring, failures):
    name = design["name"]
    counts = design["signal_layers"]
    total = sum(counts.values())
    limit = routing.index(top)
    above = {layer: count for layer, count in counts.items() if routing.index(layer) > limit}
    first = next(((design["first_net"][layer], layer) for layer in sorted(above, key=routing.index)), None)
    used = sorted(counts, key=routing.index)
    if not require_wiring and total == 0:
        print(f"n/a   signal layers: {name} holds no signal wiring, so the layers are judged on the final DEF")
        return
    failures.check(total > 0 and not above,
                   f"signal layers: {name} {total} wires and vias on {used[0] if used else 'none'} to "
                   f"{used[-1] if used else 'none'}, limit {top}, {sum(above.values())} reach above"
                   f"{' (net ' + first[0] + ' on ' + first[1] + ')' if first else ''}")


def strap_table(design):
    table = {}
    for net, layer, width, start, end in design["straps"]:
        table.setdefault((net, layer), []).append((width, start, end))
    return table


def on_strap(strap, x, y):
    width, start, end = strap
    low_x, high_x = sorted((start[0], end[0]))
    low_y, high_y = sorted((start[1], end[1]))
    if low_x == high_x:
        low_x, high_x = low_x - width / 2, high_x + width / 2
    else:
        low_y, high_y = low_y - width / 2, high_y + width / 2
    return low_x - EPSILON <= x <= high_x + EPSILON and low_y - EPSILON <= y <= high_y + EPSILON


def check_bumps(design, points, settings, straps, failures):
    name = design["name"]
    die = design["die"]
    pitch = float(settings["engine_bump_pitch"])
    pad = float(settings["engine_bump_pad"])
    tolerance = 0.05
    for rail in RAILS:
        # Every feed point on a strap of its own rail
        off = []
        for layer, x, y in points[rail]:
            if not any(on_strap(strap, x, y) for strap in straps.get((rail, layer), [])):
                off.append(f"{layer} ({x:.3f}, {y:.3f})")
        failures.check(not off, f"bumps: {name} {len(points[rail]) - len(off)} of {len(points[rail])} {rail} feed "
                                f"points on {rail} straps{' (' + off[0] + ' is not)' if off else ''}")

        # Feed points within a pad of each other belong to one bump.
        parent = list(range(len(points[rail])))

        def root(index):
            while parent[index] != index:
                parent[index] = parent[parent[index]]
                index = parent[index]
            return index

        for i, (_, xi, yi) in enumerate(points[rail]):
            for j in range(i):
                _, xj, yj = points[rail][j]
                if abs(xi - xj) <= pad and abs(yi - yj) <= pad:
                    parent[root(i)] = root(j)
        groups = {}
        for index, (_, x, y) in enumerate(points[rail]):
            groups.setdefault(root(index), []).append((x, y))
        bumps = []
        for group in groups.values():
            xs = sorted(x for x, _ in group)
            ys = sorted(y for _, y in group)
            middle = len(ys) // 2
            bumps.append(((xs[0] + xs[-1]) / 2, (ys[middle] + ys[~middle]) / 2))

        columns = clusters([x for x, _ in bumps], 1.0)
        rows = clusters([y for _, y in bumps], 1.0)
        full = len(bumps) == len(columns) * len(rows)
        steps_x = [b - a for a, b in zip(columns, columns[1:])]
        steps_y = [b - a for a, b in zip(rows, rows[1:])]
        even = steps_x and steps_y and all(abs(step - pitch) <= tolerance for step in steps_x + steps_y)
        failures.check(full and even,
                       f"bumps: {name} {rail} {len(bumps)} bumps in {len(columns)} columns x {len(rows)} rows"
                       f"{'' if full else ' (not a full array)'}, pitch x {span(steps_x)} um, y {span(steps_y)} um, "
                       f"target {pitch:g} um")

        # The array covers the die: every pad lies on it, and no further
        # column or row of pads would.
        gaps = {"west": columns[0] - die[0], "east": die[2] - columns[-1],
                "south": rows[0] - die[1], "north": die[3] - rows[-1]}
        wrong = [edge for edge, gap in gaps.items() if not pad / 2 - EPSILON <= gap < pitch + pad / 2]
        failures.check(not wrong,
                       f"bumps: {name} {rail} centres x {columns[0]:.3f} to {columns[-1]:.3f} of "
                       f"{die[0]:g} to {die[2]:.3f}, y {rows[0]:.3f} to {rows[-1]:.3f} of {die[1]:g} to {die[3]:.3f}, "
                       f"edge gaps {' '.join(f'{edge} {gap:.3f}' for edge, gap in gaps.items())} um within "
                       f"{pad / 2:g} to {pitch + pad / 2:g} um{' (' + ', '.join(wrong) + ' not)' if wrong else ''}")


def check_meshes(design, layers, straps, failures):
    name = design["name"]
    for rail in RAILS:
        for layer in layers:
            found = straps.get((rail, layer), [])
            across = [s[1][0] if s[1][0] == s[2][0] else s[1][1] for s in found]
            direction = "none" if not found else \
                "vertical" if all(s[1][0] == s[2][0] for s in found) else \
                "horizontal" if all(s[1][1] == s[2][1] for s in found) else "mixed"
            failures.check(len(found) >= 2, f"meshes: {name} {rail} {len(found)} straps on {layer}, {direction}, "
                                            f"centres {span(across)} um")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placed", required=True, help="placed DEF")
    parser.add_argument("--placed-netlist", required=True, help="netlist of the placed DEF")
    parser.add_argument("--final", required=True, help="final DEF")
    parser.add_argument("--final-netlist", required=True, help="netlist of the final DEF")
    parser.add_argument("--lef", required=True, nargs="+", help="technology, tile and SRAM LEFs")
    parser.add_argument("--rtl", required=True, help="the engine's top-level RTL")
    parser.add_argument("--settings", required=True, help="the engine flow's settings.tcl")
    parser.add_argument("--limits", required=True, help="the engine's limits TOML")
    parser.add_argument("--power", required=True, help="the sign-off configuration with the feed points")
    parser.add_argument("--plan", required=True, help="the specification with the floorplan")
    args = parser.parse_args()

    failures = Failures()
    try:
        inputs = [args.placed, args.placed_netlist, args.final, args.final_netlist, args.rtl,
                  args.settings, args.limits, args.power, args.plan] + args.lef
        for path in inputs:
            if not os.path.isfile(path):
                raise Unreadable(f"{path} is missing")

        # Targets of the specification and the flow
        plan = read_plan(args.plan)
        settings = read_settings(args.settings)
        for figure, (_, setting) in PLAN_FIGURES.items():
            value = settings.get(setting)
            failures.check(value is not None and abs(float(value) - plan[figure]) <= EPSILON,
                           f"targets: {figure} {value} um in the flow's {setting}, {plan[figure]:g} um in the plan")
        with open(args.limits, "rb") as stream:
            top = tomllib.load(stream).get("routing", {}).get("top_layer")
        routing, vias, sizes = read_lefs(args.lef)
        signal = settings.get("engine_signal_layers", "")
        failures.check(top in routing and isinstance(signal, str) and signal.endswith("-" + top),
                       f"targets: top signal layer {top} in the limits, {signal} in the flow's settings")
        if top not in routing:
            raise Unreadable(f"{args.limits} names no routing layer of the LEFs as its top layer ({top})")
        masters = [TILE_MASTER] + list(SRAMS_PER_TILE)
        unsized = [master for master in masters if master not in sizes]
        if unsized:
            raise Unreadable(f"no LEF size of {', '.join(unsized)}")
        port_groups = read_ports(args.rtl)
        points = read_power(args.power)

        for def_path, netlist_path, final in ((args.placed, args.placed_netlist, False),
                                              (args.final, args.final_netlist, True)):
            design = read_def(def_path, set(masters), vias, routing)
            if design["unread"]:
                raise Unreadable(f"{def_path}: {len(design['unread'])} unreadable lines, first: {design['unread'][0]}")
            instances = read_netlist(netlist_path, masters)
            rows, tiles = tile_rows(design, sizes)
            straps = strap_table(design)

            check_instances(design, os.path.basename(netlist_path), instances, failures)
            check_orientation(design, rows, failures)
            check_channels(design, rows, tiles, sizes, float(settings["engine_channel"]), failures)
            check_pins(design, port_groups, failures)
            check_signal_layers(design, routing, top, final, failures)
            check_bumps(design, points, settings, straps, failures)
            check_meshes(design, plan["mesh layers"], straps, failures)
    except (Unreadable, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"check_engine_floorplan.py: FAIL, cannot check: {error}")
        sys.exit(1)

    if failures.items:
        print(f"check_engine_floorplan.py: FAIL, {len(failures.items)} of the targets missed")
        sys.exit(1)
    print("check_engine_floorplan.py: PASS")


if __name__ == "__main__":
    main()
