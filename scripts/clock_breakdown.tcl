# Clock latency behind the state-file gates

source [file join [file dirname [info script]] check_common.tcl]

set def_file [require_env CHECK_DEF]
set sdc_file [require_env CHECK_SDC]
puts "clock_breakdown: $def_file"

# Time the slow corner alone, with the tree propagated
read_slow_layout $def_file $sdc_file
puts "clock_breakdown: parasitics [read_slow_parasitics $def_file]"
set port_arrival [get_property [get_ports clk] arrival_max_rise]

proc late_arrival {pin} {
    expr {[get_property $pin arrival_max_rise] - $::port_arrival}
}

# Walk back from each register to its clock gate, if any
set gated {}
set free {}
foreach pin [all_registers -clock_pins] {
    set total [late_arrival $pin]
    set gate ""
    set stages 0
    set walk $pin
    while {$gate eq ""} {
        set driver [get_pins -of_objects [get_nets -of_objects $walk] -filter "direction==output"]
        if {[llength $driver] != 1} break
        set cell [get_cells -of_objects $driver]
        if {[string match *dlclkp* [get_property $cell ref_name]]} {
            set gate $cell
            break
        }
        set walk [get_pins -of_objects $cell -filter "direction==input"]
        if {[llength $walk] != 1} break
        incr stages
    }
    if {$gate eq ""} {
        lappend free $total
        continue
    }
    set gate_in [late_arrival [get_pins [get_full_name $gate]/CLK]]
    set gate_out [late_arrival [get_pins -of_objects $gate -filter "direction==output"]]
    lappend gated [list $total $gate_in [expr {$gate_out - $gate_in}] [expr {$total - $gate_out}] $stages \
        [get_full_name $pin]]
}
if {[llength $gated] == 0 || [llength $free] == 0} {
    error "clock_breakdown: [llength $gated] gated and [llength $free] free registers found"
}

# Report the spread of each part
proc spread {values} {
    set values [lsort -real $values]
    format "%.3f %.3f %.3f" [lindex $values 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
        [lindex $values end]
}
puts "clock_breakdown: [llength $gated] registers behind gates, [llength $free] free"
puts [format "%-22s %s" part "least mean latest (ns)"]
foreach {name index} {"root to gate" 1 "gate" 2 "gate to register" 3 "gated total" 0} {
    puts [format "%-22s %s" $name [spread [lmap row $gated { lindex $row $index }]]]
}
puts [format "%-22s %s" "free total" [spread $free]]
set latest [lindex [lsort -real -decreasing -index 0 $gated] 0]
puts [format "clock_breakdown: latest gated register %s, %.3f ns = %.3f + %.3f + %.3f, %d stages after the gate" \
    [lindex $latest 5] {*}[lrange $latest 0 4]]
