# Shank partition constraints

# Mode
# Sign-off names the mode (func or shift), and the project's capture timing
# names capture. The layout flow reads this file without one and times the
# functional clock.
set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift capture}} {
    error "sed_shank.sdc: unknown mode '$mode'"
}

# Clock
# In shift and capture the partition sees scan_clk on its clk pin.
set period [dict get {func 12.195 shift 50.0 capture 50.0} $mode]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.37 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Sign-off holds scan_en and test_mode at 0 in func and at 1 in shift.
# Capture holds test_mode at 1 and scan_en at 0. The layout flow leaves both
# free, so that shift paths get hold repair too.
if {[info exists ::SIGNOFF_MODE] || [info exists ::env(SIGNOFF_MODE)]} {
    if {$mode eq "capture"} {
        # Hold the reset off, as in shift
        set_case_analysis 1 [get_ports test_mode]
        # Put every flop on its D input for the capture edge
        set_case_analysis 0 [get_ports scan_en]
    } else {
        set test_value [expr {$mode eq "shift" ? 1 : 0}]
        # Mode selection, as the Specification defines the modes (Clocking)
        set_case_analysis $test_value [get_ports {scan_en test_mode}]
    }
}

# Port electrical environment
set inputs [all_inputs]
set outputs [all_outputs]
set_load 0.020 $outputs
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X $inputs

# Port budgets count from the mean clock arrival at the registers. Before the
# clock tree that is the ideal edge. Read this file again once the tree is
# built (clock_tree_built set to 1), so that the budgets follow the tree.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Hold floor between neighbours
# The clk pins of the four partitions lie within 0.1 ns of each other and the
# partitions share one layout, so a neighbour's register sees its edge at
# most 0.1 ns after ours. An output must not change before 0.15 ns after our
# edge (0.1 ns of skew and 0.05 ns of capture hold), and an input from a
# neighbour that keeps that rule arrives no earlier than 0.15 - 0.1 = 0.05 ns.
set output_floor 0.15
set input_floor 0.05

# ADC inputs
# The ADC bank takes 4.9 ns of the cycle outside (Specification, Timing
# budgets). Its launch registers are taken to keep the same floor.
set adc_inputs [get_ports {adc_sample[*] adc_valid adc_frame}]
set_input_delay {*}$outside -max 4.9 $adc_inputs
set_input_delay {*}$outside -min $input_floor $adc_inputs

# West lane inputs
# A west neighbour's station register reaches our pin 4.0 ns after the edge.
set west_inputs [get_ports {hist_w_* evt_w_*}]
set_input_delay {*}$outside -max 4.0 $west_inputs
set_input_delay {*}$outside -min $input_floor $west_inputs

# East lane outputs
# A station register must reach our pin within 3.0 ns of the edge, so the
# outside takes the rest of the cycle.
set east_outputs [get_ports {hist_e_* evt_e_*}]
set_output_delay {*}$outside -max [expr {$period - 3.0}] $east_outputs
set_output_delay {*}$outside -min [expr {-$output_floor}] $east_outputs

# Configuration lane
# The lane runs east to west through one register per partition, with the
# same budgets as the event and history lanes.
set cfg_inputs [get_ports {cfg_e_*}]
set cfg_outputs [get_ports {cfg_w_*}]
set_input_delay {*}$outside -max 4.0 $cfg_inputs
set_input_delay {*}$outside -min $input_floor $cfg_inputs
set_output_delay {*}$outside -max [expr {$period - 3.0}] $cfg_outputs
set_output_delay {*}$outside -min [expr {-$output_floor}] $cfg_outputs

# Synchronized reset
# rst_n leaves the top's reset synchronizer in the landing region and runs
# the north band to u_shank0, about 3 mm of buffered wire. Half the cycle
# (6.0 ns) covers that, and the other half the partition's reset tree.
set_input_delay {*}$outside -max 6.0 [get_ports rst_n]
set_input_delay {*}$outside -min $input_floor [get_ports rst_n]

# Scan enable and test mode
# Both come from chip pins over the same north band as rst_n and get the
# same budget. They only change between shift and capture.
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max 6.0 $test_inputs
set_input_delay {*}$outside -min $input_floor $test_inputs

# Scan chains
# A chain leaves each partition through a lock-up latch that opens on the
# falling edge. scan_in arrives up to 2.0 ns after the west neighbour's
# falling edge, and scan_out must reach our pin by 1.9 ns after ours (0.1 ns
# of skew), ahead of the next rising edge at the east neighbour.
set_input_delay {*}$outside -clock_fall -max 2.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -clock_fall -min $input_floor [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max [expr {$period / 2 - 1.9}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min [expr {-$output_floor}] [get_ports {scan_out[*]}]
