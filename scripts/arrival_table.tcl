# Partition arrival tables

# Read the partition's mean register arrival against the transition at its clk pin
# The title must name the level and corner, so that a table of another corner
# cannot stand in. Every other line that is not blank or a comment holds a
# transition and an arrival in ns, with the transitions rising.
proc read_arrival_table {file level corner} {
    if {![file isfile $file]} {
        error "arrival table: $file is missing"
    }
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    if {![regexp {^#\s*(\S+)\s+(\S+?):} [lindex $lines 0] -> title_level title_corner]} {
        error "arrival table: $file has no title naming the level and corner"
    }
    if {$title_level ne $level || $title_corner ne $corner} {
        error "arrival table: $file is titled for $title_level $title_corner, not $level $corner"
    }
    set table {}
    foreach line [lrange $lines 1 end] {
        if {[regexp {^\s*(#.*)?$} $line]} continue
        if {![regexp {^\s*(\S+)\s+(\S+)\s*$} $line -> transition arrival]
                || ![string is double -strict $transition] || ![string is double -strict $arrival]} {
            error "arrival table: cannot read '$line' in $file"
        }
        if {[llength $table] && $transition <= [lindex $table end 0]} {
            error "arrival table: the transitions of $file do not rise at '$line'"
        }
        lappend table [list $transition $arrival]
    }
    if {[llength $table] < 2} {
        error "arrival table: $file gives fewer than two rows"
    }
    return $table
}

# Interpolate the table at a transition
# Past either end the nearest two rows are extended.
proc table_value {table x} {
    set lower [lindex $table 0]
    foreach upper [lrange $table 1 end] {
        if {$x <= [lindex $upper 0] || $upper eq [lindex $table end]} break
        set lower $upper
    }
    lassign $lower x0 y0
    lassign $upper x1 y1
    expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}
