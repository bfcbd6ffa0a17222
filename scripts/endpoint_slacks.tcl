# Endpoint slacks of a routed layout

# The layout is timed as the flow times it, with both corners in one session and
# the flow's own parasitics of each corner. The mode is named as sign-off names
# it, so that both read the same constraints and their slacks compare endpoint
# by endpoint.

proc required {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "endpoint slacks: $name is not set" }
    return $::env($name)
}

proc existing {file} {
    if {![file isfile $file]} { error "endpoint slacks: $file is missing" }
    return $file
}

set mode [required CORRELATE_MODE]
set database [existing [required CORRELATE_DB]]
set output [required CORRELATE_OUT]
set sdc_files [lmap file [required CORRELATE_SDC] { existing $file }]
set corners {slow fast}
foreach corner $corners {
    set libraries($corner) [lmap file [required CORRELATE_LIBS_[string toupper $corner]] { existing $file }]
    set spef($corner) [existing [required CORRELATE_SPEF_[string toupper $corner]]]
}
puts "endpoint slacks: $mode mode of $database"

# Load both corners
define_corners {*}$corners
foreach corner $corners {
    foreach file $libraries($corner) { read_liberty -corner $corner $file }
}
read_db $database

proc read_parasitics {} {
    foreach corner $::corners {
        puts "endpoint slacks: $corner corner from $::spef($corner)"
        read_spef -corner $corner $::spef($corner)
    }
}

# Read the mode's constraints behind the tree
# The port budgets count from the mean clock arrival, so the wires are read
# first, and again after the loads that the constraints set.
read_parasitics
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
foreach file $sdc_files { read_sdc $file }
set_propagated_clock [all_clocks]
read_parasitics

# Write every endpoint's slack
file mkdir [file dirname $output]
set file [open $output.new w]
foreach corner $corners {
    foreach side {max min} {
        set count 0
        foreach end [sta::find_timing_paths -path_delay $side -corner $corner -group_path_count 100000000] {
            set pin [$end pin]
            set start [sta::get_property $end startpoint]
            puts $file [join [list slack $corner $side [$end check_role] [$pin is_top_level_port] \
                [format %.6f [expr {[$end slack] * 1e9}]] [sta::get_full_name $pin] \
                [expr {$start in {NULL {}} ? "" : [sta::get_full_name $start]}]] \t]
            incr count
        }
        if {$count == 0} { error "endpoint slacks: no $side path at the $corner corner" }
        set worst [worst_slack -$side -corner $corner]
        puts $file [join [list worst $corner $side [format %.6f $worst]] \t]
        puts "endpoint slacks: $corner $side: $count endpoints, worst [format %.3f $worst] ns"
    }
}
puts $file end
close $file
file rename -force $output.new $output
puts "endpoint slacks: wrote $output"
