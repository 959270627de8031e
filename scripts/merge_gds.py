#!/usr/bin/env python3
"""GDS merge of the routed layout."""

import argparse
import os
import sys

import klayout.db as db

# Metal layers whose pin shapes also need drawn metal
PIN_LAYERS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF with absolute LEF paths
    # The technology file names its LEF relative to the DEF's folder, which
    # would drop the signal vias with no more than a warning.
    technology = db.Technology()
    technology.load(os.path.abspath(args.tech))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in args.lef]
    options.lefdef_config.read_lef_with_def = False

    # Leave the DEF's blockages out of the layout
    # They are no mask shapes, and the technology file maps the mcon blockage
    # of the notch onto drawn mcon, which breaks ct.1_b, ct.4 and m1.4.
    options.lefdef_config.produce_blockages = False
    layout = db.Layout()
    print(f"Reading {args.def_file}", flush=True)
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        print(f"merge_gds: the DEF has no cell {args.top}", file=sys.stderr)
        return 1

    # Empty the abstract cells, keeping the router's vias
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()

    # Read the cell and macro layouts into the emptied cells
    for gds in args.gds:
        print(f"Merging {gds}", flush=True)
        layout.read(gds)

    # Check that every instantiated cell has a layout
    empty = sorted({layout.cell(index).name for index in top.called_cells()
                    if layout.cell(index).is_empty() and not layout.cell(index).name.startswith("VIA_")})
    if empty:
        print(f"merge_gds: {len(empty)} cells have no layout: {' '.join(empty[:20])}", file=sys.stderr)
        return 1

    # Copy the top's pin shapes to drawn metal
    copied = 0
    for name, number in PIN_LAYERS.items():
        pin_layer = layout.find_layer(number, PIN_DATATYPE)
        if pin_layer is None:
            continue
        drawing_layer = layout.layer(number, DRAWING_DATATYPE)
        pins = db.Region(top.shapes(pin_layer))
        drawing = db.Region(top.shapes(drawing_layer))
        missing = pins - drawing
        if not missing.is_empty():
            top.shapes(drawing_layer).insert(missing)
            copied += missing.count()
        print(f"  {name}: {pins.count()} pin shapes, {missing.count()} pieces copied to datatype {DRAWING_DATATYPE}")

    # Write the top cell and all below it
    print(f"Writing {args.out} ({copied} pin pieces copied)", flush=True)
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(top)
    merged.write(args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
