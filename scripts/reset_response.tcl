# Core reset seen by the APB responses

source scripts/annotation.tcl

set input_dir $::env(RESPONSE_INPUTS)
set output $::env(RESPONSE_OUTPUT)
set bound $::env(RESPONSE_BOUND)
foreach file [list $input_dir/sed_top.v $input_dir/sed_top_slow.spef constraints/sed_top_func.sdc] {
    if {![file exists $file]} {
        error "reset response: $file is not there"
    }
}
file mkdir $output
puts "reset response: sed_top, func mode, slow corner, inputs from $input_dir, bound $bound ns"

# Link the strip from Liberty alone
foreach library [list $::env(LIB_SLOW) $::env(SRAM_LIB) $::env(SHANK_LIB_SLOW)] {
    read_liberty $library
}
read_verilog $input_dir/sed_top.v
if {![link_design -no_black_boxes sed_top]} {
    error "reset response: sed_top did not link"
}
read_spef $input_dir/sed_top_slow.spef
check_parasitic_annotation "reset response"
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc constraints/sed_top_func.sdc
set_propagated_clock [all_clocks]
read_spef $input_dir/sed_top_slow.spef

# Time the reset's assertion through the synchronizer's clear arc
# The timer leaves clear arcs out unless asked, so the path from rst_n to the
# registers that sample the pclk copy of the reset is otherwise not timed.
set sta_preset_clear_arcs_enabled 1
set sync_out [get_pins -quiet {u_core_reset_apb_sync.sync_q*/Q}]
set endpoints [get_pins -quiet {u_apb_regs.pslverr_q*/D u_apb_regs.prdata_q[0]*/D}]
if {[llength $sync_out] != 1 || [llength $endpoints] != 2} {
    error "reset response: found [llength $sync_out] synchronizer outputs and [llength $endpoints] response inputs, not 1 and 2"
}

# Check each response register against the bound
set period [get_property [get_clocks clk] period]
set report [open $output/reset_response.txt w]
puts $report [format "%-40s %9s %9s %9s" endpoint arrival setup total]
set failures {}
foreach endpoint $endpoints {
    set path [lindex [find_timing_paths -from [get_ports rst_n] -through $sync_out -to $endpoint -path_delay max] 0]
    if {$path eq ""} {
        error "reset response: no timed path from rst_n to [get_full_name $endpoint]"
    }
    # The constraints bound rst_n to one core period without clock latency, so
    # the period less the slack is the arrival plus the register's setup.
    set arrival [get_property $path arrival]
    set required [get_property $path required]
    if {$required > $period || $required < $period - 1.0} {
        error "reset response: the path to [get_full_name $endpoint] is required at $required ns, not under the bound of $period ns"
    }
    set total [expr {$period - [get_property $path slack]}]
    set line [format "%-40s %9.3f %9.3f %9.3f" [get_full_name $endpoint] $arrival [expr {$total - $arrival}] $total]
    puts $report $line
    puts "reset response: $line"
    if {$total > $bound} {
        lappend failures [format "%s sees rst_n %.3f ns after it falls, over %.3f ns" [get_full_name $endpoint] $total $bound]
    }
}
close $report

# Verdict
if {[llength $failures]} {
    foreach failure $failures { puts "reset response: FAIL $failure" }
    error "reset response: [llength $failures] response registers over the bound"
}
puts "reset response: PASS, both response registers see rst_n within $bound ns"
