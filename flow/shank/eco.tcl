# Partition ECO

source flow/common/stage.tcl
source flow/common/checks.tcl
source flow/shank/settings.tcl
source flow/shank/corners.tcl

set ::clock_tree_built 1
load_corner_stage route
set_routing_layers -signal $signal_layers -clock $clock_layers

# Time the routed layout
# The parasitics come from the routing stage, because extraction in this
# session would drop the router's patches from the database. Sign-off's
# parasitics are not read, because the reader only warns of a file from
# another layout.
read_constraints $::env(FLOW_RESULTS)/route.spef

# Find what is left to repair
set hold_slack [tcl::mathfunc::min {*}[lmap corner $corners { worst_slack -min -corner $corner }]]
set limit_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
    + [sta::max_fanout_violation_count]}]
flow_note [format "worst hold slack %.3f ns against a margin of %.3f ns, %d slew, capacitance or fanout misses" \
    $hold_slack $eco_hold_margin $limit_misses]

# Keep the routed files as they are when nothing is left
if {$hold_slack >= $eco_hold_margin && $limit_misses == 0} {
    # Date the copies now, since a copy keeps the date of its source.
    file copy -force $::env(FLOW_RESULTS)/route.def $::env(FLOW_RESULTS)/eco.def
    file copy -force $::env(FLOW_RESULTS)/route.odb $::env(FLOW_RESULTS)/eco.odb.new
    file mtime $::env(FLOW_RESULTS)/eco.def [clock seconds]
    file mtime $::env(FLOW_RESULTS)/eco.odb.new [clock seconds]
    file rename -force $::env(FLOW_RESULTS)/eco.odb.new $::env(FLOW_RESULTS)/eco.odb
    flow_note "nothing to repair, eco.odb and eco.def are copies of route.odb and route.def"
    exit
}

# Open the layout for edits
global_route -start_incremental
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}

# Repair limits and hold
repair_design
repair_timing -hold -hold_margin $eco_hold_margin

# Legalize new and resized cells alone
# Cells that kept their master are locked, so that only the changed cells
# move and the rest of the routing stays valid.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
set_placement_padding -masters $spaced_cells -left 1 -right 1
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus [lindex [dict get $before $name] 3]
    }
}

# Drop the wires of every net on a new, resized or moved cell
set changed 0
set nets {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]} {
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
        }
    }
}
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
flow_note "$changed cells new, resized or moved, [dict size $nets] nets to route again"

# Route the changed nets
global_route -end_incremental
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $::env(FLOW_RESULTS)/reports/eco.drc.rpt -verbose 1
repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $::env(FLOW_RESULTS)/reports/eco.drc.rpt -verbose 1
set file [open $::env(FLOW_RESULTS)/reports/eco.drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
flow_note "$violations routing violations, listed in reports/eco.drc.rpt"

global_connect
check_placement -verbose
check_supply_pins
save_stage eco

read_extracted_parasitics eco
report_corner_timing eco
flow_note "[check_antennas -report_file $::env(FLOW_RESULTS)/reports/eco.antenna.rpt] antenna violations"
