# Design checks

# Drop asynchronous inputs from the report's missing input delays
# Asynchronous inputs (::async_inputs, set by a level's settings) carry a
# set_max_delay and no input delay, so check_setup lists them there.
proc drop_async_inputs {lines} {
    set asynchronous [expr {[info exists ::async_inputs] ? $::async_inputs : {}}]
    set kept {}
    set in_block 0
    set block_lines {}
    set block_names {}
    foreach line [concat $lines [list ""]] {
        if {$in_block && [regexp {^\s+(\S+)$} $line -> name]} {
            if {$name ni $asynchronous} { lappend block_names $name }
            continue
        }
        if {$in_block} {
            if {[llength $block_names]} { lappend kept $block_lines {*}[lmap name $block_names {string cat "  " $name}] }
            set in_block 0
        }
        if {[regexp {input ports? missing set_input_delay} $line]} {
            set in_block 1
            set block_lines $line
            set block_names {}
            continue
        }
        if {$line ne ""} { lappend kept $line }
    }
    return $kept
}

# Fail on any gap in the constraints: unconstrained endpoints, ports
# without delays, unclocked registers, loops and the like
proc check_constraints {report} {
    file mkdir [file dirname $report]
    check_setup -verbose > $report
    set file [open $report]
    set lines [drop_async_inputs [split [string trim [read $file]] \n]]
    close $file
    if {[llength $lines]} {
        puts [join $lines \n]
        error "constraints have gaps, see $report"
    }
    flow_note "constraints: no unconstrained endpoint, no missing port delay but the asynchronous inputs"
}

# Fail on a macro outside the core, off the manufacturing grid or on top of
# another macro
proc check_macros {} {
    set block [ord::get_db_block]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [$block getCoreArea]
    set macros [lmap inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set inst
    }]
    foreach inst $macros {
        set box [$inst getBBox]
        set name [$inst getName]
        if {![$inst isPlaced]} {
            error "macro $name is not placed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro $name lies outside the core"
        }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} {
            error "macro $name is off the manufacturing grid"
        }
        foreach other $macros {
            if {$other eq $inst} continue
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                error "macro $name overlaps [$other getName]"
            }
        }
    }
    flow_note "macros: [llength $macros] placed legally"
}

# Fail on a supply pin that is not on a supply net of its kind
proc check_supply_pins {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $kind} {
                error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
            }
            incr count
        }
    }
    flow_note "supplies: all $count supply pins connected"
}
