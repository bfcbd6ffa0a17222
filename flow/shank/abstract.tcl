# Partition abstract for the top

source flow/common/stage.tcl
source flow/shank/settings.tcl

# Load one corner alone
# With both corners loaded, the fast view would take the slow corner's
# clock-to-output and hide hold misses at the top.
set corner $::env(ABSTRACT_CORNER)
set liberty [dict get [list slow $::env(LIB_SLOW) typical $::env(LIB_TYPICAL) fast $::env(LIB_FAST)] $corner]
read_libraries [list $liberty]
read_db $::env(FLOW_RESULTS)/final.odb
read_rc_values

# Write the LEF abstract ahead of extraction, which drops the router's patches
set output $::env(FLOW_RESULTS)/abstract
file mkdir $output
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $output/sed_shank.lef
    write_verilog $output/sed_shank.v
    flow_note "wrote the LEF abstract and the netlist"
}

# Extract with the kit's rules of the corner
set spef [dict get [extract_corners $::env(FLOW_RESULTS)/abstract [list $corner]] $corner]
read_spef $spef

# Read the constraints without their driving cells
# A driving cell on the clock port would be counted into every arc of the
# view, and the top gives its own drivers.
set file [open $::env(FLOW_SDC)]
set text [read $file]
close $file
regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text
set file [open $output/sed_shank_$corner.sdc w]
puts $file $text
close $file
set ::clock_tree_built 1
read_sdc $output/sed_shank_$corner.sdc
read_spef $spef

write_timing_model -library_name sed_shank_$corner $output/sed_shank_$corner.lib
flow_note "wrote the $corner timing view"

# Write the mean register arrival beside the view
# The top lines its own registers up with the partition's mean register arrival.
# The view's clock tree path is a derated figure and not that mean, so the mean
# is tabled here over the transition at the clk pin.
set file [open $output/sed_shank_$corner.arrival w]
puts $file "# sed_shank $corner: mean rising arrival of clk at the registers, ns, against the clk pin's transition, ns"
foreach transition {0.0 0.025 0.05 0.1 0.2 0.4 0.8} {
    set_input_transition $transition [get_ports clk]
    set mean [mean_clock_arrival clk]
    puts $file [format "%.3f %.4f" $transition $mean]
    flow_note [format "mean register arrival %.4f ns at a %.3f ns transition on clk" $mean $transition]
}
close $file
