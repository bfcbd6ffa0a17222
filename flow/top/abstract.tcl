# sed_top abstract for the chip

source flow/top/settings.tcl

# Load one corner alone
# With both corners loaded, the fast view would take the slow corner's
# clock-to-output and hide hold misses at the chip level.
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

# Extract
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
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
write_verilog $output/sed_top.v
flow_note "wrote the $corner timing view and the netlist"
