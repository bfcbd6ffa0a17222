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
