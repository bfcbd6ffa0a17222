# Partition global placement

source flow/common/stage.tcl
source flow/common/checks.tcl
source flow/shank/settings.tcl

load_stage pdn
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_stage_timing global_place

check_constraints $::env(FLOW_RESULTS)/reports/global_place.check_setup.rpt
check_macros
check_supply_pins

save_stage global_place
