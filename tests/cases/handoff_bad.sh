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

# Deliver the fast timing view of the strip as its typical one
copy_views wrong_corner "sed_top_typical.lib replaced by sed_top_fast.lib"
rm "$bad/wrong_corner/sed_top_typical.lib"
cp "$good/sed_top_fast.lib" "$bad/wrong_corner/sed_top_typical.lib"

# Deliver the partition's layout as the strip's
copy_views wrong_top_cell "sed_top.gds replaced by sed_shank.gds"
rm "$bad/wrong_top_cell/sed_top.gds"
cp "$good/sed_shank.gds" "$bad/wrong_top_cell/sed_top.gds"

# Drop the first net from the partition's slow SPEF
copy_views unannotated_net "sed_shank_slow.spef without its first net"
rm "$bad/unannotated_net/sed_shank_slow.spef"
awk '/^\*D_NET/ && !done {skip = 1} !skip {print} skip && /^\*END/ {skip = 0; done = 1}' \
    "$good/sed_shank_slow.spef" > "$bad/unannotated_net/sed_shank_slow.spef"

# Open one supply pin in the partition's netlist with supplies
copy_views open_supply "sed_shank.pg.v with the VPWR pin of ANTENNA_1 open"
rm "$bad/open_supply/sed_shank.pg.v"
awk '/ ANTENNA_1 \(/ {inside = 1} inside && /\.VPWR\(VPWR\)\);/ {sub(/\.VPWR\(VPWR\)/, ".VPWR()"); inside = 0} {print}' \
    "$good/sed_shank.pg.v" > "$bad/open_supply/sed_shank.pg.v"
