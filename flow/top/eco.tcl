# sed_top hold ECO

source flow/top/settings.tcl

# Open the routed layout
read_corners
read_db $build/route.odb
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Add the shift mode beside the functional one
# Only the shift mode has scan_clk on both trees, so the hold misses between the clk
# and pclk registers show there alone. The functional scenes keep the names slow and
# fast of the other stages.
set_mode func
set_mode shift
foreach corner {slow fast} {
    define_scene shift_$corner -mode shift -liberty [list $cell_libs($corner) $shank_libs($corner) $sram_lib]
}
set scenes {func slow slow func fast fast shift slow shift_slow shift fast shift_fast}

# Extract the routed wires
# Extraction can drop the router's patches, which the router check below would show.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route.spef
read_spef $build/route.spef

# Read both modes behind the tree
# The port budgets count from the mean clock arrival, so the constraints are read once
# the wires are annotated.
set ::clock_tree_built 1
read_sdc -mode func $sdc_file
read_sdc -mode shift $shift_sdc_file
foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func

# Report both modes at both corners
proc report_modes {name} {
    global build scenes
    set reports $build/reports
    file mkdir $reports
    set worst {}
    foreach {mode corner scene} $scenes {
        set setup [worst_slack -max -scene $scene]
        set hold [worst_slack -min -scene $scene]
        if {abs($setup) > 1e6 || abs($hold) > 1e6} { error "$name: no path was timed in $mode mode at $corner" }
        flow_note [format "%s %s %s: worst setup slack %.3f ns, worst hold slack %.3f ns" $name $mode $corner $setup $hold]
        dict set worst $scene [list $setup $hold]
    }
    set names [dict keys $worst]
    report_checks -scenes $names -path_delay max -sort_by_slack -group_path_count 20 -digits 3 > $reports/${name}_setup.rpt
    report_checks -scenes $names -path_delay min -sort_by_slack -group_path_count 20 -digits 3 > $reports/${name}_hold.rpt
    return $worst
}
set start [report_modes eco_start]
set hold_slack [tcl::mathfunc::min {*}[lmap {scene slacks} $start { lindex $slacks 1 }]]
set repair [expr {$hold_slack < $eco_hold_margin}]
flow_note [format "worst hold slack %.3f ns against a margin of %.3f ns" $hold_slack $eco_hold_margin]

if {$repair} {
    # Record every cell before the repair
    set cells {}
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
    }

    # Repair hold in both modes
    dict for {layer adjustment} $route_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -start_incremental
    repair_timing -hold -hold_margin $eco_hold_margin

    # Legalize the new and resized cells alone
    # Cells that kept their master are locked, so that the rest of the routing stays valid.
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    set_placement_padding -masters $spaced_cells -left 1 -right 1
    detailed_placement
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells $name] && [$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus [lindex [dict get $cells $name] 3]
        }
    }
    check_placement -verbose

    # Drop the wires of every net on a new, resized or moved cell
    set added 0
    set changed 0
    set nets {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells $name]} {
            incr added
        } elseif {[dict get $cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]} {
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
    detailed_route -output_drc $build/reports/eco_route_drc.rpt -verbose 1
    global_connect
    check_supply_pins
}

# Check the wires
# The checker writes one violation type line for each marker, and an empty report when
# the layout is clean.
set drc_report $build/reports/eco_drc.rpt
file delete $drc_report
drt::check_drc -output_file $drc_report
if {![file exists $drc_report]} { error "eco: the router's check wrote no $drc_report" }
set file [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
flow_note "router violations after the ECO: $violations"
set antennas [check_antennas -report_file $build/reports/eco_antennas.rpt]
flow_note "antenna violations after the ECO: $antennas"

# Save the layout, or copy the routed one when nothing was repaired
# A copy keeps the date of its source, so the copies are dated now.
if {$repair} {
    write_stage eco
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/eco.spef
    read_spef $build/eco.spef
    set final [report_modes eco]
} else {
    file copy -force $build/route.def $build/eco.def
    file copy -force $build/route.odb $build/eco.odb.new
    file mtime $build/eco.def [clock seconds]
    file mtime $build/eco.odb.new [clock seconds]
    file rename -force $build/eco.odb.new $build/eco.odb
    flow_note "nothing to repair, eco.odb and eco.def are copies of route.odb and route.def"
    set final $start
}

# Fail on a negative slack in either mode or on a fault in the wires
set misses {}
foreach {mode corner scene} $scenes {
    lassign [dict get $final $scene] setup hold
    if {$setup < 0} { lappend misses [format "setup %.3f ns in %s mode at %s" $setup $mode $corner] }
    if {$hold < 0} { lappend misses [format "hold %.3f ns in %s mode at %s" $hold $mode $corner] }
}
if {$violations} { lappend misses "$violations router violations, see $drc_report" }
if {$antennas} { lappend misses "$antennas antenna violations, see $build/reports/eco_antennas.rpt" }
if {[llength $misses]} { error "eco: [join $misses {, }]" }
