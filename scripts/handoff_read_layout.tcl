# Hand-off LEF read-back

source scripts/handoff_common.tcl

set views $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)
set levels {sed_shank sed_top}
file mkdir $work

# Read the kit and both abstracts
read_lef [handoff_file $::env(TECH_LEF)]
read_lef [handoff_file $::env(CELL_LEF)]
read_lef [handoff_file $::env(HANDOFF_SRAM_LEF)]
foreach level $levels {
    read_lef [handoff_file $views/$level.lef]
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Check each abstract against the netlists
# The signal pins must be the ports of the netlist for timing, and the supply pins
# the ports that only the netlist with supplies adds.
foreach level $levels {
    set master [[ord::get_db] findMaster $level]
    if {$master eq "NULL"} {
        error "handoff: $level.lef defines no macro $level"
    }
    if {![$master isBlock]} {
        error "handoff: $level in $level.lef is not of class BLOCK"
    }
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    if {$width <= 0 || $height <= 0} {
        error "handoff: $level in $level.lef has no size"
    }

    set signals {}
    set supplies {}
    foreach term [$master getMTerms] {
        set boxes 0
        foreach pin [$term getMPins] { incr boxes [llength [$pin getGeometry]] }
        if {$boxes == 0} {
            error "handoff: pin [$term getName] of $level in $level.lef has no shape"
        }
        if {[$term getSigType] in {POWER GROUND}} {
            lappend supplies [$term getName]
        } else {
            lappend signals [$term getName]
        }
    }
    set plain [port_bits [netlist_ports $views/$level.v $level]]
    set powered [port_bits [netlist_ports $views/$level.pg.v $level]]
    compare_names "$level.lef signal pins against the ports of $level.v" $plain $signals
    set supply_ports {}
    foreach port $powered {
        if {$port ni $plain} { lappend supply_ports $port }
    }
    compare_names "$level.lef supply pins against the supply ports of $level.pg.v" $supply_ports $supplies
    handoff_note [format "%s: %.2f x %.2f um, %d signal and %d supply pins" $level $width $height \
        [llength $signals] [llength $supplies]]
    set size($level) [list [$master getWidth] [$master getHeight]]
}

# Place both blocks side by side in a small floorplan
set margin [expr {10 * $dbu}]
set x $margin
set components {}
set height 0
foreach level $levels {
    lassign $size($level) dx dy
    lappend components "- u_$level $level + PLACED ( $x $margin ) N ;"
    set origin($level) [list $x $margin]
    set x [expr {$x + $dx + $margin}]
    set height [expr {max($height, $dy)}]
}
set def $work/layout.def
set file [open $def w]
puts $file "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN handoff_layout ;"
puts $file "UNITS DISTANCE MICRONS $dbu ;\nDIEAREA ( 0 0 ) ( $x [expr {$height + 2 * $margin}] ) ;"
puts $file "COMPONENTS [llength $components] ;\n[join $components \n]\nEND COMPONENTS\nEND DESIGN"
close $file
read_def $def

# Check the placed blocks
set block [ord::get_db_block]
foreach level $levels {
    set inst [$block findInst u_$level]
    if {$inst eq "NULL" || ![$inst isPlaced]} {
        error "handoff: $level was not placed from $def"
    }
    set box [$inst getBBox]
    lassign $size($level) dx dy
    if {[list [$box xMin] [$box yMin] [$box dx] [$box dy]] ne [list {*}$origin($level) $dx $dy]} {
        error "handoff: $level was placed at [$box xMin] [$box yMin] with [$box dx] x [$box dy], not as its abstract"
    }
    set shaped 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getBBox] dx] > 0} { incr shaped }
    }
    if {$shaped != [llength [$inst getITerms]]} {
        error "handoff: only $shaped of [llength [$inst getITerms]] pins of the placed $level have shapes"
    }
}
write_def $work/layout_placed.def
handoff_note "placed both abstracts in $work/layout_placed.def"
handoff_note "PASS: both LEF abstracts read, checked and placed"
