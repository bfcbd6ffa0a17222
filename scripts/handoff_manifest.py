#!/usr/bin/env python3
"""Write the manifest of the hand-off views."""

import argparse
import csv
import hashlib
import os
import re
import subprocess
import sys

# View kind of each file name, with its level and its corner or mode
VIEWS = [
    (r"^(sed_\w+?)\.gds$", "gds"),
    (r"^(sed_\w+?)\.lef$", "lef"),
    (r"^(sed_\w+?)_(shift)_(slow|typical|fast)\.lib$", "liberty"),
    (r"^(sed_\w+?)_(slow|typical|fast)\.lib$", "liberty"),
    (r"^(sed_\w+?)\.pg\.v$", "netlist with supplies"),
    (r"^(sed_\w+?)\.v$", "netlist"),
    (r"^(sed_\w+?)_(slow|typical|fast)\.spef$", "spef"),
    (r"^(sed_\w+?)_(func|shift)\.sdc$", "sdc"),
    (r"^(sed_\w+?)_(slow|typical|fast)\.arrival$", "arrival"),
]
MODES = {"func", "shift"}

# Mode of a view kind whose file name gives none
# The mean register arrival is measured with the functional constraints alone.
KIND_MODES = {"arrival": "func"}


def fail(message):
    print(f"manifest: FAILED: {message}")
    sys.exit(1)


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "HEAD"], check=True, capture_output=True, text=True).stdout.strip()
        changes = subprocess.run(["git", "status", "--porcelain"], check=True, capture_output=True, text=True).stdout
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"cannot read the commit: {error}")
    return head + ("+dirty" if changes.strip() else "")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="folder of the views")
    parser.add_argument("--out", required=True, help="manifest to write")
    parser.add_argument("files", nargs="+", help="every file that the folder must hold")
    args = parser.parse_args()

    # Check the folder holds exactly the expected files
    expected = set(args.files)
    present = set(os.listdir(args.dir)) - {os.path.basename(args.out)}
    missing = sorted(expected - present)
    if missing:
        fail(f"{len(missing)} views are missing from {args.dir}: {', '.join(missing)}")
    unexpected = sorted(present - expected)
    if unexpected:
        fail(f"{args.dir} holds files that are no view: {', '.join(unexpected)}")

    # Describe each file
    revision = commit()
    rows = []
    for name in sorted(expected):
        for pattern, view in VIEWS:
            match = re.match(pattern, name)
            if match:
                break
        else:
            fail(f"{name} is of no known view kind")
        level = match.group(1)
        settings = match.groups()[1:]
        mode = next((setting for setting in settings if setting in MODES), KIND_MODES.get(view, ""))
        corner = next((setting for setting in settings if setting not in MODES), "")
        path = os.path.join(args.dir, name)
        size = os.path.getsize(path)
        if size == 0:
            fail(f"{name} is empty")
        rows.append([name, view, level, corner, mode, size, sha256(path), revision])
        print(f"manifest: {name} {view} {' '.join(settings) or '-'} {size} bytes", flush=True)

    # Write the manifest whole
    with open(args.out + ".new", "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(["file", "view", "level", "corner", "mode", "bytes", "sha256", "commit"])
        writer.writerows(rows)
    os.replace(args.out + ".new", args.out)
    print(f"manifest: wrote {args.out}, {len(rows)} views of commit {revision}")


if __name__ == "__main__":
    main()
