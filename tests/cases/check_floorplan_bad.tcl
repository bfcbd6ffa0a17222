# Faulty layout for the floorplan check

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]

proc pin_y {name} {
    set box [lindex [[lindex [[$::block findBTerm $name] getBPins] 0] getBoxes] 0]
    expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}
}

# Move an ADC pin to the north edge
place_pin -pin_name adc_valid -layer met2 -location [list [expr {$width / 4}] $height] -force_to_die_boundary
puts "fault: adc_valid on the north edge"

# Lift one east pin off its west partner
set y [pin_y {evt_e_record[35]}]
place_pin -pin_name {evt_e_record[35]} -layer met3 -location [list $width [expr {$y + 2.72}]] -force_to_die_boundary
puts "fault: evt_e_record\[35\] 2.72 um above evt_w_record\[35\]"

# Put a pin on met5
set y [pin_y cfg_w_enable]
place_pin -pin_name cfg_w_enable -layer met5 -location [list 0 $y] -force_to_die_boundary
puts "fault: cfg_w_enable on met5"

# Move a flop into the east margin
set flop [$block findInst {g_history[0].valid$_DFF_PP0_}]
if {$flop eq "NULL"} { error "bad case: no flop g_history\[0\].valid to move" }
lassign [$flop getLocation] x y
$flop setLocation [expr {[$die xMax] - [[$flop getMaster] getWidth]}] $y
puts "fault: [$flop getName] in the east margin"

# Feed a second flop from scan_in[3]
set port_net [[$block findBTerm {scan_in[3]}] getNet]
foreach inst [$block getInsts] {
    set scan_data [$inst findITerm SCD]
    if {$scan_data eq "NULL" || [$inst getName] eq [$flop getName]} continue
    $scan_data disconnect
    $scan_data connect $port_net
    puts "fault: [$inst getName] taken from scan_in\[3\]"
    break
}

# Drop the lock-up latch of chain 6
set latch [$block findInst scan_lockup_6]
set data_net [[$latch findITerm D] getNet]
set out_net [[$latch findITerm Q] getNet]
odb::dbInst_destroy $latch
foreach iterm [$out_net getITerms] {
    $iterm disconnect
    $iterm connect $data_net
}
puts "fault: chain 6 without its lock-up latch"

# Add a met5 shape to the supply pin
set pin [lindex [[$block findBTerm VPWR] getBPins] 0]
odb::dbBox_create $pin [[ord::get_db_tech] findLayer met5] 0 0 [expr {2 * $dbu}] [expr {2 * $dbu}]
puts "fault: VPWR pin on met5"

write_def $::env(CHECK_BAD_DEF)
