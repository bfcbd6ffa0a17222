# Partition reset through an extra inverter

read_db $::env(PLACE_STOP_DB)
set block [ord::get_db_block]
set pin [[$block findInst u_shank2] findITerm rst_n]
set net [$pin getNet]
if {$net eq "NULL"} { error "bad case: u_shank2/rst_n is not connected" }

# Put an inverter between the pin and its net
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__inv_2] reset_fault_inverter]
set inverted [odb::dbNet_create $block reset_fault_net]
$pin disconnect
$pin connect $inverted
[$inverter findITerm A] connect $net
[$inverter findITerm Y] connect $inverted

# Place it at the pin
set box [$pin getBBox]
$inverter setLocation [$box xMin] [$box yMin]
$inverter setPlacementStatus PLACED
puts "fault: u_shank2/rst_n behind [$inverter getName] on [$net getName]"

write_db $::env(PLACE_STOP_BAD_DB)
