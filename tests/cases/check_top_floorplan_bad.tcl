# Faulty placed top for the floorplan check

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(TOP_SRAM_LEF)
read_lef $::env(TOP_SHANK_LEF)
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "bad case: no instance $name" }
    return $inst
}

proc pin_x {inst pin} {
    set box [[[find_inst $inst] findITerm $pin] getBBox]
    expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}
}

# Move or turn a macro in place, keeping its status
# A new orientation turns the macro about its origin, so its lower left
# corner is moved back after the turn.
proc shift {inst dx dy {orient ""}} {
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    set x0 [[$inst getBBox] xMin]
    set y0 [[$inst getBBox] yMin]
    if {$orient ne ""} { $inst setOrient $orient }
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $x0 - [[$inst getBBox] xMin] + round($dx * $::dbu)}] \
        [expr {$y + $y0 - [[$inst getBBox] yMin] + round($dy * $::dbu)}]
    $inst setPlacementStatus $status
}

# The one scan input that a flop's output feeds directly
proc scan_successor {inst} {
    set found {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} { lappend found $iterm }
    }
    if {[llength $found] != 1} { error "bad case: [$inst getName] feeds [llength $found] scan inputs directly" }
    return [lindex $found 0]
}

# Take a flop off its chain and join its neighbours
proc unchain {inst} {
    set next [scan_successor $inst]
    set before [[$inst findITerm SCD] getNet]
    $next disconnect
    $next connect $before
}

proc reconnect {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

# Widen the die to the east
$block setDieArea [odb::Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 600 * $dbu}] [$die yMax]]
puts "fault: die 600 um longer"

# Move a memory off its column
shift [find_inst u_sram2.u_macro] 20.0 0
puts "fault: u_sram2.u_macro 20 um east of u_sram3.u_macro"

# Turn an upper memory to R0
shift [find_inst u_sram5.u_macro] 0 0 R0
puts "fault: u_sram5.u_macro in R0"

# Mirror a partition
shift [find_inst u_shank1] 0 0 MX
puts "fault: u_shank1 in MX"

# Widen the last channel
shift [find_inst u_shank3] 9.2 0
puts "fault: u_shank3 9.2 um east"

# Put a cell in a memory halo
set sram [find_inst u_sram0.u_macro]
set cell [find_inst scan_lockup_0]
$cell setLocation [expr {[[$sram getBBox] xMin] + 20 * $dbu}] [expr {[[$sram getBBox] yMax] + round(0.5 * $dbu)}]
puts "fault: scan_lockup_0 0.5 um above u_sram0.u_macro"

# Drop the channel exit blockage
set dropped 0
set upper_sram [[find_inst u_sram7.u_macro] getBBox]
foreach blockage [$block getBlockages] {
    if {[[$blockage getBBox] xMin] == [$upper_sram xMax] && [[$blockage getBBox] yMax] == [$upper_sram yMin]} {
        odb::dbBlockage_destroy $blockage
        incr dropped
    }
}
if {$dropped != 1} { error "bad case: found $dropped channel exit blockages" }
puts "fault: no channel exit blockage"

# Pins on a wrong side, under a wrong partition, away from their region
place_pin -pin_name adc1_valid -layer met2 -location [list [pin_x u_shank1 adc_valid] $height] -force_to_die_boundary
puts "fault: adc1_valid on the north edge"
place_pin -pin_name {adc2_sample[3]} -layer met2 -location [list [pin_x u_shank1 {adc_sample[3]}] 0] -force_to_die_boundary
puts "fault: adc2_sample\[3\] below u_shank1"
place_pin -pin_name evt_valid -layer met2 -location [list 1500.0 $height] -force_to_die_boundary
puts "fault: evt_valid above the landing region"
place_pin -pin_name test_mode -layer met2 -location [list 5400.0 $height] -force_to_die_boundary
puts "fault: test_mode above the top logic"
place_pin -pin_name {scan_in[5]} -layer met3 -location [list 0 500.0] -force_to_die_boundary
puts "fault: scan_in\[5\] away from u_shank0's chain input"
place_pin -pin_name {apb_prdata[0]} -layer met4 -location [list 5300.0 $height] -force_to_die_boundary
puts "fault: apb_prdata\[0\] on met4"

# Put a pin and a wire on met5
set met5 [$tech findLayer met5]
place_pin -pin_name apb_pready -layer met5 -location [list 5350.0 $height] -force_to_die_boundary
puts "fault: apb_pready on met5"
set net [[$block findBTerm presetn] getNet]
if {$net eq "NULL" || [$net getWire] ne "NULL"} { error "bad case: presetn has no unrouted net" }
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath $met5 ROUTED
$encoder addPoint [expr {1600 * $dbu}] [expr {980 * $dbu}]
$encoder addPoint [expr {1650 * $dbu}] [expr {980 * $dbu}]
$encoder end
puts "fault: [$net getName] wired on met5"

# Chain 5 without its lock-up latch
set latch [find_inst scan_lockup_5]
set data_net [[$latch findITerm D] getNet]
set out_net [[$latch findITerm Q] getNet]
odb::dbInst_destroy $latch
foreach load [concat [$out_net getITerms] [$out_net getBTerms]] {
    reconnect $load $data_net
}
puts "fault: chain 5 without its lock-up latch"

# Chain 6 into u_shank1 first
set first [[find_inst u_shank0] findITerm {scan_in[6]}]
set second [[find_inst u_shank1] findITerm {scan_in[6]}]
set first_net [$first getNet]
set second_net [$second getNet]
reconnect $first $second_net
reconnect $second $first_net
puts "fault: scan_in\[6\] into u_shank1 before u_shank0"

# Chain 2 ending on a synchronizer's first stage
set sync [find_inst {u_core_reset_sync.meta_q$_DFF_PN0_}]
unchain $sync
set latch [find_inst scan_lockup_2]
reconnect [$sync findITerm SCD] [[$latch findITerm D] getNet]
reconnect [$latch findITerm D] [[$sync findITerm Q] getNet]
reconnect [$latch findITerm GATE_N] [[$sync findITerm CLK] getNet]
puts "fault: chain 2 ends on [$sync getName]"

# A pclk flop in chain 4 without a lock-up latch
set flop [find_inst {u_apb_regs.config_pending_q$_DFFE_PN1P_}]
unchain $flop
set start [[[find_inst u_shank3] findITerm {scan_out[4]}] getNet]
set next {}
foreach iterm [$start getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} { lappend next $iterm }
}
if {[llength $next] != 1} { error "bad case: u_shank3/scan_out\[4\] feeds [llength $next] scan inputs directly" }
reconnect [lindex $next 0] [[$flop findITerm Q] getNet]
reconnect [$flop findITerm SCD] $start
puts "fault: [$flop getName] first on chain 4"

write_def $::env(CHECK_BAD_DEF)
