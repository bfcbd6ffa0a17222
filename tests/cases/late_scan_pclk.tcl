# Top with a late scan_clk branch to the pclk tree

read_liberty $::env(LIB_FAST)
read_liberty $::env(SRAM_LIB)
read_liberty $::env(SHANK_LIB)
read_db $::env(BAD_SOURCE_DB)

# Put clock delay cells in front of the pclk root mux's scan_clk input
# Only the test modes pass that input, so the functional clocks keep their
# timing. Two cells of about 0.3 ns each at the fast corner make the pclk
# registers capture well after the clk registers that feed the handshakes.
set cells 2
if {[info exists ::env(BAD_CELLS)]} {
    set cells $::env(BAD_CELLS)
}
set pin [get_pins u_apb_clock_mux.u_mux/A1]
# Release the mux and its scan_clk wire, which the top's clock flow keeps from repair
unset_dont_touch [get_cells u_apb_clock_mux.u_mux]
unset_dont_touch [get_nets -of_objects $pin]
set box [[[ord::get_db_block] findInst u_apb_clock_mux.u_mux] getBBox]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu) - 5}]]
for {set step 0} {$step < $cells} {incr step} {
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkdlybuf4s50_1 -load_pins $pin -location $location \
        -buffer_name late_scan_pclk -net_name late_scan_pclk
}
puts "fault: $cells delay cells in front of u_apb_clock_mux.u_mux/A1"

file mkdir [file dirname $::env(BAD_DB)]
write_db $::env(BAD_DB)
