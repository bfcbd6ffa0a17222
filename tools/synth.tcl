# Synthesis of one level

lassign $argv top file_list sdc out_dir threads
if {$threads eq ""} {
    error "usage: gatesyn tools/synth.tcl TOP FILE_LIST SDC OUT_DIR THREADS"
}
set_thread_count $threads
file mkdir $out_dir

# Read the slow corner, then the views of blocks and memories
# The first library sets the time unit, so the kit comes first. The kit's cell LEF
# changes the choice of cells, so it is read only where SYNTH_LEF names it.
read_liberty $::env(LIB_SLOW)
if {[info exists ::env(SYNTH_LIBERTY)]} {
    foreach library $::env(SYNTH_LIBERTY) { read_liberty $library }
}
read_lef $::env(TECH_LEF)
if {[info exists ::env(SYNTH_LEF)] && [llength $::env(SYNTH_LEF)] > 0} {
    read_lef {*}$::env(SYNTH_LEF)
}

# Bar cells that scan insertion cannot swap
set_dont_use $::env(KIT_DONT_USE)
set_dont_use $::env(SYNTH_DONT_USE)

# Read the sources
set sources {}
set list_file [open $file_list]
foreach line [split [read $list_file] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} { lappend sources $line }
}
close $list_file
puts "flow: reading [llength $sources] source files"
read_rtl -top $top {*}$sources

# Keep registers by name for the RTL comparison at sign-off
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc

# Build
synthesize -stages $out_dir/stages

# Count the level's own cells
set macros [get_cells -filter "is_macro == true" *]
set own [expr {[llength [get_cells *]] - [llength $macros]}]
puts "flow: $own cells of $top's own, besides [llength $macros] macros"

# Report cells, area and the worst paths
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 3 -group_path_count 3 -digits 3 > $out_dir/paths.rpt
report_worst_slack -max -digits 3 > $out_dir/slack.rpt
write_netlist $out_dir/$top.v
