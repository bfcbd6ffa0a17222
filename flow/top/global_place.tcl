# sed_top global placement

source flow/top/settings.tcl
open_stage $build/pdn.odb

# Weight the nets behind the queue's entry gates
# Left at their own weight, the queue's registers fall into bit columns and each gate's
# registers spread over the whole top logic, so that every gated tree spans it.
set block [ord::get_db_block]
set gated 0
foreach inst [$block getInsts] {
    if {![string match $clock_gate_cell [[$inst getMaster] getName]]} continue
    if {![regexp $weighted_gate_pattern [$inst getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    $net setWeight $gated_net_weight
    incr gated
}
flow_note "$gated gated clock nets weighted $gated_net_weight in placement"

# Give the placer's routability estimate the router's layer adjustments
dict for {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_placement -timing_driven -density $place_density -random_seed $place_seed

report_stage global_place
write_stage global_place
