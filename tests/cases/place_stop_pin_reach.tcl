# Placement blockage in front of a memory's address pins

read_db $::env(PLACE_STOP_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set sram [$block findInst u_sram2.u_macro]
set west [[$sram getBBox] xMin]

# Span the address pins on the memory's west edge
set low {}
set high {}
foreach iterm [$sram getITerms] {
    if {![string match {addr0\[*} [[$iterm getMTerm] getName]]} continue
    set box [$iterm getBBox]
    if {[$box xMin] != $west} continue
    set low [expr {$low eq "" ? [$box yMin] : min($low, [$box yMin])}]
    set high [expr {$high eq "" ? [$box yMax] : max($high, [$box yMax])}]
}
if {$low eq ""} { error "bad case: no addr0 pin on the west edge of [$sram getName]" }

# Take the area 30 um beside them and beyond each end
# A driver that legalization pushes out of it lies at least 30 um from its pin.
set margin [expr {30 * $dbu}]
set x0 [expr {$west - $margin}]
set y0 [expr {$low - $margin}]
set y1 [expr {$high + $margin}]

# Find the tap cell columns in it
# A tap cell under a hard blockage fails the legalizer's row check before the stage
# reaches its own, so the blockage leaves their columns open. They are one site wide.
set columns {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__tapvpwrvgnd_1"} continue
    set box [$inst getBBox]
    if {[$box xMax] <= $x0 || [$box xMin] >= $west || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
    lappend columns [list [$box xMin] [$box xMax]]
}
set columns [lsort -unique -integer -index 0 $columns]

# Block the area between the columns
set x $x0
foreach column [concat $columns [list [list $west $west]]] {
    lassign $column left right
    if {$left > $x} { odb::dbBlockage_create $block $x $y0 $left $y1 }
    set x [expr {max($x, $right)}]
}
puts [format "fault: placement blockage %.2f %.2f %.2f %.2f beside the addr0 pins of %s, open at %d tap cell columns" \
    [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$west / double($dbu)}] [expr {$y1 / double($dbu)}] \
    [$sram getName] [llength $columns]]

write_db $::env(PLACE_STOP_BAD_DB)
