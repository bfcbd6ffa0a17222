#!/usr/bin/env bash
# Faulty hand-off views
set -euo pipefail

good=${1:?usage: handoff_bad.sh VIEWS OUTPUT}
bad=${2:?usage: handoff_bad.sh VIEWS OUTPUT}
rm -rf "$bad"
mkdir -p "$bad/work"

python=${PYTHON_EXE:-python3}

# Copy the views as hard links
# Every faulty file is removed before it is written, so the good views stay as they are.
copy_views() {
    cp -al "$good" "$bad/$1"
    rm -f "$bad/$1/MANIFEST.csv"
    echo "[handoff bad cases] $1: $2"
}

# Fail when a faulty file came out the same as its good view
check_changed() {
    if cmp -s "$good/$2" "$bad/$1/$2"; then
        echo "[handoff bad cases] FAILED: $2 of $1 is the good view"
        exit 1
    fi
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

# Empty the strip's LEF
copy_views empty_lef "sed_top.lef left empty"
rm "$bad/empty_lef/sed_top.lef"
: > "$bad/empty_lef/sed_top.lef"

# Rename the partition's macro
copy_views renamed_macro "sed_shank.lef with the macro named sed_shank_routed"
rm "$bad/renamed_macro/sed_shank.lef"
sed 's/^MACRO sed_shank$/MACRO sed_shank_routed/; s/^END sed_shank$/END sed_shank_routed/' \
    "$good/sed_shank.lef" > "$bad/renamed_macro/sed_shank.lef"
check_changed renamed_macro sed_shank.lef

# Give the strip the class of a standard cell
copy_views core_class "sed_top.lef with CLASS CORE"
rm "$bad/core_class/sed_top.lef"
sed 's/^  CLASS BLOCK ;$/  CLASS CORE ;/' "$good/sed_top.lef" > "$bad/core_class/sed_top.lef"
check_changed core_class sed_top.lef

# Drop the strip's size
copy_views no_size "sed_top.lef without its SIZE"
rm "$bad/no_size/sed_top.lef"
sed '/^  SIZE /d' "$good/sed_top.lef" > "$bad/no_size/sed_top.lef"
check_changed no_size sed_top.lef

# Drop the shapes of one partition pin
copy_views shapeless_pin "sed_shank.lef with scan_in[3] and no PORT"
rm "$bad/shapeless_pin/sed_shank.lef"
awk '/^  PIN scan_in\[3\]$/ {pin = 1} pin && /^    PORT$/ {skip = 1} !skip {print}
    skip && /^    END$/ {skip = 0; pin = 0}' "$good/sed_shank.lef" > "$bad/shapeless_pin/sed_shank.lef"
check_changed shapeless_pin sed_shank.lef

# Squeeze the shapes of one partition pin to no width
copy_views flat_pin "sed_shank.lef with the shapes of scan_in[3] of zero width"
rm "$bad/flat_pin/sed_shank.lef"
awk '/^  PIN scan_in\[3\]$/ {pin = 1} pin && $1 == "RECT" {$4 = $2; $0 = "        " $0}
    {print} /^  END scan_in\[3\]$/ {pin = 0}' "$good/sed_shank.lef" > "$bad/flat_pin/sed_shank.lef"
check_changed flat_pin sed_shank.lef

# Drop the ground pin of the partition
copy_views missing_supply_pin "sed_shank.lef without the pin VGND"
rm "$bad/missing_supply_pin/sed_shank.lef"
awk '/^  PIN VGND$/ {skip = 1} !skip {print} skip && /^  END VGND$/ {skip = 0}' \
    "$good/sed_shank.lef" > "$bad/missing_supply_pin/sed_shank.lef"
check_changed missing_supply_pin sed_shank.lef

# Empty the partition's layout
copy_views empty_gds "sed_shank.gds left empty"
rm "$bad/empty_gds/sed_shank.gds"
: > "$bad/empty_gds/sed_shank.gds"

# Cut the partition's layout short
copy_views truncated_gds "sed_shank.gds cut after its first megabyte"
rm "$bad/truncated_gds/sed_shank.gds"
head -c 1000000 "$good/sed_shank.gds" > "$bad/truncated_gds/sed_shank.gds"

# Place an empty cell in the partition's layout
copy_views empty_cell "sed_shank.gds with an empty cell sed_shank_spare placed in it"
rm "$bad/empty_cell/sed_shank.gds"
"$python" tests/cases/handoff_bad_gds.py empty-cell --cell sed_shank_spare \
    --gds "$good/sed_shank.gds" --out "$bad/empty_cell/sed_shank.gds"

# Widen the partition's abstract by 1 um
copy_views wider_lef "sed_shank.lef 1 um wider than sed_shank.gds"
rm "$bad/wider_lef/sed_shank.lef"
awk '/^  SIZE [0-9.]+ BY [0-9.]+ ;$/ && !done {printf "  SIZE %.3f BY %s ;\n", $2 + 1, $4; done = 1; next} {print}' \
    "$good/sed_shank.lef" > "$bad/wider_lef/sed_shank.lef"
check_changed wider_lef sed_shank.lef

# Rename the partition inside the strip's layout
copy_views renamed_child "sed_top.gds with the cell sed_shank named sed_shank_1"
rm "$bad/renamed_child/sed_top.gds"
"$python" tests/cases/handoff_bad_gds.py rename-cell --cell sed_shank \
    --gds "$good/sed_top.gds" --out "$bad/renamed_child/sed_top.gds"

# Drop one partition from the strip's layout
copy_views missing_block "sed_top.gds with one of its four sed_shank placements deleted"
rm "$bad/missing_block/sed_top.gds"
"$python" tests/cases/handoff_bad_gds.py drop-instance --cell sed_shank \
    --gds "$good/sed_top.gds" --out "$bad/missing_block/sed_top.gds"

# Deliver the outline of the partition as its layout
copy_views outline_only "sed_shank.gds holding only its outline"
rm "$bad/outline_only/sed_shank.gds"
"$python" tests/cases/handoff_bad_gds.py outline-only --cell sed_shank \
    --gds "$good/sed_shank.gds" --out "$bad/outline_only/sed_shank.gds"

# Leave an empty module in the partition's netlist
copy_views empty_module "sed_shank.v with an instance of an empty module sed_spare"
rm "$bad/empty_module/sed_shank.v"
awk '/^endmodule$/ && !done {print " sed_spare u_spare ();"; done = 1} {print}
    END {print "module sed_spare ();"; print "endmodule"}' "$good/sed_shank.v" > "$bad/empty_module/sed_shank.v"

# Open one input in the partition's netlist
copy_views open_input "sed_shank.v with pin A of its first cell that has one left open"
rm "$bad/open_input/sed_shank.v"
awk '!done && /^ sky130_fd_sc_hd__[a-z0-9_]+ [^ ]+ \(\.A\([^)]*\),$/ {sub(/\.A\([^)]*\)/, ".A()"); done = 1} {print}' \
    "$good/sed_shank.v" > "$bad/open_input/sed_shank.v"
check_changed open_input sed_shank.v

# Use a cell of another library in the partition's netlist
copy_views unknown_cell "sed_shank.v with its first sky130_fd_sc_hd__buf_2 as sky130_fd_sc_hs__buf_2"
rm "$bad/unknown_cell/sed_shank.v"
awk '!done && /^ sky130_fd_sc_hd__buf_2 / {sub(/sky130_fd_sc_hd__buf_2/, "sky130_fd_sc_hs__buf_2"); done = 1} {print}' \
    "$good/sed_shank.v" > "$bad/unknown_cell/sed_shank.v"
check_changed unknown_cell sed_shank.v

# Rename the partition's module
copy_views renamed_module "sed_shank.v with the module named sed_shank_routed"
rm "$bad/renamed_module/sed_shank.v"
sed 's/^module sed_shank (/module sed_shank_routed (/' "$good/sed_shank.v" > "$bad/renamed_module/sed_shank.v"
check_changed renamed_module sed_shank.v

# Drop the port declarations of the partition's module
copy_views portless_module "sed_shank.v without its input and output declarations"
rm "$bad/portless_module/sed_shank.v"
sed -E '/^ *(input|output|inout) /d' "$good/sed_shank.v" > "$bad/portless_module/sed_shank.v"
check_changed portless_module sed_shank.v

# Drop the nominal voltage of a partition view
copy_views headless_liberty "sed_shank_fast.lib without nom_voltage"
rm "$bad/headless_liberty/sed_shank_fast.lib"
sed '/^ *nom_voltage *:/d' "$good/sed_shank_fast.lib" > "$bad/headless_liberty/sed_shank_fast.lib"
check_changed headless_liberty sed_shank_fast.lib

# Characterize the partition's typical view at the slow voltage
copy_views wrong_voltage "sed_shank_typical.lib with nom_voltage 1.60"
rm "$bad/wrong_voltage/sed_shank_typical.lib"
sed 's/^\( *nom_voltage *: *\)[0-9.]*;/\11.60;/' "$good/sed_shank_typical.lib" \
    > "$bad/wrong_voltage/sed_shank_typical.lib"
check_changed wrong_voltage sed_shank_typical.lib

# Rename the cell of a partition view
copy_views renamed_cell "sed_shank_fast.lib with the cell named sed_shank_routed"
rm "$bad/renamed_cell/sed_shank_fast.lib"
sed 's/^\( *cell *( *"\)sed_shank\(" *)\)/\1sed_shank_routed\2/' "$good/sed_shank_fast.lib" \
    > "$bad/renamed_cell/sed_shank_fast.lib"
check_changed renamed_cell sed_shank_fast.lib

# Drop one pin from a partition view
copy_views missing_lib_pin "sed_shank_fast.lib without the pin adc_frame"
rm "$bad/missing_lib_pin/sed_shank_fast.lib"
awk '/^    pin\("adc_frame"\) \{$/ {skip = 1} !skip {print} skip && /^    \}$/ {skip = 0}' \
    "$good/sed_shank_fast.lib" > "$bad/missing_lib_pin/sed_shank_fast.lib"
check_changed missing_lib_pin sed_shank_fast.lib

# Add a pin to a partition view
copy_views extra_lib_pin "sed_shank_fast.lib with a copy of adc_frame named spare_in"
rm "$bad/extra_lib_pin/sed_shank_fast.lib"
awk '/^    pin\("adc_frame"\) \{$/ {copy = 1} copy {block = block $0 "\n"} {print}
    copy && /^    \}$/ {copy = 0; sub(/"adc_frame"/, "\"spare_in\"", block); printf "%s", block}' \
    "$good/sed_shank_fast.lib" > "$bad/extra_lib_pin/sed_shank_fast.lib"
