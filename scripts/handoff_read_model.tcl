# Hand-off timing view read-back

source scripts/handoff_common.tcl

set views $::env(HANDOFF_DIR)
set level $::env(READ_LEVEL)
set corner $::env(READ_CORNER)
set work $::env(HANDOFF_WORK)/model
file mkdir $work

# Write a wrapper that holds the block as one cell
# Its ports are the block's own, taken from the delivered netlist.
set ports [netlist_ports $views/$level.v $level]
set wrapper $work/${level}_$corner.v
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
lassign [liberty_corner $views/${level}_$corner.lib] name voltage temperature
lassign [liberty_corner [lindex $::env(HANDOFF_LIBS_$corner) 0]] kit_name kit_voltage kit_temperature
if {$name ne "${level}_$corner" || $voltage != $kit_voltage || $temperature != $kit_temperature} {
    error "handoff: ${level}_$corner.lib is library $name at $voltage V and $temperature C,\
        and the $corner corner is $kit_voltage V and $kit_temperature C"
}
handoff_note "${level}_$corner.lib: library $name at $voltage V and $temperature C, as $kit_name"

# Link the wrapper against the view alone
define_corners $corner
read_liberty -corner $corner [handoff_file $views/${level}_$corner.lib]
if {[get_lib_cells -quiet */$level] eq ""} {
    error "handoff: ${level}_$corner.lib defines no cell $level"
}
read_verilog $wrapper
if {![link_design -no_black_boxes ${level}_wrapper]} {
    error "handoff: the wrapper of $level did not link against ${level}_$corner.lib"
}

# Check the cell's pins against the netlist's ports
set pins [lmap pin [get_pins u_block/*] { string range [get_full_name $pin] [string length u_block/] end }]
compare_names "${level}_$corner.lib pins against the ports of $level.v" [port_bits $ports] $pins

# Keep the cell's own arcs
# The timer also returns the wire edges of the wrapper's nets, which every connected
# pin has, so those are dropped before counting.
proc cell_arcs {edges} {
    lmap edge $edges { if {[$edge role] eq "wire"} continue; set edge }
}

# Count the arcs at every pin
# Inputs that drive nothing inside the block have no arc and are only listed. The clock
# ports of the functional constraints must have arcs.
set file [open [handoff_file $views/${level}_func.sdc]]
set clocks {}
foreach line [split [read $file] \n] {
    if {[regexp {^create_clock .*\[get_ports \{(\S+)\}\]} $line -> port]} { lappend clocks $port }
}
close $file
if {![llength $clocks]} {
    error "handoff: ${level}_func.sdc creates no clock on a port"
}
set arcs 0
set bare {}
foreach pin [get_pins u_block/*] {
    set from [cell_arcs [get_timing_edges -from $pin]]
    set count [expr {[llength $from] + [llength [cell_arcs [get_timing_edges -to $pin]]]}]
    set name [string range [get_full_name $pin] [string length u_block/] end]
    if {$count == 0} {
        if {$name in $clocks} {
            error "handoff: clock pin $name of ${level}_$corner.lib has no arc"
        }
        lappend bare $name
    }
    incr arcs [llength $from]
}
if {$arcs == 0} {
    error "handoff: ${level}_$corner.lib has no timing arc"
}
set listed [expr {[llength $bare] ? "[llength $bare] pins without an arc: $bare" : "an arc at every pin"}]
handoff_note "${level}_$corner.lib: $arcs arcs, clocks [join $clocks {, }], $listed"
handoff_note "PASS: ${level}_$corner.lib read and linked"
