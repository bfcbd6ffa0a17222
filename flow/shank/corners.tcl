# Two-corner stage procedures

# Open a saved stage with the slow and the fast library
proc load_corner_stage {name} {
    define_corners {*}$::corners
    read_liberty -corner slow $::env(LIB_SLOW)
    read_liberty -corner fast $::env(LIB_FAST)
    read_db $::env(FLOW_RESULTS)/$name.odb
    read_rc_values
    set_dont_use $::env(KIT_DONT_USE)
}

# Read the constraints once the wires are annotated
# Behind the tree (::clock_tree_built set to 1) the SDC counts the port
# budgets from the register whose clock arrives nearest the mean, so the
# wires must be known first. The loads that it sets on the outputs count
# only once the wires are annotated again. Extracted wires come as one SPEF
# file for each corner.
proc read_constraints {{spefs {}}} {
    read_sdc $::env(FLOW_SDC)
    if {![dict size $spefs]} {
        estimate_parasitics -placement
    } else {
        read_corner_parasitics $spefs
    }
}

proc read_corner_parasitics {spefs} {
    dict for {corner file} $spefs {
        read_spef -corner $corner $file
    }
}

# Report the worst paths and slacks of each corner
proc report_corner_timing {name} {
    set file $::env(FLOW_RESULTS)/reports/$name.timing.rpt
    file mkdir [file dirname $file]
    close [open $file w]
    foreach corner $::corners {
        foreach side {max min} {
            report_checks -corner $corner -path_delay $side -group_path_count 3 \
                -format full_clock_expanded -fields {slew capacitance} -digits 3 >> $file
        }
        flow_note [format "%s corner: worst setup slack %.3f ns, worst hold slack %.3f ns" \
            $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    }
    flow_note "paths in reports/$name.timing.rpt"
}

# Report clock latency and skew of each corner
proc report_clock_insertion {name} {
    set file $::env(FLOW_RESULTS)/reports/$name.clock.rpt
    close [open $file w]
    foreach corner $::corners {
        with_output_to_variable latency [list report_clock_latency -corner $corner -digits 3]
        with_output_to_variable skew [list report_clock_skew -corner $corner -digits 3]
        set output [open $file a]
        puts $output "Corner $corner\n$latency\n$skew"
        close $output
        if {![regexp {\n\s*([-\d.]+)\s+([-\d.]+) latency\n\s+([-\d.]+) skew} $latency -> early late spread]} {
            error "no clock latency found for the $corner corner in $file"
        }
        flow_note "$corner corner: clock latency $early to $late ns, spread $spread ns"
    }
}

# Extract the routed layout at each corner and time it with the result
proc read_extracted_parasitics {name} {
    set spefs [extract_corners $::env(FLOW_RESULTS)/$name $::corners]
    read_corner_parasitics $spefs
    return $spefs
}
