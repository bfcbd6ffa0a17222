#!/usr/bin/env python3
"""Tables of the bus plan document, from a finished build

Writes reStructuredText tables of the partition's feedthrough pins, the bus
segments and the event latency, each titled with the run that built them.
Any input that is missing, cut short or unread stops it.
"""

import argparse
import re
import sys
from collections import defaultdict

from bus_plan_table import SEGMENTS
from view_report import SUPPLIES, ReadError, cell_pins, parse_liberty, read_lef, side

SHANKS = 4
BUSES = [("history", "hist", "valid, frame, 10-bit sample"),
         ("events", "evt", "valid, overflow, 30-bit record"),
         ("configuration", "cfg", None)]
SEGMENT_TEXT = {"landing": "the landing", "landing to framer": "landing (merge register) to the framer"}
CORNERS = {"slow": "ss", "fast": "ff"}


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines) + "\n"


def layers_text(layers):
    metals = [layer for layer in layers.split(",") if layer != "li1"]
    if not metals or any(not re.fullmatch(r"met\d", layer) for layer in metals):
        raise ReadError(f"cannot read the layers '{layers}'")
    return metals[0] if len(metals) == 1 else f"{metals[0]} to {metals[-1]}"


# Feedthrough pins
def attribute(group, key):
    return next((value for name, value, sub in group if name == key and sub is None), None)


def directions(liberty):
    with open(liberty) as file:
        _, _, body = parse_liberty(file.read())
    try:
        members = cell_pins(body)
    except ReadError as error:
        raise ReadError(f"{liberty}: {error}")
    result = {}
    arcs = defaultdict(set)
    for pin, body_of_pin, bus in members:
        if pin in SUPPLIES:
            continue
        direction = attribute(body_of_pin, "direction") or attribute(bus or [], "direction")
        if direction is None:
            raise ReadError(f"{liberty}: pin {pin} has no direction")
        result[pin] = direction
        for key, _, timing in body_of_pin:
            if key == "timing":
                kind = attribute(timing, "timing_type")
                if kind is None:
                    raise ReadError(f"{liberty}: pin {pin} has a timing group without timing_type")
                arcs[pin].add(kind)
    return result, arcs


def pin_table(lef, liberty, run):
    (width, height), pins = read_lef(lef)
    direction, arcs = directions(liberty)
    centres = {}
    for name, shapes in pins.items():
        if name in SUPPLIES:
            continue
        layer, x0, y0, x1, y1 = shapes[0]
        centres[name] = (layer, (y0 + y1) / 2, side(shapes[0], width, height))
    missing = sorted(set(centres) ^ set(direction))
    if missing:
        raise ReadError(f"pins in one view and not the other: {' '.join(missing[:5])}")

    rows = []
    west_total = 0
    facing = 0
    registered = 0
    driven = 0
    for label, prefix, fields in BUSES:
        west = sorted(name for name in centres if name.startswith(f"{prefix}_w_"))
        east = sorted(name for name in centres if name.startswith(f"{prefix}_e_"))
        if not west or not east:
            raise ReadError(f"no {prefix}_w_* or {prefix}_e_* pins in {lef}")
        cells = []
        for names, expected in ((west, "west"), (east, "east")):
            sides = {centres[name][2] for name in names}
            layers = sorted({centres[name][0] for name in names})
            ways = sorted({direction[name] for name in names})
            if sides != {expected} or len(ways) != 1:
                raise ReadError(f"{prefix} pins lie on {sides} with directions {ways}")
            cells.append((names, "/".join(layers), ways[0]))
        if fields:
            lanes = [sum(1 for name in names if re.fullmatch(rf"{prefix}_[we]_valid\[\d+\]", name))
                     for names in (west, east)]
            if not all(lanes) or len(west) % lanes[0] or len(east) % lanes[1] \
                    or len(west) // lanes[0] != len(east) // lanes[1]:
                raise ReadError(f"{prefix} lanes cannot be counted: {lanes} of {len(west)} and {len(east)} pins")
            width_text = f"{len(east) // lanes[1]} ({fields})"
            lane_text = [f"lanes 0 to {count - 1}" for count in lanes]
            edge = f"{lanes[1]}, lane ``j`` carries shank ``{SHANKS - 1}-j``"
        else:
            width_text = str(len(east))
            lane_text = ["", ""]
            edge = "1"

        # Pins that the partition drives come from a register
        for names, _, way in cells:
            if way != "output":
                continue
            if not (arcs[names[0]] and arcs[names[0]] <= {"rising_edge"}):
                raise ReadError(f"{names[0]} has arcs {sorted(arcs[names[0]])}, not clock to output alone")
            driven += len(names)
            registered += sum(1 for name in names if arcs[name] and arcs[name] <= {"rising_edge"})
        for name in west:
            partner = name.replace(f"{prefix}_w_", f"{prefix}_e_")
            if partner in centres:
                facing += abs(centres[partner][1] - centres[name][1]) <= 0.001
        west_total += len(west)
        row = [label, width_text]
        for (names, layers, way), lane in zip(cells, lane_text):
            text = f"{len(names)}, ``{prefix}_{'w' if names is west else 'e'}_*``"
            text += f", {lane}" if lane else f" ({'out' if way == 'output' else 'in'})"
            row.append(f"{text}, {layers}")
        row.append(edge)
        rows.append(row)
    table = list_table(f"Feedthrough pins of each partition, from the LEF abstract of run {run}",
                       ["Bus", "Width a lane", "West pins", "East pins", f"Lanes at ``u_shank{SHANKS - 1}``'s east edge"],
                       rows)
    facts = {"west": west_total, "facing": facing, "registered": registered, "driven": driven}
    return table, facts


