# sed_top placement

source flow/top/settings.tcl
open_stage $build/scan_stitch.odb

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Release the east logic region
# It only steers global placement. Repair buffers join no group, and legalization would
# push every one that lands in the region far out of it.
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

estimate_parasitics -placement
buffer_ports -inputs -outputs

# Drive each memory address and mask pin from next to it
# The pins carry a transition limit that no cell meets, so a buffer is put right at each
# one and kept from later repair. Pins tied to a constant need none.
set drivers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    foreach iterm [$inst getITerms] {
        if {![regexp {^(addr[01]|wmask0)\[} [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set tied 0
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [string match *conb* [[[$other getInst] getMaster] getName]]} { set tied 1 }
        }
        if {$tied} continue
        set box [$iterm getBBox]
        set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set buffer [insert_buffer -buffer_cell $sram_pin_driver -load_pins $pin -location $location -buffer_name sram_pin_driver]
        set_dont_touch $buffer
        lappend drivers [list [get_full_name $buffer] $iterm]
    }
}
flow_note "[llength $drivers] memory pin drivers"

# Repair slew, load and fanout
# The fanout limit also builds the buffer trees of scan_en and the resets.
set_max_fanout $max_fanout [current_design]
repair_design
repair_timing -setup -skip_gate_cloning

# Repair slew again
# Logic that timing repair rebuilt can come out just over a slew limit.
repair_design

# Legalize
# A tie cell beside some cells breaks npc.2, so it keeps one site free on each side.
set_placement_padding -masters $spaced_cells -left 1 -right 1
detailed_placement
check_placement -verbose

# Check the distance of each memory pin driver
set worst 0.0
set far {}
foreach entry $drivers {
    lassign $entry name iterm
    set cell [[$block findInst $name] getBBox]
    set pin [$iterm getBBox]
    set dx [expr {max(0, max([$cell xMin] - [$pin xMax], [$pin xMin] - [$cell xMax]))}]
    set dy [expr {max(0, max([$cell yMin] - [$pin yMax], [$pin yMin] - [$cell yMax]))}]
    set distance [expr {double($dx + $dy) / $dbu}]
    set worst [expr {max($worst, $distance)}]
    if {$distance > $sram_pin_reach} { lappend far $name }
}
flow_note "farthest memory pin driver [format %.1f $worst] um from its pin"
if {[llength $far]} { error "place: [llength $far] memory pin drivers lie over $sram_pin_reach um from their pins: [lrange $far 0 9]" }

global_connect
check_supply_pins
check_constraints $build/reports/place_check_setup.rpt

estimate_parasitics -placement
report_stage place
write_stage place