check_changed extra_lib_pin sed_shank_fast.lib

# Drop the clock from the partition's functional constraints
copy_views no_clock "sed_shank_func.sdc without its create_clock"
rm "$bad/no_clock/sed_shank_func.sdc"
sed '/^create_clock /d' "$good/sed_shank_func.sdc" > "$bad/no_clock/sed_shank_func.sdc"
check_changed no_clock sed_shank_func.sdc

# Relate every arc of a partition view to a pin it does not have
copy_views clock_without_arcs "sed_shank_slow.lib with every related_pin clk named clk_root"
rm "$bad/clock_without_arcs/sed_shank_slow.lib"
sed 's/related_pin : "clk";/related_pin : "clk_root";/' "$good/sed_shank_slow.lib" \
    > "$bad/clock_without_arcs/sed_shank_slow.lib"
check_changed clock_without_arcs sed_shank_slow.lib

# Drop the arcs of the scan outputs from a shift view of the strip
copy_views no_scan_out_arcs "sed_top_shift_slow.lib without the timing groups of scan_out[7:0]"
rm "$bad/no_scan_out_arcs/sed_top_shift_slow.lib"
awk '/^    pin\("scan_out\[[0-9]+\]"\) \{$/ {pin = 1} pin && /^      timing\(\) \{$/ {skip = 1} !skip {print}
    skip && /^      \}$/ {skip = 0} /^    \}$/ {pin = 0}' \
    "$good/sed_top_shift_slow.lib" > "$bad/no_scan_out_arcs/sed_top_shift_slow.lib"
