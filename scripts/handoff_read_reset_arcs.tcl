# Hand-off reset arc read-back

source scripts/handoff_common.tcl

set views $::env(HANDOFF_DIR)
set corner $::env(READ_CORNER)
set mode $::env(READ_MODE)
set level sed_top
# Largest difference between a view's reset arc and the strip's own timing of the path
set tolerance 0.01

if {$mode eq "func"} {
    set view ${level}_$corner
} elseif {$mode eq "shift"} {
    set view ${level}_shift_$corner
} else {
    error "handoff: unknown mode '$mode' of the reset arc read-back"
}

# Read the strip at the corner from the delivered files
define_corners $corner
foreach library $::env(HANDOFF_LIBS_$corner) {
    read_liberty -corner $corner [handoff_file $library]
}
read_liberty -corner $corner [handoff_file $views/sed_shank_$corner.lib]
read_verilog [handoff_file $views/$level.v]
if {![link_design -no_black_boxes $level]} {
    error "handoff: $level.v has cells that no library of the $corner corner defines"
}
read_sdc [handoff_file $views/${level}_$mode.sdc]
read_spef -corner $corner [handoff_file $views/${level}_$corner.spef]

# Find the asynchronous inputs
# They are the ports that the constraints bound with set_max_delay -ignore_clock_latency.
set file [open $views/${level}_$mode.sdc]
set text [regsub -all {\\\n\s*} [read $file] { }]
close $file
set resets {}
foreach line [split $text \n] {
    if {![regexp {^set_max_delay\s.*-ignore_clock_latency} $line] || ![regexp {\s-from\s} $line]} continue
    foreach {match port} [regexp -all -inline {get_ports \{([^\}]+)\}} $line] {
        if {$port ni $resets} { lappend resets $port }
    }
}
if {![llength $resets]} {
    error "handoff: ${level}_$mode.sdc bounds no port with set_max_delay -ignore_clock_latency"
}
handoff_note "$view: asynchronous inputs [join $resets {, }]"

# Name the port that each clock comes from
# A generated clock is named after the clock port in its fan-in, as the view does.
set clock_ports {}
foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} {
        dict set clock_ports [get_name $clock] [get_full_name [get_property $clock sources]]
    }
}
foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} continue
    set roots {}
    foreach pin [get_fanin -to [get_property $clock sources] -startpoints_only -flat] {
        set name [get_full_name $pin]
        if {$name in [dict values $clock_ports]} { lappend roots $name }
    }
    if {[llength $roots] != 1} {
        error "handoff: generated clock [get_name $clock] has [llength $roots] clock ports in its fan-in ([join $roots {, }])"
    }
    dict set clock_ports [get_name $clock] [lindex $roots 0]
}

# Time each reset path of the strip
# The strip bounds the path from the port and grants no clock insertion, so its own
# arc is the data delay from the port plus the recovery margin, taken at the worst
# synchronizer of each clock port.
proc path_margin {port endpoint} {
    with_output_to_variable json {report_checks -from [get_ports $port] -to $endpoint -path_delay max -format json}
    if {![regexp {"type":\s*"path_delay"} $json]} {
        error "handoff: the path from $port to [get_full_name $endpoint] is not bounded by a path delay"
    }
    if {![regexp {"margin":\s*([-0-9.eE+]+)} $json -> margin]} {
        error "handoff: the report of the path from $port to [get_full_name $endpoint] gives no margin"
    }
    expr {$margin * 1e9}
}

