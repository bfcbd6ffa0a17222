#!/usr/bin/env python3
"""Write a copy of a hand-off GDS with one fault."""

import argparse
import sys

import klayout.db as db

# Layer of the placement boundary in the kit
BOUNDARY = (235, 4)


def fail(message):
    print(f"handoff bad gds: FAILED: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=["empty-cell", "rename-cell", "drop-instance", "outline-only"])
    parser.add_argument("--gds", required=True, help="good GDS")
    parser.add_argument("--out", required=True, help="faulty GDS to write")
    parser.add_argument("--cell", required=True, help="cell that the fault adds, renames or drops")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()

    # Place a cell that holds nothing, as a merge leaves a cell it found no layout for
    if args.fault == "empty-cell":
        if layout.has_cell(args.cell):
            fail(f"{args.gds} already has a cell {args.cell}")
        hole = layout.create_cell(args.cell)
        top.insert(db.CellInstArray(hole.cell_index(), db.Trans()))

    # Rename a block, as a merge does with two cells of one name
    elif args.fault == "rename-cell":
        if not layout.has_cell(args.cell):
            fail(f"{args.gds} has no cell {args.cell}")
        layout.rename_cell(layout.cell(args.cell).cell_index(), f"{args.cell}_1")

    # Delete the last placement of a block
    elif args.fault == "drop-instance":
        placed = [instance for instance in top.each_inst() if instance.cell.name == args.cell]
        if not placed:
            fail(f"{top.name} in {args.gds} places no {args.cell}")
        placed[-1].delete()

    # Keep only the outline of the top, as a phantom view would
    else:
        if top.name != args.cell:
            fail(f"the top cell of {args.gds} is {top.name}, not {args.cell}")
        phantom = db.Layout()
        phantom.dbu = layout.dbu
        cell = phantom.create_cell(top.name)
        cell.shapes(phantom.layer(*BOUNDARY)).insert(top.bbox())
        layout = phantom

    layout.write(args.out)
    print(f"handoff bad gds: wrote {args.out} with the fault {args.fault} on {args.cell}")


if __name__ == "__main__":
    main()
