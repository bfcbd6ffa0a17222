# Partition antenna repair

source flow/common/stage.tcl
source flow/common/checks.tcl
source flow/shank/settings.tcl
source flow/shank/corners.tcl
source flow/common/antenna.tcl

load_corner_stage eco
set_routing_layers -signal $signal_layers -clock $clock_layers

# Check with the kit's views, and repair as the ECO does
set antenna_folder $::env(FLOW_RESULTS)/antenna
set antenna_lefs [list $::env(TECH_LEF) $::env(CELL_LEF)]
set antenna_layer_adjustments $eco_layer_adjustments
set antenna_route_options $eco_route_options
set antenna_padded_cells $spaced_cells
antenna_stage 4

global_connect
check_supply_pins
save_stage antenna
