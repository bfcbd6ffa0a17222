# Timing report procedures

# Unit of a pin, by the top instance that holds its cell
# In the flat design that is the hierarchical instance (u_shank2). In a
# level's own netlist synthesis keeps it as the first part of a flat cell
# name (u_apb_regs.config_q). Ports and cells outside any unit, such as the
# buffers that repair adds, belong to the design's own top logic.
proc pin_unit {pin design} {
    set name [get_full_name $pin]
    set cut [string last / $name]
    if {$cut < 0} {
        return "$design top logic"
    }
    set cell [string range $name 0 [expr {$cut - 1}]]
    if {[regexp {^([^/]+)/} $cell -> instance]} {
        return $instance
    }
    if {[regexp {^([^.]+)\.} $cell -> unit]} {
        return $unit
    }
    return "$design top logic"
}

# Clock skew of a path and the external delay of an input port
# The timer's own skew leaves out ports timed from a reference pin, so the
# path's full report is read instead. The launch latency is the arrival at
# the launching clock pin, or at the input before its external delay. The
# capture latency is the last clock arrival before the uncertainty, the
# library check or the output delay, with the common path's pessimism
# credited. Skew is launch minus capture latency, and a side without a
# clock has none.
proc path_clocks {path delay} {
    set startpoint [get_property $path startpoint]
    set first [get_full_name [get_property [lindex [get_property $path points] 0] pin]]
    with_output_to_variable text {
        report_checks -path_delay $delay -from $startpoint -to [get_property $path endpoint] \
            -format full_clock_expanded -digits 4
    }
    set number {-?[0-9]+\.[0-9]+}
    set rows {}
    foreach line [split $text \n] {
        if {[regexp "^\\s*($number)?\\s+($number)\\s+(.*?)\\s*$" $line -> step time description]} {
            lappend rows [list $step $time $description]
        }
    }
    set arrival_end [lsearch -exact -index 2 $rows "data arrival time"]
    if {$arrival_end < 0} {
        error "timing: no data arrival time in the report of the path from [get_full_name $startpoint]"
    }

    # Launch side
    set launch 0.0
    set external {}
    set edge [lsearch -regexp -index 2 [lrange $rows 0 $arrival_end] {^clock \S+ \((rise|fall) edge\)$}]
    set start -1
    for {set index 0} {$index < $arrival_end} {incr index} {
        set pin [string range [lindex $rows $index 2] 2 end]
        if {$pin eq $first || [string first "$first (" $pin] == 0} {
            set start $index
            break
        }
    }
    if {$start < 1} {
        error "timing: cannot find $first in the report of its path"
    }
    lassign [lindex $rows [expr {$start - 1}]] step time description
    if {[regexp {^([v^] )?input external delay$} $description]} {
        set external $step
        set time [expr {$time - $step}]
    }
    if {$edge >= 0} {
        set launch [expr {$time - [lindex $rows $edge 1]}]
    }

    # Capture side
    set capture 0.0
    set edge [lsearch -regexp -index 2 [lrange $rows $arrival_end end] {^clock \S+ \((rise|fall) edge\)$}]
    if {$edge >= 0} {
        set edge [expr {$edge + $arrival_end}]
        set index $edge
        while {[incr index] < [llength $rows]
                && [regexp {^([v^] |clock source latency$|clock network delay)} [lindex $rows $index 2]]} {}
        set capture [expr {[lindex $rows [expr {$index - 1}] 1] - [lindex $rows $edge 1]}]
        set credit [lsearch -exact -index 2 [lrange $rows $edge end] "clock reconvergence pessimism"]
        if {$credit >= 0} {
            set capture [expr {$capture + [lindex $rows [expr {$edge + $credit}] 0]}]
        }
    }
    list [expr {$launch - $capture}] $external
}

# Write the worst paths of each side and what limits each
# The data delay of a path, from the launching register's output or the
# input port to the endpoint, is split by unit. A path is limited by the unit with the largest share, unless the
# clock skew against the path is larger: then by the launch clock tree for
# setup (launch later than capture) or the capture clock tree for hold
# (capture later than launch). For setup a port's external delay competes
# too, as the input or output budget. The last line counts the rows, so a
# file cut short does not parse.
proc write_worst_paths {file design mode corner count} {
    set table [open $file.new w]
    puts $table [join {side mode corner rank slack check startpoint endpoint launch_clock capture_clock \
        data_delay skew limit limit_delay} \t]
    set rows 0
    foreach {side delay} {setup max hold min} {
        set paths [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count $count]
        set rank 0
        foreach path [lrange $paths 0 [expr {$count - 1}]] {
            set points [get_property $path points]
            set first [get_property [lindex $points 0] arrival]
            set previous $first
            set shares {}
            foreach point $points {
                set arrival [get_property $point arrival]
                set unit [pin_unit [get_property $point pin] $design]
                if {![dict exists $shares $unit]} { dict set shares $unit 0.0 }
                dict set shares $unit [expr {[dict get $shares $unit] + $arrival - $previous}]
                set previous $arrival
            }
            set limit ""
            set limit_delay -1e9
            dict for {unit share} $shares {
                if {$share > $limit_delay} {
                    set limit $unit
                    set limit_delay $share
                }
            }

            set startpoint [get_property $path startpoint]
            set endpoint [get_property $path endpoint]
            lassign [path_clocks $path $delay] skew external
            set budgets {}
            if {$external ne ""} {
                lappend budgets $external "input budget"
            }
            if {[string first / [get_full_name $endpoint]] < 0} {
                lappend budgets [expr {[$path margin] * 1e9}] "output budget"
            }
            set candidates [list [expr {$side eq "setup" ? $skew : -$skew}] \
                [expr {$side eq "setup" ? "launch clock tree" : "capture clock tree"}]]
            if {$side eq "setup"} {
                lappend candidates {*}$budgets
            }
            foreach {amount name} $candidates {
                if {$amount > $limit_delay} {
                    set limit $name
                    set limit_delay $amount
                }
            }
            set clocks {}
            foreach property {startpoint_clock endpoint_clock} {
                set clock [get_property $path $property]
                lappend clocks [expr {$clock eq "" ? "none" : [get_name $clock]}]
            }
            puts $table [join [list $side $mode $corner [incr rank] [format %.4f [get_property $path slack]] \
                [$path check_role] [get_full_name $startpoint] [get_full_name $endpoint] {*}$clocks \
                [format %.4f [expr {$previous - $first}]] [format %.4f $skew] $limit [format %.4f $limit_delay]] \t]
            incr rows
        }
    }
    puts $table "end\t$rows"
    close $table
    file rename -force $file.new $file
}

# Report the worst paths and check the worst slack of each side
# The five worst paths of each group go to OUTPUT/NAME.paths.rpt, and the
# five worst of each side with what limits them to OUTPUT/NAME.worst.tsv. A
# side with a negative slack adds a miss, named by its worst path, to the
# list in FAILURES_VAR. Returns the worst setup and hold slack.
proc check_worst_slacks {prefix output name design mode corner failures_var} {
    upvar 1 $failures_var failures

    # Update the timing first, so that its messages go to the log and not to a report
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $output/$name.paths.rpt
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $output/$name.paths.rpt
    write_worst_paths $output/$name.worst.tsv $design $mode $corner 5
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
