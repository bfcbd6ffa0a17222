# sed_top abstract for the chip

source flow/top/settings.tcl

# Load one corner alone
# With both corners loaded, the fast view would take the slow corner's
# clock-to-output and hide hold misses at the chip level.
# The stages time slow and fast only, so the typical views are named here.
set cell_libs(typical) $::env(LIB_TYPICAL)
set shank_libs(typical) $::env(TOP_SHANK_LIB_TYPICAL)
set corner $::env(ABSTRACT_CORNER)
read_liberty $cell_libs($corner)
read_liberty $shank_libs($corner)
read_liberty $sram_lib
read_db $build/finish.odb
source $platform/setRC.tcl

# Pick the mode
# The shift view takes the functional session's parasitics of the same corner, and
# only the functional sessions write the LEF, the SPEF and the netlist.
set mode func
if {[info exists ::env(ABSTRACT_MODE)]} {
    set mode $::env(ABSTRACT_MODE)
}
if {$mode eq "func"} {
    set view sed_top_$corner
    set constraints $sdc_file
} elseif {$mode eq "shift"} {
    set view sed_top_shift_$corner
    set constraints $shift_sdc_file
} else {
    error "abstract: unknown mode '$mode'"
}
set output $build/abstract
file mkdir $output
set spef $output/sed_top_$corner.spef

# Write the LEF abstract ahead of extraction
if {$mode eq "func" && $corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $output/sed_top.lef
    flow_note "wrote the LEF abstract"
}

# Extract with the kit's rules of the corner
# The hand-off parasitics use the same rules, so the view and the SPEF agree.
if {$mode eq "func"} {
    set rules [dict get {slow max typical nom fast min} $corner]
    define_process_corner -ext_model_index 0 $rules
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
    write_spef $spef
} elseif {![file exists $spef]} {
    error "abstract: $spef is missing, so the $corner shift view has no parasitics"
}

# Read the constraints of the mode without their driving cells
# A driving cell on a clock port would be counted into every arc of the view,
# and the chip gives its own drivers.
set file [open $constraints]
set text [read $file]
close $file
regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text
set file [open $output/$view.sdc w]
puts $file $text
close $file
set ::clock_tree_built 1
read_sdc $output/$view.sdc
set_propagated_clock [all_clocks]
read_spef $spef

write_timing_model -library_name $view $output/$view.lib.new

# Write the reset arcs without the clock insertion
# The model writer ignores the resets' set_max_delay and subtracts the insertion at each
# synchronizer from their setup arcs, which the constraint's -ignore_clock_latency does
# not grant (3.99 ns at pclk, 6.15 ns at clk at ss). A second model is written with no
# latency at the synchronizers' clock pins, and the reset pins take their arcs from it.
# That latency also moves the arcs of paths that the synchronizers launch, so only the
# reset pins' arcs are taken from the second model.
set reset_clock_pins {}
foreach port $::async_inputs {
    foreach path [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint] {
        lappend reset_clock_pins [get_property $path endpoint_clock_pin]
    }
}
if {![llength $reset_clock_pins]} { error "abstract: no path from $::async_inputs reaches a clocked pin" }

# Take out the generated clocks before the latency is cleared
# A generated clock keeps the latency from its master's port to its own root (2.5 ns of
# scan_clk up to the pclk mux at ss), which no pin latency clears. The strip's generated
# clocks repeat their master's edges, so the master clocks the same registers without them.
foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} { delete_generated_clock $clock }
}
set_clock_latency 0 $reset_clock_pins
write_timing_model -library_name $view $output/$view.resets.lib
flow_note "the reset arcs count from [llength $reset_clock_pins] synchronizer clock pins without insertion"

proc group_end {text start} {
    set depth 0
    for {set index [string first "\{" $text $start]} {$index < [string length $text]} {incr index} {
        switch -- [string index $text $index] {
            "\{" { incr depth }
            "\}" { if {[incr depth -1] == 0} { return $index } }
        }
    }
    error "abstract: unbalanced group at $start"
}

proc pin_group {text pin} {
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} { error "abstract: the model has no pin $pin" }
    return [list $start [group_end $text $start]]
}

# Take the timing groups of a pin, with the table templates that they name
proc timing_groups {text pin prefix} {
    lassign [pin_group $text $pin] start end
    set groups {}
    set templates {}
    set index $start
    while {[set index [string first "timing()" $text $index]] >= 0 && $index < $end} {
        set group_end [group_end $text $index]
        set group [string range $text $index $group_end]
        foreach {match name} [regexp -all -inline {\((template_\d+)\)} $group] {
            lassign [regexp -inline "lu_table_template\\($name\\) *\\{\[^\}\]*\\}" $text] definition
            if {$definition eq ""} { error "abstract: template $name of pin $pin is not defined" }
            dict set templates $name [string map [list $name $prefix$name] $definition]
        }
        lappend groups [regsub -all {\((template_\d+)\)} $group "($prefix\\1)"]
        set index [expr {$group_end + 1}]
    }
    return [list $groups [dict values $templates]]
}

set file [open $output/$view.lib.new]
set model [read $file]
close $file
set file [open $output/$view.resets.lib]
set resets [read $file]
close $file
set added_templates {}
foreach port $::async_inputs {
    lassign [timing_groups $resets $port reset_] groups templates
    foreach template $templates {
        if {$template ni $added_templates} { lappend added_templates $template }
    }
    lassign [pin_group $model $port] start end
    set pin [string range $model $start $end]
    set first [string first "timing()" $pin]
    if {$first < 0} { error "abstract: pin $port of the model has no arc" }
    set body "[string range $pin 0 [expr {$first - 1}]][join $groups "\n      "]\n    \}"
    set model [string replace $model $start $end $body]
    flow_note "$port takes [llength $groups] arcs of the model without insertion"
}
if {![regexp -indices {\n\s*cell\s*\(} $model cell]} { error "abstract: the model has no cell group" }
set cell [lindex $cell 0]
set model [string replace $model $cell $cell "\n  [join $added_templates "\n  "]\n"]
set file [open $output/$view.lib.new w]
puts -nonewline $file $model
close $file
file delete $output/$view.resets.lib
file rename -force $output/$view.lib.new $output/$view.lib
flow_note "wrote the $corner timing view of the $mode mode"

# Write the netlist once
# The corner sessions may run side by side.
if {$mode eq "func" && $corner eq "slow"} {
    write_verilog $output/sed_top.v
    flow_note "wrote the netlist"
}
