# sed_top power grid

source flow/top/settings.tcl
open_stage $build/scan_swap.odb

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Connect supply pins
# The memories name their supplies vccd1 and vssd1.
add_global_connection -net VDD -pin_pattern {^(VPWR|VPB|VDD|vccd1)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB|VSS|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The met5 straps run the whole strip, so the ends can feed it.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $core_strap_width -pitch $core_strap_pitch -offset $core_strap_offset
add_pdn_stripe -grid core -layer met5 -width $top_strap_width -pitch $top_strap_pitch -offset $top_strap_offset \
    -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Join the macro supply pins
define_pdn_grid -name memories -macro -cells $sram_master -grid_over_boundary
add_pdn_connect -grid memories -layers {met4 met5}
define_pdn_grid -name partitions -macro -cells $shank_master -grid_over_boundary
add_pdn_connect -grid partitions -layers {met4 met5}

pdngen

# Add feed pins at both ends
set die [$block getDieArea]
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set bterm [$net get1stBTerm]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $name]
        $bterm setIoType INOUT
        $bterm setSigType [$net getSigType]
    }
    set count 0
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "met5"} continue
            if {[$wire xMin] > [$die xMin] || [$wire xMax] < [$die xMax]} continue
            set layer [$wire getTechLayer]
            set length [expr {round($feed_length * $dbu)}]
            foreach {x0 x1} [list [$die xMin] [expr {[$die xMin] + $length}] [expr {[$die xMax] - $length}] [$die xMax]] {
                set pin [odb::dbBPin_create $bterm]
                odb::dbBox_create $pin $layer $x0 [$wire yMin] $x1 [$wire yMax]
                $pin setPlacementStatus FIRM
            }
            incr count
        }
    }
    if {$count == 0} { error "pdn: no met5 strap of $name reaches both ends" }
    flow_note "$name fed at both ends of $count met5 straps"
}

check_supply_pins
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $build/reports/pdn_$net.rpt
}

write_stage pdn