check_changed no_scan_out_arcs sed_top_shift_slow.lib

# Drop the hold arc of scan_apb_in from a shift view of the strip
copy_views no_scan_hold "sed_top_shift_fast.lib without the hold arc of scan_apb_in"
rm "$bad/no_scan_hold/sed_top_shift_fast.lib"
awk '/^    pin\("scan_apb_in"\) \{$/ {pin = 1}
    pin && /^      timing\(\) \{$/ {held = $0 "\n"; inside = 1; next}
    inside {held = held $0 "\n"; if ($0 ~ /^      \}$/) {inside = 0; if (held !~ /timing_type : hold_rising;/) printf "%s", held}; next}
    {print} /^    \}$/ {pin = 0}' \
    "$good/sed_top_shift_fast.lib" > "$bad/no_scan_hold/sed_top_shift_fast.lib"
check_changed no_scan_hold sed_top_shift_fast.lib

# Lower the strip's rst_n arc from pclk by the clock insertion at its synchronizer
# That is the arc of a model that credits the 4 ns of pclk insertion at ss, as the
# views did before their reset arcs were written without it.
copy_views credited_reset_arc "sed_top_slow.lib with the rst_n arc from pclk 4 ns lower"
rm "$bad/credited_reset_arc/sed_top_slow.lib"
awk '/^    pin\("rst_n"\) \{$/ {pin = 1} pin && /related_pin : "pclk";/ {arc = 1} arc && /values\(/ {table = 1}
    table {
        rest = $0; line = ""
        while (match(rest, /-?[0-9]+\.[0-9]+/)) {
            line = line substr(rest, 1, RSTART - 1) sprintf("%.5f", substr(rest, RSTART, RLENGTH) - 4.0)
            rest = substr(rest, RSTART + RLENGTH)
        }
        $0 = line rest
        if ($0 ~ /\);/) {table = 0; arc = 0}
    }
    {print} /^    \}$/ {pin = 0}' \
    "$good/sed_top_slow.lib" > "$bad/credited_reset_arc/sed_top_slow.lib"
