#!/usr/bin/env python3
"""Bus plan table"""

import argparse
import sys

SEGMENTS = ["u_shank0 to u_shank1", "u_shank1 to u_shank2", "u_shank2 to u_shank3", "u_shank3 to landing",
            "landing to framer", "u_shank3 to writer 0", "u_shank3 to writer 1", "u_shank3 to writer 2",
            "u_shank3 to writer 3"]


def say(text):
    print(f"bus plan: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="layers and repeaters of each segment")
    parser.add_argument("--slack", action="append", required=True, help="slacks of one mode and corner")
    parser.add_argument("--table", required=True)
    parser.add_argument("--source", default="", help="where the figures come from, for the table's title")
    parser.add_argument("--placed", action="store_true", help="the layout is only placed, so unrouted nets are noted")
    arguments = parser.parse_args()

    # Read the layout and the slacks
    layout = {}
    with open(arguments.layout) as file:
        for line in file:
            name, layers, repeaters, nets, routed = line.rstrip("\n").split("\t")
            layout[name] = (layers, int(repeaters), int(nets), int(routed))
    worst = {}
    for path in arguments.slack:
        with open(path) as file:
            for line in file:
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 7:
                    say(f"FAIL: cannot read '{line.strip()}' in {path}")
                    return 2
                name, mode, corner, setup, setup_path, hold, hold_path = fields
                for side, slack, where in (("setup", setup, setup_path), ("hold", hold, hold_path)):
                    if slack == "none":
                        continue
                    value = float(slack)
                    if (name, side) not in worst or value < worst[name, side][0]:
                        worst[name, side] = (value, f"{mode} {corner}", where)

    # Write the table
    failures = []
    notes = []
    header = f"{'Segment':22} {'Layers':24} {'Repeaters':>9} {'Worst setup (ns)':>22} {'Worst hold (ns)':>22}"
    rows = [header, "-" * len(header)]
    for name in SEGMENTS:
        if name not in layout:
            failures.append(f"{name} is missing from the layout")
            continue
        layers, repeaters, nets, routed = layout[name]
        if routed < nets:
            if arguments.placed:
                notes.append(f"{name}: {nets - routed} of {nets} nets not routed yet")
            else:
                failures.append(f"{name}: {nets - routed} of {nets} nets are not routed")
        cells = []
        for side in ("setup", "hold"):
            if (name, side) not in worst:
                failures.append(f"{name} has no timed {side} path")
                cells.append("none")
                continue
            value, where, path = worst[name, side]
            cells.append(f"{value:8.3f} ({where})")
            if value < 0:
                failures.append(f"{name}: {side} slack {value:.3f} ns at {where}, {path}")
        rows.append(f"{name:22} {layers:24} {repeaters:>9} {cells[0]:>22} {cells[1]:>22}")
    with open(arguments.table, "w") as file:
        if arguments.source:
            file.write(f"Bus plan segments, {arguments.source}\n\n")
        file.write("\n".join(rows) + "\n")
    for row in rows:
        say(row)
    for note in notes:
        say(f"note: {note}")
    for failure in failures:
        say(f"FAIL: {failure}")
    if failures:
        say(f"FAIL: {len(failures)} faults in {len(SEGMENTS)} segments, table {arguments.table}")
        return 1
    say(f"PASS: {len(SEGMENTS)} segments, no negative slack, table {arguments.table}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        say(f"FAIL: cannot read the segment figures ({error})")
        sys.exit(2)
