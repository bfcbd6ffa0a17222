# Partition routing

source flow/common/stage.tcl
source flow/shank/settings.tcl
source flow/shank/corners.tcl

set ::clock_tree_built 1
load_corner_stage cts
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
read_constraints
set_placement_padding -masters $spaced_cells -left 1 -right 1

# Route globally
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $::env(FLOW_RESULTS)/reports/route.congestion.rpt
estimate_parasitics -global_routing
report_corner_timing global_route

# Repair antennas on the global routes
repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
check_placement -verbose
global_connect
flow_note "[check_antennas] antenna violations left on the global routes"

# Route in detail
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $::env(FLOW_RESULTS)/reports/route.drc.rpt -verbose 1
flow_note "[check_antennas -report_file $::env(FLOW_RESULTS)/reports/route.antenna.rpt] antenna violations after detailed routing"

# Count the router's violations
set file [open $::env(FLOW_RESULTS)/reports/route.drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
flow_note "$violations routing violations, listed in reports/route.drc.rpt"

save_stage route

# Extract for the ECO, after the save
read_extracted_parasitics route
