#!/usr/bin/env python3
"""Read the partition's mean register arrival tables of the hand-off back."""

import argparse
import os
import re
import sys

CORNERS = ["slow", "typical", "fast"]
MINIMUM_ROWS = 5
NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"


def fail(message):
    print(f"handoff: FAILED: {message}")
    sys.exit(1)


def insertion_ceiling(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing, so the clock insertion ceiling is unknown")
    with open(path) as file:
        found = re.findall(rf"^\s*set\s+clock_max_insertion\s+({NUMBER})\s*$", file.read(), re.M)
    if len(found) != 1:
        fail(f"{path} sets clock_max_insertion {len(found)} times, not once")
    return float(found[0])


def read_table(path, level, corner):
    name = os.path.basename(path)
    if not os.path.isfile(path):
        fail(f"{name} is missing")
    if os.path.getsize(path) == 0:
        fail(f"{name} is empty")
    with open(path) as file:
        lines = file.read().splitlines()

    # Check the title names the level and corner
    title = re.match(r"^#\s*(\S+)\s+(\S+?):", lines[0])
    if not title:
        fail(f"{name} line 1 is no title naming the level and corner: '{lines[0]}'")
    if title.groups() != (level, corner):
        fail(f"{name} is titled for {title.group(1)} {title.group(2)}, not {level} {corner}")

    # Parse the rows
    # A blank line or a comment is skipped, as the strip's clock tree script does.
    rows = []
    for number, line in enumerate(lines, 1):
        if re.match(r"^\s*(#.*)?$", line):
            continue
        match = re.match(rf"^\s*({NUMBER})\s+({NUMBER})\s*$", line)
        if not match:
            fail(f"{name} line {number} is not two numbers: '{line}'")
        rows.append((float(match.group(1)), float(match.group(2))))

    # Check the transitions rise from 0 and the arrivals are positive
    if len(rows) < MINIMUM_ROWS:
        fail(f"{name} has {len(rows)} rows, fewer than {MINIMUM_ROWS}")
    if rows[0][0] != 0:
        fail(f"{name} starts at a {rows[0][0]:.3f} ns transition, not at 0")
    for (previous, _), (transition, _) in zip(rows, rows[1:]):
        if transition <= previous:
            fail(f"{name} transitions do not rise strictly: {transition:.3f} ns after {previous:.3f} ns")
    for transition, arrival in rows:
        if arrival <= 0:
            fail(f"{name} gives {arrival:.4f} ns at a {transition:.3f} ns transition, not a positive arrival")
    print(f"handoff: {name}: {len(rows)} rows, transitions 0 to {rows[-1][0]:.3f} ns, "
          f"arrivals {min(arrival for _, arrival in rows):.4f} to {max(arrival for _, arrival in rows):.4f} ns",
          flush=True)
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="folder of the views")
    parser.add_argument("--level", default="sed_shank", help="level of the tables")
    parser.add_argument("--settings", required=True, help="flow settings that set clock_max_insertion")
    args = parser.parse_args()

    ceiling = insertion_ceiling(args.settings)
    tables = {corner: read_table(os.path.join(args.dir, f"{args.level}_{corner}.arrival"), args.level, corner)
              for corner in CORNERS}

    # Hold the slow table under the insertion ceiling
    # The ceiling is set at ss, and the faster corners are held under the slow table below.
    for transition, arrival in tables["slow"]:
        if arrival >= ceiling:
            fail(f"{args.level}_slow.arrival gives {arrival:.4f} ns at a {transition:.3f} ns transition, "
                 f"not below the {ceiling:.2f} ns insertion ceiling")
    print(f"handoff: {args.level}_slow.arrival lies below the {ceiling:.2f} ns insertion ceiling", flush=True)

    # Compare the corners at every transition
    transitions = [transition for transition, _ in tables["slow"]]
    for corner in CORNERS[1:]:
        if [transition for transition, _ in tables[corner]] != transitions:
            fail(f"{args.level}_{corner}.arrival has other transitions than {args.level}_slow.arrival")
    for upper, lower in zip(CORNERS, CORNERS[1:]):
        for (transition, above), (_, below) in zip(tables[upper], tables[lower]):
            if above <= below:
                fail(f"{args.level}_{upper}.arrival gives {above:.4f} ns at a {transition:.3f} ns transition, "
                     f"not above the {below:.4f} ns of {args.level}_{lower}.arrival")
    print(f"handoff: slow above typical above fast at all {len(transitions)} transitions", flush=True)

    print(f"handoff: PASS: {', '.join(f'{args.level}_{corner}.arrival' for corner in CORNERS)} read")


if __name__ == "__main__":
    main()
