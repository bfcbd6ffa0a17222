# sed_top scan shift mode

# Scan clock
# Both root muxes pass scan_clk, so it clocks the core and the APB flops alike.
create_clock -name scan_clk -period 50.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.37 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Select scan_clk and shift
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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

# Ports
set held [get_ports {scan_clk test_mode scan_en rst_n presetn}]
set inputs {}
foreach port [all_inputs] {
    if {[lsearch -exact $held $port] < 0} { lappend inputs $port }
}
set_input_delay {*}$scan -max 10.0 $inputs
set_input_delay {*}$scan -min 0.0 $inputs
set_output_delay {*}$scan -max 10.0 [all_outputs]
set_output_delay {*}$scan -min 0.0 [all_outputs]

# Asynchronous resets
# rst_n and presetn still clear the first stages of their synchronizers, but the tester
# holds them high for the whole shift, so their removal checks are not timed. They are
# asynchronous inputs here too, bounded to one core period as in the functional mode.
set_max_delay 12.195 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# Slew limit
# The memory address and mask pins carry a Liberty limit of 0.04 ns that no cell meets.
# The flow reads a copy of the view without it and puts a strong driver next to each of
# those pins, and they are held to this limit instead.
set_max_transition 0.5 [current_design]
