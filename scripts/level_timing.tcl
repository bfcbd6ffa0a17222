# Timing of one level

source scripts/annotation.tcl
source scripts/timing_common.tcl

set level $::env(LEVEL_DESIGN)
set mode $::env(LEVEL_MODE)
set corner $::env(LEVEL_CORNER)
set input_dir $::env(LEVEL_INPUTS)
set output $::env(LEVEL_OUTPUT)
if {$level ni {sed_shank sed_top} || $mode ni {func shift capture} || $corner ni {slow fast}} {
    error "level: unknown level '$level', mode '$mode' or corner '$corner'"
}
set sdc [dict get [list sed_shank constraints/sed_shank.sdc sed_top constraints/sed_top_$mode.sdc] $level]
set spef $input_dir/${level}_$corner.spef
foreach file [list $input_dir/$level.v $spef $sdc] {
    if {![file exists $file]} {
        error "level: $file is not there"
    }
}
set name ${level}_${mode}_$corner
file mkdir $output
puts "level: $level, mode $mode, $corner corner, inputs from $input_dir"

# Link the level from Liberty alone
# The top takes the partition's timing view of the same corner.
set libraries [list [dict get [list slow $::env(LIB_SLOW) fast $::env(LIB_FAST)] $corner]]
if {$level eq "sed_top"} {
    lappend libraries $::env(SRAM_LIB) [dict get [list slow $::env(SHANK_LIB_SLOW) fast $::env(SHANK_LIB_FAST)] $corner]
}
foreach library $libraries {
    read_liberty $library
}
read_verilog $input_dir/$level.v
if {![link_design -no_black_boxes $level]} {
    error "level: $level did not link"
}

# Read the wires, then the constraints behind the tree
# The port budgets count from the mean clock arrival, which needs the wires.
# The parasitics are read again so that the loads the constraints set count.
read_spef $spef
check_parasitic_annotation level
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef

# Check the constraints for gaps
# The asynchronous resets carry a bound and no input delay, and an input that
# drives nothing is an unconstrained endpoint. Every other line fails.
set async_inputs {rst_n presetn}
with_output_to_variable text {check_setup -verbose}
set setup_report [open $output/$name.check_setup.txt w]
puts $setup_report $text
close $setup_report
set failures {}
set section {}
foreach line [split $text \n] {
    if {[string trim $line] eq ""} continue
    # Messages of the timer's first update land here too, and stay in the log
    if {[regexp {^\[(WARNING|INFO) [A-Z]+-\d+\]} $line]} {
        puts $line
        continue
    }
    if {[regexp {^Warning: There (?:are|is) \d+ (.*)\.$} $line -> section]} continue
    if {[regexp {^\s+(\S+)$} $line -> object] && $section ne ""} {
        if {[regexp {input ports? missing set_input_delay} $section] && $object in $async_inputs} continue
        if {[regexp {unconstrained endpoints?} $section]} {
            set port [get_ports -quiet $object]
            if {$port ne "" && [get_property $port direction] eq "input"
                    && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]] == 0} {
                incr unloaded
                continue
            }
        }
        lappend failures "constraints: $section: $object"
        continue
    }
    error "level: cannot read the check_setup line '$line'"
}
if {[info exists unloaded]} {
    puts "level: $unloaded unloaded inputs are listed as unconstrained endpoints"
}

# Report the worst paths
lassign [check_worst_slacks level $output $name $level $mode $corner failures] setup hold

# Worst slack between each pair of clocks
# In the test modes the pairs between scan_clk and scan_pclk are the clk to
# pclk handshakes, which the functional mode bounds without a hold check.
set pair_report [open $output/$name.clocks.txt w]
puts $pair_report [format "%-10s %-10s %-6s %9s  %s" from to check slack endpoint]
foreach from [all_clocks] {
    foreach to [all_clocks] {
        foreach {side check} {max setup min hold} {
            set path [lindex [find_timing_paths -path_delay $side -from $from -to $to -sort_by_slack -group_path_count 1] 0]
            if {$path eq ""} continue
            set slack [get_property $path slack]
            set endpoint [get_full_name [get_property $path endpoint]]
            set line [format "%-10s %-10s %-6s %9.3f  %s" [get_name $from] [get_name $to] $check $slack $endpoint]
            puts $pair_report $line
            puts "level: $line"
            if {$slack < 0} {
                lappend failures [format "%s slack %.3f ns from %s to %s at %s" $check $slack \
                    [get_name $from] [get_name $to] $endpoint]
            }
        }
    }
}
close $pair_report

# Verdict
timing_verdict level $output $name $setup $hold $failures
