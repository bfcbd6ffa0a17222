# Top with a late event lane between two partitions

read_liberty $::env(LIB_SLOW)
read_liberty $::env(SRAM_LIB)
read_liberty $::env(SHANK_LIB)
read_db $::env(BAD_SOURCE_DB)

# Put a chain of delay cells in front of one west lane pin
# Lane 0 record bit 0 of u_shank2 comes from u_shank1's station register.
# Twelve delay cells of about 1 ns at the slow corner push it past both the
# 4.0 ns west input budget and the cycle.
set pin [get_pins {u_shank2/evt_w_record[0]}]
set box [[[ord::get_db_block] findInst u_shank2] getBBox]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set location [list [expr {[$box xMin] / double($dbu) - 10}] [expr {[$box yMin] / double($dbu) + 400}]]
for {set step 0} {$step < 12} {incr step} {
    insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd3_1 -load_pins $pin -location $location \
        -buffer_name late_lane -net_name late_lane
}
puts "fault: 12 delay cells in front of u_shank2/evt_w_record\[0\]"

file mkdir [file dirname $::env(BAD_DB)]
write_db $::env(BAD_DB)
