# Level netlist and parasitics

set database $::env(EXPORT_DB)
set output $::env(EXPORT_DIR)
set corner $::env(EXPORT_CORNER)
set parasitics $::env(EXPORT_PARASITICS)
if {![file exists $database]} {
    error "export: $database is not there"
}
if {$corner ni {slow typical fast} || $parasitics ni {extract estimate}} {
    error "export: unknown corner '$corner' or parasitics '$parasitics'"
}
file mkdir $output

# Read one corner
define_corners $corner
foreach library $::env(EXPORT_LIBS) {
    read_liberty -corner $corner $library
}
read_db $database
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set design [$block getName]
puts "export: $design from $database, $corner corner"

# Write the netlist without physical-only cells
# Taps, fillers and decaps carry no signal and have no timing view.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach term [$master getMTerms] {
            if {[$term getSigType] ni {POWER GROUND}} { incr signals }
        }
        if {$signals == 0} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $output/$design.v
puts "export: wrote $output/$design.v"

# Count the routed nets
set routed 0
set nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    incr nets
    if {[$net getWire] ne "NULL"} { incr routed }
}
puts "export: $routed of $nets signal nets have routed wires"

# Write the parasitics of this corner
# Slow takes the kit's maximum RC rules, typical the nominal and fast the minimum.
set spef $output/${design}_$corner.spef
if {$parasitics eq "extract"} {
    if {$routed == 0} {
        error "export: $database has no routed wires to extract"
    }
    set rules [dict get {slow max typical nom fast min} $corner]
    define_process_corner -ext_model_index 0 $rules
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
    write_spef $spef
} else {
    estimate_parasitics -placement -spef_file $spef
}
if {![file exists $spef] || [file size $spef] == 0} {
    error "export: no parasitics were written to $spef"
}
puts "export: wrote $spef ($parasitics)"
