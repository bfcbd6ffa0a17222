#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the layouts of its cells and macros."""

import argparse
import os
import sys

import klayout.db as db

PIN_DATATYPE = 16
DRAWING_DATATYPE = 20


def fail(message):
    print(f"gds_merge: FAILED: {message}")
    sys.exit(1)


def copy_pins(layout, cell):
    copied = 0
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        if info.datatype != PIN_DATATYPE:
            continue
        drawing = layout.layer(info.layer, DRAWING_DATATYPE)
        for shape in cell.shapes(layer).each():
            if not shape.is_text():
                cell.shapes(drawing).insert(shape)
                copied += 1
    return copied


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", action="append", required=True, help="LEF file, technology first")
    parser.add_argument("--gds", action="append", required=True,
                        help="GDS of cells or macros, a later one replacing a cell of the same name")
    parser.add_argument("--join-pins", action="append", required=True,
                        help="cell whose pin shapes are copied to the drawing datatype")
    parser.add_argument("--out", required=True, help="GDS to write")
    args = parser.parse_args()

    for path in [args.def_file, args.tech] + args.lef + args.gds:
        if not os.path.isfile(path):
            fail(f"{path} is missing")

    # Read the DEF with the LEF files from the paths given
    # The technology names its LEF relative to the DEF, which loses the vias of a
    # DEF from another folder.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    layout = db.Layout()
    layout.read(args.def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{args.def_file} gives {len(tops)} top cells, not one")
    top = tops[0]
    placed = {layout.cell(index).name for index in top.called_cells()}
    print(f"flow: read {args.def_file} as {top.name} with {len(placed)} cells below it")

    # Replace each cell's abstract with its layout from the GDS
    replace = db.LoadLayoutOptions()
    replace.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    found = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        names = {cell.name for cell in library.each_cell()}
        layout.read(path, replace)
        found |= names & placed
        print(f"flow: took {len(names & placed)} cells from {path}")

    # Drop the library cells that the design does not use
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()
    if len(layout.top_cells()) != 1:
        fail(f"{len(layout.top_cells())} top cells after the merge")

    # Check that every placed cell has a layout
    # Only the vias may come from the DEF alone.
    missing = []
    for name in sorted(placed - found):
        cell = layout.cell(name)
        if not name.startswith("VIA") or cell is None or cell.is_empty():
            missing.append(name)
    if missing:
        fail(f"{len(missing)} cells have no layout, such as {', '.join(missing[:5])}")

    # Copy pin shapes to drawing, so that wires at the next level join them
    for name in args.join_pins:
        cell = layout.cell(name)
        if cell is None:
            fail(f"no cell {name} to copy the pins of")
        copied = copy_pins(layout, cell)
        if copied == 0:
            fail(f"{name} has no pin shapes on datatype {PIN_DATATYPE}")
        print(f"flow: copied {copied} pin shapes of {name} from datatype {PIN_DATATYPE} "
              f"to {DRAWING_DATATYPE}")

    layout.write(args.out)
    print(f"flow: wrote {args.out}, top cell {top.name} and {len(top.called_cells())} cells below it")


if __name__ == "__main__":
    main()