check_changed credited_reset_arc sed_top_slow.lib

# Deliver the strip's functional typical view as its shift view
copy_views func_as_shift "sed_top_shift_typical.lib replaced by sed_top_typical.lib"
rm "$bad/func_as_shift/sed_top_shift_typical.lib"
cp "$good/sed_top_typical.lib" "$bad/func_as_shift/sed_top_shift_typical.lib"

# Deliver the strip's functional constraints as its shift constraints
copy_views func_sdc_as_shift "sed_top_shift.sdc replaced by sed_top_func.sdc"
rm "$bad/func_sdc_as_shift/sed_top_shift.sdc"
cp "$good/sed_top_func.sdc" "$bad/func_sdc_as_shift/sed_top_shift.sdc"

# Rename every scan port in the strip's netlist and slow shift view alike
copy_views renamed_scan_ports "sed_top.v and sed_top_shift_slow.lib with every scan_* port named test_scan_*"
for file in sed_top.v sed_top_shift_slow.lib; do
    rm "$bad/renamed_scan_ports/$file"
    sed -E 's/\bscan_(clk|en|in|out|apb_in|apb_out)\b/test_scan_\1/g' "$good/$file" > "$bad/renamed_scan_ports/$file"
    check_changed renamed_scan_ports $file
done

# Copy the good views for a read-back in a mode that has no Liberty view
copy_views unknown_mode "the good views, read back in the capture mode"

