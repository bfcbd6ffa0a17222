# Flat timing across both levels

source scripts/flat_design.tcl
source scripts/timing_common.tcl
set output $::env(FLAT_OUTPUT)
file mkdir $output
set name ${mode}_$corner
set failures {}

# Report the worst paths
lassign [check_worst_slacks flat $output $name sed_top $mode $corner failures] setup hold

# Check hold on the hops between neighbouring partitions
# The station, configuration and scan hops have almost no logic, and the
# clock path that two neighbours do not share carries the 5% OCV derate, so
# their hold slack is what bounds the partition's insertion delay.
proc partition_registers {instance} {
    set cells {}
    foreach cell [all_registers] {
        if {[string first "$instance/" [get_full_name $cell]] == 0} {
            lappend cells $cell
        }
    }
    return $cells
}
set registers {}
foreach instance $partitions {
    dict set registers $instance [partition_registers $instance]
    if {[llength [dict get $registers $instance]] == 0} {
        error "flat: no registers found in $instance"
    }
}
set hop_report [open $output/$name.hops.txt w]
puts $hop_report [format "%-9s %-9s %6s %9s  %s" from to paths hold endpoint]
set least_hop {}
for {set index 0} {$index < [llength $partitions] - 1} {incr index} {
    set west [lindex $partitions $index]
    set east [lindex $partitions [expr {$index + 1}]]
    set timed 0
    foreach {from to} [list $west $east $east $west] {
        set paths [find_timing_paths -path_delay min -from [dict get $registers $from] \
            -to [dict get $registers $to] -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
        if {[llength $paths] == 0} {
            puts $hop_report [format "%-9s %-9s %6d %9s" $from $to 0 -]
            continue
        }
        incr timed
        set worst [lindex $paths 0]
        set slack [get_property $worst slack]
        set endpoint [get_full_name [get_property $worst endpoint]]
        puts $hop_report [format "%-9s %-9s %6d %9.3f  %s" $from $to [llength $paths] $slack $endpoint]
        if {$least_hop eq "" || $slack < [lindex $least_hop 0]} {
            set least_hop [list $slack $from $to $endpoint]
        }
        if {$slack < 0} {
            lappend failures [format "hop %s to %s: hold slack %.3f ns at %s" $from $to $slack $endpoint]
        }
    }
    if {!$timed} {
        lappend failures "hop between $west and $east: no path is timed in either direction"
    }
}
close $hop_report
if {$least_hop eq ""} {
    error "flat: no path between neighbouring partitions was timed"
}
puts [format "flat: partition hops: least hold slack %.3f ns, %s to %s at %s, table in %s" \
    {*}$least_hop $name.hops.txt]

# Read the partition's port budgets for this mode
# The partition's constraints run in a safe interpreter that only records
# clocks and port delays, so that the budgets come from that file alone.
# A command that the recorder does not know stops the check.
set budget_file constraints/sed_shank.sdc
set recorder [interp create -safe]
$recorder eval [list set ::SIGNOFF_MODE $mode]
set port_delays {}
set partition_period {}
proc record_delay {kind args} {
    global port_delays
    set side both
    set edge rise
    set words {}
    for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        switch -- $word {
            -max { set side max }
            -min { set side min }
            -clock_fall { set edge fall }
            -add_delay {}
            -clock - -reference_pin { incr index }
            default { lappend words $word }
        }
    }
    if {[llength $words] != 2} {
        error "flat: cannot read the port delay '$args' of the partition"
    }
    lassign $words value ports
    lappend port_delays [list $kind $side $edge $value $ports]
}
proc record_clock {args} {
    global partition_period
    set partition_period [lindex $args [expr {[lsearch -exact $args -period] + 1}]]
}
$recorder alias set_input_delay record_delay input
$recorder alias set_output_delay record_delay output
$recorder alias create_clock record_clock
$recorder alias at_mean_arrival list -clock
foreach command {get_ports get_clocks} {
    $recorder alias $command lindex
}
foreach command {set_clock_uncertainty set_timing_derate set_case_analysis set_load set_driving_cell source} {
    $recorder alias $command list
}
foreach command {all_inputs all_outputs} {
    $recorder alias $command list
}
set file [open $budget_file]
$recorder eval [read $file]
close $file
interp delete $recorder
if {$partition_period eq "" || ![llength $port_delays]} {
    error "flat: no clock or port delay was read from $budget_file"
}

