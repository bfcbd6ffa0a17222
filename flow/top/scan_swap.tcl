# sed_top scan flop swap

source flow/top/settings.tcl
source flow/common/scan.tcl
open_stage $build/floorplan.odb

set block [ord::get_db_block]

# Note the group of each flop
# The swap makes new instances, which would drop out of the east logic region.
set members {}
foreach group [$block getGroups] {
    foreach inst [$group getInsts] { dict set members [$inst getName] [$group getName] }
}

set swapped [swap_scan_flops $scan_flop_map $scan_enable_port]
flow_note "swapped $swapped flip-flops for scan flip-flops"

# Put the new flops back in their groups
set regrouped 0
dict for {name group_name} $members {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst getGroup] ne "NULL"} continue
    [$block findGroup $group_name] addInst $inst
    incr regrouped
}
flow_note "$regrouped scan flops back in their placement groups"

# Check that no plain register is left
set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} continue
    if {[is_scan_flop $inst] || [string match $clock_gate_cell [$master getName]]} continue
    lappend plain "[$inst getName] ([$master getName])"
}
if {[llength $plain]} {
    error "scan_swap: registers without a scan twin: [lrange $plain 0 9]"
}

set gates [check_clock_gates $clock_gate_cell $scan_enable_port]
flow_note "$gates clock gates take SCE from $scan_enable_port"

write_stage scan_swap
