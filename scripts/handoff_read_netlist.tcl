# Hand-off netlist read-back

source scripts/handoff_common.tcl

set views $::env(HANDOFF_DIR)
set level $::env(READ_LEVEL)
set kind $::env(READ_NETLIST)
set netlist $views/$level[dict get {plain .v powered .pg.v} $kind]

# Read the kit, the memory and, for the strip, the partition's views
read_lef [handoff_file $::env(TECH_LEF)]
read_lef [handoff_file $::env(CELL_LEF)]
read_lef [handoff_file $::env(HANDOFF_SRAM_LEF)]
read_liberty [handoff_file $::env(LIB_SLOW)]
read_liberty [handoff_file $::env(HANDOFF_SRAM_LIB)]
if {$level eq "sed_top"} {
    read_lef [handoff_file $views/sed_shank.lef]
    read_liberty [handoff_file $views/sed_shank_slow.lib]
}

# Link
read_verilog [handoff_file $netlist]
link_design $level
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
    error "handoff: linking [file tail $netlist] made no design $level"
}

# Count every instance of the file
# An instance of a cell that no LEF defines would be left out of the design.
set file [open $netlist]
set written 0
while {[gets $file line] >= 0} {
    if {[regexp {^\s*(?:\\\S+|[A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(} $line]
        && ![regexp {^\s*module\s} $line]} {
        incr written
    }
}
close $file
set linked [llength [$block getInsts]]
if {$linked != $written} {
    error "handoff: [file tail $netlist] has $written instances, and $linked of them linked"
}

# Check the pins of every instance
# No input may float, and in the netlist with supplies no supply pin either.
set floating {}
set unpowered {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} continue
        set term [$iterm getMTerm]
        if {[$term getSigType] in {POWER GROUND}} {
            lappend unpowered [$iterm getName]
        } elseif {[$term getIoType] eq "INPUT"} {
            lappend floating [$iterm getName]
        }
    }
}
if {[llength $floating]} {
    error "handoff: [llength $floating] inputs float in [file tail $netlist], such as [lrange $floating 0 4]"
}
if {$kind eq "powered" && [llength $unpowered]} {
    error "handoff: [llength $unpowered] supply pins are open in [file tail $netlist], such as [lrange $unpowered 0 4]"
}
handoff_note "[file tail $netlist]: linked $linked instances and [llength [$block getNets]] nets, no input open"
handoff_note "PASS: [file tail $netlist] linked"
