#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py : tile floorplan and scan targets on the placed DEF
# ----------------------------------------------------------------------------
import argparse
import fnmatch
import glob
import os
import re
import sys
import tomllib

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
UTILIZATION = 0.58
UTILIZATION_TOLERANCE = 0.01
KEEPOUT_SIZE = 12.0
KEEPOUT_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6"]
SCAN_CHAINS = 4
ENGINE_LAYER = "M7"
MACRO_ORIENTATIONS = {"N": "R0", "FN": "MY"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

# Sides of the tile's pins. The outer edge (south) faces the band with the
# SRAMs, streams and crossbar; the clock, command, configuration and
# residual face the channel between the rows (north).
PIN_SIDES = [
    ("south", ["edge_*", "result_*", "xbar_out_*", "upd_*", "rank_*", "sum0_*", "sum1_*"]),
    ("north", ["clk", "rst_n", "scan_en", "cmd_*", "done", "cfg_*", "residual*"]),
    ("west",  ["scan_in*", "scan_out*"]),
]
# Bank groups stand west to east in the order of the band's macros.
BANK_ORDER = [("rank bank", "rank_*"), ("sum bank 0", "sum0_*"), ("sum bank 1", "sum1_*")]


class Failures:
    def __init__(self):
        self.items = []

    def check(self, condition, text):
        print(("pass  " if condition else "FAIL  ") + text)
        if not condition:
            self.items.append(text)


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------
def read_settings(path):
    # A list in braces may run over several lines.
    settings = {}
    pending = ""
    for number, line in enumerate(open(path), 1):
        line = (pending + " " + line.strip()).strip() if pending else line.strip()
        if not line or line.startswith("#"):
            continue
        if line.count("{") > line.count("}"):
            pending = line
            continue
        pending = ""
        match = re.match(r"^set\s+(\w+)\s+(.+)$", line)
        if not match:
            sys.exit(f"check_floorplan.py: {path}:{number} is not a plain setting: {line}")
        value = match.group(2).strip()
        if value.startswith("{") and value.endswith("}"):
            value = value[1:-1].split()
        settings[match.group(1)] = value
    if pending:
        sys.exit(f"check_floorplan.py: {path} ends inside a list: {pending}")
    return settings


def read_sizes(lef_glob):
    sizes = {}
    classes = {}
    for path in glob.glob(lef_glob):
        name = None
        for line in open(path):
            words = line.split()
            # A SITE line inside a macro ends with a semicolon; the site's
            # own definition does not.
            if len(words) >= 2 and words[0] == "MACRO" or len(words) == 2 and words[0] == "SITE":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and len(words) >= 2 and words[0] == "CLASS":
                classes[name] = words[1]
    return sizes, classes


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    design = {"path": path}
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not match:
        sys.exit(f"check_floorplan.py: {path} has no UNITS")
    unit = float(match.group(1))
    design["unit"] = unit

    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not match:
        sys.exit(f"check_floorplan.py: {path} has no rectangular DIEAREA")
    design["die"] = [int(value) / unit for value in match.groups()]

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        rows.append((x / unit, y / unit, (x + count_x * step_x) / unit))
    if not rows:
        sys.exit(f"check_floorplan.py: {path} has no ROW")
    design["rows"] = rows

    def section(name):
        found = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
        if not found:
            sys.exit(f"check_floorplan.py: {path} has no {name} section")
        return found.group(1)

    components = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section("COMPONENTS"), re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        components[unescape(name)] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / unit if place else None,
            "y": int(place.group(3)) / unit if place else None,
            "orient": place.group(4) if place else None,
        }
    design["components"] = components

    pins = {}
    for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", section("PINS"), re.M | re.S):
        name, net, rest = match.groups()
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", rest)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        pins[name] = {
            "special": "+ SPECIAL" in rest,
            "layer": layer.group(1) if layer else None,
            "placed": place is not None,
            "x": int(place.group(2)) / unit if place else None,
            "y": int(place.group(3)) / unit if place else None,
            "layers": re.findall(r"\+ LAYER (\S+)", rest),
        }
    design["pins"] = pins

    blockages = []
    blockage_text = re.search(r"^BLOCKAGES \d+ ;\n(.*?)^END BLOCKAGES", text, re.M | re.S)
    if blockage_text:
        for match in re.finditer(r"^\s*- (LAYER (\S+)|PLACEMENT)(.*?)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                 blockage_text.group(1), re.M):
            kind = match.group(2) if match.group(2) else "PLACEMENT"
            box = [int(value) / unit for value in match.groups()[3:7]]
            blockages.append((kind, box))
    design["blockages"] = blockages

    nets = {}
    for match in re.finditer(r"^\s*- (\S+)((?:\s*\( [^)]* \))*)", section("NETS"), re.M):
        name = unescape(match.group(1))
        terms = [tuple(unescape(word) for word in term.split())
                 for term in re.findall(r"\( ([^)]*) \)", match.group(2))]
        nets[name] = terms
    design["nets"] = nets

    special = section("SPECIALNETS")
    design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW) (\S+) \d+", special))
    return design


