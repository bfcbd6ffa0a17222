# Partition clock tree

source flow/common/stage.tcl
source flow/common/checks.tcl
source flow/shank/settings.tcl
source flow/shank/corners.tcl

load_corner_stage place
set_routing_layers -signal $signal_layers -clock $clock_layers
read_constraints

# Build the tree from the clk pin
set_placement_padding -masters $spaced_cells -left 1 -right 1
clock_tree_synthesis -buf_list $clock_cells -max_skew $clock_max_skew
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Time the ports from the tree
set ::clock_tree_built 1
read_constraints

# Repair slew, setup and hold at both corners
repair_design
repair_timing -setup -setup_margin $post_tree_setup_margin
repair_timing -hold -hold_margin $hold_margin

# Legalize
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_corner_timing cts
report_clock_insertion cts
check_constraints $::env(FLOW_RESULTS)/reports/cts.check_setup.rpt
check_supply_pins
flow_note [format "cell area %.1f um2, utilization %.1f%%" [block_area] \
    [expr {100.0 * [block_area] / [core_area]}]]

save_stage cts
