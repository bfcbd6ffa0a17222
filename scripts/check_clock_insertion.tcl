# Clock insertion check

source [file join [file dirname [info script]] check_common.tcl]

set def_file [require_env CHECK_DEF]
set settings_file [require_env CHECK_SETTINGS]
set sdc_file [require_env CHECK_SDC]
puts "check_clock_insertion: $def_file against $settings_file"

# Time the slow corner alone, with the tree propagated
source $settings_file
read_slow_layout $def_file $sdc_file

# Extract a routed layout at the slow corner, estimate a placed one
puts "check_clock_insertion: parasitics [read_slow_parasitics $def_file]"

# Late arrival of the rising clock at the pin, with the SDC's derates
set port [get_ports $clock_port]
set port_arrival [get_property $port arrival_max_rise]
if {$port_arrival eq ""} {
    result 0 insertion/port "no clock arrival at port $clock_port"
    puts "CHECK $passed passed, $failed failed"
    exit 1
}

set latencies {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    lappend latencies [list [expr {$arrival - $port_arrival}] [get_full_name $pin]]
}
result [expr {[llength $latencies] > 0 && [llength $unclocked] == 0}] insertion/clocked \
    "[llength $latencies] register clock pins reached by $clock_port, [llength $unclocked] not [lrange $unclocked 0 4]"
if {[llength $latencies] == 0} {
    puts "CHECK $passed passed, $failed failed"
    exit 1
}

set latencies [lsort -real -index 0 $latencies]
lassign [lindex $latencies 0] earliest earliest_pin
lassign [lindex $latencies end] latest latest_pin
set over [lmap item $latencies {
    if {[lindex $item 0] <= $clock_max_insertion} continue
    set item
}]
result [expr {[llength $over] == 0}] insertion/limit \
    [format "latest %.3f ns at %s, limit %.3f ns at ss, %d pins over it" \
        $latest $latest_pin $clock_max_insertion [llength $over]]
foreach item [lrange [lreverse $over] 0 4] {
    puts [format "  over: %.3f ns %s" {*}$item]
}
puts [format "INFO skew: %.3f ns over all registers, between %s (%.3f ns) and %s (%.3f ns)" \
    [expr {$latest - $earliest}] $earliest_pin $earliest $latest_pin $latest]
set flop_latencies [lmap pin [all_registers -edge_triggered -clock_pins] {
    expr {[get_property $pin arrival_max_rise] - $port_arrival}
}]
puts [format "INFO skew: %.3f ns over the %d flip-flops, from %.3f to %.3f ns" \
    [expr {[tcl::mathfunc::max {*}$flop_latencies] - [tcl::mathfunc::min {*}$flop_latencies]}] \
    [llength $flop_latencies] [tcl::mathfunc::min {*}$flop_latencies] [tcl::mathfunc::max {*}$flop_latencies]]
puts [format "INFO port: %s arrives at %.3f ns" $clock_port $port_arrival]

puts "CHECK $passed passed, $failed failed"
if {$failed} {
    exit 1
}
