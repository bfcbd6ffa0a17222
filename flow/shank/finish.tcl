# Partition finish

source flow/common/stage.tcl
source flow/common/checks.tcl
source flow/shank/settings.tcl
source flow/shank/corners.tcl

set ::clock_tree_built 1
load_corner_stage eco

# Fill the rows
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supply_pins

# Save before extraction, which drops the router's patches
save_stage final

# Extract and report
read_constraints [read_extracted_parasitics final]
report_corner_timing final
report_clock_insertion final
check_constraints $::env(FLOW_RESULTS)/reports/final.check_setup.rpt
flow_note "[check_antennas -report_file $::env(FLOW_RESULTS)/reports/final.antenna.rpt] antenna violations"
report_design_area
