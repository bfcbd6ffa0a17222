# sed_top clock measurement

proc microns {value} {
    global dbu
    expr {double($value) / $dbu}
}

proc pin_center {iterm} {
    set box [$iterm getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc sta_pin {iterm} {
    get_pins "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# Midpoint of the early and late rising arrival of a clock at a pin, in ns
proc rise_arrival {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.e\]+):(\[-0-9.e\]+)" $text -> early late]} {
        error "no rising arrival of $clock at [get_full_name $pin] at $corner"
    }
    expr {($early + $late) / 2.0}
}

proc register_clock_pins {cells} {
    set found {}
    foreach cell $cells {
        if {[get_full_name $cell] eq ""} continue
        set clock [[sta::sta_to_db_inst $cell] findITerm CLK]
        if {$clock ne "NULL"} { dict set found [get_full_name $cell] [sta_pin $clock] }
    }
    dict values $found
}

# Report the partition clk pins and the port registers against the mean arrival
# Port registers are those behind the stream and APB ports. The ADC inputs end inside
# the partitions.
proc report_tree {name} {
    global build shank_master port_skew_aim
    set shanks {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $shank_master} { lappend shanks [list [$inst getName] [lindex [$inst getLocation] 0]] }
    }
    set shanks [lmap entry [lsort -integer -index 1 $shanks] { lindex $entry 0 }]
    set file [open $build/reports/${name}_tree.txt w]
    foreach corner {slow fast} {
        set arrivals [lmap shank $shanks { rise_arrival [get_pins $shank/clk] clk $corner }]
        set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
        set line [format "%s: partition clk pins %s ns, spread %.3f ns" $corner \
            [join [lmap value $arrivals { format %.3f $value }] " "] $spread]
        puts $file $line
        flow_note $line
        foreach clock {clk pclk} inputs {snip_ready {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}} \
                outputs {{evt_* snip_data* snip_valid} {apb_prdata* apb_pready apb_pslverr}} {
            set mean [mean_clock_arrival $clock $corner]
            set pins [register_clock_pins [concat \
                [get_fanout -from [get_ports $inputs] -endpoints_only -only_cells] \
                [get_fanin -to [get_ports $outputs] -startpoints_only -only_cells]]]
            set worst 0.0
            set worst_pin ""
            foreach pin $pins {
                set gap [expr {[rise_arrival $pin $clock $corner] - $mean}]
                if {abs($gap) > abs($worst)} {
                    set worst $gap
                    set worst_pin [get_full_name $pin]
                }
            }
            set line [format "%s: %s mean register arrival %.3f ns, %d port registers, farthest %+.3f ns (%s)%s" \
                $corner $clock $mean [llength $pins] $worst $worst_pin \
                [expr {abs($worst) > $port_skew_aim ? ", over the aim of $port_skew_aim ns" : ""}]]
            puts $file $line
            flow_note $line
        }
    }
    close $file
}

# Bends of a trunk from a point in the north band to the east end
# It runs south to the middle channel between the memory rows, then east along the
# channel to the middle of the top logic.
proc east_trunk_bends {x y} {
    global sram_master
    set block [ord::get_db_block]
    set lower_top 0
    set upper_bottom 1e9
    set sram_east 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $sram_master} continue
        set box [$inst getBBox]
        if {[$inst getOrient] eq "R0"} {
            set lower_top [expr {max($lower_top, [microns [$box yMax]])}]
        } else {
            set upper_bottom [expr {min($upper_bottom, [microns [$box yMin]])}]
        }
        set sram_east [expr {max($sram_east, [microns [$box xMax]])}]
    }
    set channel_y [expr {($lower_top + $upper_bottom) / 2}]
    set end_x [expr {($sram_east + [microns [[$block getCoreArea] xMax]]) / 2}]
    list [list $x $y] [list $x $channel_y] [list $end_x $channel_y]
}

# Points along the bends, the first one head um from the start, then one every step
# um and one at the end
# Returns the points, their distances along the bends and the whole length.
proc trunk_points {bends step head} {
    lassign [lindex $bends 0] x0 y0
    lassign [lindex $bends 1] x1 y1
    set share [expr {$head / (abs($x1 - $x0) + abs($y1 - $y0))}]
    set points [list [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]]
    set lengths [list $head]
    set travelled 0.0
    foreach from [lrange $bends 0 end-1] to [lrange $bends 1 end] {
        lassign $from x0 y0
        lassign $to x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        set next [expr {$step * (int($travelled / $step) + 1) - $travelled}]
        while {$next <= $length} {
            set share [expr {$next / $length}]
            lappend points [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
            lappend lengths [expr {$travelled + $next}]
            set next [expr {$next + $step}]
        }
        set travelled [expr {$travelled + $length}]
    }
    if {[lindex $points end] ne [lindex $bends end]} {
        lappend points [lindex $bends end]
        lappend lengths $travelled
    }
    list $points $lengths $travelled
}

proc nearest_point {points x y} {
    set best -1
    set nearest 0
    set index 0
    foreach point $points {
        set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
        if {$best < 0 || $distance < $best} {
            set best $distance
            set nearest $index
        }
        incr index
    }
    return $nearest
}

# Build a trunk from its far end back, with a tap in front of each group of loads
# Groups are keyed by point. Returns the trunk buffers, head first, and the taps by
# point.
proc build_trunk {points groups trunk_master tap_master trunk_name tap_name} {
    set taps {}
    set trunk {}
    set previous ""
    for {set index [expr {[llength $points] - 1}]} {$index >= 0} {incr index -1} {
        lassign [lindex $points $index] x y
        set loads {}
        if {[dict exists $groups $index]} {
            set tap [insert_buffer -buffer_cell $tap_master -load_pins [dict get $groups $index] \
                -location [list $x $y] -buffer_name $tap_name -net_name $tap_name]
            dict set taps $index $tap
            lappend loads [get_pins [get_full_name $tap]/A]
        }
        if {$previous ne ""} { lappend loads [get_pins [get_full_name $previous]/A] }
        if {![llength $loads]} continue
        set previous [insert_buffer -buffer_cell $trunk_master -load_pins $loads -location [list $x $y] \
            -buffer_name $trunk_name -net_name $trunk_name]
        set trunk [linsert $trunk 0 $previous]
    }
    list $trunk $taps
}

# Repeat a wire to its far loads on a straight line, one buffer every step um or less
proc repeat_wire {loads from_x to_x y step master name} {
    set count [expr {int(ceil(abs($to_x - $from_x) / $step)) - 1}]
    set repeaters {}
    for {set index 1} {$index <= $count} {incr index} {
        set x [expr {$to_x - ($to_x - $from_x) * $index / ($count + 1.0)}]
        set repeater [insert_buffer -buffer_cell $master -load_pins $loads -location [list $x $y] \
            -buffer_name $name$index -net_name $name$index]
        lappend repeaters $repeater
        set loads [get_pins [get_full_name $repeater]/A]
    }
    return $repeaters
}
