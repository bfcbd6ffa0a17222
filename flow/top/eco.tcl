# sed_top hold ECO

source flow/top/settings.tcl

set eco_results $build
set scenes {func slow slow func fast fast shift slow shift_slow shift fast shift_fast}

# Open the routed layout in both modes
# Only the shift mode has scan_clk on both trees, so the hold misses between the clk
# and pclk registers show there alone. The functional scenes keep the names slow and
# fast of the other stages. Extraction can drop the router's patches, which the
# router check shows.
proc eco_open {} {
    global build platform signal_layers clock_layers cell_libs shank_libs sram_lib sdc_file shift_sdc_file
    read_corners
    read_db $build/route.odb
    source $platform/setRC.tcl
    set_routing_layers -signal $signal_layers -clock $clock_layers

    set_mode func
    set_mode shift
    foreach corner {slow fast} {
        define_scene shift_$corner -mode shift -liberty [list $cell_libs($corner) $shank_libs($corner) $sram_lib]
    }

    set ::eco_spefs [extract_corners $build/route {slow fast}]
    read_scene_parasitics

    # Read both modes behind the tree
    # The port budgets count from the mean clock arrival, so the constraints are read
    # once the wires are annotated, and the wires again for the loads that they set.
    set ::clock_tree_built 1
    read_sdc -mode func $sdc_file
    read_sdc -mode shift $shift_sdc_file
    foreach mode {func shift} {
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
    set_mode func
    read_scene_parasitics
}

# Time each scene with the parasitics of its corner
proc read_scene_parasitics {} {
    global scenes
    foreach {mode corner scene} $scenes {
        read_spef -corner $scene [dict get $::eco_spefs $corner]
    }
}

# Report both modes at both corners
proc report_modes {name} {
    global build scenes
    set reports $build/reports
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

proc eco_worst_hold {} {
    set ::eco_start [report_modes eco_start]
    tcl::mathfunc::min {*}[lmap {scene slacks} $::eco_start { lindex $slacks 1 }]
}

proc eco_save {} {
    global build
    write_stage eco
    set ::eco_spefs [extract_corners $build/eco {slow fast}]
    read_scene_parasitics
}

# List negative slack in either mode
proc eco_report {repaired} {
    global scenes
    set final [expr {$repaired ? [report_modes eco] : $::eco_start}]
    set misses {}
    foreach {mode corner scene} $scenes {
        lassign [dict get $final $scene] setup hold
        if {$setup < 0} { lappend misses [format "setup %.3f ns in %s mode at %s" $setup $mode $corner] }
        if {$hold < 0} { lappend misses [format "hold %.3f ns in %s mode at %s" $hold $mode $corner] }
    }
    return $misses
}

source flow/common/eco.tcl
