# sed_top routing

source flow/top/settings.tcl
open_stage $build/cts.odb 1

# Fail on global route overflow
# The router writes the congestion report only where gcell edges overflow, so a
# report left from an earlier run is removed first.
proc check_overflow {report} {
    if {![file exists $report]} {
        flow_note "global route: no gcell edge over its adjusted capacity"
        return
    }
    set file [open $report]
    set edges [regexp -all -line {^violation type:} [read $file]]
    close $file
    if {$edges == 0} { error "route: $report exists but lists no congested edge" }
    error "route: global route overflows on $edges gcell edges, see $report"
}

# Global route
dict for {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters $spaced_cells -left 1 -right 1
set congestion $build/reports/route_congestion.rpt
file delete $congestion
global_route -congestion_report_file $congestion -congestion_iterations $route_rounds -allow_congestion -verbose
check_overflow $congestion

estimate_parasitics -global_routing
report_stage global_route

# Repair timing on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin -skip_gate_cloning
repair_timing -hold -hold_margin $route_hold_margin -setup_margin $hold_setup_margin
detailed_placement
check_placement -verbose
global_route -end_incremental
check_overflow $congestion
global_connect

estimate_parasitics -global_routing
report_stage global_route_repaired

# Repair antennas
# Each memory and partition input pin counts as a small gate in the views, so nets
# into the macros are held to the rule too.
proc count_cells {master} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { incr count }
    }
    return $count
}
repair_antennas $diode_cell -ratio_margin $antenna_margin
flow_note "[count_cells $diode_cell] antenna diodes after global routing"
global_connect
check_antennas -report_file $build/reports/route_antennas_global.rpt

# Detailed route
detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1
flow_note "[count_cells $diode_cell] antenna diodes after detailed routing"
set violations [check_antennas -report_file $build/reports/route_antennas.rpt]
flow_note "antenna violations after detailed routing: $violations"
global_connect
check_supply_pins

write_stage route
