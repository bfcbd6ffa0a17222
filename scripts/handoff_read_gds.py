#!/usr/bin/env python3
"""Read a hand-off GDS back and check it against the LEF abstracts."""

import argparse
import os
import re
import sys

import klayout.db as db


def fail(message):
    print(f"handoff: FAILED: {message}")
    sys.exit(1)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"{path} is missing or empty")
        with open(path) as file:
            text = file.read()
        for name, width, height in re.findall(
                r"^\s*MACRO\s+(\S+)\s.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="GDS to read")
    parser.add_argument("--top", required=True, help="name of the one top cell")
    parser.add_argument("--lef", action="append", required=True,
                        help="LEF whose macros give the outline of the top and of the blocks in it")
    parser.add_argument("--child", action="append", default=[],
                        help="NAME=COUNT, a cell that the top must place COUNT times")
    args = parser.parse_args()

    # Read the layout
    if not os.path.isfile(args.gds) or os.path.getsize(args.gds) == 0:
        fail(f"{args.gds} is missing or empty")
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(f"{args.gds} cannot be read: {error}")
    name = os.path.basename(args.gds)

    # Find the top cell
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        fail(f"{name} has the top cells {tops}, not {args.top} alone")
    top = layout.cell(args.top)
    print(f"handoff: {name}: top cell {args.top}, {layout.cells()} cells, {layout.layers()} layers", flush=True)

    # Check that no cell is empty
    # A cell that the merge found no layout for is left without shapes.
    empty = [cell.name for cell in layout.each_cell()
             if cell.child_cells() == 0 and all(cell.shapes(layer).is_empty() for layer in layout.layer_indexes())]
    if empty:
        fail(f"{name} has {len(empty)} empty cells, such as {empty[:5]}")

    # Compare the outlines with the abstracts
    # One database unit of difference is allowed for rounding.
    sizes = lef_sizes(args.lef)
    tolerance = layout.dbu
    checked = [args.top] + [child.split("=")[0] for child in args.child]
    for cell_name in checked:
        if cell_name not in sizes:
            fail(f"no LEF given defines {cell_name}")
        if not layout.has_cell(cell_name):
            fail(f"{name} has no cell {cell_name}")
        box = layout.cell(cell_name).dbbox()
        width, height = sizes[cell_name]
        if (abs(box.left) > tolerance or abs(box.bottom) > tolerance
                or abs(box.width() - width) > tolerance or abs(box.height() - height) > tolerance):
            fail(f"{cell_name} in {name} spans {box}, and its LEF gives 0 0 to {width} {height}")
        print(f"handoff: {name}: {cell_name} spans {box.width():.2f} x {box.height():.2f} um as its LEF", flush=True)

    # Count the blocks in the top
    placed = {}
    for instance in top.each_inst():
        count = instance.na * instance.nb if instance.is_regular_array() else 1
        placed[instance.cell.name] = placed.get(instance.cell.name, 0) + count
    for child in args.child:
        cell_name, count = child.split("=")
        if placed.get(cell_name, 0) != int(count):
            fail(f"{args.top} in {name} places {cell_name} {placed.get(cell_name, 0)} times, not {count}")
        print(f"handoff: {name}: {args.top} places {cell_name} {count} times", flush=True)
    if not placed:
        fail(f"{args.top} in {name} places no cell")

    print(f"handoff: PASS: {name} read, {sum(placed.values())} instances in {args.top}")


if __name__ == "__main__":
    main()
