# Hand-off timing view read-back

source scripts/handoff_common.tcl

set views $::env(HANDOFF_DIR)
set level $::env(READ_LEVEL)
set corner $::env(READ_CORNER)
set work $::env(HANDOFF_WORK)/model
file mkdir $work

# Name the view of the mode
# The functional view bears the level and corner alone, and the shift view adds its mode.
set mode func
if {[info exists ::env(READ_MODE)]} {
    set mode $::env(READ_MODE)
}
if {$mode eq "func"} {
    set view ${level}_$corner
} elseif {$mode eq "shift"} {
    set view ${level}_shift_$corner
} else {
    error "handoff: unknown mode '$mode' of the timing view read-back"
}

# Write a wrapper that holds the block as one cell
# Its ports are the block's own, taken from the delivered netlist.
set ports [netlist_ports $views/$level.v $level]
set wrapper $work/$view.v
set file [open $wrapper w]
puts $file "module ${level}_wrapper ([join [lmap port $ports {lindex $port 3}] {, }]);"
foreach port $ports {
    lassign $port direction msb lsb name
    puts $file [expr {$msb eq "" ? "  $direction $name;" : "  $direction \[$msb:$lsb\] $name;"}]
}
puts $file "  $level u_block ([join [lmap port $ports {format {.%s(%s)} [lindex $port 3] [lindex $port 3]}] {, }]);"
puts $file "endmodule"
close $file

# Check the view's corner against the kit's library of that corner
lassign [liberty_corner $views/$view.lib] name voltage temperature
lassign [liberty_corner [lindex $::env(HANDOFF_LIBS_$corner) 0]] kit_name kit_voltage kit_temperature
if {$name ne $view || $voltage != $kit_voltage || $temperature != $kit_temperature} {
    error "handoff: $view.lib is library $name at $voltage V and $temperature C,\
        and the $corner corner is $kit_voltage V and $kit_temperature C"
}
handoff_note "$view.lib: library $name at $voltage V and $temperature C, as $kit_name"

# Link the wrapper against the view alone
define_corners $corner
read_liberty -corner $corner [handoff_file $views/$view.lib]
if {[get_lib_cells -quiet */$level] eq ""} {
    error "handoff: $view.lib defines no cell $level"
}
read_verilog $wrapper
if {![link_design -no_black_boxes ${level}_wrapper]} {
    error "handoff: the wrapper of $level did not link against $view.lib"
}

# Check the cell's pins against the netlist's ports
set pins [lmap pin [get_pins u_block/*] { string range [get_full_name $pin] [string length u_block/] end }]
compare_names "$view.lib pins against the ports of $level.v" [port_bits $ports] $pins

# Keep the cell's own arcs
# The timer also returns the wire edges of the wrapper's nets, which every connected
# pin has, so those are dropped before counting.
proc cell_arcs {edges} {
    lmap edge $edges { if {[$edge role] eq "wire"} continue; set edge }
}

# Count the arcs at every pin
# Inputs that drive nothing inside the block have no arc and are only listed. The clock
# ports of the mode's constraints must have arcs.
set file [open [handoff_file $views/${level}_$mode.sdc]]
set constraints [split [read $file] \n]
close $file
set clocks {}
set held {}
foreach line $constraints {
    if {[regexp {^create_clock .*\[get_ports \{(\S+)\}\]} $line -> port]} { lappend clocks $port }
    if {[regexp {^set_case_analysis \S+ \[get_ports \{(\S+)\}\]} $line -> port]} { lappend held $port }
}
if {![llength $clocks]} {
    error "handoff: ${level}_$mode.sdc creates no clock on a port"
}
if {$mode eq "shift" && [llength $clocks] != 1} {
    error "handoff: ${level}_shift.sdc creates [llength $clocks] clocks on ports ([join $clocks {, }]), not one"
}
set arcs 0
set bare {}
foreach pin [get_pins u_block/*] {
    set from [cell_arcs [get_timing_edges -from $pin]]
    set count [expr {[llength $from] + [llength [cell_arcs [get_timing_edges -to $pin]]]}]
    set name [string range [get_full_name $pin] [string length u_block/] end]
    if {$count == 0} {
        if {$name in $clocks} {
            error "handoff: clock pin $name of $view.lib has no arc"
        }
        lappend bare $name
    }
    incr arcs [llength $from]
}
if {$arcs == 0} {
    error "handoff: $view.lib has no timing arc"
}
set listed [expr {[llength $bare] ? "[llength $bare] pins without an arc: $bare" : "an arc at every pin"}]
handoff_note "$view.lib: $arcs arcs, clocks [join $clocks {, }], $listed"

# Require arcs of the scan clock at every scan port of the shift view
# Every scan input needs a setup and a hold arc from the clock, and every scan output
# an arc from it. scan_en is left out only while the shift constraints hold it, because
# a held port is not timed.
if {$mode eq "shift"} {
    set clock [lindex $clocks 0]
    set scan_ports {}
    foreach name [port_bits $ports] {
        if {![string match scan_* $name] || $name eq $clock} continue
        if {$name eq "scan_en" && $name in $held} continue
        lappend scan_ports $name
    }
    if {![llength $scan_ports]} {
        error "handoff: $level.v has no scan port to check in $view.lib"
    }
    set faults {}
    foreach name $scan_ports {
        set pin [get_pins u_block/$name]
        set roles [lmap edge [cell_arcs [get_timing_edges -from u_block/$clock -to $pin]] { $edge role }]
        if {[get_property $pin direction] eq "input"} {
            set needed {setup hold}
        } else {
            set needed {{Reg Clk to Q}}
        }
        foreach role $needed {
            if {$role ni $roles} { lappend faults "$name ($role)" }
        }
    }
    if {[llength $faults]} {
        error "handoff: $view.lib misses [llength $faults] arcs of $clock at scan ports,\
            such as [join [lrange $faults 0 4] {, }]"
    }
    handoff_note "$view.lib: $clock arcs at all [llength $scan_ports] scan ports, held [join $held {, }]"
}
handoff_note "PASS: $view.lib read and linked"