# Budget of each lane port, the last matching delay of each side winning
proc port_budget {port} {
    global port_delays partition_period
    set found {}
    foreach delay $port_delays {
        lassign $delay kind side edge value patterns
        foreach pattern $patterns {
            if {![string match $pattern $port]} continue
            foreach bound [expr {$side eq "both" ? {max min} : $side}] {
                dict set found $bound [list $kind $edge $value]
            }
        }
    }
    set budget {}
    foreach bound {max min} {
        if {![dict exists $found $bound]} {
            error "flat: $port has no -$bound delay in the partition's constraints"
        }
        lassign [dict get $found $bound] kind edge value
        if {$edge ne "rise"} {
            error "flat: $port is timed from the falling edge, which this check does not handle"
        }
        # An output delay leaves the rest of the cycle to the pin
        if {$kind eq "output"} {
            set value [expr {$bound eq "max" ? $partition_period - $value : -$value}]
        }
        dict set budget $bound $value
        dict set budget kind $kind
    }
    return $budget
}

# Arrivals from the rising edge of a clock, earliest and latest
# At a clock pin only the rising transition counts, at a data pin both.
proc rising_arrival {text clock where {transitions {r f}}} {
    set early {}
    set late {}
    foreach line [split $text \n] {
        if {[string trim $line] eq ""} continue
        if {![regexp {^\s*\((\S+) ([\^v])\)\s+r\s+(\S+):(\S+)\s+f\s+(\S+):(\S+)\s*$} $line -> name mark \
                times(r,early) times(r,late) times(f,early) times(f,late)]} {
            error "flat: cannot read the arrival '$line' at $where"
        }
        if {$name ne $clock || $mark ne "^"} continue
        foreach transition $transitions {
            if {[string is double -strict $times($transition,early)]} { lappend early $times($transition,early) }
            if {[string is double -strict $times($transition,late)]} { lappend late $times($transition,late) }
        }
    }
    if {![llength $early] || ![llength $late]} {
        return {}
    }
    list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]
}

# Arrival at a partition pin
# The timer gives a hierarchical pin the arrival of its net's driver. An
# output is therefore measured at its driver inside the partition, and an
# input at the cells that it reaches inside, which counts the top's wire.
proc pin_arrival {instance port clock direction {transitions {r f}}} {
    set pins [get_pins -quiet -of_objects [get_nets -quiet $instance/$port] -filter "direction == $direction"]
    set early {}
    set late {}
    foreach pin $pins {
        with_output_to_variable text {report_arrival -digits 4 $pin}
        set arrival [rising_arrival $text $clock [get_full_name $pin] $transitions]
        if {$arrival eq ""} continue
        lappend early [lindex $arrival 0]
        lappend late [lindex $arrival 1]
    }
    if {![llength $early]} {
        return {}
    }
    list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]
}

