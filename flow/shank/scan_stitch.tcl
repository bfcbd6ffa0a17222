# Partition scan chains

source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/shank/settings.tcl

load_stage global_place

set lengths [stitch_scan_chains $scan_chains $scan_in_port $scan_out_port \
    $lockup_cell $scan_column_width $scan_no_chain_end]
flow_note "stitched [llength $lengths] chains of [join $lengths {, }] flops"

global_connect
save_stage scan_stitch
