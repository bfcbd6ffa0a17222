# Clock insertion report

source scripts/annotation.tcl
source scripts/arrival_table.tcl

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "clock report: $name is not set"
    }
    return $::env($name)
}

set level [need REPORT_LEVEL]
set mode [need REPORT_MODE]
set corner [need REPORT_CORNER]
set database [need REPORT_DB]
set spef [need REPORT_SPEF]
set folder [need REPORT_OUTPUT]
set output $folder/clock_${level}_${mode}_$corner.txt

# Views of the level at the corner
set libraries [list [need LIB_[string toupper $corner]]]
set inputs {}
if {$level eq "sed_top"} {
    set shank_views [need REPORT_SHANK_VIEWS]
    lappend libraries $shank_views/sed_shank_$corner.lib [need SRAM_LIB]
    set arrival_file $shank_views/sed_shank_$corner.arrival
    lappend inputs $arrival_file
}
set sdc [dict get [list sed_shank constraints/sed_shank.sdc sed_top constraints/sed_top_$mode.sdc] $level]
foreach file [concat $libraries $inputs [list $database $spef $sdc]] {
    if {![file exists $file]} {
        error "clock report: $file is not there"
    }
}
file mkdir $folder

# Read the routed level as sign-off times it
foreach library $libraries {
    read_liberty $library
}
read_db $database
read_spef $spef
check_parasitic_annotation "clock report"
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Arrival after the port, over a set of clock pins
proc arrivals {port pins property} {
    set reference [get_property [get_ports $port] $property]
    if {![string is double -strict $reference]} {
        error "clock report: no $property at the port $port"
    }
    set times {}
    foreach pin $pins {
        set time [get_property $pin $property]
        if {![string is double -strict $time]} {
            error "clock report: no $property at [get_full_name $pin]"
        }
        lappend times [expr {$time - $reference}]
    }
    if {![llength $times]} {
        error "clock report: no clock pins behind $port"
    }
    return $times
}

proc summary {times} {
    set times [lsort -real $times]
    list [llength $times] [lindex $times 0] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times end]
}

set report [open $output w]
puts $report "# $level $mode $corner, $database"
puts $report [format "%-34s %-9s %-6s %6s %7s %7s %7s" Registers Port Edge Count Least Mean Latest]
proc row {label port edge times} {
    lassign [summary $times] count least mean latest
    set line [format "%-34s %-9s %-6s %6d %7.3f %7.3f %7.3f" $label $port $edge $count $least $mean $latest]
    puts $::report $line
    puts "clock report: $line"
}

if {$level eq "sed_shank"} {

    # Flip-flops and lock-up latches after the clk pin
    set flops [all_registers -edge_triggered -clock_pins]
    row "flip-flops" clk late [arrivals clk $flops arrival_max_rise]
    row "flip-flops" clk early [arrivals clk $flops arrival_min_rise]
    row "lock-up latches, falling" clk late [arrivals clk [all_registers -level_sensitive -clock_pins] arrival_max_fall]

} else {

    # Clock pins of each kind behind one port
    proc split_kinds {pins} {
        set kinds [dict create flops {} memories {}]
        foreach pin $pins {
            set master [get_property [get_cells -of_objects $pin] ref_name]
            if {[string match sky130_fd_sc_hd__* $master]} {
                dict lappend kinds flops $pin
            } elseif {[string match sky130_sram_* $master]} {
                dict lappend kinds memories $pin
            } elseif {$master ne "sed_shank"} {
                error "clock report: $master at [get_full_name $pin] is no cell of the kit, memory or partition"
            }
        }
        return $kinds
    }

    # In shift the APB flops hang off the pclk root mux, which the constraints name as
    # the generated clock scan_pclk.
    set core [dict get {func clk shift scan_clk} $mode]
    set apb [dict get {func pclk shift scan_clk} $mode]
    set apb_clock [dict get {func pclk shift scan_pclk} $mode]

    # Partition clk pins
    set partition_pins [get_pins u_shank*/clk]
    set pin_times [arrivals $core $partition_pins arrival_max_rise]
    row "partition clk pins" $core late $pin_times
    row "partition clk pins" $core early [arrivals $core $partition_pins arrival_min_rise]

    # Mean register arrival of each partition
    # The partition's table gives its mean register arrival after the clk pin
    # against the pin's transition, midway between early and late as the flat
    # check takes it. It is read at the mean of the pin's early and late
    # transition and added to the midway arrival at the pin. A transition off
    # the table is refused rather than extended.
    set arrival_table [read_arrival_table $arrival_file sed_shank $corner]
    set first [lindex $arrival_table 0 0]
    set last [lindex $arrival_table end 0]
    foreach pin $partition_pins {
        set name [get_full_name $pin]
        set transitions {}
        foreach property {slew_min_rise slew_max_rise} {
            set transition [get_property $pin $property]
            if {![string is double -strict $transition]} {
                error "clock report: no $property at $name"
            }
            lappend transitions $transition
        }
        set transition [expr {([lindex $transitions 0] + [lindex $transitions 1]) / 2}]
        if {$transition < $first || $transition > $last} {
            error [format "clock report: the %.3f ns transition at %s lies outside the %.3f to %.3f ns of %s" \
                $transition $name $first $last $arrival_file]
        }
        set early [arrivals $core $pin arrival_min_rise]
        set late [arrivals $core $pin arrival_max_rise]
        set pin_mean [expr {($early + $late) / 2}]
        set inside [table_value $arrival_table $transition]
        puts [format "clock report: %s at %.3f ns with a %.3f ns transition, and %.3f ns on to the partition's mean register arrival" \
            $name $pin_mean $transition $inside]
        set line [format "%-34s %-9s %-6s %6s %7s %7.3f %7s" "[lindex [split $name /] 0] registers" $core \
            midway - - [expr {$pin_mean + $inside}] -]
        puts $report $line
        puts "clock report: $line"
    }

    # APB flip-flops, then the top's own flip-flops and memories of the core tree
    set apb_flops [dict get [split_kinds [all_registers -clock $apb_clock -edge_triggered -clock_pins]] flops]
    set apb_names [dict create]
    foreach pin $apb_flops {
        dict set apb_names [get_full_name $pin] 1
    }
    set kinds [split_kinds [all_registers -clock $core -edge_triggered -clock_pins]]
    set core_flops {}
    foreach pin [dict get $kinds flops] {
        if {![dict exists $apb_names [get_full_name $pin]]} { lappend core_flops $pin }
    }
    set top_late [arrivals $core $core_flops arrival_max_rise]
    set top_early [arrivals $core $core_flops arrival_min_rise]
    row "top flip-flops" $core late $top_late
    row "top flip-flops" $core midway [lmap early $top_early late $top_late { expr {($early + $late) / 2} }]
    row "memory clock pins, typical view" $core late [arrivals $core [dict get $kinds memories] arrival_max_rise]
    row "APB flip-flops" $apb late [arrivals $apb $apb_flops arrival_max_rise]
}
close $report
puts "clock report: wrote $output"
