# Scan insertion

proc port_net {port} {
    set block [ord::get_db_block]
    set term [$block findBTerm $port]
    if {$term eq "NULL"} {
        error "scan: no port $port"
    }
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $port]
        $term connect $net
    }
    return $net
}

proc is_scan_flop {inst} {
    set master [$inst getMaster]
    expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Swap flip-flops for their scan twins
# The scan data pin is tied to the flop's own output until the chains are
# stitched, which leaves the function unchanged while the enable is low.
proc swap_scan_flops {flop_map enable_port} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable_net [port_net $enable_port]
    set swapped 0
    foreach inst [$block getInsts] {
        set old_master [[$inst getMaster] getName]
        if {![dict exists $flop_map $old_master]} continue
        set new_master [$db findMaster [dict get $flop_map $old_master]]
        if {$new_master eq "NULL"} {
            error "scan: no cell [dict get $flop_map $old_master]"
        }
        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$iterm isSpecial]} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        set status [$inst getPlacementStatus]
        lassign [$inst getLocation] x y
        set orient [$inst getOrient]
        odb::dbInst_destroy $inst

        set inst [odb::dbInst_create $block $new_master $name]
        foreach {pin net} $connections {
            [$inst findITerm $pin] connect $net
        }
        if {$status ne "NONE"} {
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus $status
        }
        [$inst findITerm SCE] connect $enable_net
        [$inst findITerm SCD] connect [output_net $inst Q]
        incr swapped
    }
    return $swapped
}

# Follow a net back through buffers to the port that drives it
proc driving_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "INPUT"} { return [$term getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![get_property [get_lib_cells [[$driver getMaster] getName]] is_buffer]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} { return "" }
    }
    return ""
}

# Check that every clock gate takes its test enable from the scan enable
proc check_clock_gates {cell_pattern enable_port} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $cell_pattern [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm SCE] getNet]
        if {$net eq "NULL" || [driving_port $net] ne $enable_port} {
            error "scan: clock gate [$inst getName] does not take SCE from $enable_port"
        }
        incr count
    }
    return $count
}

# Remove a cell that drives nothing any more, and the drivers behind it
proc drop_unloaded {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
            return
        }
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isSpecial]} continue
        if {[$iterm isOutputSignal]} {
            $iterm disconnect
            odb::dbNet_destroy $net
        } elseif {[$iterm isInputSignal]} {
            lappend inputs $net
        }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        if {[llength [$net getBTerms]] > 0} continue
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
        }
        if {$loads == 0 && $driver ne ""} {
            drop_unloaded $driver
        }
    }
}

proc center_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Stitch the scan flops into chains by place
# The flops are cut into as many bands as chains by height, with equal
# counts. Each band is walked west to east in columns, up one column and
# down the next. Chain i runs from in_port[i] to out_port[i] and ends in a
# lock-up latch on the last flop's clock.
proc stitch_scan_chains {chains in_port out_port lockup_master column_width {no_end_patterns {}}} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set column [expr {int($column_width * $dbu)}]
    set latch_master [[ord::get_db] findMaster $lockup_master]
    if {$latch_master eq "NULL"} {
        error "scan: no cell $lockup_master"
    }

    # Sort the flops into bands
    set flops {}
    foreach inst [$block getInsts] {
        if {![is_scan_flop $inst]} continue
        if {[$inst getPlacementStatus] eq "NONE"} {
            error "scan: [$inst getName] is not placed"
        }
        lappend flops [list $inst {*}[center_of $inst]]
    }
    set flops [lsort -integer -index 2 $flops]
    set total [llength $flops]
    if {$total < $chains} {
        error "scan: $total flops for $chains chains"
    }

    set lengths {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $total / $chains}]
        set last [expr {($chain + 1) * $total / $chains - 1}]
        set band {}
        foreach flop [lrange $flops $first $last] {
            lassign $flop inst x y
            set index [expr {$x / $column}]
            set key [expr {$index % 2 ? -$y : $y}]
            lappend band [list $inst $index $key]
        }
        set band [lsort -integer -index 2 $band]
        set band [lmap flop [lsort -integer -index 1 $band] { lindex $flop 0 }]

        # Keep a synchronizer's first stage off the end of the chain
        set end [expr {[llength $band] - 1}]
        while {$end > 0} {
            set name [[lindex $band $end] getName]
            set barred 0
            foreach pattern $no_end_patterns {
                if {[string match $pattern $name]} { set barred 1 }
            }
            if {!$barred} break
            incr end -1
        }
        if {$end < [llength $band] - 1} {
            set band [concat [lreplace $band $end $end] [list [lindex $band $end]]]
        }

        # Chain the flops
        set previous [port_net "$in_port\[$chain\]"]
        foreach inst $band {
            set scan_data [$inst findITerm SCD]
            $scan_data disconnect
            $scan_data connect $previous
            set previous [output_net $inst Q]
        }

        # Free the output port from its tie-off
        set out_net [port_net "$out_port\[$chain\]"]
        foreach iterm [$out_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                $iterm disconnect
                drop_unloaded $driver
            }
        }
        if {[llength [$out_net getITerms]] > 0} {
            error "scan: $out_port\[$chain\] has other loads"
        }

        # End in a lock-up latch beside the last flop
        set last_flop [lindex $band end]
        set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
        [$latch findITerm D] connect $previous
        [$latch findITerm GATE_N] connect [[$last_flop findITerm CLK] getNet]
        [$latch findITerm Q] connect $out_net
        lassign [$last_flop getLocation] x y
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
        lappend lengths [llength $band]
    }
    return $lengths
}
