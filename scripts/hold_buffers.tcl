# Hold buffers of a finished strip

source scripts/annotation.tcl
source scripts/arrival_table.tcl

set database $::env(HOLD_DB)
set spef $::env(HOLD_SPEF)
set mode $::env(HOLD_MODE)
set output $::env(HOLD_OUTPUT)
set pattern [expr {[info exists ::env(HOLD_PATTERN)] ? $::env(HOLD_PATTERN) : {^hold\d+$}}]
set delay_masters [expr {[info exists ::env(HOLD_DELAY_MASTERS)] ? $::env(HOLD_DELAY_MASTERS) \
    : {__(dlygate|clkdlybuf|dlymetal)\w*_\d+$}}]
if {$mode ni {func shift}} {
    error "hold buffers: unknown mode '$mode'"
}
foreach file [list $database $spef] {
    if {![file exists $file]} {
        error "hold buffers: $file is not there"
    }
}
file mkdir $output
puts "hold buffers: $database, $mode mode, fast corner"

# Read the layout at the fast corner alone
# With both corners in one session a generated clock takes the slow corner's
# latency up to its source at the fast one too, which sign-off never sees.
read_liberty $::env(LIB_FAST)
read_liberty $::env(SRAM_LIB)
read_liberty $::env(SHANK_LIB_FAST)
if {[catch {read_db $database} message]} {
    error "hold buffers: cannot read $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    error "hold buffers: $database holds no block"
}
read_spef $spef
check_parasitic_annotation "hold buffers"

# Read the flow's constraints behind the tree
# The flow leaves the scan inputs free in every mode, so the table shows what
# its repairs answered.
set ::clock_tree_built 1
read_sdc constraints/sed_top_$mode.sdc
set_propagated_clock [all_clocks]
read_spef $spef

# Stage that added each buffer
# HOLD_STAGES lists stage names and their DEF files in flow order. A buffer
# belongs to the first stage whose DEF holds it, under the repair's name or as a
# delay cell. Hold repair also turns buffers that other repairs placed into
# delay cells, which keep their old names.
set stages {}
if {[info exists ::env(HOLD_STAGES)]} { set stages $::env(HOLD_STAGES) }
set added {}
foreach {stage def} $stages {
    if {![file exists $def]} {
        error "hold buffers: $def of stage $stage is not there"
    }
    set file [open $def]
    set text [read $file]
    close $file
    if {![regexp {\nCOMPONENTS \d+ ;\n(.*?)\nEND COMPONENTS} $text -> components]} {
        error "hold buffers: $def has no COMPONENTS section"
    }
    foreach {line name master} [regexp -all -inline -line {^\s*-\s+(\S+)\s+(\S+)} $components] {
        if {([regexp $pattern $name] || [regexp $delay_masters $master]) && ![dict exists $added $name]} {
            dict set added $name $stage
        }
    }
}

# Mean register arrival inside a partition
# A partition pin's path starts or ends at its clk pin. Its registers see the
# edge later by the mean arrival of its view, tabled over the clk pin's
# transition.
set arrival_table [read_arrival_table $::env(HOLD_SHANK_ARRIVAL) sed_shank fast]

proc partition_insertion {pin} {
    global arrival_table
    set name [get_full_name $pin]
    if {![regexp {^(u_shank\d)/} $name -> instance]} { return 0.0 }
    table_value $arrival_table [get_property [get_pins $instance/clk] slew_min_rise]
}

