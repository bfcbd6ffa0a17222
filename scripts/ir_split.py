#!/usr/bin/env python3
# Static IR drop shared between the levels

import argparse
import json
import re
import sys
import tomllib

# The Specification's limit for the sum of both levels on each rail
TOTAL_LIMIT_PCT = 3.0

# The partition's rails join the top's of the same role
RAIL_ROLES = {"VPWR": "power", "VDD": "power", "VGND": "ground", "VSS": "ground"}


def fail(text):
    print(f"ir split: FAIL {text}")
    sys.exit(1)


def rail_drops(report_path):
    try:
        with open(report_path) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        fail(f"cannot read {report_path}: {error}")
    check = report.get("checks", {}).get("ir")
    if not check:
        fail(f"{report_path} has no ir check")
    if check.get("status") != "pass":
        fail(f"{report_path}: the ir check did not pass ({check.get('status')})")
    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        match = re.match(r"drop/(\S+)$", name)
        value = re.match(r"\s*([0-9.]+) %", item.get("text", ""))
        if not match or not value:
            fail(f"{report_path}: cannot read the item '{name}: {item.get('text')}'")
        rail = match.group(1)
        if rail not in RAIL_ROLES:
            fail(f"{report_path}: rail {rail} is neither a known supply nor a known ground")
        drops[RAIL_ROLES[rail]] = float(value.group(1))
    if not drops:
        fail(f"{report_path}: the ir check lists no rail")
    return drops


def level_limit(limits_path):
    with open(limits_path, "rb") as file:
        limits = tomllib.load(file)
    value = limits.get("limits", {}).get("ir_drop_pct")
    if value is None:
        fail(f"{limits_path} gives no ir_drop_pct")
    return float(value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=3, action="append", required=True,
                        metavar=("NAME", "REPORT", "LIMITS"))
    args = parser.parse_args()

    # Read each level's drop per rail and its share
    levels = []
    for name, report, limits in args.level:
        drops = rail_drops(report)
        share = level_limit(limits)
        print(f"ir split: {name}: " + ", ".join(f"{rail} {value:.4f}%" for rail, value in sorted(drops.items()))
              + f", share {share}%")
        levels.append((name, drops, share))

    # Check each share and the sum on every rail
    rails = set(levels[0][1])
    failures = []
    for name, drops, share in levels:
        if set(drops) != rails:
            failures.append(f"{name} reports rails {sorted(drops)}, not {sorted(rails)}")
        for rail, value in drops.items():
            if value > share:
                failures.append(f"{name} {rail} drops {value:.4f}%, over its {share}% share")
    if sum(share for _, _, share in levels) > TOTAL_LIMIT_PCT:
        failures.append(f"the shares add up to more than {TOTAL_LIMIT_PCT}%")
    for rail in sorted(rails):
        total = sum(drops.get(rail, 0.0) for _, drops, _ in levels)
        print(f"ir split: {rail} {total:.4f}% over both levels, limit {TOTAL_LIMIT_PCT}%")
        if total > TOTAL_LIMIT_PCT:
            failures.append(f"{rail} drops {total:.4f}% over both levels")
    for failure in failures:
        print(f"ir split: FAIL {failure}")
    if failures:
        sys.exit(1)
    print("ir split: PASS")


main()
