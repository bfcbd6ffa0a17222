#!/usr/bin/env python3
"""Worst-path table of one level"""

import argparse
import math
import sys

COLUMNS = ["side", "mode", "corner", "rank", "slack", "check", "startpoint", "endpoint",
           "launch_clock", "capture_clock", "data_delay", "skew", "limit", "limit_delay"]
SIDES = {"setup": "slow", "hold": "fast"}
SHOWN = 5


class ReportError(Exception):
    pass


def say(text):
    print(f"worst paths: {text}", flush=True)


def read_summary(path):
    """Worst slacks and misses from a session's summary"""
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        raise ReportError(f"{path} is missing, so the session did not reach its verdict ({error.strerror})")
    values = {}
    for line in lines:
        fields = line.split()
        if len(fields) != 2 or fields[0] not in ("setup", "hold", "failures"):
            raise ReportError(f"cannot read '{line}' in {path}")
        try:
            values[fields[0]] = float(fields[1])
        except ValueError:
            raise ReportError(f"cannot read '{line}' in {path}")
    if set(values) != {"setup", "hold", "failures"}:
        raise ReportError(f"{path} lacks the setup, hold or failures line")
    return values


def read_paths(path):
    """Rows of a session's worst-path report, checked for every field and the closing count"""
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        raise ReportError(f"{path} is missing ({error.strerror})")
    if not lines or lines[0].split("\t") != COLUMNS:
        raise ReportError(f"{path} does not begin with the column line")
    rows = []
    closed = False
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if closed:
            raise ReportError(f"line {number} of {path} follows the closing line")
        if fields[0] == "end":
            if len(fields) != 2 or not fields[1].isdigit() or int(fields[1]) != len(rows):
                raise ReportError(f"line {number} of {path} does not close the {len(rows)} rows read")
            closed = True
            continue
        if len(fields) != len(COLUMNS):
            raise ReportError(f"line {number} of {path} does not parse: {line}")
        row = dict(zip(COLUMNS, fields))
        try:
            for key in ("slack", "data_delay", "skew", "limit_delay"):
                row[key] = float(row[key])
                if not math.isfinite(row[key]):
                    raise ValueError
            row["rank"] = int(row["rank"])
        except ValueError:
            raise ReportError(f"line {number} of {path} has a field that is not a number: {line}")
        if row["side"] not in SIDES or "" in fields:
            raise ReportError(f"line {number} of {path} does not parse: {line}")
        rows.append(row)
    if not closed:
        raise ReportError(f"{path} has no closing line, so it was cut short")
    return rows


def read_session(prefix):
    """Rows of one session, checked against its summary's worst slacks"""
    summary = read_summary(f"{prefix}.txt")
    rows = read_paths(f"{prefix}.worst.tsv")
    for side in SIDES:
        slacks = [row["slack"] for row in rows if row["side"] == side]
        if not slacks:
            raise ReportError(f"{prefix}.worst.tsv lists no {side} path")
        if abs(min(slacks) - summary[side]) > 0.0006:
            raise ReportError(f"{prefix}.worst.tsv gives a worst {side} slack of {min(slacks):.4f} ns,"
                              f" its summary {summary[side]:.4f} ns")
    return rows, summary


def table_lines(title, rows):
    headers = ["Slack (ns)", "Check", "Mode", "Corner", "Startpoint", "Endpoint", "Limit", "Share (ns)"]
    cells = [[f"{row['slack']:+.3f}", row["check"], row["mode"], row["corner"], row["startpoint"], row["endpoint"],
              row["limit"], f"{row['limit_delay']:.3f}"] for row in rows]
    widths = [max(len(line[index]) for line in cells + [headers]) for index in range(len(headers))]
    numbers = (0, 7)

    def line(values):
        return "  ".join(value.rjust(width) if index in numbers else value.ljust(width)
                         for index, (value, width) in enumerate(zip(values, widths))).rstrip()

    return [title, line(headers), "-" * (sum(widths) + 2 * (len(widths) - 1))] + [line(values) for values in cells]


def literal(text):
    return f"``{text}``"


def rst_lines(title, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    cells = ["Slack (ns)", "Check", "Mode", "Corner", "Startpoint", "Endpoint", "Limit", "Share (ns)"]
    lines.append(f"   * - {cells[0]}")
    lines += [f"     - {cell}" for cell in cells[1:]]
    for row in rows:
        values = [f"{row['slack']:+.3f}", row["check"], row["mode"], row["corner"], literal(row["startpoint"]),
                  literal(row["endpoint"]), literal(row["limit"]) if row["limit"].startswith("u_") else row["limit"],
                  f"{row['limit_delay']:.3f}"]
        lines.append(f"   * - {values[0]}")
        lines += [f"     - {value}" for value in values[1:]]
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="name of the level or of the flat design in the titles")
    parser.add_argument("--session", action="append", required=True,
                        help="output prefix of one mode and corner session, without its .txt or .worst.tsv")
    parser.add_argument("--text", required=True, help="text table to write")
    parser.add_argument("--rst", required=True, help="list tables to write, for the release record")
    parser.add_argument("--source", default="", help="where the figures come from, for the text table")
    arguments = parser.parse_args()

    # Read every session, and fail on the first one that did not run or does not parse
    rows = []
    misses = 0
    try:
        for prefix in arguments.session:
            session_rows, summary = read_session(prefix)
            rows += session_rows
            misses += int(summary["failures"])
            say(f"read {len(session_rows)} paths from {prefix}.worst.tsv")
    except ReportError as error:
        say(f"FAIL {error}")
        return 1

    # Keep the five worst of each side at its own corner
    # A path that two modes time alike is listed once, with both modes.
    text = [f"Worst paths of {arguments.level}" + (f", {arguments.source}" if arguments.source else ""), ""]
    rst = [".. Generated by scripts/worst_paths.py (make worst-paths).", ""]
    for side, corner in SIDES.items():
        merged = {}
        for row in sorted((row for row in rows if row["side"] == side and row["corner"] == corner),
                          key=lambda row: (row["slack"], row["mode"])):
            key = (row["startpoint"], row["endpoint"], row["check"])
            if key not in merged:
                merged[key] = dict(row)
            elif abs(row["slack"] - merged[key]["slack"]) < 0.0005 and row["mode"] not in merged[key]["mode"]:
                merged[key]["mode"] += f", {row['mode']}"
        chosen = sorted(merged.values(), key=lambda row: (row["slack"], row["endpoint"]))[:SHOWN]
        if len(chosen) < SHOWN:
            say(f"FAIL only {len(chosen)} {side} paths at the {corner} corner were read, {SHOWN} are needed")
            return 1
        title = f"{arguments.level}: five worst {side} paths at the {corner} corner"
        text += table_lines(title, chosen) + [""]
        rst += rst_lines(title, chosen)
        worst = chosen[0]
        say(f"{arguments.level} worst {side} {worst['slack']:+.3f} ns ({worst['mode']} {corner})"
            f" at {worst['endpoint']}, limited by {worst['limit']}")
    if misses:
        text.append(f"The sessions' own checks list {misses} misses; their logs name them.")
    with open(arguments.text, "w") as file:
        file.write("\n".join(text) + "\n")
    with open(arguments.rst, "w") as file:
        file.write("\n".join(rst))
    say(f"wrote {arguments.text} and {arguments.rst}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
