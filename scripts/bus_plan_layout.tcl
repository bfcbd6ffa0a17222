# Bus plan layers and repeaters

set database $::env(BUS_PLAN_DB)
set output $::env(BUS_PLAN_OUTPUT)
if {![file exists $database]} {
    error "bus plan: $database is not there"
}
file mkdir $output
read_db $database
set block [ord::get_db_block]
puts "bus plan: layout of [$block getName] from $database"

# Output pins where each segment starts in the top
# Lane 3 east of u_shank0 to u_shank2 drives nothing and reaches no end.
proc partition_pins {instance patterns} {
    set found {}
    foreach iterm [[[ord::get_db_block] findInst $instance] getITerms] {
        set pin [[$iterm getMTerm] getName]
        foreach pattern $patterns {
            if {[string match $pattern $pin]} { lappend found $iterm }
        }
    }
    return $found
}
set segments {}
foreach west {0 1 2} {
    set east u_shank[expr {$west + 1}]
    lappend segments "u_shank$west to $east" [partition_pins u_shank$west {hist_e_* evt_e_*}] $east
}
lappend segments "u_shank3 to landing" [partition_pins u_shank3 evt_e_*] u_event_landing.*
set merge {}
foreach inst [$block getInsts] {
    if {[string match u_event_landing.merge_* [$inst getName]]} {
        lappend merge [$inst findITerm Q]
    }
}
lappend segments "landing to framer" $merge u_output_framer.evt_*
foreach shank {0 1 2 3} {
    set lane [expr {3 - $shank}]
    set patterns [list hist_e_valid\\\[$lane\\\] hist_e_frame\\\[$lane\\\]]
    for {set bit [expr {10 * $lane}]} {$bit < 10 * $lane + 10} {incr bit} {
        lappend patterns hist_e_sample\\\[$bit\\\]
    }
    lappend segments "u_shank3 to writer $shank" [partition_pins u_shank3 $patterns] u_history_writer$shank.*
}

# Routing layers of a net's wire
proc wire_layers {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set layers {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$step in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
            dict set layers [[$decoder getLayer] getName] 1
        }
    }
    return [dict keys $layers]
}

# Walk a net forward to the segment's end
# The walk passes logic cells but stops at registers, latches and macros,
# and counts the buffers and inverters on its way as repeaters. Returns the
# most repeaters on a way that reaches a cell matching the end, or -1, and
# collects the nets of those ways.
proc walk {net end} {
    global way_nets walked
    if {$net eq "NULL"} { return -1 }
    set key [$net getId]
    if {[dict exists $walked $key]} { return [dict get $walked $key] }
    dict set walked $key -1
    set most -1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match $end [$inst getName]]} {
            set most [expr {max($most, 0)}]
            continue
        }
        if {[[$inst getMaster] isBlock] || [regexp {__(s?df|dlx|dlr|s?dlclkp|s?edf|conb)} $master]} continue
        set repeater [regexp {__(clk)?(buf|inv|dlygate\w*|dlymetal\w*|clkdlybuf\w*|bufbuf|bufinv)_\d+$} $master]
        foreach out [$inst getITerms] {
            if {![$out isOutputSignal]} continue
            set count [walk [$out getNet] $end]
            if {$count >= 0} { set most [expr {max($most, $count + $repeater)}] }
        }
    }
    dict set walked $key $most
    if {$most >= 0} { dict set way_nets [$net getName] $net }
    return $most
}

# Walk each segment from its start pins
set table [open $output/layout.tsv w]
foreach {name starts end} $segments {
    if {![llength $starts]} {
        error "bus plan: the segment '$name' has no start pin in $database"
    }
    set way_nets {}
    set walked {}
    set most 0
    set reached 0
    foreach start $starts {
        set count [walk [$start getNet] $end]
        if {$count >= 0} {
            incr reached
            set most [expr {max($most, $count)}]
        }
    }
    if {$reached == 0} {
        error "bus plan: no start pin of '$name' reaches $end"
    }
    set layers {}
    set routed 0
    dict for {net_name net} $way_nets {
        set net_layers [wire_layers $net]
        if {[llength $net_layers]} { incr routed }
        foreach layer $net_layers { dict set layers $layer 1 }
    }
    set nets [dict size $way_nets]
    set layer_list [lsort [dict keys $layers]]
    if {![llength $layer_list]} { set layer_list none }
    puts [format "bus plan: %-22s %3d pins reach the end, %4d nets, %4d routed, layers %s, up to %d repeaters" \
        $name $reached $nets $routed [join $layer_list ,] $most]
    puts $table [join [list $name [join $layer_list ,] $most $nets $routed] \t]
}
close $table
puts "bus plan: wrote $output/layout.tsv"