# Give one row of the partition's slow arrival table a unit
copy_views unparsed_arrival "sed_shank_slow.arrival with its 0.200 ns row ending in ns"
rm "$bad/unparsed_arrival/sed_shank_slow.arrival"
sed 's/^\(0\.200 [0-9.]*\)$/\1 ns/' "$good/sed_shank_slow.arrival" > "$bad/unparsed_arrival/sed_shank_slow.arrival"
check_changed unparsed_arrival sed_shank_slow.arrival

# Exchange the partition's slow and fast arrival tables
copy_views swapped_arrival "sed_shank_slow.arrival and sed_shank_fast.arrival exchanged"
rm "$bad/swapped_arrival/sed_shank_slow.arrival" "$bad/swapped_arrival/sed_shank_fast.arrival"
cp "$good/sed_shank_fast.arrival" "$bad/swapped_arrival/sed_shank_slow.arrival"
cp "$good/sed_shank_slow.arrival" "$bad/swapped_arrival/sed_shank_fast.arrival"

# Exchange the slow and fast arrivals beneath their own titles
copy_views crossed_arrival "the rows of sed_shank_slow.arrival and sed_shank_fast.arrival exchanged, titles kept"
for pair in slow:fast fast:slow; do
    rm "$bad/crossed_arrival/sed_shank_${pair%:*}.arrival"
    { head -n 1 "$good/sed_shank_${pair%:*}.arrival"; tail -n +2 "$good/sed_shank_${pair#*:}.arrival"; } \
        > "$bad/crossed_arrival/sed_shank_${pair%:*}.arrival"
    check_changed crossed_arrival sed_shank_${pair%:*}.arrival
done

# Cut the partition's typical arrival table to four rows
copy_views short_arrival "sed_shank_typical.arrival with its title and first four rows alone"
rm "$bad/short_arrival/sed_shank_typical.arrival"
head -n 5 "$good/sed_shank_typical.arrival" > "$bad/short_arrival/sed_shank_typical.arrival"
check_changed short_arrival sed_shank_typical.arrival

# Exchange two rows of the partition's fast arrival table
copy_views unsorted_arrival "sed_shank_fast.arrival with its 0.100 and 0.200 ns rows exchanged"
rm "$bad/unsorted_arrival/sed_shank_fast.arrival"
awk '$1 == "0.100" {held = $0; next} {print} $1 == "0.200" {print held}' \
    "$good/sed_shank_fast.arrival" > "$bad/unsorted_arrival/sed_shank_fast.arrival"
check_changed unsorted_arrival sed_shank_fast.arrival

# Drop the zero-transition row of the partition's slow arrival table
copy_views late_start_arrival "sed_shank_slow.arrival without its 0.000 ns row"
rm "$bad/late_start_arrival/sed_shank_slow.arrival"
sed '/^0\.000 /d' "$good/sed_shank_slow.arrival" > "$bad/late_start_arrival/sed_shank_slow.arrival"
check_changed late_start_arrival sed_shank_slow.arrival

# Raise the partition's slow arrivals by 0.3 ns, above the insertion ceiling at 0.8 ns
copy_views over_ceiling_arrival "sed_shank_slow.arrival with every arrival 0.3 ns later"
rm "$bad/over_ceiling_arrival/sed_shank_slow.arrival"
awk '/^#/ {print; next} {printf "%s %.4f\n", $1, $2 + 0.3}' \
    "$good/sed_shank_slow.arrival" > "$bad/over_ceiling_arrival/sed_shank_slow.arrival"
check_changed over_ceiling_arrival sed_shank_slow.arrival

# Zero the first arrival of the partition's fast table
copy_views zero_arrival "sed_shank_fast.arrival with 0.0000 ns at the 0.000 ns transition"
rm "$bad/zero_arrival/sed_shank_fast.arrival"
sed 's/^0\.000 [0-9.]*$/0.000 0.0000/' "$good/sed_shank_fast.arrival" > "$bad/zero_arrival/sed_shank_fast.arrival"
check_changed zero_arrival sed_shank_fast.arrival

