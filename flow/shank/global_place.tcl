# Partition global placement

source flow/common/stage.tcl
source flow/common/checks.tcl
source flow/shank/settings.tcl

load_stage pdn
set_routing_layers -signal $signal_layers -clock $clock_layers

# Weight the nets behind the clock gates
# Left at their own weight, a site's registers follow their bits' read
# multiplexers and spread over most of the core, and the tree behind the gate
# must reach them all.
set gated 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $clock_gate_cell [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    $net setWeight $gated_net_weight
    incr gated
}
flow_note "$gated gated clock nets weighted $gated_net_weight in placement"

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_stage_timing global_place

check_constraints $::env(FLOW_RESULTS)/reports/global_place.check_setup.rpt
check_macros
check_supply_pins

save_stage global_place