# Mean clock arrival at an instance's registers
# The budgets count from that mean, as the partition's own constraints do.
# Every tenth register clock pin of the instance is read, which is close
# to the mean of all of them at a tenth of the run time.
proc register_arrival {instance clock} {
    global partitions
    set early {}
    set late {}
    set index 0
    foreach pin [all_registers -clock_pins] {
        set pin_name [get_full_name $pin]
        if {$instance eq "top"} {
            # The top's own registers, without the macros
            if {[lsearch -exact $partitions [lindex [split $pin_name /] 0]] >= 0} continue
            if {[get_property [$pin instance] is_macro]} continue
        } elseif {[string first "$instance/" $pin_name] != 0} {
            continue
        }
        if {[incr index] % 10} continue
        with_output_to_variable text {report_arrival -digits 4 $pin}
        set arrival [rising_arrival $text $clock $pin_name r]
        if {$arrival eq ""} continue
        lappend early [lindex $arrival 0]
        lappend late [lindex $arrival 1]
    }
    if {[llength $early] < 10} {
        return {}
    }
    list [expr {[tcl::mathop::+ {*}$early] / [llength $early]}] [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
}

# Compare the partitions' mean register arrival with the top's
# Every path between the levels carries their difference, and the strip's
# tree lines them up.
set clock [dict get {func clk shift scan_clk capture scan_clk} $mode]
set top_edge [register_arrival top $clock]
if {$top_edge eq ""} {
    error "flat: no $clock edge reaches the top's registers"
}
set top_mean [expr {([lindex $top_edge 0] + [lindex $top_edge 1]) / 2}]
foreach instance $partitions {
    set edge [register_arrival $instance $clock]
    if {$edge eq ""} {
        error "flat: no $clock edge reaches the registers of $instance"
    }
    dict set partition_edges $instance $edge
    set mean [expr {([lindex $edge 0] + [lindex $edge 1]) / 2}]
    puts [format "flat: %s mean register arrival %.3f ns, %+.3f ns from the top's %.3f ns" \
        $instance $mean [expr {$mean - $top_mean}] $top_mean]
}

# Check the lane ports of every partition against their budgets
# Late data is compared with the late mean arrival at the instance's
# registers and early data with the early one, as the partition's own
# timing counts its port delays from that mean.
set budget_report [open $output/$name.budgets.txt w]
puts $budget_report [format "%-9s %-10s %5s %9s %9s %9s %9s" instance group pins late budget early floor]
foreach instance $partitions {
    lassign [dict get $partition_edges $instance] edge_early edge_late
    set groups {}
    foreach pin [get_pins $instance/*] {
        set port [string range [get_full_name $pin] [string length $instance/] end]
        if {![regexp {^(hist|evt|cfg)_[we]_} $port group]} continue
        set budget [port_budget [regsub {\[\d+\]$} $port {}]]
        set arrival [pin_arrival $instance $port $clock [expr {[dict get $budget kind] eq "input" ? "input" : "output"}]]
        # The top ties the west lanes of the westmost partition
        # Their east copies, lanes 1 to 3, open their gates only on the tied
        # valids. In capture mode the reset term is constant too, so those
        # registers take no clock and hold, and so do the next partition's
        # west lanes 1 and 2 that they drive.
        if {$arrival eq ""} {
            set lane -1
            if {[regexp {^(hist_[we]_sample|evt_[we]_record)\[(\d+)\]$} $port -> bus bit]} {
                set lane [expr {$bit / ([string match hist* $bus] ? 10 : 30)}]
            }
            set stopped [expr {$mode eq "capture" && $lane >= 1
                && (($instance eq "u_shank0" && $group in {hist_e_ evt_e_})
                    || ($instance eq "u_shank1" && $group in {hist_w_ evt_w_}))}]
            if {$stopped || ($instance eq "u_shank0" && $group in {hist_w_ evt_w_})} {
                incr tied
            } else {
                lappend failures "$instance/$port has no arrival from $clock"
            }
            continue
        }
        lassign $arrival early late
        set key [string trimright $group _]
        set late [expr {$late - $edge_late}]
        set early [expr {$early - $edge_early}]
        if {![dict exists $groups $key]} {
            dict set groups $key [list 0 -1e9 [dict get $budget max] 1e9 [dict get $budget min]]
        }
        lassign [dict get $groups $key] count worst_late limit worst_early floor
        dict set groups $key [list [incr count] [expr {max($worst_late, $late)}] $limit \
            [expr {min($worst_early, $early)}] $floor]
        set late_margin [expr {[dict get $budget max] - $late}]
        set early_margin [expr {$early - [dict get $budget min]}]
        if {![info exists least_late] || $late_margin < [lindex $least_late 0]} {
            set least_late [list $late_margin $instance/$port]
        }
        if {![info exists least_early] || $early_margin < [lindex $least_early 0]} {
            set least_early [list $early_margin $instance/$port]
        }
        if {$late > [dict get $budget max]} {
            lappend failures [format "%s/%s arrives %.3f ns after the edge, over its %.2f ns budget" \
                $instance $port $late [dict get $budget max]]
        }
        if {$early < [dict get $budget min]} {
            lappend failures [format "%s/%s can change %.3f ns after the edge, under its %.2f ns floor" \
                $instance $port $early [dict get $budget min]]
        }
    }
    dict for {key values} $groups {
        lassign $values count worst_late limit worst_early floor
        set line [format "%-9s %-10s %5d %9.3f %9.2f %9.3f %9.2f" $instance $key $count $worst_late $limit $worst_early $floor]
        puts $budget_report $line
    }
}
close $budget_report
if {![info exists least_late]} {
    error "flat: no lane pin of any partition has an arrival"
}
puts [format "flat: lane budgets: least margin %.3f ns late (%s), %.3f ns early (%s), table in %s" \
    {*}$least_late {*}$least_early $name.budgets.txt]
if {[info exists tied]} {
    puts "flat: $tied lane pins carry u_shank0's tied west lanes or their unclocked copies, and have no budget to meet"
}

# Verdict
timing_verdict flat $output $name $setup $hold $failures
