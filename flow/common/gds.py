#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds.py : stream a routed DEF with the kit's cell layouts
# ----------------------------------------------------------------------------
import argparse
import os
import sys

import klayout.db as db

# Layers that only a drawn cell has: active, gate and wells.
DEVICE_LAYERS = (1, 2, 7)
VIA_PREFIX = "VIA_"


def reader_options(technology_file, lef_files, gds_files):
    with open(technology_file) as stream:
        technology = db.Technology.technology_from_xml(stream.read())
    options = technology.load_layout_options
    config = options.lefdef_config

    # The technology's own LEF path counts from the DEF's folder, so every
    # path is given in full here, or vias are lost with a warning only.
    config.paths_relative_to_cwd = True
    config.lef_files = [os.path.abspath(path) for path in lef_files]
    config.read_lef_with_def = False
    config.via_cellname_prefix = VIA_PREFIX

    # Cells come from the kit's GDS through their FOREIGN names, and stay
    # instances of those cells.
    config.macro_resolution_mode = 0
    config.macro_layout_files = [os.path.abspath(path) for path in gds_files]
    return options


def main():
    parser = argparse.ArgumentParser(description="Merge a DEF with the cell GDS files into one GDS.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--technology", required=True, help="KLayout technology file (.lyt) with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="the cells' GDS files")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.def_file, reader_options(args.technology, args.lef, args.gds))
    if not layout.has_cell(args.top):
        sys.exit(f"gds.py: no cell {args.top} in {args.def_file}")
    top = layout.cell(args.top)

    # Every placed master must have come in with its drawn layout.
    device_layers = [index for index in layout.layer_indexes() if layout.get_info(index).layer in DEVICE_LAYERS]
    masters = {instance.cell_index for instance in top.each_inst()}
    undrawn = []
    for index in masters:
        cell = layout.cell(index)
        if cell.name.startswith(VIA_PREFIX):
            continue
        if all(cell.shapes(layer).is_empty() for layer in device_layers):
            undrawn.append(cell.name)
    if undrawn:
        sys.exit(f"gds.py: {len(undrawn)} cells have no drawn layout, for example {sorted(undrawn)[:5]}")

    # Only the top and what it places are written, not the rest of the
    # kit's libraries.
    streamed = db.Layout()
    streamed.dbu = layout.dbu
    streamed.create_cell(args.top).copy_tree(top)

    # No time stamps, so that the same DEF streams to the same file.
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    streamed.write(args.output, options)
    drawn = sum(1 for index in masters if not layout.cell(index).name.startswith(VIA_PREFIX))
    print(f"gds.py: {args.output}, {drawn} kinds of cell, {streamed.cells()} cells in all, "
          f"{top.child_instances()} instances in {args.top}")


if __name__ == "__main__":
    main()
