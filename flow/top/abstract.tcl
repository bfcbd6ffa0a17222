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

# Write the LEF abstract ahead of extraction
set output $build/abstract
file mkdir $output
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $output/sed_top.lef
    flow_note "wrote the LEF abstract"
}

# Extract with the kit's rules of the corner
# The hand-off parasitics use the same rules, so the view and the SPEF agree.
set rules [dict get {slow max typical nom fast min} $corner]
define_process_corner -ext_model_index 0 $rules
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
set spef $output/sed_top_$corner.spef
write_spef $spef

# Read the functional constraints without their driving cells
# A driving cell on a clock port would be counted into every arc of the view,
# and the chip gives its own drivers.
set file [open $sdc_file]
set text [read $file]
close $file
regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text
set file [open $output/sed_top_$corner.sdc w]
puts $file $text
close $file
set ::clock_tree_built 1
read_sdc $output/sed_top_$corner.sdc
set_propagated_clock [all_clocks]
read_spef $spef

write_timing_model -library_name sed_top_$corner $output/sed_top_$corner.lib
flow_note "wrote the $corner timing view"

# Write the netlist once
# The corner sessions may run side by side.
if {$corner eq "slow"} {
    write_verilog $output/sed_top.v
    flow_note "wrote the netlist"
}
