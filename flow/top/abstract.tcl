# sed_top abstract for the chip

source flow/top/settings.tcl

# Load one corner alone
# With both corners loaded, the fast view would take the slow corner's
# clock-to-output and hide hold misses at the chip level.
# The stages time slow and fast only, so the typical views are named here.
set cell_libs(typical) $::env(LIB_TYPICAL)
set shank_libs(typical) $::env(TOP_SHANK_LIB_TYPICAL)
set corner $::env(ABSTRACT_CORNER)
read_liberty $cell_libs($corner)
read_liberty $shank_libs($corner)
read_liberty $sram_lib
read_db $build/finish.odb
source $platform/setRC.tcl

# Pick the mode
# The shift view takes the functional session's parasitics of the same corner, and
# only the functional sessions write the LEF, the SPEF and the netlist.
set mode func
if {[info exists ::env(ABSTRACT_MODE)]} {
    set mode $::env(ABSTRACT_MODE)
}
if {$mode eq "func"} {
    set view sed_top_$corner
    set constraints $sdc_file
} elseif {$mode eq "shift"} {
    set view sed_top_shift_$corner
    set constraints $shift_sdc_file
} else {
    error "abstract: unknown mode '$mode'"
}
set output $build/abstract
file mkdir $output
set spef $output/sed_top_$corner.spef

# Write the LEF abstract ahead of extraction
if {$mode eq "func" && $corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $output/sed_top.lef
    flow_note "wrote the LEF abstract"
}

# Extract with the kit's rules of the corner
# The hand-off parasitics use the same rules, so the view and the SPEF agree.
if {$mode eq "func"} {
    set rules [dict get {slow max typical nom fast min} $corner]
    define_process_corner -ext_model_index 0 $rules
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
    write_spef $spef
} elseif {![file exists $spef]} {
    error "abstract: $spef is missing, so the $corner shift view has no parasitics"
}

# Read the constraints of the mode without their driving cells
# A driving cell on a clock port would be counted into every arc of the view,
# and the chip gives its own drivers.
set file [open $constraints]
set text [read $file]
close $file
regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text
set file [open $output/$view.sdc w]
puts $file $text
close $file
set ::clock_tree_built 1
read_sdc $output/$view.sdc
set_propagated_clock [all_clocks]
read_spef $spef

write_timing_model -library_name $view $output/$view.lib
flow_note "wrote the $corner timing view of the $mode mode"

# Write the netlist once
# The corner sessions may run side by side.
if {$mode eq "func" && $corner eq "slow"} {
    write_verilog $output/sed_top.v
    flow_note "wrote the netlist"
}
