# Two-corner stage helpers

# Open a saved stage with the slow and the fast library
# Set ::clock_tree_built first on a stage after the tree, so that the SDC
# takes its port budgets from the tree.
proc load_corner_stage {name} {
    define_corners {*}$::corners
    read_liberty -corner slow $::env(LIB_SLOW)
    read_liberty -corner fast $::env(LIB_FAST)
    read_db $::env(FLOW_RESULTS)/$name.odb
    read_sdc $::env(FLOW_SDC)
    read_rc_values
    set_dont_use $::env(KIT_DONT_USE)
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
