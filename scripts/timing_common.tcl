# Timing report procedures

# Report the worst paths and check the worst slack of each side
# The five worst paths of each group go to OUTPUT/NAME.paths.rpt. A side
# with a negative slack adds a miss, named by its worst path, to the list
# in FAILURES_VAR. Returns the worst setup and hold slack.
proc check_worst_slacks {prefix output name failures_var} {
    upvar 1 $failures_var failures
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $output/$name.paths.rpt
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $output/$name.paths.rpt
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    foreach {side slack} [list setup $setup hold $hold] {
        # The timer gives a huge slack where no path is timed at all
        if {abs($slack) > 1e6} {
            lappend failures "no $side path was timed"
            continue
        }
        puts [format "%s: worst %s slack %.3f ns (%s)" $prefix $side $slack $name]
        if {$slack < 0} {
            set path [lindex [find_timing_paths -path_delay [dict get {setup max hold min} $side] -sort_by_slack \
                -group_path_count 1] 0]
            lappend failures [format "%s slack %.3f ns at %s from %s" $side $slack \
                [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
        }
    }
    list $setup $hold
}

# Write the summary and give the verdict
# The summary in OUTPUT/NAME.txt holds the worst slacks and the number of
# misses. The session exits with 1 on any miss.
proc timing_verdict {prefix output name setup hold failures} {
    set summary [open $output/$name.txt w]
    puts $summary [format "setup %.4f\nhold %.4f\nfailures %d" $setup $hold [llength $failures]]
    close $summary
    foreach failure [lrange $failures 0 19] {
        puts "$prefix: FAIL $failure"
    }
    if {[llength $failures]} {
        puts "$prefix: FAIL $name, [llength $failures] misses"
        exit 1
    }
    puts "$prefix: PASS $name"
}
