#!/usr/bin/env python3
"""Flow against sign-off slack, endpoint by endpoint"""

import argparse
import csv
import math
import os
import sys

CORNERS = {"ss": ("slow", "ss_100C_1v60"), "ff": ("fast", "ff_n40C_1v95")}
SIDES = {"setup": "max", "hold": "min"}
MODES = ("func", "shift")


class Failure(Exception):
    pass


def read_slacks(path, corner=None):
    """Slack of every endpoint in a file of slack lines, by side, with the worst line checked

    Sign-off's files hold one corner. The flow's hold both, and corner picks one.
    """
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    slacks = {"max": {}, "min": {}}
    worst = {}
    ended = False
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if corner is not None and kind in ("slack", "worst"):
                if len(fields) < 2:
                    raise Failure(f"{path}:{number}: cannot read '{line.strip()}'")
                if fields[1] != corner:
                    continue
                fields = fields[:1] + fields[2:]
            try:
                if kind == "slack":
                    side, role, _port, value, endpoint = fields[1:6]
                    value = float(value)
                    if side not in slacks or not endpoint or not math.isfinite(value):
                        raise ValueError
                    known = slacks[side].get(endpoint)
                    if known is None or value < known[0]:
                        slacks[side][endpoint] = (value, role)
                elif kind == "worst":
                    side, value = fields[1:3]
                    if side not in slacks:
                        raise ValueError
                    worst[side] = float(value)
                elif kind == "end":
                    ended = True
            except ValueError:
                raise Failure(f"{path}:{number}: cannot read '{line.strip()}'")
    if not ended:
        raise Failure(f"{path} has no end line, so it was cut short")
    for side, word in (("max", "setup"), ("min", "hold")):
        if not slacks[side]:
            raise Failure(f"{path} has no {word} slacks" + (f" at the {corner} corner" if corner else ""))
        if side not in worst:
            raise Failure(f"{path} has no worst {word} slack" + (f" at the {corner} corner" if corner else ""))
        least = min(value for value, _role in slacks[side].values())
        if abs(least - worst[side]) > 1e-5:
            raise Failure(f"{path}: least {word} slack {least:.6f} ns differs from its worst line {worst[side]:.6f} ns")
    return slacks


def join(flow, signoff, count):
    """Rows for the endpoints among the worst of either side, and the endpoints missing in one"""
    chosen = set(sorted(signoff, key=lambda name: signoff[name][0])[:count])
    chosen |= set(sorted(flow, key=lambda name: flow[name][0])[:count])
    rows = []
    missing = []
    for endpoint in sorted(chosen, key=lambda name: signoff.get(name, flow.get(name))[0]):
        if endpoint not in flow or endpoint not in signoff:
            missing.append(endpoint)
            continue
        rows.append((endpoint, signoff[endpoint][1], flow[endpoint][0], signoff[endpoint][0]))
    return rows, missing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="design name, for the table")
    parser.add_argument("--flow", required=True, help="folder with the flow's flow_MODE.tsv files")
    parser.add_argument("--signoff", required=True, help="sign-off's output folder of a timing run")
    parser.add_argument("--count", type=int, default=50, help="worst endpoints taken from each side")
    parser.add_argument("--out", required=True, help="folder for the joined rows and the summary")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    summary = []
    detail = []
    try:
        for mode in MODES:
            for corner, (flow_corner, signoff_corner) in CORNERS.items():
                flow_file = os.path.join(arguments.flow, f"flow_{mode}.tsv")
                signoff_file = os.path.join(arguments.signoff, "timing", mode, signoff_corner, "sta.tsv")
                print(f"correlation: {arguments.level} {mode} {corner}: reading {flow_file} and {signoff_file}", flush=True)
                flow = read_slacks(flow_file, flow_corner)
                signoff = read_slacks(signoff_file)
                for check, side in SIDES.items():
                    rows, missing = join(flow[side], signoff[side], arguments.count)
                    if missing:
                        shown = ", ".join(missing[:5])
                        raise Failure(f"{mode} {corner} {check}: {len(missing)} endpoints timed on one side only: {shown}")
                    gaps = [flow_slack - signoff_slack for _e, _r, flow_slack, signoff_slack in rows]
                    widest = max(range(len(rows)), key=lambda index: gaps[index])
                    summary.append({
                        "level": arguments.level, "mode": mode, "corner": corner, "check": check,
                        "endpoints": len(rows),
                        "worst_flow_ns": f"{min(row[2] for row in rows):.3f}",
                        "worst_signoff_ns": f"{min(row[3] for row in rows):.3f}",
                        "least_gap_ns": f"{min(gaps):.3f}",
                        "mean_gap_ns": f"{sum(gaps) / len(gaps):.3f}",
                        "worst_gap_ns": f"{gaps[widest]:.3f}",
                        "worst_gap_endpoint": rows[widest][0],
                    })
                    for endpoint, role, flow_slack, signoff_slack in rows:
                        detail.append([arguments.level, mode, corner, check, endpoint, role,
                                       f"{flow_slack:.6f}", f"{signoff_slack:.6f}", f"{flow_slack - signoff_slack:.6f}"])
                    print(f"correlation: {arguments.level} {mode} {corner} {check}: {len(rows)} endpoints, "
                          f"gap {min(gaps):+.3f} to {gaps[widest]:+.3f} ns (flow minus sign-off)", flush=True)
    except Failure as failure:
        print(f"correlation: FAILED: {failure}", flush=True)
        return 1

    with open(os.path.join(arguments.out, "endpoints.csv"), "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(["level", "mode", "corner", "check", "endpoint", "role", "flow_ns", "signoff_ns", "gap_ns"])
        writer.writerows(detail)
    with open(os.path.join(arguments.out, "summary.csv"), "w", newline="") as file:
        writer = csv.DictWriter(file, fieldnames=list(summary[0]))
        writer.writeheader()
        writer.writerows(summary)
    hold_gap = max(float(row["worst_gap_ns"]) for row in summary if row["check"] == "hold")
    print(f"correlation: {arguments.level}: widest hold gap {hold_gap:+.3f} ns; rows in {arguments.out}/summary.csv "
          f"and endpoints.csv", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
