# sed_top fill and final layout

source flow/top/settings.tcl
source flow/top/clock.tcl
source flow/common/antenna.tcl
open_stage $build/antenna.odb 1

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Fill the rows
filler_placement $fill_cells
check_placement -verbose
global_connect
check_supply_pins

# Save before extraction, which drops the router's patches
write_stage finish

# Check the wires
set drc_report $build/reports/finish_drc.rpt
set violations [router_violations finish $drc_report]
flow_note "router violations in the final layout: $violations"
set antennas [check_antennas -report_file $build/reports/finish_antennas.rpt]
flow_note "antenna violations in the final layout: $antennas"
set antenna_pins [antenna_check $build/finish.def [list $tech_lef $cell_lef $sram_lef $shank_lef] \
    $build/reports/finish_antenna_pins.rpt]

# Time the routed layout with the parasitics of each corner
dict for {corner spef} [extract_corners $build/finish {slow fast}] {
    read_spef -corner $corner $spef
}
report_stage finish
check_tree_constraints $build/reports/finish_check_setup.rpt
report_tree finish
report_clock_latency -digits 3 > $build/reports/finish_latency.rpt
report_clock_skew -digits 3 >> $build/reports/finish_latency.rpt

# Count cells and wire
set cells 0
set fill 0
foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__fill_* [[$inst getMaster] getName]]} { incr fill } else { incr cells }
}
set length 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { incr length [$wire getLength] }
}
flow_note [format "%d cells besides %d fill cells, %.0f um of signal wire" $cells $fill [microns $length]]

# Fail on what sign-off would fail
if {$violations || $antennas || [llength $antenna_pins]} {
    error "finish: $violations router violations, $antennas antenna violations and [llength $antenna_pins]\
        pins that break the antenna rule, see $drc_report and reports/finish_antenna_pins.rpt"
}
