# Slowed clock branch for the clock insertion check

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkdlybuf4s50_1]

# Pick the first register by name
set names [lsort [lmap inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
    $inst getName
}]]
set register [$block findInst [lindex $names 0]]
set clock_pin [$register findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect

# Put six delay cells between its clock net and its clock pin
lassign [$register getLocation] x y
for {set index 0} {$index < 6} {incr index} {
    set cell [odb::dbInst_create $block $delay_master clock_fault_$index]
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block clock_fault_net_$index]
    [$cell findITerm X] connect $net
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
}
$clock_pin connect $net
puts "fault: [$register getName] clocked through 6 delay cells"

write_def $::env(CHECK_BAD_DEF)
