# Synthesis of one level

lassign $argv top file_list sdc out_dir threads
if {$threads eq ""} {
    error "usage: gatesyn tools/synth.tcl TOP FILE_LIST SDC OUT_DIR THREADS"
}
set_thread_count $threads
file mkdir $out_dir

# Read the slow corner and the technology
read_liberty $::env(LIB_SLOW)
read_lef $::env(TECH_LEF)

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
read_rtl -top $top {*}$sources

# Keep registers by name for the RTL comparison at sign-off
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc

# Build
synthesize -stages $out_dir/stages

# Report cells, area and the worst paths
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 3 -group_path_count 3 -digits 3 > $out_dir/paths.rpt
report_worst_slack -max -digits 3 > $out_dir/slack.rpt
write_netlist $out_dir/$top.v
