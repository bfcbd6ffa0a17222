# Hand-off read-back procedures

proc handoff_note {text} {
    puts "handoff: $text"
}

# Fail unless the view is there and holds something
proc handoff_file {path} {
    if {![file exists $path]} {
        error "handoff: $path is missing"
    }
    if {[file size $path] == 0} {
        error "handoff: $path is empty"
    }
    return $path
}

# Port declarations of one module of a netlist, as a list of {direction msb lsb name}
# msb and lsb are empty for a scalar port.
proc netlist_ports {path module} {
    set file [open [handoff_file $path]]
    set inside 0
    set ports {}
    while {[gets $file line] >= 0} {
        if {!$inside} {
            if {[regexp "^\\s*module\\s+$module\\s*\[(;\]" $line]} { set inside 1 }
            continue
        }
        if {[regexp {^\s*endmodule} $line]} break
        if {![regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);} $line -> direction msb lsb names]} continue
        foreach name [split $names ,] {
            lappend ports [list $direction $msb $lsb [string trim $name]]
        }
    }
    close $file
    if {!$inside} {
        error "handoff: $path has no module $module"
    }
    if {![llength $ports]} {
        error "handoff: module $module of $path declares no ports"
    }
    return $ports
}

# Port bits of a declaration list, such as adc_sample[3]
proc port_bits {ports} {
    set bits {}
    foreach port $ports {
        lassign $port direction msb lsb name
        if {$msb eq ""} {
            lappend bits $name
            continue
        }
        set step [expr {$msb >= $lsb ? -1 : 1}]
        for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
            lappend bits "$name\[$bit\]"
        }
    }
    return [lsort $bits]
}

# Fail when two sets of names differ, naming a few of each side
proc compare_names {label expected found} {
    set expected [lsort -unique $expected]
    set found [lsort -unique $found]
    set missing {}
    foreach name $expected {
        if {[lsearch -exact -sorted $found $name] < 0} { lappend missing $name }
    }
    set extra {}
    foreach name $found {
        if {[lsearch -exact -sorted $expected $name] < 0} { lappend extra $name }
    }
    set faults {}
    if {[llength $missing]} {
        lappend faults "[llength $missing] missing, such as [lrange $missing 0 4]"
    }
    if {[llength $extra]} {
        lappend faults "[llength $extra] not expected, such as [lrange $extra 0 4]"
    }
    if {[llength $faults]} {
        error "handoff: $label: [join $faults {, }]"
    }
    handoff_note "$label: all [llength $expected] match"
}

# Library name, voltage and temperature from the head of a Liberty file
proc liberty_corner {path} {
    set file [open [handoff_file $path]]
    set head [read $file 65536]
    close $file
    if {![regexp {library\s*\(\s*"?([^")\s]+)"?\s*\)} $head -> name]
        || ![regexp {nom_voltage\s*:\s*([-\d.]+)} $head -> voltage]
        || ![regexp {nom_temperature\s*:\s*([-\d.]+)} $head -> temperature]} {
        error "handoff: $path has no library name, nominal voltage or nominal temperature in its head"
    }
    return [list $name [expr {double($voltage)}] [expr {double($temperature)}]]
}

# Load a level from its delivered netlist, constraints and parasitics at one corner
# The strip's netlist takes the partition's delivered view of the same corner.
proc read_delivered_level {views level corner mode} {
    define_corners $corner
    foreach library $::env(HANDOFF_LIBS_$corner) {
        read_liberty -corner $corner [handoff_file $library]
    }
    if {$level eq "sed_top"} {
        read_liberty -corner $corner [handoff_file $views/sed_shank_$corner.lib]
    }
    read_verilog [handoff_file $views/$level.v]
    if {![link_design -no_black_boxes $level]} {
        error "handoff: $level.v has cells that no library of the $corner corner defines"
    }
    read_sdc [handoff_file $views/${level}_$mode.sdc]
    read_spef -corner $corner [handoff_file $views/${level}_$corner.spef]
}