# Move one transition of the partition's typical table off the others
copy_views regridded_arrival "sed_shank_typical.arrival with its 0.050 ns row at 0.060 ns"
rm "$bad/regridded_arrival/sed_shank_typical.arrival"
sed 's/^0\.050 /0.060 /' "$good/sed_shank_typical.arrival" > "$bad/regridded_arrival/sed_shank_typical.arrival"
check_changed regridded_arrival sed_shank_typical.arrival

# Drop the title of the partition's fast arrival table
copy_views untitled_arrival "sed_shank_fast.arrival without its title line"
rm "$bad/untitled_arrival/sed_shank_fast.arrival"
tail -n +2 "$good/sed_shank_fast.arrival" > "$bad/untitled_arrival/sed_shank_fast.arrival"

# Empty the partition's typical arrival table
copy_views empty_arrival "sed_shank_typical.arrival left empty"
rm "$bad/empty_arrival/sed_shank_typical.arrival"
: > "$bad/empty_arrival/sed_shank_typical.arrival"

# Leave out the partition's typical arrival table
copy_views missing_arrival "sed_shank_typical.arrival left out"
rm "$bad/missing_arrival/sed_shank_typical.arrival"

# Copy the good views for a read-back with settings that lack the insertion ceiling
copy_views no_ceiling "the good views, read back with flow settings without clock_max_insertion"
sed '/clock_max_insertion/d' flow/shank/settings.tcl > "$bad/work/settings_no_ceiling.tcl"

# Copy the good views for a read-back whose flow settings are not there
copy_views no_settings "the good views, read back with flow settings that do not exist"

# Cut the partition's typical SPEF in half
copy_views truncated_spef "sed_shank_typical.spef cut after half of its lines"
lines=$(wc -l < "$good/sed_shank_typical.spef")
rm "$bad/truncated_spef/sed_shank_typical.spef"
head -n $((lines / 2)) "$good/sed_shank_typical.spef" > "$bad/truncated_spef/sed_shank_typical.spef"

# Drop one load from a net of the partition's slow SPEF
# The first net with two loads or more loses its last load, with every resistor and
# capacitor at that pin.
copy_views partial_net "sed_shank_slow.spef with one load of a net left out"
rm "$bad/partial_net/sed_shank_slow.spef"
awk '/^\*D_NET/ {net = 1; count = 0; loads = 0}
    !net {print; next}
    {held[++count] = $0}
    $1 == "*I" && $3 == "I" {loads++; load = $2}
    $1 == "*END" {
        net = 0
        cut = (!done && loads >= 2) ? load : ""
        for (line = 1; line <= count; line++) {
            keep = 1
            if (cut != "") {
                fields = split(held[line], field, " ")
                for (position = 1; position <= fields; position++) if (field[position] == cut) keep = 0
            }
            if (keep) print held[line]
        }
        if (cut != "") done = 1
    }' "$good/sed_shank_slow.spef" > "$bad/partial_net/sed_shank_slow.spef"
check_changed partial_net sed_shank_slow.spef

# Deliver shift constraints that hold nothing
copy_views no_constraints "sed_shank_shift.sdc with a comment alone"
rm "$bad/no_constraints/sed_shank_shift.sdc"
echo '# sed_shank shift mode' > "$bad/no_constraints/sed_shank_shift.sdc"

# Leave a backup file among the views
copy_views stray_file "a copy of sed_shank.lef named sed_shank.lef.orig beside the views"
cp "$good/sed_shank.lef" "$bad/stray_file/sed_shank.lef.orig"

# Add a file of no known kind to the views and their list
copy_views unknown_kind "sed_shank.def beside the views and in their list"
echo 'VERSION 5.8 ;' > "$bad/unknown_kind/sed_shank.def"

# Copy the good views for a manifest written outside any repository
copy_views no_commit "the good views, with no repository to name the commit"
