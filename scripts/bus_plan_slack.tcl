# Bus plan segment slacks

source scripts/flat_design.tcl
set output $::env(BUS_PLAN_OUTPUT)
file mkdir $output

# Segments of the history and event buses
# Each is {name through from to}. Lane m east of u_shankK feeds lane m
# west of u_shankK+1, and lane j east of u_shank3 carries shank 3-j, so
# writer s takes lane 3-s.
set segments {}
foreach west {0 1 2} {
    set east [expr {$west + 1}]
    lappend segments [list "u_shank$west to u_shank$east" \
        [get_pins [list u_shank$east/hist_w_* u_shank$east/evt_w_*]] {} {}]
}
lappend segments [list "u_shank3 to landing" [get_pins u_shank3/evt_e_*] {} [get_cells u_event_landing.*]]
lappend segments [list "landing to framer" {} [get_cells u_event_landing.merge_*] [get_cells u_output_framer.evt_*]]
foreach shank {0 1 2 3} {
    set lane [expr {3 - $shank}]
    set low [expr {10 * $lane}]
    set bits [list u_shank3/hist_e_valid\[$lane\] u_shank3/hist_e_frame\[$lane\]]
    for {set bit $low} {$bit < $low + 10} {incr bit} {
        lappend bits u_shank3/hist_e_sample\[$bit\]
    }
    lappend segments [list "u_shank3 to writer $shank" [get_pins $bits] {} [get_cells u_history_writer$shank.*]]
}

# Worst slack of each segment on each side
set table [open $output/${mode}_$corner.tsv w]
foreach segment $segments {
    lassign $segment name through from to
    set options {}
    foreach {option objects} [list -through $through -from $from -to $to] {
        if {[llength $objects]} { lappend options $option $objects }
    }
    set row [list $name $mode $corner]
    foreach side {max min} {
        set worst {}
        set where {}
        foreach path_end [find_timing_paths {*}$options -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
            set slack [get_property $path_end slack]
            if {$worst eq {} || $slack < $worst} {
                set worst $slack
                set where "[get_full_name [get_property $path_end startpoint]] to [get_full_name [get_property $path_end endpoint]]"
            }
        }
        if {$worst eq {}} {
            puts "bus plan: $name has no [dict get {max setup min hold} $side] path"
            lappend row none {}
            continue
        }
        puts [format "bus plan: %-22s worst %-5s slack %8.3f ns, %s" $name [dict get {max setup min hold} $side] $worst $where]
        lappend row [format %.4f $worst] $where
    }
    puts $table [join $row \t]
}
close $table
puts "bus plan: wrote $output/${mode}_$corner.tsv"
