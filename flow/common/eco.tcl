# Hold ECO on a routed layout

# Each level's stage script sets eco_results, defines eco_open, eco_worst_hold,
# eco_save and eco_report, then sources this file with its settings read.

proc eco_cell_state {inst} {
    list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]
}

# Open the routed layout and time it
eco_open
set block [ord::get_db_block]
set reports $eco_results/reports
file mkdir $reports

# Find what is left to repair
# Hold is repaired up to the margin plus the gap by which the flow's hold slack
# can exceed sign-off's.
set hold_target [expr {$eco_hold_margin + $eco_hold_gap}]
set hold_slack [eco_worst_hold]
set limit_misses 0
set note [format "worst hold slack %.3f ns against %.3f ns, a margin of %.3f ns and a gap of %.3f ns" \
    $hold_slack $hold_target $eco_hold_margin $eco_hold_gap]
if {$eco_repair_limits} {
    set limit_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
        + [sta::max_fanout_violation_count]}]
    append note ", $limit_misses slew, capacitance or fanout misses"
}
flow_note $note
set repair [expr {$hold_slack < $hold_target || $limit_misses > 0}]

if {$repair} {
    # Record every cell before the repair
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [eco_cell_state $inst]
    }

    # Repair limits and hold
    dict for {layer adjustment} $eco_layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -start_incremental
    if {$eco_repair_limits} { repair_design }
    repair_timing -hold -hold_margin $hold_target

    # Legalize the new and resized cells alone
    # Cells that kept their master are locked, so that the rest of the routing stays valid.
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
    check_placement -verbose

    # Drop the wires of every net on a new, resized or moved cell
    set added 0
    set changed 0
    set nets {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} {
            incr added
        } elseif {[dict get $before $name] ne [eco_cell_state $inst]} {
            incr changed
        } else {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] $net
            }
        }
    }
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    flow_note "$added cells added and $changed resized or moved, [dict size $nets] nets to route again"

    # Route the changed nets
    global_route -end_incremental
    detailed_route {*}$eco_route_options -output_drc $reports/eco_route_drc.rpt -verbose 1
    if {[llength $eco_antenna_repair]} {
        repair_antennas {*}$eco_antenna_repair
        detailed_route {*}$eco_route_options -output_drc $reports/eco_route_drc.rpt -verbose 1
    }
    global_connect
    check_supply_pins
}

# Check the wires
set drc_report $reports/eco_drc.rpt
set violations [router_violations eco $drc_report]
flow_note "router violations after the ECO: $violations"
set antennas [check_antennas -report_file $reports/eco_antennas.rpt]
flow_note "antenna violations after the ECO: $antennas"

# Save the layout, or copy the routed one when nothing was repaired
# A copy keeps the date of its source, so the copies are dated now.
if {$repair} {
    eco_save
} else {
    file copy -force $eco_results/route.def $eco_results/eco.def
    file copy -force $eco_results/route.odb $eco_results/eco.odb.new
    file mtime $eco_results/eco.def [clock seconds]
    file mtime $eco_results/eco.odb.new [clock seconds]
    file rename -force $eco_results/eco.odb.new $eco_results/eco.odb
    flow_note "nothing to repair, eco.odb and eco.def are copies of route.odb and route.def"
}

# Time the result and give the level's verdict
set misses {}
if {$eco_wire_faults_fail} {
    if {$violations} { lappend misses "$violations router violations, see $drc_report" }
    if {$antennas} { lappend misses "$antennas antenna violations, see $reports/eco_antennas.rpt" }
}
lappend misses {*}[eco_report $repair]
if {[llength $misses]} { error "eco: [join $misses {, }]" }