# Segments
def segment_table(layout_path, slack_paths, run):
    layout = {}
    with open(layout_path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                raise ReadError(f"{layout_path}:{number}: cannot read '{line.strip()}'")
            name, layers, repeaters, nets, routed = fields
            if not (repeaters.isdigit() and nets.isdigit() and routed.isdigit()):
                raise ReadError(f"{layout_path}:{number}: cannot read '{line.strip()}'")
            if int(routed) != int(nets):
                raise ReadError(f"{name}: {int(nets) - int(routed)} of {nets} nets are not routed")
            layout[name] = (layers_text(layers), int(repeaters))
    slacks = {}
    for path in slack_paths:
        with open(path) as file:
            for number, line in enumerate(file, 1):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 7 or fields[1] != "func" or fields[2] not in CORNERS:
                    raise ReadError(f"{path}:{number}: cannot read '{line.strip()}'")
                name, _, corner, setup, _, hold, _ = fields
                try:
                    slacks[name, corner] = (float(setup), float(hold))
                except ValueError:
                    raise ReadError(f"{path}:{number}: cannot read the slacks of {name}")
    rows = []
    least = {}
    for name in SEGMENTS:
        if name not in layout:
            raise ReadError(f"segment {name} is missing from {layout_path}")
        text = SEGMENT_TEXT.get(name)
        if text is None:
            text = re.sub(r"(u_shank\d)", r"``\1``", name).replace(" landing", " the landing")
        row = [text, layout[name][0], str(layout[name][1])]
        for corner in CORNERS:
            if (name, corner) not in slacks:
                raise ReadError(f"segment {name} has no {corner} slacks")
            for side, value in zip(("setup", "hold"), slacks[name, corner]):
                row.append(f"{value:+.3f}")
                key = (side, corner)
                if key not in least or value < least[key][0]:
                    least[key] = (value, name)
        rows.append(row)
    header = ["Segment", "Layers", "Repeaters"] + [f"{side.capitalize()}, {CORNERS[corner]} (ns)"
                                                  for corner in CORNERS for side in ("setup", "hold")]
    table = list_table(f"Bus plan segments of run {run}, routed, func mode", header, rows)
    return table, least


# Event latency
def read_latency(path, pattern):
    found = {}
    with open(path) as file:
        for line in file:
            match = re.search(pattern, line)
            if match:
                found[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
    if sorted(found) != list(range(SHANKS)):
        raise ReadError(f"{path} gives the latency of shanks {sorted(found)}, not of all {SHANKS}")
    cells = []
    for shank in range(SHANKS):
        low, high = found[shank]
        cells.append(str(low) if low == high else f"{low} to {high}")
    return cells


def latency_table(rtl, synthesized, routed, run):
    bench = r"shank (\d) event latency (\d+) to (\d+) cycles"
    check = r"^event latency: shank (\d): (\d+) to (\d+) cycles"
    rows = [["RTL, sign-off testbench run ``latency``"] + read_latency(rtl, bench),
            ["synthesized netlists of both levels"] + read_latency(synthesized, check),
            ["routed netlists of both levels"] + read_latency(routed, check)]
    header = ["Measured on"] + [f"Shank {shank}" for shank in range(SHANKS)]
    return list_table(f"Event latency in cycles, run {run}", header, rows), rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="the run that built the layouts, for the titles")
    parser.add_argument("--lef", required=True, help="the partition's LEF abstract")
    parser.add_argument("--liberty", required=True, help="one of the partition's timing views")
    parser.add_argument("--layout", required=True, help="layers and repeaters of each segment")
    parser.add_argument("--slack", action="append", required=True, help="segment slacks of one corner")
    parser.add_argument("--rtl-latency", required=True, help="log of the sign-off testbench's latency run")
    parser.add_argument("--synth-latency", required=True, help="log of the latency check on the synthesized netlists")
    parser.add_argument("--routed-latency", required=True, help="log of the latency check on the routed netlists")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if not arguments.run.strip():
        raise ReadError("no run named")

    pins, facts = pin_table(arguments.lef, arguments.liberty, arguments.run)
    segments, least = segment_table(arguments.layout, arguments.slack, arguments.run)
    latency, rows = latency_table(arguments.rtl_latency, arguments.synth_latency, arguments.routed_latency,
                                  arguments.run)
    with open(arguments.out, "w") as file:
        file.write(f".. Generated by scripts/bus_plan_doc.py (make doc-figures) from the build of run {arguments.run}\n\n")
        file.write("\n".join([pins, segments, latency]))
    print(f"bus plan doc: {facts['facing']} of {facts['west']} west pins at the y of their east partner, "
          f"{facts['registered']} of {facts['driven']} driven pins with a clock-to-output arc alone")
    for (side, corner), (value, name) in sorted(least.items()):
        print(f"bus plan doc: least {side} at {CORNERS[corner]} {value:+.3f} ns, {name}")
    for row in rows:
        print(f"bus plan doc: latency on {row[0]}: {', '.join(row[1:])}")
    print(f"bus plan doc: tables in {arguments.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, ReadError) as error:
        print(f"bus plan doc: FAILED: {error}", file=sys.stderr)
        sys.exit(1)