# Class of a path by its start and end
# Scan hops end on a scan data input, ports start or end at a top port, and
# bus segments start at a partition output or end at a partition input.
proc pin_class {start end} {
    set start_name [get_full_name $start]
    set end_name [get_full_name $end]
    set start_cell [expr {[string first / $start_name] < 0 ? "" : [file dirname $start_name]}]
    set end_cell [expr {[string first / $end_name] < 0 ? "" : [file dirname $end_name]}]
    set end_pin [file tail $end_name]
    set end_ref [expr {$end_cell eq "" ? "" : [get_property [get_cells $end_cell] ref_name]}]
    if {$end_pin eq "SCD" || ($end_pin eq "D" && [string match *__dlxtn_* $end_ref])
            || ([regexp {^u_shank\d$} $end_cell] && [string match scan_* $end_pin])} {
        return [list "scan hops" ""]
    }
    if {$start_cell eq "" || $end_cell eq ""} {
        return [list ports ""]
    }
    if {[regexp {^u_shank(\d)$} $start_cell -> west]} {
        set pin [file tail $start_name]
        if {[regexp {^u_shank(\d)$} $end_cell -> east]} {
            return [list "bus segments" "u_shank$west to u_shank$east"]
        }
        if {[string match evt_e_* $pin] && [string match u_event_landing.* $end_cell]} {
            return [list "bus segments" "u_shank$west to landing"]
        }
        if {[regexp {^u_history_writer(\d)\.} $end_cell -> writer]} {
            return [list "bus segments" "u_shank$west to writer $writer"]
        }
        return [list other "from u_shank$west"]
    }
    if {[string match u_event_landing.merge_* $start_cell] && [string match u_output_framer.evt_* $end_cell]} {
        return [list "bus segments" "landing to framer"]
    }
    if {[regexp {^u_shank\d$} $end_cell]} {
        return [list other "partition inputs"]
    }
    if {[string match u_event_landing.* $start_cell] && [string match u_event_landing.* $end_cell]} {
        return [list landing ""]
    }
    foreach cell [list $start_cell $end_cell] {
        if {[get_property [get_cells $cell] is_macro]} {
            return [list memories ""]
        }
    }
    return [list other ""]
}

# Find the hold cells
# Hold repair also turns buffers that other repairs placed into delay cells. The
# designed clock trees hold delay cells too, which carry a clock.
set hold_cells {}
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp $pattern $name]} {
        if {![regexp $delay_masters $master]} continue
        set output_pin [get_pins -quiet [string map {\\ {}} $name]/X]
        if {$output_pin eq "" || [sta::is_clock $output_pin]} continue
        incr resized
    }
    dict set hold_cells [string map {\\ {}} $name] [list $name $master]
}

# Worst hold path through each buffer
set table [open $output/$mode.tsv.new w]
puts $table [join {buffer stage master slack class detail startpoint endpoint launch capture hold_delay} \t]
set buffers 0
set timed 0
dict for {cell_name entry} $hold_cells {
    lassign $entry name master
    incr buffers
    set stage [expr {[dict exists $added $name] ? [dict get $added $name] : [expr {[llength $stages] ? "later" : "any"}]}]
    set output_pin [get_pins -quiet $cell_name/X]
    set path {}
    if {$output_pin ne ""} {
        set path [lindex [find_timing_paths -through $output_pin -path_delay min -group_path_count 1] 0]
    }
    if {$path eq "" || [get_property $path slack] eq "INF"} {
        puts $table [join [list $name $stage $master none] \t]
        continue
    }
    incr timed
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    lassign [pin_class $start $end] class detail

    # Clock arrivals at the two registers, and the delay of the hold cells
    # The skew of the path end is the launch less the capture arrival, with the
    # common path's pessimism credited.
    set capture [expr {[$path target_clk_arrival] * 1e9}]
    set launch [expr {$capture + ([$path clk_skew] - [$path check_crpr]) * 1e9 + [partition_insertion $start]}]
    set capture [expr {$capture + [partition_insertion $end]}]
    set hold_delay 0.0
    set previous {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set point_cell [file dirname [get_full_name $pin]]
        if {$previous ne {} && [dict exists $hold_cells $point_cell] && [get_property $pin direction] eq "output"} {
            set hold_delay [expr {$hold_delay + $arrival - $previous}]
        }
        set previous $arrival
    }
    puts $table [join [list $name $stage $master [format %.4f [get_property $path slack]] $class $detail \
        [get_full_name $start] [get_full_name $end] [format %.4f $launch] [format %.4f $capture] \
        [format %.4f $hold_delay]] \t]
}
puts $table "end\t$buffers"
close $table
file rename -force $output/$mode.tsv.new $output/$mode.tsv
puts "hold buffers: $buffers hold cells, [expr {$buffers - $resized}] named by the repair and $resized other delay cells off the clock trees"
puts "hold buffers: $timed lie on a timed hold path in $mode mode"
puts "hold buffers: wrote $output/$mode.tsv"
