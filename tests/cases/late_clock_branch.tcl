# Top with a late clock branch to one partition

read_liberty $::env(LIB_SLOW)
read_liberty $::env(SRAM_LIB)
read_liberty $::env(SHANK_LIB)
read_db $::env(BAD_SOURCE_DB)

# Put small buffers in front of u_shank2's clk pin, three unless told
# Each adds well over 0.1 ns, so three spread the four clk pins past the
# limit, and twelve make u_shank2 capture after its west neighbour's data.
set buffers 3
if {[info exists ::env(BAD_BUFFERS)]} {
    set buffers $::env(BAD_BUFFERS)
}
set pin [get_pins u_shank2/clk]
# Release the tap net, which the top's clock flow keeps from repair
unset_dont_touch [get_nets -of_objects $pin]
set box [[[ord::get_db_block] findInst u_shank2] getBBox]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMax] / double($dbu) + 10}]]
for {set step 0} {$step < $buffers} {incr step} {
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_1 -load_pins $pin -location $location \
        -buffer_name late_clock -net_name late_clock
}
puts "fault: $buffers buffers in front of u_shank2/clk"

file mkdir [file dirname $::env(BAD_DB)]
write_db $::env(BAD_DB)
