# Hand-off netlists, parasitics and constraints

source scripts/handoff_common.tcl

set level $::env(HANDOFF_LEVEL)
set output $::env(HANDOFF_DIR)
set step $::env(HANDOFF_STEP)
set corners {slow typical fast}
file mkdir $output

# Load the routed layout
read_db [handoff_file $::env(HANDOFF_DB)]
set block [ord::get_db_block]
if {[$block getName] ne $level} {
    error "export: $::env(HANDOFF_DB) holds [$block getName], not $level"
}

switch $step {
    netlist {
        # Find the cells without signal pins
        # Taps, fill and decaps carry no signal and have no timing arcs, so the netlist
        # for timing leaves them out. The netlist with supplies keeps every cell for LVS.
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

        # Write both netlists
        write_verilog -remove_cells $physical $output/$level.v
        write_verilog -include_pwr_gnd $output/$level.pg.v
        set cells [llength [$block getInsts]]
        set without 0
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] in $physical} { incr without }
        }
        handoff_note "$level: wrote $level.v with [expr {$cells - $without}] cells and $level.pg.v with $cells cells"
    }
    spef {
        # Extract with the kit's rules of the corner
        # Slow takes the maximum RC rules, typical the nominal and fast the minimum.
        set corner $::env(HANDOFF_CORNER)
        set rules [dict get {slow max typical nom fast min} $corner]
        define_process_corner -ext_model_index 0 $rules
        extract_parasitics -ext_model_file [handoff_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre]
        write_spef $output/${level}_$corner.spef
        handoff_note "$level: wrote ${level}_$corner.spef with the $rules RC rules"
    }
    sdc {
        # Time the routed layout at every corner
        # The port budgets count from the register nearest the mean clock arrival at
        # all three corners, so the written constraints name that register.
        define_corners {*}$corners
        foreach corner $corners {
            foreach library $::env(HANDOFF_LIBS_$corner) {
                read_liberty -corner $corner [handoff_file $library]
            }
            read_spef -corner $corner [handoff_file $output/${level}_$corner.spef]
        }

        # Read the constraints of the mode with the tree built
        set mode $::env(SIGNOFF_MODE)
        set ::clock_tree_built 1
        read_sdc [handoff_file $::env(HANDOFF_SDC)]
        set_propagated_clock [all_clocks]

        # Write them resolved
        # The written file needs neither the mode variable nor the procedures that the
        # source constraints read, so the integrator can read it with any timer.
        set sdc $output/${level}_$mode.sdc
        write_sdc -digits 4 $sdc.new

        # Drop the library from the driving cells
        # The writer names the first library that holds the cell, the slow one, and a
        # timer that loads another corner would refuse those lines.
        set file [open $sdc.new]
        set text [read $file]
        close $file
        set named [regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text]
        if {[regexp -line {^set_driving_cell .*-library} $text]} {
            error "export: a driving cell in $sdc still names its library"
        }
        set file [open $sdc w]
        puts -nonewline $file $text
        close $file
        file delete $sdc.new
        handoff_note "$level: wrote ${level}_$mode.sdc for the $mode mode, $named driving cells without their library"
    }
    default {
        error "export: unknown step '$step'"
    }
}
