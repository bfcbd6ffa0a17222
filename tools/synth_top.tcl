# Synthesis of the top level
#
# gatesyn tools/synth_top.tcl TOP FILE_LIST SDC OUT_DIR THREADS

lassign $argv top file_list sdc out_dir threads
if {$threads eq ""} {
    error "usage: gatesyn tools/synth_top.tcl TOP FILE_LIST SDC OUT_DIR THREADS"
}
set_thread_count $threads
file mkdir $out_dir

# Read the slow corner, then the partition and the memory
# The first library sets the time unit, so the kit comes first.
read_liberty $::env(LIB_SLOW)
read_liberty $::env(TOP_SHANK_LIB_SLOW)
read_liberty $::env(TOP_SRAM_LIB)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF) $::env(TOP_SRAM_LEF) $::env(TOP_SHANK_LEF)

# Bar cells that scan insertion cannot swap
set_dont_use $::env(KIT_DONT_USE)
set_dont_use $::env(SYNTH_DONT_USE)

# Read the sources
# The partition RTL is left out, so sed_shank stays the cell of its abstract.
set sources {}
set list_file [open $file_list]
foreach line [split [read $list_file] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} { lappend sources $line }
}
close $list_file
puts "flow: reading [llength $sources] source files"
read_rtl -top $top {*}$sources

# Build the snippet request queue from flops
# Its 192 entries of 22 bits exceed the default limit on a memory built from registers.
set_memory_limit 8192

# Keep registers by name for the RTL comparison at sign-off
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out_dir/stages

# Count the top's own cells
set macros [get_cells -filter "is_macro == true" *]
set own [expr {[llength [get_cells *]] - [llength $macros]}]
puts "flow: $own cells of the top's own, besides [llength $macros] macros"

report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 3 -group_path_count 3 -digits 3 > $out_dir/paths.rpt
report_worst_slack -max -digits 3 > $out_dir/slack.rpt
write_netlist $out_dir/$top.v
