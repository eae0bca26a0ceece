#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds.py : stream the engine with its tiles and SRAM black boxes
# ----------------------------------------------------------------------------
import argparse
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
from gds import DEVICE_LAYERS, VIA_PREFIX, reader_options  # noqa: E402

PLACEHOLDER = "_block_placeholder"


def drawn(layout, cell, device_layers):
    # A cell is drawn if it or any cell below it holds a device shape.
    for index in [cell.cell_index()] + list(cell.called_cells()):
        if any(not layout.cell(index).shapes(layer).is_empty() for layer in device_layers):
            return True
    return False


def same_shapes(first_layout, first, second_layout, second):
    # Compares two cells layer by layer, with everything below them.
    for layer in first_layout.layer_indexes():
        target = second_layout.find_layer(first_layout.get_info(layer))
        mine = db.Region(first.begin_shapes_rec(layer))
        theirs = db.Region() if target is None else db.Region(second.begin_shapes_rec(target))
        if (mine ^ theirs).count():
            return False
    return True


def main():
    parser = argparse.ArgumentParser(
        description="Merge the engine's DEF with the kit's cells and each hardened block's own GDS into one GDS.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--technology", required=True, help="KLayout technology file (.lyt) with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and block LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="the kit cells' GDS files")
    parser.add_argument("--block", nargs="+", default=[], metavar="NAME=GDS", help="a hardened block and its GDS")
    parser.add_argument("--black-box", nargs="+", default=[], help="macros that have no layout")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.def_file, reader_options(args.technology, args.lef, args.gds))
    if not layout.has_cell(args.top):
        sys.exit(f"gds.py: no cell {args.top} in {args.def_file}")
    top = layout.cell(args.top)

    # Each block's cell came in empty from its LEF. Its own GDS is read into
    # the same layout, and the kit cells and vias that both hold are taken
    # once, by name, so that the block keeps the cell names of its own GDS.
    for entry in args.block:
        name, path = entry.split("=", 1)
        if not layout.has_cell(name):
            sys.exit(f"gds.py: block {name} is not placed in {args.def_file}")
        layout.cell(name).name = name + PLACEHOLDER

        own = db.Layout()
        own.read(path)
        shared = [cell.name for cell in own.each_cell() if cell.name != name and layout.has_cell(cell.name)]

        options = db.LoadLayoutOptions()
        options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
        layout.read(path, options)
        if not layout.has_cell(name):
            sys.exit(f"gds.py: {path} has no cell {name}")

        # A cell taken once must be the same in both, or the block would
        # change.
        for cell_name in shared:
            if not same_shapes(own, own.cell(cell_name), layout, layout.cell(cell_name)):
                sys.exit(f"gds.py: {cell_name} of {path} differs from the top's")

        placeholder = layout.cell(name + PLACEHOLDER)
        block = layout.cell(name)
        for instance in list(top.each_inst()):
            if instance.cell_index == placeholder.cell_index():
                instance.cell_index = block.cell_index()
        layout.delete_cell(placeholder.cell_index())

    # Every placed master must have a drawn layout, in itself or below it,
    # unless it is a black box.
    device_layers = [index for index in layout.layer_indexes() if layout.get_info(index).layer in DEVICE_LAYERS]
    masters = {instance.cell_index for instance in top.each_inst()}
    undrawn = []
    boxes = 0
    for index in masters:
        cell = layout.cell(index)
        if cell.name.startswith(VIA_PREFIX):
            continue
        if cell.name in args.black_box:
            boxes += 1
            continue
        if not drawn(layout, cell, device_layers):
            undrawn.append(cell.name)
    if undrawn:
        sys.exit(f"gds.py: {len(undrawn)} cells have no drawn layout, for example {sorted(undrawn)[:5]}")

    # Only the top and what it places are written.
    streamed = db.Layout()
    streamed.dbu = layout.dbu
    streamed.create_cell(args.top).copy_tree(top)
    renamed = [cell.name for cell in streamed.each_cell() if "$" in cell.name]
    if renamed:
        sys.exit(f"gds.py: {len(renamed)} cells were renamed in the merge, for example {renamed[:5]}")

    # No time stamps, so that the same DEF streams to the same file.
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    streamed.write(args.output, options)
    print(f"gds.py: {args.output}, {len(masters)} kinds of cell placed ({boxes} black boxes), "
          f"{streamed.cells()} cells in all, {top.child_instances()} instances in {args.top}")


if __name__ == "__main__":
    main()
