# Clock gate copies

# Split points {x y item} in halves across their wider side until each part
# spans at most span database units or holds min_count points or fewer
proc split_by_place {points span min_count} {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {max($width, $height) <= $span || [llength $points] <= $min_count} {
        return [list $points]
    }
    set index [expr {$width > $height ? 0 : 1}]
    set sorted [lsort -integer -index $index $points]
    set half [expr {[llength $sorted] / 2}]
    concat [split_by_place [lrange $sorted 0 $half-1] $span $min_count] \
        [split_by_place [lrange $sorted $half end] $span $min_count]
}

# Give each local group of a clock gate's registers a copy of the gate
# Every copy takes the same clock, enable and test enable nets as the gate,
# so the gated clock is unchanged. The gate itself serves the group nearest
# to it. Copies stand at the middle of their group until the next
# legalization. Returns the number of copies made.
proc copy_clock_gates {cell_pattern span_um min_count} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set span [expr {int($span_um * $dbu)}]
    set copies 0
    foreach gate [$block getInsts] {
        set master [$gate getMaster]
        if {![string match $cell_pattern [$master getName]]} continue
        set out_term [lindex [lmap iterm [$gate getITerms] {
            if {![$iterm isOutputSignal]} continue
            set iterm
        }] 0]
        set points {}
        foreach iterm [[$out_term getNet] getITerms] {
            if {$iterm eq $out_term} continue
            lappend points [list {*}[center_of [$iterm getInst]] $iterm]
        }
        if {[llength $points] == 0} continue
        set groups [split_by_place $points $span $min_count]
        if {[llength $groups] < 2} continue

        # Keep the group nearest to the gate on the gate
        lassign [center_of $gate] gate_x gate_y
        set nearest 0
        set best -1
        for {set index 0} {$index < [llength $groups]} {incr index} {
            foreach point [lindex $groups $index] {
                set distance [expr {abs([lindex $point 0] - $gate_x) + abs([lindex $point 1] - $gate_y)}]
                if {$best < 0 || $distance < $best} {
                    set best $distance
                    set nearest $index
                }
            }
        }

        set number 0
        foreach group [lreplace $groups $nearest $nearest] {
            incr number
            set name "[$gate getName]_copy$number"
            set copy [odb::dbInst_create $block $master $name]
            foreach iterm [$gate getITerms] {
                if {[$iterm isOutputSignal] || [$iterm isSpecial]} continue
                set net [$iterm getNet]
                if {$net ne "NULL"} {
                    [$copy findITerm [[$iterm getMTerm] getName]] connect $net
                }
            }
            set net [odb::dbNet_create $block "${name}_clk"]
            [$copy findITerm [[$out_term getMTerm] getName]] connect $net
            set sum_x 0
            set sum_y 0
            foreach point $group {
                lassign $point x y iterm
                $iterm disconnect
                $iterm connect $net
                incr sum_x $x
                incr sum_y $y
            }
            set count [llength $group]
            $copy setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
            $copy setPlacementStatus PLACED
            incr copies
        }
    }
    return $copies
}