def component_box(component, sizes):
    width, height = sizes.get(component["master"], (0.0, 0.0))
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(first, second):
    # Boxes that only touch do not overlap; coordinates are whole nanometres.
    margin = 0.0005
    return (first[0] < second[2] - margin and second[0] < first[2] - margin and
            first[1] < second[3] - margin and second[1] < first[3] - margin)


def core_box(design):
    height = design["row_height"]
    return (min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
            max(row[2] for row in design["rows"]), max(row[1] for row in design["rows"]) + height)


def side_of(pin, die):
    distances = {
        "west": abs(pin["x"] - die[0]),
        "east": abs(die[2] - pin["x"]),
        "south": abs(pin["y"] - die[1]),
        "north": abs(die[3] - pin["y"]),
    }
    return min(distances, key=distances.get)


def layer_index(name):
    return LAYER_ORDER.index(name) if name in LAYER_ORDER else -1


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def check_utilization(floorplan, sizes, keepout, failures):
    core = core_box(floorplan)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = [c for c in floorplan["components"].values() if not c["master"].startswith("TAPCELL")]
    missing = sorted({c["master"] for c in cells if c["master"] not in sizes})
    failures.check(not missing, f"every cell of the floorplan has a LEF size ({', '.join(missing[:3]) or 'all found'})")
    cell_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in cells if c["master"] in sizes)
    keepout_area = (keepout[2] - keepout[0]) * (keepout[3] - keepout[1]) if keepout else 0.0
    utilization = cell_area / (core_area - keepout_area)
    failures.check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                   f"utilization at the floorplan {100 * utilization:.2f}% of the core less the keep-out "
                   f"({cell_area:.1f} um2 in {core_area - keepout_area:.1f} um2), target {100 * UTILIZATION:.0f}% "
                   f"within {100 * UTILIZATION_TOLERANCE:.0f} point")


def find_keepout(design, failures):
    placement = [box for kind, box in design["blockages"] if kind == "PLACEMENT"]
    square = [box for box in placement
              if abs(box[2] - box[0] - KEEPOUT_SIZE) < 0.0015 and abs(box[3] - box[1] - KEEPOUT_SIZE) < 0.0015]
    failures.check(len(square) == 1,
                   f"one {KEEPOUT_SIZE:g} x {KEEPOUT_SIZE:g} um placement blockage in {os.path.basename(design['path'])} "
                   f"(found {len(square)} of {len(placement)} placement blockages)")
    return square[0] if len(square) == 1 else None


