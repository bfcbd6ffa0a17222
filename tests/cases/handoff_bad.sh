#!/usr/bin/env bash
# Faulty hand-off views
set -euo pipefail

good=${1:?usage: handoff_bad.sh VIEWS OUTPUT}
bad=${2:?usage: handoff_bad.sh VIEWS OUTPUT}
rm -rf "$bad"
mkdir -p "$bad/work"

# Copy the views as hard links
# Every faulty file is removed before it is written, so the good views stay as they are.
copy_views() {
    cp -al "$good" "$bad/$1"
    rm -f "$bad/$1/MANIFEST.csv"
    echo "[handoff bad cases] $1: $2"
}

# Cut the partition's typical Liberty in half
copy_views truncated_liberty "sed_shank_typical.lib cut after half of its lines"
lines=$(wc -l < "$good/sed_shank_typical.lib")
rm "$bad/truncated_liberty/sed_shank_typical.lib"
head -n $((lines / 2)) "$good/sed_shank_typical.lib" > "$bad/truncated_liberty/sed_shank_typical.lib"

# Drop one pin from the partition's LEF
copy_views missing_pin "sed_shank.lef without the pin scan_in[3]"
rm "$bad/missing_pin/sed_shank.lef"
awk '/^  PIN scan_in\[3\]$/ {skip = 1} !skip {print} skip && /^  END scan_in\[3\]$/ {skip = 0}' \
    "$good/sed_shank.lef" > "$bad/missing_pin/sed_shank.lef"
if grep -q 'scan_in\[3\]' "$bad/missing_pin/sed_shank.lef"; then
    echo "[handoff bad cases] FAILED: scan_in[3] is still in the faulty LEF"
    exit 1
fi

# Constrain a port that does not exist
copy_views unmatched_port "sed_shank_func.sdc with an input delay on no_such_port"
rm "$bad/unmatched_port/sed_shank_func.sdc"
{ cat "$good/sed_shank_func.sdc"; echo 'set_input_delay 1.0 -clock [get_clocks {clk}] [get_ports {no_such_port}]'; } \
    > "$bad/unmatched_port/sed_shank_func.sdc"

# Leave out one SPEF
copy_views missing_spef "sed_top_fast.spef left out"
rm "$bad/missing_spef/sed_top_fast.spef"
