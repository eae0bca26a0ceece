#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# readback_gds.py : hand-off GDS read back and held to the DEF
# ----------------------------------------------------------------------------
import argparse
import re
import sys

import klayout.db as kdb


def def_facts(path, masters):
    # Die box in um and the placement of the named masters' instances.
    unit = 1000.0
    die = None
    placed = {master: [] for master in masters}
    pattern = re.compile(r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)")
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                unit = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", line)]
                die = [value / unit for value in values[:4]]
            elif line.startswith("SPECIALNETS"):
                break
            else:
                match = pattern.match(line)
                if match and match.group(2) in placed:
                    name, master, x, y, orient = match.groups()
                    placed[master].append((name, int(x) / unit, int(y) / unit, orient))
    if die is None:
        sys.exit(f"readback_gds.py: no DIEAREA in {path}")
    return die, placed


def layer_counts(layout, cell):
    # Shapes of the cell and all below it, by layer and datatype.
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        total = 0
        shapes = cell.begin_shapes_rec(index)
        while not shapes.at_end():
            total += 1
            shapes.next()
        if total:
            counts[(info.layer, info.datatype)] = total
    return counts


def main():
    parser = argparse.ArgumentParser(description="Read a hand-off GDS and hold it to its level's final DEF.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--block", action="append", default=[],
                        help="NAME=GDS: a hardened block whose cell must equal its own GDS")
    parser.add_argument("--black-box", nargs="*", default=[],
                        help="macros that stay empty cells, for which the kit has no layout")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    faults = []
    lines = []
    blocks = dict(item.split("=", 1) for item in args.block)
    die, placed = def_facts(args.def_file, list(blocks) + args.black_box)

    layout = kdb.Layout()
    try:
        layout.read(args.gds)
    except Exception as error:
        faults.append(f"error while reading {args.gds}: {error}")
        layout = None

    if layout is not None:
        tops = [cell.name for cell in layout.top_cells()]
        if tops != [args.top]:
            faults.append(f"top cells {tops}, expected [{args.top}] alone")
        top = layout.cell(args.top)
        if top is not None:
            box = top.dbbox()
            found = [box.left, box.bottom, box.right, box.top]
            if any(abs(a - b) > layout.dbu for a, b in zip(found, die)):
                faults.append(f"{args.top} spans {found} um, its die {die} um")
            lines.append(f"{args.top:<20} {box.width():9.3f} x {box.height():7.3f} um, "
                         f"{layout.cells()} cells, dbu {layout.dbu} um")

            for name, path in blocks.items():
                own = kdb.Layout()
                own.read(path)
                cell = layout.cell(name)
                if cell is None:
                    faults.append(f"no cell {name} in {args.gds}")
                    continue
                if layer_counts(layout, cell) != layer_counts(own, own.cell(name)):
                    faults.append(f"cell {name} differs from {path} in its shapes by layer")
                width, height = cell.dbbox().width(), cell.dbbox().height()
                expected = {}
                for instance, x, y, orient in placed[name]:
                    mirrored = {"N": False, "FS": True}.get(orient)
                    if mirrored is None:
                        faults.append(f"{instance} is placed {orient}, which this check does not map")
                        continue
                    expected[(round(x, 3), round(y, 3), round(x + width, 3), round(y + height, 3))] = mirrored
                seen = {}
                for instance in top.each_inst():
                    if instance.cell.name == name:
                        box = instance.dbbox()
                        key = (round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3))
                        seen[key] = instance.dcplx_trans.is_mirror()
                if seen != expected:
                    faults.append(f"{name} instances {sorted(seen.items())} differ from the DEF's {sorted(expected.items())}")
                lines.append(f"{name:<20} {len(seen)} instances, as placed in the DEF; shapes equal to {path}")

            for name in args.black_box:
                cell = layout.cell(name)
                count = sum(1 for instance in top.each_inst() if instance.cell.name == name)
                if cell is None or not cell.is_empty():
                    faults.append(f"{name} is missing or not an empty cell")
                if count != len(placed[name]):
                    faults.append(f"{count} instances of {name}, {len(placed[name])} in the DEF")
                lines.append(f"{name:<20} {count} instances, empty cell (no layout in the kit)")

    verdict = "FAIL" if faults else "PASS"
    with open(args.report, "w") as out:
        out.write(f"readback_gds {args.top}: {verdict}\n")
        for line in lines:
            out.write(line + "\n")
        for fault in faults:
            out.write(f"fault: {fault}\n")
    print(f"readback_gds {args.top}: {verdict} ({len(faults)} faults, {args.report})")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
