# Router check count on a layout with a drawn short

source flow/common/stage.tcl

set results $::env(FLOW_RESULTS)
set bad $results/bad/router_check
file delete -force $bad
file mkdir $bad
read_db $results/final.odb
set block [ord::get_db_block]

# Count the clean layout
set clean [router_violations "router check bad case" $bad/clean.rpt]
puts "router check bad case: $clean markers on the final layout"

# Draw a met2 bar of one signal net across the middle of the core
# The bar crosses the vertical met2 wires of other nets, so each crossing
# is a short that the check must count.
set net ""
foreach candidate [$block getNets] {
    if {[$candidate getSigType] eq "SIGNAL" && [$candidate getWire] ne "NULL"} {
        set net $candidate
        break
    }
}
if {$net eq ""} { error "router check bad case: no routed signal net in final.odb" }
set layer [[ord::get_db_tech] findLayer met2]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set y [expr {([$core yMin] + [$core yMax]) / 2}]
set x [expr {([$core xMin] + [$core xMax]) / 2}]
set bar [odb::dbSWire_create $net ROUTED]
odb::dbSBox_create $bar $layer [expr {$x - 20 * $dbu}] $y [expr {$x + 20 * $dbu}] [expr {$y + $dbu / 5}] STRIPE
puts "router check bad case: drew a 40 um met2 bar of [$net getName] at the core's centre"

# Count again
set shorted [router_violations "router check bad case" $bad/shorted.rpt]
puts "router check bad case: $shorted markers with the bar"
if {$clean != 0 || $shorted == 0} {
    puts "router check bad case: MISSED, the count is $clean on the final layout and $shorted with the bar"
    exit 1
}
puts "router check bad case: the count saw the short, as it must"
