# sed_top functional mode

# Core and APB clocks
create_clock -name clk -period 12.195 [get_ports clk]
create_clock -name pclk -period 100.0 [get_ports pclk]
set_clock_uncertainty -setup 0.37 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Select clk and pclk at the root muxes
# Both muxes pass scan_clk while test_mode is 1, which only the shift mode times.
set_case_analysis 0 [get_ports test_mode]

# Tie the scan inputs low
# Functional use may tie scan_clk, scan_in and scan_apb_in low (Interface, Strip ports),
# and sign-off holds them so. The flow leaves scan_in and scan_apb_in free and times them
# below, so that the shift paths from them also get hold repair.
if {[info exists ::SIGNOFF_MODE] || [info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports {scan_clk scan_in[*] scan_apb_in}]
} else {
    set_case_analysis 0 [get_ports scan_clk]
}

# Hold scan_en low at sign-off only
# The flow leaves scan_en free, so that the scan paths also get hold repair.
if {[info exists ::SIGNOFF_MODE] || [info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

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
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# ADC inputs
set adc_ports [get_ports {adc*_sample[*] adc*_valid adc*_frame}]
set_input_delay {*}$core -max 4.9 $adc_ports
set_input_delay {*}$core -min 0.0 $adc_ports

# Event and snippet ports
set_input_delay {*}$core -max 5.5 [get_ports snip_ready]
set_input_delay {*}$core -min 0.0 [get_ports snip_ready]
set stream_outputs [get_ports {evt_data[*] evt_valid snip_data[*] snip_valid}]
set_output_delay {*}$core -max 5.5 $stream_outputs
set_output_delay {*}$core -min 0.0 $stream_outputs

# APB
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 50.0 $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set_output_delay {*}$apb -max 50.0 $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# Scan enable
# scan_en changes only between shift and capture, which no mode times. The flow times it
# from the start of the cycle, so that it gets a buffer tree and hold repair.
set_input_delay {*}$core -max 0.0 [get_ports scan_en]
set_input_delay {*}$core -min 0.0 [get_ports scan_en]

# Scan inputs in the flow
# They keep the shift mode's hold budget and half the core period for setup, against
# the functional clock of their chain.
if {!([info exists ::SIGNOFF_MODE] || [info exists ::env(SIGNOFF_MODE)])} {
    set_input_delay {*}$core -max 6.0 [get_ports {scan_in[*]}]
    set_input_delay {*}$core -min 0.0 [get_ports {scan_in[*]}]
    set_input_delay {*}$apb -max 6.0 [get_ports scan_apb_in]
    set_input_delay {*}$apb -min 0.0 [get_ports scan_apb_in]
}

# Scan outputs
# The chains end in lock-up latches that open on the falling edge and still follow
# their last flops in this mode, though nothing reads them. Half the core period
# outside, counted from the falling edge that opens the latches, leaves the latch and
# its port wire the other half.
set_output_delay {*}$core -clock_fall -max 6.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core -clock_fall -min 0.0 [get_ports {scan_out[*]}]
set_output_delay {*}$apb -clock_fall -max 6.0 [get_ports scan_apb_out]
set_output_delay {*}$apb -clock_fall -min 0.0 [get_ports scan_apb_out]

# Crossings between clk and pclk
# Every path between the two clocks is a request or acknowledge flop into a two-flop
# synchronizer, or held data (configuration, counters) that is sampled only after the
# synchronized handshake. Each is bounded to one core period, and hold is not checked
# because the clocks have no phase relation. In the flow the free scan_en also reaches
# the pclk clock gates and falls under the same bound.
set_max_delay 12.195 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 12.195 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]

# Keep hold on the crossings in the flow
# In shift mode scan_clk drives both trees, and the same paths are timed for hold
# within one clock, at their data pins too. The flow checks them here against edges at
# time zero, which the shift mode also has, so that they get hold repair.
if {[info exists ::SIGNOFF_MODE] || [info exists ::env(SIGNOFF_MODE)]} {
    set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
    set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
}

# Asynchronous resets
# rst_n and presetn are asserted at any time and released through synchronizers of their
# own clock, so they are bounded to one core period and have no hold check. rst_n also
# reaches the pclk synchronizer that tells the APB side of a core reset.
# They carry no input delay, so that they are timed as the asynchronous inputs they are.
set_max_delay 12.195 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# Slew limit
# The memory address and mask pins carry a Liberty limit of 0.04 ns that no cell meets.
# The flow reads a copy of the view without it and puts a strong driver next to each of
# those pins, and they are held to this limit instead.
set_max_transition 0.5 [current_design]
