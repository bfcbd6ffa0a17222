# sed_top scan capture mode

# Scan clock
# Both root muxes pass scan_clk, so it clocks the core and the APB flops alike, and
# every path between the two trees is timed within one clock.
create_clock -name scan_clk -period 50.0 [get_ports scan_clk]

# Select scan_clk and capture
# Capture is the cycle between two shifts: the root muxes stay on scan_clk, scan_en is
# low, and every flop takes its functional D input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Name scan_clk behind the pclk root mux
# As in the shift mode, the APB ports count from the mean arrival at the pclk flops.
# This clock is scan_clk itself with the same edges, so the clk to pclk handshakes are
# timed as paths within one clock, with the common wire from the port credited.
create_generated_clock -name scan_pclk -source [get_ports scan_clk] -master_clock scan_clk \
    -divide_by 1 [get_pins u_apb_clock_mux.u_mux/X]
set_clock_uncertainty -setup 0.37 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Widen the memory derate
# The memory has a typical view only, which stands in for every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# Port drive and load
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]
set scan_apb [at_mean_arrival scan_pclk]

# Ports
# The tester applies and strobes the ports with the shift mode's budgets.
set held [get_ports {scan_clk test_mode scan_en rst_n presetn}]
set apb_ports [get_ports {apb_* scan_apb_in scan_apb_out}]
set inputs {}
set apb_inputs {}
foreach port [all_inputs] {
    if {[lsearch -exact $held $port] >= 0} continue
    if {[lsearch -exact $apb_ports $port] >= 0} { lappend apb_inputs $port } else { lappend inputs $port }
}
set outputs {}
set apb_outputs {}
foreach port [all_outputs] {
    if {[lsearch -exact $apb_ports $port] >= 0} { lappend apb_outputs $port } else { lappend outputs $port }
}
set_input_delay {*}$scan -max 10.0 $inputs
set_input_delay {*}$scan -min 0.0 $inputs
set_output_delay {*}$scan -max 10.0 $outputs
set_output_delay {*}$scan -min 0.0 $outputs
set_input_delay {*}$scan_apb -max 10.0 $apb_inputs
set_input_delay {*}$scan_apb -min 0.0 $apb_inputs
set_output_delay {*}$scan_apb -max 10.0 $apb_outputs
set_output_delay {*}$scan_apb -min 0.0 $apb_outputs

# Asynchronous resets
# test_mode holds every synchronized reset off, but rst_n and presetn still clear the
# first stages of their synchronizers. The tester holds them high through shift and
# capture, so their removal checks are not timed. They stay bounded to one core period
# as asynchronous inputs, as in the other modes.
set_max_delay 12.195 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# Slew limit
# The memory address and mask pins carry a Liberty limit of 0.04 ns that no cell meets.
# The flow reads a copy of the view without it and puts a strong driver next to each of
# those pins, and they are held to this limit instead.
set_max_transition 0.5 [current_design]
