# Partition ECO

source flow/common/stage.tcl
source flow/common/checks.tcl
source flow/shank/settings.tcl
source flow/shank/corners.tcl

set eco_results $::env(FLOW_RESULTS)

# Time the routed layout
# The parasitics come from the routing stage, because extraction in this
# session would drop the router's patches from the database. Sign-off's
# parasitics are not read, because the reader only warns of a file from
# another layout.
proc eco_open {} {
    global signal_layers clock_layers eco_results
    set ::clock_tree_built 1
    load_corner_stage route
    set_routing_layers -signal $signal_layers -clock $clock_layers
    read_constraints [corner_spefs $eco_results/route $::corners]
}

proc eco_worst_hold {} {
    tcl::mathfunc::min {*}[lmap corner $::corners { worst_slack -min -corner $corner }]
}

proc eco_save {} {
    save_stage eco
}

# Report both corners of a repaired layout
proc eco_report {repaired} {
    if {$repaired} {
        read_extracted_parasitics eco
        report_corner_timing eco
    }
    return {}
}

source flow/common/eco.tcl
