# sed_top scan chains

source flow/top/settings.tcl
source flow/common/scan.tcl
open_stage $build/global_place.odb

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Sort the scan flops by clock
# Test mode is held at 0 by the constraints, so each flop sees clk or pclk alone.
foreach clock {clk pclk} {
    set domain($clock) {}
    foreach cell [all_registers -clock $clock -edge_triggered] {
        set inst [sta::sta_to_db_inst $cell]
        if {[is_scan_flop $inst]} { lappend domain($clock) $inst }
    }
}
set count 0
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} { incr count }
}
if {[llength $domain(clk)] < $scan_chains || [llength $domain(pclk)] == 0} {
    error "scan_stitch: [llength $domain(clk)] scan flops on clk and [llength $domain(pclk)] on pclk are too few for the chains"
}
if {$count != [llength $domain(clk)] + [llength $domain(pclk)]} {
    error "scan_stitch: $count scan flops, but [llength $domain(clk)] on clk and [llength $domain(pclk)] on pclk"
}
flow_note "[llength $domain(clk)] scan flops on clk, [llength $domain(pclk)] on pclk"

# Cut flops into bands of equal count by height, and walk each band west to
# east in columns, up one column and down the next
proc scan_bands {flops bands} {
    global scan_column_width dbu
    set column [expr {int($scan_column_width * $dbu)}]
    set placed {}
    foreach inst $flops {
        if {[$inst getPlacementStatus] eq "NONE"} { error "scan_stitch: [$inst getName] is not placed" }
        lappend placed [list $inst {*}[center_of $inst]]
    }
    set placed [lsort -integer -index 2 $placed]
    set total [llength $placed]
    set result {}
    for {set band 0} {$band < $bands} {incr band} {
        set members {}
        foreach flop [lrange $placed [expr {$band * $total / $bands}] [expr {($band + 1) * $total / $bands - 1}]] {
            lassign $flop inst x y
            set index [expr {$x / $column}]
            lappend members [list $inst $index [expr {$index % 2 ? -$y : $y}]]
        }
        set members [lsort -integer -index 1 [lsort -integer -index 2 $members]]
        lappend result [lmap member $members { lindex $member 0 }]
    }
    return $result
}

# Chain a band from a start net to an output port through a lock-up latch
proc stitch_chain {band start_net out_port latch_name} {
    global scan_no_chain_end lockup_cell
    set block [ord::get_db_block]

    # Keep a synchronizer's first stage off the end
    set end [expr {[llength $band] - 1}]
    while {$end > 0} {
        set barred 0
        foreach pattern $scan_no_chain_end {
            if {[string match $pattern [[lindex $band $end] getName]]} { set barred 1 }
        }
        if {!$barred} break
        incr end -1
    }
    if {$end < [llength $band] - 1} {
        set band [concat [lreplace $band $end $end] [list [lindex $band $end]]]
    }

    set previous $start_net
    foreach inst $band {
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set previous [output_net $inst Q]
    }

    # Free the output port from its tie-off
    set out_net [port_net $out_port]
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            $iterm disconnect
            drop_unloaded $driver
        }
    }
    if {[llength [$out_net getITerms]] > 0 || [llength [$out_net getBTerms]] != 1} {
        error "scan_stitch: $out_port shares its net with other pins"
    }

    set last [lindex $band end]
    set latch [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_cell] $latch_name]
    [$latch findITerm D] connect $previous
    [$latch findITerm GATE_N] connect [[$last findITerm CLK] getNet]
    [$latch findITerm Q] connect $out_net
    $latch setLocation {*}[$last getLocation]
    $latch setPlacementStatus PLACED
    return $band
}

# Continue the core chains from the east partition
# The partition chains end in lock-up latches of their own, which open on the
# falling edge, so the first top flop needs no latch in front of it.
set east_shank ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $shank_master} continue
    if {$east_shank eq "" || [lindex [$inst getLocation] 0] > [lindex [$east_shank getLocation] 0]} {
        set east_shank $inst
    }
}
set chain 0
set lengths {}
foreach band [scan_bands $domain(clk) $scan_chains] {
    set start [[$east_shank findITerm "scan_out\[$chain\]"] getNet]
    if {$start eq "NULL"} {
        set start [odb::dbNet_create $block "[$east_shank getName]_scan_out_$chain"]
        [$east_shank findITerm "scan_out\[$chain\]"] connect $start
    }
    if {[llength [$start getITerms]] != 1 || [llength [$start getBTerms]] != 0} {
        error "scan_stitch: [$east_shank getName]/scan_out\[$chain\] already drives a load"
    }
    set band [stitch_chain $band $start "$scan_out_port\[$chain\]" scan_lockup_$chain]
    lappend lengths [llength $band]
    flow_note "chain $chain from [$east_shank getName] through [llength $band] flops, ending at [[lindex $band end] getName]"
    incr chain
}

# Stitch the pclk chain
set band [lindex [scan_bands $domain(pclk) 1] 0]
set band [stitch_chain $band [port_net $scan_apb_in_port] $scan_apb_out_port scan_lockup_apb]
flow_note "pclk chain through [llength $band] flops, ending at [[lindex $band end] getName]"

global_connect
check_supply_pins
write_stage scan_stitch
