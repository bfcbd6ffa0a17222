#!/usr/bin/env python3
"""Hold buffer table"""

import argparse
import sys

CLASSES = ["scan hops", "ports", "bus segments", "landing", "memories", "other"]


def say(text):
    print(f"hold buffers: {text}", flush=True)


def fail(text):
    say(f"FAIL: {text}")
    sys.exit(1)


def read_session(path):
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if len(lines) < 2 or not lines[0].startswith("buffer\t"):
        fail(f"{path} has no header")
    header = lines[0].split("\t")
    if not lines[-1].startswith("end\t"):
        fail(f"{path} is cut short: no end line")
    count = int(lines[-1].split("\t")[1])
    rows = {}
    for number, line in enumerate(lines[1:-1], start=2):
        fields = line.split("\t")
        if len(fields) == 4 and fields[3] == "none":
            rows[fields[0]] = {"buffer": fields[0], "stage": fields[1], "master": fields[2], "slack": None}
            continue
        if len(fields) != len(header):
            fail(f"line {number} of {path} has {len(fields)} fields, not {len(header)}")
        row = dict(zip(header, fields))
        for key in ("slack", "launch", "capture", "hold_delay"):
            row[key] = float(row[key])
        rows[row["buffer"]] = row
    if len(rows) != count:
        fail(f"{path} lists {len(rows)} buffers, its end line {count}")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--session", action="append", required=True, help="MODE=FILE of one mode at the fast corner")
    parser.add_argument("--table", required=True)
    parser.add_argument("--source", default="", help="where the figures come from, for the table's title")
    arguments = parser.parse_args()

    # Read each mode and keep every buffer's worst path over the modes
    sessions = {}
    for entry in arguments.session:
        mode, _, path = entry.partition("=")
        if not path:
            fail(f"--session {entry} is not MODE=FILE")
        sessions[mode] = read_session(path)
    names = set()
    for rows in sessions.values():
        names |= set(rows)
    for mode, rows in sessions.items():
        if set(rows) != names:
            fail(f"the {mode} session lists {len(rows)} of {len(names)} buffers")
    worst = {}
    for name in sorted(names):
        best = None
        for mode, rows in sessions.items():
            row = rows[name]
            if row["slack"] is None:
                continue
            if best is None or row["slack"] < best["slack"]:
                best = dict(row, mode=mode)
        if best is None:
            fail(f"{name} lies on no timed hold path in any mode, so it has no class")
        if best["class"] not in CLASSES:
            fail(f"{name} has the unknown class '{best['class']}'")
        worst[name] = best

    # Sum each class and find its worst path
    stages = []
    for row in worst.values():
        if row["stage"] not in stages:
            stages.append(row["stage"])
    stage_order = ["cts", "route", "eco", "later", "any"]
    stages.sort(key=lambda stage: stage_order.index(stage) if stage in stage_order else len(stage_order))
    lines = []
    title = "Hold buffers by endpoint class, fast corner, one corner a session"
    if arguments.source:
        title += f", {arguments.source}"
    lines.append(title)
    lines.append("")
    heading = f"{'Class':<14}{'Buffers':>8}" + "".join(f"{stage:>7}" for stage in stages)
    heading += f"{'Ends':>6}{'Worst hold':>12}{'Launch':>9}{'Capture':>9}{'Late':>8}{'Cells':>8}  Worst path"
    lines.append(heading)
    lines.append("-" * len(heading))
    details = []
    total = 0
    for name in CLASSES:
        rows = [row for row in worst.values() if row["class"] == name]
        if not rows:
            lines.append(f"{name:<14}{0:>8}" + "".join(f"{0:>7}" for _ in stages))
            continue
        total += len(rows)
        counts = [sum(1 for row in rows if row["stage"] == stage) for stage in stages]
        ends = len({row["endpoint"] for row in rows})
        low = min(rows, key=lambda row: row["slack"])
        late = low["capture"] - low["launch"]
        lines.append(f"{name:<14}{len(rows):>8}" + "".join(f"{count:>7}" for count in counts)
                     + f"{ends:>6}{low['slack']:>8.3f} {low['mode']:<3}{low['launch']:>9.3f}{low['capture']:>9.3f}"
                     + f"{late:>+8.3f}{low['hold_delay']:>8.3f}  {low['startpoint']} to {low['endpoint']}")
        groups = {}
        for row in rows:
            groups.setdefault(row["detail"] or name, []).append(row)
        for group, members in sorted(groups.items()):
            widest = max(members, key=lambda row: row["capture"] - row["launch"])
            details.append(f"{name:<14}{group:<24}{len(members):>8}{len({row['endpoint'] for row in members}):>6}"
                           f"{widest['capture'] - widest['launch']:>+9.3f}  {widest['startpoint']} to {widest['endpoint']}")
    lines.append("-" * len(heading))
    lines.append(f"{'total':<14}{total:>8}")
    lines.append("")
    lines.append("Worst hold is the least hold slack (ns) through a buffer of the class, with its mode. Launch and")
    lines.append("capture are the clock arrivals (ns) at the path's two registers, with the derates and the common")
    lines.append("path's credit, and a partition's mean register arrival added at its pins. A port's side is its")
    lines.append("delay's reference. Late is capture less launch, and Cells the delay (ns) of the hold cells on")
    lines.append("that path. Hold cells are the repair's buffers and the delay cells that it sized other buffers to.")
    lines.append("")
    lines.append("Groups, with the path whose capture clock is latest against its launch")
    lines.append("")
    lines.append(f"{'Class':<14}{'Group':<24}{'Buffers':>8}{'Ends':>6}{'Late':>9}  Path")
    lines.extend(details)
    with open(arguments.table, "w") as file:
        file.write("\n".join(lines) + "\n")
    for line in lines[:len(CLASSES) + 6]:
        say(line)
    say(f"PASS: {total} buffers, each in a class, table {arguments.table}")


if __name__ == "__main__":
    main()