def check_keepout(placed, keepout, sizes, failures):
    if keepout is None:
        failures.check(False, "routing blockages, place and cells of the keep-out (no keep-out to check)")
        return
    for layer in KEEPOUT_LAYERS:
        found = [box for kind, box in placed["blockages"]
                 if kind == layer and all(abs(a - b) < 0.0015 for a, b in zip(box, keepout))]
        failures.check(bool(found), f"routing blockage on {layer} over the keep-out")
    core = core_box(placed)
    center_x = (keepout[0] + keepout[2]) / 2
    center_y = (keepout[1] + keepout[3]) / 2
    core_x = (core[0] + core[2]) / 2
    core_y = (core[1] + core[3]) / 2
    failures.check(abs(center_x - core_x) > 1.0 or abs(center_y - core_y) > 1.0,
                   f"keep-out off the centre (at {center_x:.2f}, {center_y:.2f}; core centre {core_x:.2f}, {core_y:.2f})")
    failures.check(center_y > core_y, "keep-out toward the inner (north) edge")
    failures.check(keepout[0] >= core[0] and keepout[1] >= core[1] and keepout[2] <= core[2] and keepout[3] <= core[3],
                   "keep-out inside the core")
    inside = [name for name, component in placed["components"].items()
              if component["x"] is not None and overlaps(component_box(component, sizes), keepout)]
    failures.check(not inside, f"no cell inside the keep-out ({len(inside)} found{': ' + inside[0] if inside else ''})")
    unplaced = [name for name, component in placed["components"].items() if component["status"] == "UNPLACED"]
    failures.check(not unplaced, f"every cell placed ({len(unplaced)} unplaced)")


def check_pins(placed, failures):
    die = placed["die"]
    signals = {name: pin for name, pin in placed["pins"].items() if not pin["special"]}
    unplaced = [name for name, pin in signals.items() if not pin["placed"]]
    failures.check(not unplaced, f"every signal pin placed ({len(unplaced)} unplaced)")
    planned = {}
    for side, patterns in PIN_SIDES:
        for name in signals:
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
                planned[name] = side
    unplanned = sorted(set(signals) - set(planned))
    failures.check(not unplanned, f"every signal pin has a planned side ({len(unplanned)} without"
                                  f"{': ' + unplanned[0] if unplanned else ''})")
    for side, patterns in PIN_SIDES:
        names = [name for name in signals if planned.get(name) == side and signals[name]["placed"]]
        wrong = [name for name in names if side_of(signals[name], die) != side]
        failures.check(names and not wrong, f"{len(names)} pins on the {side} edge as planned "
                                            f"({len(wrong)} elsewhere{': ' + wrong[0] if wrong else ''})")
    spans = []
    for label, pattern in BANK_ORDER:
        xs = [pin["x"] for name, pin in signals.items() if fnmatch.fnmatchcase(name, pattern) and pin["placed"]]
        if not xs:
            failures.check(False, f"pins of the {label} found")
            return
        spans.append((label, min(xs), max(xs)))
    others = [pin["x"] for name, pin in signals.items()
              if planned.get(name) == "south" and not any(fnmatch.fnmatchcase(name, p) for _, p in BANK_ORDER)]
    for label, low, high in spans:
        intruders = [x for x in others if low < x < high]
        failures.check(not intruders, f"{label} pins together from {low:.2f} to {high:.2f} um")
    ordered = all(spans[i][2] < spans[i + 1][1] for i in range(len(spans) - 1))
    failures.check(ordered, "bank pins west to east: " + ", ".join(label for label, _, _ in spans))


def check_macros(placed, classes, failures):
    macros = {name: c for name, c in placed["components"].items() if classes.get(c["master"]) == "BLOCK"}
    wrong = [name for name, c in macros.items() if c["orient"] not in MACRO_ORIENTATIONS]
    failures.check(not wrong, f"{len(macros)} macros, every one R0 or MY ({len(wrong)} otherwise)")


def trace_back(design, drivers, net, target_pin):
    # Walks from a net toward its source through buffers; true if it ends at
    # the named port.
    for _ in range(64):
        terms = design["nets"].get(net, [])
        if ("PIN", target_pin) in terms:
            return True
        driver = drivers.get(net)
        if not driver:
            return False
        instance, _ = driver
        master = design["components"].get(instance, {}).get("master", "")
        if not master.startswith("BUF"):
            return False
        net = design["pin_net"].get((instance, "A"))
        if net is None:
            return False
    return False


