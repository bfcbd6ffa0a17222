# Check results and inputs

source [file join [file dirname [info script]] .. flow common stage.tcl]

set passed 0
set failed 0

proc result {ok name detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS $name: $detail"
    } else {
        incr failed
        puts "FAIL $name: $detail"
    }
}

proc require_env {name} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "FAIL setup: $name is not set or names no file"
        puts "CHECK 0 passed, 1 failed"
        exit 1
    }
    return $::env($name)
}

# Pin shapes of a port, as {LAYER X0 Y0 X1 Y1} in database units
proc pin_shape {term} {
    set shapes {}
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $shapes
}

proc pin_side {shape} {
    lassign $shape layer x0 y0 x1 y1
    set die [[ord::get_db_block] getDieArea]
    if {$x0 == [$die xMin]} { return west }
    if {$x1 == [$die xMax]} { return east }
    if {$y0 == [$die yMin]} { return south }
    if {$y1 == [$die yMax]} { return north }
    return inside
}

# Nets with a wire, special wire or via on a layer
proc nets_on_layer {layer} {
    set path_codes [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
        $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        set hit 0
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} { set via [$box getBlockVia] }
                    set box_layer [$via getTopLayer]
                } else {
                    set box_layer [$box getTechLayer]
                }
                if {$box_layer eq $layer} {
                    set hit 1
                    break
                }
            }
        }
        set wire [$net getWire]
        if {!$hit && $wire ne "NULL"} {
            set decoder [odb::dbWireDecoder]
            $decoder begin $wire
            while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
                if {($code in $path_codes && [$decoder getLayer] eq $layer)
                    || ($code == $odb::dbWireDecoder_TECH_VIA && [[$decoder getTechVia] getTopLayer] eq $layer)
                    || ($code == $odb::dbWireDecoder_VIA && [[$decoder getVia] getTopLayer] eq $layer)} {
                    set hit 1
                    break
                }
            }
        }
        if {$hit} { lappend found $net }
    }
    return $found
}

# Scan nets
# Repair may put buffers or pairs of inverters on scan nets, so nets are
# followed through both, with the parity of the inverters.
set cell_kinds {}
proc cell_kind {inst} {
    set name [[$inst getMaster] getName]
    if {![dict exists $::cell_kinds $name]} {
        set cell [get_lib_cells -quiet $name]
        set kind other
        if {[llength $cell] && [get_property $cell is_buffer]} { set kind buffer }
        if {[llength $cell] && [get_property $cell is_inverter]} { set kind inverter }
        dict set ::cell_kinds $name $kind
    }
    dict get $::cell_kinds $name
}

# The pins and ports that a net reaches, as {iterm PIN PARITY} or
# {bterm PORT PARITY}
proc reached {net} {
    set found {}
    set nets [list [list $net 0]]
    while {[llength $nets]} {
        set nets [lassign $nets item]
        lassign $item net parity
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "OUTPUT"} { lappend found [list bterm $term $parity] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set kind [cell_kind $inst]
            if {$kind eq "other"} {
                lappend found [list iterm $iterm $parity]
                continue
            }
            set next_parity [expr {$kind eq "inverter" ? 1 - $parity : $parity}]
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend nets [list [$out getNet] $next_parity]
                }
            }
        }
    }
    return $found
}

# The port that drives a net, and the parity of the inverters between
proc source_port {net} {
    set parity 0
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "INPUT"} { return [list [$term getName] $parity] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set kind [cell_kind $driver]
        if {$kind eq "other"} { return "" }
        if {$kind eq "inverter"} { set parity [expr {1 - $parity}] }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} { set net [$iterm getNet] }
        }
    }
    return ""
}

# Walk the scan enable's buffer tree to its loads
# An inverter on the way flips the enable, so it counts against its loads.
proc check_enable_tree {block port max_fanout} {
    set widest 0
    set loads 0
    set inverted 0
    set nets [list [list [[$block findBTerm $port] getNet] 0]]
    while {[llength $nets]} {
        set nets [lassign $nets item]
        lassign $item net parity
        set fanout 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr fanout
            set inst [$iterm getInst]
            set kind [cell_kind $inst]
            if {$kind eq "other"} {
                incr loads
                incr inverted $parity
                continue
            }
            set next_parity [expr {$kind eq "inverter" ? 1 - $parity : $parity}]
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [list [$out getNet] $next_parity] }
            }
        }
        set widest [expr {max($widest, $fanout)}]
    }
    result [expr {$widest <= $max_fanout && $loads > 0 && $inverted == 0}] scan/enable_tree \
        "$port reaches $loads pins ($inverted inverted), at most $widest on one net, limit $max_fanout"
}

# Every cell placed and inside the core
proc check_cells_in_core {block core where} {
    set outside {}
    set unplaced 0
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} {
            incr unplaced
            continue
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend outside [$inst getName]
        }
    }
    result [expr {[llength $outside] == 0 && $unplaced == 0}] keepout/cells \
        "[llength $outside] cells $where, $unplaced unplaced [lrange $outside 0 4]"
}

# Read a layout at the slow corner alone, its clocks propagated from the tree
proc read_slow_layout {def_file sdc_file} {
    read_lef [require_env TECH_LEF]
    read_lef [require_env CELL_LEF]
    read_liberty [require_env LIB_SLOW]
    read_def $def_file
    set ::clock_tree_built 1
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
    source [require_env PLATFORM_DIR]/setRC.tcl
}

# Extract a routed layout as sign-off's ss corner does, estimate a placed one
# The routed wires are extracted with the slow corner's rules and the kit's
# via resistances by the flow's own procedure, into DEF_ROOT.clock_slow.spef.
proc read_slow_parasitics {def_file} {
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {!$routed} {
        estimate_parasitics -placement
        return "estimated from the placement"
    }
    set spef [dict get [extract_corners [file rootname $def_file].clock {slow}] slow]
    read_spef $spef
    return "extracted from the routed wires with [file tail [extraction_rules slow]] into [file tail $spef]"
}
