# Partition finish

source flow/common/stage.tcl
source flow/common/checks.tcl
source flow/shank/settings.tcl
source flow/shank/corners.tcl
source flow/common/antenna.tcl

set ::clock_tree_built 1
load_corner_stage antenna

# Fill the rows
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supply_pins

# Save before extraction, which drops the router's patches
save_stage final

# Check the final DEF as sign-off does
set antenna_pins [antenna_check $::env(FLOW_RESULTS)/final.def [list $::env(TECH_LEF) $::env(CELL_LEF)] \
    $::env(FLOW_RESULTS)/reports/final.antenna_pins.rpt]
if {[llength $antenna_pins]} {
    error "finish: [llength $antenna_pins] pins break the antenna rule in final.def, see reports/final.antenna_pins.rpt"
}

# Extract and report
read_constraints [read_extracted_parasitics final]
report_corner_timing final
report_clock_insertion final
check_constraints $::env(FLOW_RESULTS)/reports/final.check_setup.rpt
flow_note "[check_antennas -report_file $::env(FLOW_RESULTS)/reports/final.antenna.rpt] antenna violations"
report_design_area