def check_scan(placed, chains_file, settings, failures):
    chains = {}
    header = {}
    for number, line in enumerate(open(chains_file), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain":
            header[int(words[1])] = dict(zip(words[2::2], words[3::2]))
            chains.setdefault(int(words[1]), [])
        elif len(words) == 3 and words[0].isdigit():
            chains.setdefault(int(words[0]), []).append(unescape(words[2]))
        else:
            sys.exit(f"check_floorplan.py: {chains_file}:{number} is unreadable: {line.rstrip()}")
    setting = int(settings.get("tile_scan_chains", -1))
    failures.check(len(chains) == SCAN_CHAINS and setting == SCAN_CHAINS,
                   f"{len(chains)} scan chains in the chain file, {setting} in the settings, target {SCAN_CHAINS}")

    # Spare flip-flops (spare_GROUP_KIND_N) stay tied and off the chains.
    flops = {name for name, c in placed["components"].items()
             if c["master"].startswith("SDFH") and not name.startswith("spare_")}
    plain = [name for name, c in placed["components"].items() if c["master"].startswith(("DFF", "SDFL"))]
    failures.check(not plain, f"every flip-flop is a scan flip-flop ({len(plain)} plain)")
    listed = [name for order in chains.values() for name in order]
    failures.check(len(listed) == len(set(listed)), "no flip-flop on two chains")
    off_chain = flops - set(listed)
    failures.check(not off_chain, f"every one of {len(flops)} scan flip-flops on a chain ({len(off_chain)} off)")
    strangers = set(listed) - flops
    failures.check(not strangers, f"every chain entry is a scan flip-flop of the layout ({len(strangers)} not)")
    lengths = [len(order) for order in chains.values()]
    failures.check(lengths and max(lengths) - min(lengths) <= 1, f"chain lengths balanced ({'/'.join(map(str, lengths))})")

    # The chain file must match the layout's nets: SI of each flip-flop on
    # the net of QN of the one before, the first fed from scan_in[k] and the
    # last feeding scan_out[k], through buffers only.
    pin_net = {}
    drivers = {}
    for net, terms in placed["nets"].items():
        for term in terms:
            if len(term) == 2 and term[0] != "PIN":
                pin_net[term] = net
                if term[1] in ("QN", "Y", "Q", "H", "L", "GCLK", "CON", "SN"):
                    drivers[net] = term
    placed["pin_net"] = pin_net
    broken = []
    for chain, order in chains.items():
        ports = header.get(chain, {})
        if not order or "in" not in ports or "out" not in ports:
            broken.append(f"chain {chain} header")
            continue
        if not trace_back(placed, drivers, pin_net.get((order[0], "SI")), ports["in"]):
            broken.append(f"{order[0]}/SI not fed from {ports['in']}")
        for before, after in zip(order, order[1:]):
            if pin_net.get((after, "SI")) is None or pin_net.get((after, "SI")) != pin_net.get((before, "QN")):
                broken.append(f"{after}/SI not on the QN net of {before}")
        out_net = next((net for net, terms in placed["nets"].items() if ("PIN", ports["out"]) in terms), None)
        if out_net is None or not reaches(placed, drivers, out_net, pin_net.get((order[-1], "QN"))):
            broken.append(f"{ports['out']} not fed from {order[-1]}/QN")
    failures.check(not broken, f"chains stitched in the layout as listed ({len(broken)} faults"
                               f"{': ' + broken[0] if broken else ''})")

    gates = {name for name, c in placed["components"].items() if c["master"].startswith("ICG")}
    enable_faults = [name for name in sorted(flops | gates)
                     if not trace_back(placed, drivers, pin_net.get((name, "SE")), "scan_en")]
    failures.check(not enable_faults, f"every SE pin of {len(flops)} flip-flops and {len(gates)} clock gates fed "
                                      f"from scan_en through buffers ({len(enable_faults)} not"
                                      f"{': ' + enable_faults[0] if enable_faults else ''})")


def reaches(design, drivers, net, source_net):
    # Walks from a net toward its source through buffers; true if it meets
    # the given net.
    for _ in range(64):
        if net == source_net:
            return True
        driver = drivers.get(net)
        if not driver or not design["components"].get(driver[0], {}).get("master", "").startswith("BUF"):
            return False
        net = design["pin_net"].get((driver[0], "A"))
    return False


def check_layers(placed, settings, limits, failures):
    signal = settings.get("tile_signal_layers", "")
    match = re.match(r"^(M\d)-(M\d)$", signal if isinstance(signal, str) else "")
    failures.check(bool(match), f"signal layers set in the flow ({signal})")
    top = limits.get("routing", {}).get("top_layer")
    failures.check(top == "M6", f"the limits' top routing layer is M6 ({top})")
    if match:
        failures.check(layer_index(match.group(1)) >= layer_index("M1") and match.group(2) == top,
                       f"tile signals on {signal}, within M1 to {top}")
    high = [name for name, pin in placed["pins"].items()
            if any(layer_index(layer) > layer_index("M6") for layer in pin["layers"])]
    failures.check(not high, f"no tile pin above M6, so {ENGINE_LAYER} stays the engine's ({len(high)} found)")
    above = sorted(layer for layer in placed["special_layers"] if layer_index(layer) > layer_index("M6"))
    failures.check(not above, f"no supply wire above M6 ({', '.join(above) or 'none'})")
    supply = settings.get("tile_supply_pin_layer")
    supply_pins = [pin for pin in placed["pins"].values() if pin["special"]]
    failures.check(supply_pins and all(set(pin["layers"]) == {supply} for pin in supply_pins),
                   f"{len(supply_pins)} supply pins, all on {supply}")


def check_abstract(path, failures):
    text = open(path).read()
    obstruction = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", text, re.M | re.S)
    failures.check(obstruction is not None, f"the abstract {os.path.basename(path)} has obstructions")
    if not obstruction:
        return
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", text)
    width, height = float(size.group(1)), float(size.group(2))
    blocks = re.findall(r"LAYER (\S+) ;\s*RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", obstruction.group(1))
    closed = {layer for layer, x1, y1, x2, y2 in blocks
              if float(x1) <= 0 and float(y1) <= 0 and float(x2) >= width and float(y2) >= height}
    missing = [layer for layer in KEEPOUT_LAYERS if layer not in closed]
    failures.check(not missing, f"abstract closes M1 to M6 over the whole tile ({', '.join(missing) or 'all'})")
    open_layers = [layer for layer, *_ in blocks if layer_index(layer) > layer_index("M6")]
    failures.check(not open_layers, f"abstract leaves {ENGINE_LAYER} and above to the engine")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True, help="DEF written at the floorplan")
    parser.add_argument("--placed", required=True, help="placed DEF")
    parser.add_argument("--settings", required=True, help="the flow's settings.tcl")
    parser.add_argument("--limits", required=True, help="the tile's limits TOML")
    parser.add_argument("--chains", required=True, help="chain order file")
    parser.add_argument("--abstract", help="the tile's abstract LEF")
    args = parser.parse_args()

    for path in [args.floorplan, args.placed, args.settings, args.limits, args.chains] + \
            ([args.abstract] if args.abstract else []):
        if not os.path.isfile(path):
            sys.exit(f"check_floorplan.py: {path} is missing")

    lef_glob = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef", "*.lef")
    sizes, classes = read_sizes(lef_glob)
    if not sizes:
        sys.exit("check_floorplan.py: no LEF sizes read from " + lef_glob)
    settings = read_settings(args.settings)
    with open(args.limits, "rb") as stream:
        limits = tomllib.load(stream)
    floorplan = read_def(args.floorplan)
    placed = read_def(args.placed)
    for design in (floorplan, placed):
        sites = {re.search(r"^ROW \S+ (\S+)", line).group(1)
                 for line in open(design["path"]) if line.startswith("ROW ")}
        if len(sites) != 1 or next(iter(sites)) not in sizes:
            sys.exit(f"check_floorplan.py: rows of {design['path']} use sites {sites} of unknown height")
        design["row_height"] = sizes[next(iter(sites))][1]

    failures = Failures()
    keepout_floorplan = find_keepout(floorplan, failures)
    check_utilization(floorplan, sizes, keepout_floorplan, failures)
    keepout = find_keepout(placed, failures)
    check_keepout(placed, keepout, sizes, failures)
    check_pins(placed, failures)
    check_macros(placed, classes, failures)
    check_scan(placed, args.chains, settings, failures)
    check_layers(placed, settings, limits, failures)
    if args.abstract:
        check_abstract(args.abstract, failures)

    if failures.items:
        print(f"check_floorplan.py: FAIL, {len(failures.items)} of the targets missed")
        sys.exit(1)
    print("check_floorplan.py: PASS")


if __name__ == "__main__":
    main()