set strip {}
foreach port $resets {
    set paths [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {![llength $paths]} { error "handoff: $level times no path from $port at $corner in $mode mode" }
    foreach path $paths {
        set points [get_property $path points]
        set endpoint [get_property $path endpoint]
        set clock [get_name [get_property $path endpoint_clock]]
        set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
        set arc [expr {$data + [path_margin $port $endpoint]}]
        set clock_pin [get_property $path endpoint_clock_pin]
        set insertion [expr {[get_property $clock_pin arrival_min_rise] \
            - [get_property [get_ports [dict get $clock_ports $clock]] arrival_min_rise]}]
        set key [list $port [dict get $clock_ports $clock]]
        if {![dict exists $strip $key] || $arc > [lindex [dict get $strip $key] 0]} {
            dict set strip $key [list $arc [get_full_name $endpoint] $insertion]
        }
    }
}

# Read the reset arcs of the view
# Each is a setup table over the clock's and the reset's transitions.
proc group_end {text start} {
    set depth 0
    for {set index [string first "\{" $text $start]} {$index < [string length $text]} {incr index} {
        switch -- [string index $text $index] {
            "\{" { incr depth }
            "\}" { if {[incr depth -1] == 0} { return $index } }
        }
    }
    error "handoff: unbalanced group in $::view.lib"
}

proc numbers {text} {
    lmap value [split [string map {\" "" \\ "" \n ""} $text] ,] { expr {double([string trim $value])} }
}

set file [open [handoff_file $views/$view.lib]]
set liberty [read $file]
close $file
set arcs {}
foreach port $resets {
    set start [string first "pin(\"$port\")" $liberty]
    if {$start < 0} { error "handoff: $view.lib has no pin $port" }
    set end [group_end $liberty $start]
    set index $start
    while {[set index [string first "timing()" $liberty $index]] >= 0 && $index < $end} {
        set group_end [group_end $liberty $index]
        set group [string range $liberty $index $group_end]
        set index [expr {$group_end + 1}]
        if {![regexp {related_pin\s*:\s*"([^"]+)"} $group -> clock_port]
            || ![regexp {timing_type\s*:\s*(\w+)} $group -> type]} {
            error "handoff: an arc of $port in $view.lib has no related pin or type"
        }
        if {$type ne "setup_rising"} {
            error "handoff: $view.lib gives $port a $type arc from $clock_port, and only setup_rising is expected"
        }
        if {![regexp {rise_constraint\s*\((\w+)\)\s*\{\s*values\s*\(([^)]*)\)} $group -> template values]} {
            error "handoff: the arc of $port from $clock_port in $view.lib has no rise table"
        }
        if {![regexp "lu_table_template\\($template\\)\\s*\\{(\[^\}\]*)\\}" $liberty -> definition]
            || ![regexp {variable_1\s*:\s*related_pin_transition} $definition]
            || ![regexp {variable_2\s*:\s*constrained_pin_transition} $definition]
            || ![regexp {index_1\s*\(([^)]*)\)} $definition -> index_1]
            || ![regexp {index_2\s*\(([^)]*)\)} $definition -> index_2]} {
            error "handoff: template $template of $view.lib is not a table over the related and constrained transitions"
        }
        set rows [numbers $index_1]
        set columns [numbers $index_2]
        set values [numbers $values]
        if {[llength $values] != [llength $rows] * [llength $columns]} {
            error "handoff: the arc of $port from $clock_port in $view.lib has [llength $values] values for\
                [llength $rows] by [llength $columns]"
        }
        dict set arcs [list $port $clock_port] [list $rows $columns $values]
    }
}

# Interpolate a table between its neighbouring entries
proc bracket {axis x} {
    set last [expr {[llength $axis] - 2}]
    for {set i 0} {$i < $last && $x > [lindex $axis [expr {$i + 1}]]} {incr i} {}
    set x0 [lindex $axis $i]
    set x1 [lindex $axis [expr {$i + 1}]]
    list $i [expr {($x - $x0) / ($x1 - $x0)}]
}

proc table_value {table related constrained} {
    lassign $table rows columns values
    lassign [bracket $rows $related] row u
    lassign [bracket $columns $constrained] column v
    set width [llength $columns]
    set corner_values {}
    foreach {dr dc} {0 0 0 1 1 0 1 1} {
        lappend corner_values [lindex $values [expr {($row + $dr) * $width + $column + $dc}]]
    }
    lassign $corner_values v00 v01 v10 v11
    expr {(1 - $u) * ((1 - $v) * $v00 + $v * $v01) + $u * ((1 - $v) * $v10 + $v * $v11)}
}

# Compare every arc with the strip's own timing
# Each table is read at the transitions that the delivered constraints give the ports.
set faults {}
foreach key [lsort [dict keys $strip]] {
    lassign $key port clock_port
    lassign [dict get $strip $key] own endpoint insertion
    if {![dict exists $arcs $key]} {
        lappend faults "$port has no arc from $clock_port"
        continue
    }
    set related [get_property [get_ports $clock_port] slew_max_rise]
    set constrained [get_property [get_ports $port] slew_max_rise]
    set arc [table_value [dict get $arcs $key] $related $constrained]
    set difference [expr {$arc - $own}]
    handoff_note [format "%s %s from %s: view %+.3f ns, strip %+.3f ns at %s, difference %+.3f ns,\
        clock insertion there %.3f ns" $view $port $clock_port $arc $own $endpoint $difference $insertion]
    if {abs($difference) > $tolerance} {
        lappend faults [format "%s from %s is %+.3f ns in the view and %+.3f ns in the strip" $port $clock_port $arc $own]
    }
}
foreach key [dict keys $arcs] {
    if {![dict exists $strip $key]} {
        lappend faults "[lindex $key 0] has an arc from [lindex $key 1], and no path of the strip is timed against it"
    }
}
if {[llength $faults]} {
    error "handoff: $view.lib has [llength $faults] reset arcs off the strip's own timing by more than\
        $tolerance ns: [join $faults {; }]"
}
handoff_note "PASS: $view.lib gives all [dict size $strip] reset arcs within $tolerance ns of the strip's own timing"
