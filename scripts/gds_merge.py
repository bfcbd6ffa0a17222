#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the cells' own layouts."""

import argparse
import sys

import klayout.db as db

PIN_DATATYPE = 16
DRAWING_DATATYPE = 20


def fail(message):
    print(f"gds_merge: FAILED: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", action="append", required=True, help="LEF file, technology first")
    parser.add_argument("--cells", action="append", required=True, help="GDS of the cells")
    parser.add_argument("--out", required=True, help="GDS to write")
    args = parser.parse_args()

    # Read the layer map from the technology, and the LEF files from the
    # paths given here. The technology names its LEF relative to the DEF,
    # which loses the vias of a DEF from another folder.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    config = options.lefdef_config
    config.read_lef_with_def = False
    config.lef_files = args.lef

    # Take every cell's layout from the GDS, never from its LEF
    cell_layouts = []
    for path in args.cells:
        cells = db.Layout()
        cells.read(path)
        cell_layouts.append(cells)
        print(f"flow: read {cells.cells()} cells from {path}")
    config.macro_resolution_mode = 2
    config.macro_layouts = cell_layouts

    layout = db.Layout()
    layout.read(args.def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{args.def_file} gives {len(tops)} top cells, not one")
    top = tops[0]
    print(f"flow: read {args.def_file} as {top.name}")

    # Every placed cell must have a layout
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and not cell.name.startswith("VIA"):
            empty.append(cell.name)
    if empty:
        fail(f"{len(empty)} cells have no layout, such as {', '.join(sorted(empty)[:5])}")

    # Copy the top cell's pin shapes to drawing, so that wires at the next
    # level join them
    copied = 0
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        if info.datatype != PIN_DATATYPE:
            continue
        target = layout.layer(info.layer, DRAWING_DATATYPE)
        shapes = top.shapes(layer_index)
        for shape in shapes.each():
            if shape.is_text():
                continue
            top.shapes(target).insert(shape)
            copied += 1
    if copied == 0:
        fail("the top cell has no pin shapes on datatype 16")
    print(f"flow: copied {copied} pin shapes from datatype {PIN_DATATYPE} to {DRAWING_DATATYPE}")

    layout.write(args.out)
    print(f"flow: wrote {args.out} with {layout.cells()} cells")


if __name__ == "__main__":
    main()
