# Partition scan flop swap

source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/shank/settings.tcl

load_stage floorplan

set swapped [swap_scan_flops $scan_flop_map $scan_enable_port]
flow_note "swapped $swapped flip-flops for scan flip-flops"

# Every register must now be a scan flop
set plain {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isSequential] && ![is_scan_flop $inst]
        && ![string match $clock_gate_cell [[$inst getMaster] getName]]} {
        lappend plain "[$inst getName] ([[$inst getMaster] getName])"
    }
}
if {[llength $plain]} {
    error "registers without a scan twin: [lrange $plain 0 9]"
}

set gates [check_clock_gates $clock_gate_cell $scan_enable_port]
flow_note "$gates clock gates take SCE from $scan_enable_port"

flow_note [format "cell area %.1f um2 with taps" [block_area]]
save_stage scan_swap
