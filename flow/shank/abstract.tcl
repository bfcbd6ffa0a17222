# Partition abstract for the top

source flow/common/stage.tcl
source flow/shank/settings.tcl

# Load one corner alone
# With both corners loaded, the fast view would take the slow corner's
# clock-to-output and hide hold misses at the top.
set corner $::env(ABSTRACT_CORNER)
set liberty [dict get [list slow $::env(LIB_SLOW) fast $::env(LIB_FAST)] $corner]
read_libraries [list $liberty]
read_db $::env(FLOW_RESULTS)/place.odb
read_rc_values

# Read the constraints without their driving cells
# A driving cell on the clock port would be counted into every arc of the
# view, and the top gives its own drivers.
set output $::env(FLOW_RESULTS)/abstract
file mkdir $output
set file [open $::env(FLOW_SDC)]
set text [read $file]
close $file
regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text
set file [open $output/sed_shank_$corner.sdc w]
puts $file $text
close $file
read_sdc $output/sed_shank_$corner.sdc

estimate_parasitics -placement
write_timing_model -library_name sed_shank_$corner $output/sed_shank_$corner.lib
flow_note "wrote the $corner timing view"

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $output/sed_shank.lef
    flow_note "wrote the LEF abstract"
}
