# sed_top placement

source flow/top/settings.tcl
source flow/top/clock.tcl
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

# Follow a net through buffers and inverters to its other loads
# Returns those loads, each with the count of inverters in front of it, and the
# buffers and inverters passed.
proc signal_tree {net {inversions 0}} {
    set loads {}
    set cells {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set cell [expr {[$master isBlock] ? "" : [lindex [get_lib_cells [$master getName]] 0]}]
        if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
            lappend loads [list $iterm $inversions]
            continue
        }
        set output [lindex [lmap pin [$inst getITerms] { if {![$pin isOutputSignal]} continue; set pin }] 0]
        lappend cells $inst
        lassign [signal_tree [$output getNet] [expr {$inversions + [get_property $cell is_inverter]}]] below passed
        lappend loads {*}$below
        lappend cells {*}$passed
    }
    list $loads $cells
}

# Take the buffers and inverters off a net and hang their loads on it directly
proc unbuffer_net {net} {
    lassign [signal_tree $net] loads cells
    foreach entry $loads {
        lassign $entry iterm inversions
        if {$inversions % 2} { error "place: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] takes [$net getName] inverted" }
    }
    foreach entry $loads {
        set iterm [lindex $entry 0]
        if {[$iterm getNet] eq $net} continue
        $iterm disconnect
        $iterm connect $net
    }
    foreach inst $cells {
        set outputs [lmap pin [$inst getITerms] { if {![$pin isOutputSignal]} continue; $pin getNet }]
        odb::dbInst_destroy $inst
        foreach output $outputs {
            if {$output ne "NULL" && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
                odb::dbNet_destroy $output
            }
        }
    }
    flow_note "[llength $cells] buffers and inverters taken off [$net getName], [llength $loads] loads on it"
    lmap entry $loads { lindex $entry 0 }
}

# Find the core reset's source behind the partitions' reset pins
set shanks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $shank_master} { lappend shanks [list $inst [lindex [$inst getLocation] 0]] }
}
set shanks [lmap entry [lsort -integer -index 1 $shanks] { lindex $entry 0 }]
set reset_pin [[lindex $shanks 0] findITerm $shank_reset_pin]
while 1 {
    set driver [lindex [lmap pin [[$reset_pin getNet] getITerms] { if {![$pin isOutputSignal]} continue; set pin }] 0]
    set cell [lindex [get_lib_cells [[[$driver getInst] getMaster] getName]] 0]
    if {!([get_property $cell is_buffer] || [get_property $cell is_inverter])} break
    set reset_pin [lindex [lmap pin [[$driver getInst] getITerms] { if {![$pin isInputSignal]} continue; set pin }] 0]
}
set reset_net [$driver getNet]
set loads [lmap entry [lindex [signal_tree $reset_net] 0] { lindex $entry 0 }]
foreach shank $shanks {
    if {[lsearch -exact $loads [$shank findITerm $shank_reset_pin]] < 0} {
        error "place: [$shank getName]/$shank_reset_pin is not on the core reset [$reset_net getName]"
    }
}

# Lay the core reset on two trunks
# Left to repair, the net to every reset pin of the strip became a serial chain of
# some 40 buffers, over 10 ns long at ss to the east logic and different after
# every change upstream. One trunk runs east along the clock trunk's path, the other
# west over the partitions' reset pins. Each load hangs on the nearest trunk point,
# and repair buffers only the nets below the taps.
set loads [unbuffer_net $reset_net]
lassign [pin_center $driver] reset_x reset_y
lassign [trunk_points [east_trunk_bends $reset_x $reset_y] $reset_trunk_spacing $reset_head_offset] east_points
set west_x [lindex [pin_center [[lindex $shanks 0] findITerm $shank_reset_pin]] 0]
lassign [trunk_points [list [list $reset_x $reset_y] [list $west_x $reset_y]] $reset_trunk_spacing $reset_head_offset] west_points
set points [concat $east_points $west_points]
set east_groups {}
set west_groups {}
foreach iterm $loads {
    set index [nearest_point $points {*}[pin_center $iterm]]
    if {$index < [llength $east_points]} {
        dict lappend east_groups $index [sta_pin $iterm]
    } else {
        dict lappend west_groups [expr {$index - [llength $east_points]}] [sta_pin $iterm]
    }
}
lassign [build_trunk $east_points $east_groups $reset_trunk_buffer $reset_tap_buffer reset_east reset_east_tap] east_trunk east_taps
lassign [build_trunk $west_points $west_groups $reset_trunk_buffer $reset_tap_buffer reset_west reset_west_tap] west_trunk west_taps
set reset_cells [concat $east_trunk $west_trunk [dict values $east_taps] [dict values $west_taps]]
flow_note [format "core reset from %s at %.1f %.1f: %d loads on %d east and %d west taps, trunks of %d and %d buffers" \
    [[$driver getInst] getName] $reset_x $reset_y [llength $loads] [dict size $east_taps] [dict size $west_taps] \
    [llength $east_trunk] [llength $west_trunk]]

# Repeat rst_n to the far synchronizer
# The port stands by the landing region and also feeds the pclk domain's copy of the
# core reset synchronizer at the east end. Its repair buffering there came out 10.8 ns
# in one layout and 3.4 ns in the next, so it gets a repeater every
# reset_trunk_spacing um on a straight wire.
set port_net [[$block findBTerm rst_n] getNet]
set port_loads [lmap pin [$port_net getITerms] { if {![$pin isInputSignal]} continue; set pin }]
if {[llength $port_loads] != 1} { error "place: rst_n has [llength $port_loads] loads, not one port buffer" }
set port_buffer [[lindex $port_loads 0] getInst]
set port_output [lindex [lmap pin [$port_buffer getITerms] { if {![$pin isOutputSignal]} continue; set pin }] 0]
lassign [pin_center $port_output] port_x port_y
set far {}
set sum_x 0.0
set sum_y 0.0
foreach iterm [unbuffer_net [$port_output getNet]] {
    lassign [pin_center $iterm] x y
    if {abs($x - $port_x) + abs($y - $port_y) <= $reset_trunk_spacing} continue
    lappend far [sta_pin $iterm]
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
}
set port_repeaters {}
set far_x 0.0
set far_y 0.0
if {[llength $far]} {
    set far_x [expr {$sum_x / [llength $far]}]
    set far_y [expr {$sum_y / [llength $far]}]
    set port_repeaters [repeat_wire $far $port_x $far_x $far_y $reset_trunk_spacing $reset_trunk_buffer rst_n_repeat]
}
flow_note [format "%d repeaters carry rst_n to %d pins around %.1f %.1f" [llength $port_repeaters] [llength $far] $far_x $far_y]

# Keep the trunks and repeaters from repair
# The nets below the taps stay free, so that repair builds their fanout trees, and so
# does the port buffer's net, whose driver repair sizes.
set_dont_touch [concat $reset_cells $port_repeaters]
set_dont_touch [get_nets [$reset_net getName]]
foreach cell [concat $east_trunk $west_trunk $port_repeaters] {
    set_dont_touch [get_nets -of_objects [get_pins [get_full_name $cell]/X]]
}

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
foreach cell [concat $reset_cells $port_repeaters] {
    [sta::sta_to_db_inst $cell] setPlacementStatus FIRM
}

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
