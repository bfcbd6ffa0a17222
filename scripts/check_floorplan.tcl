# Floorplan and scan check

source [file join [file dirname [info script]] check_common.tcl]

set def_file [require_env CHECK_DEF]
set netlist_file [require_env CHECK_NETLIST]
set settings_file [require_env CHECK_SETTINGS]
puts "check_floorplan: $def_file against $settings_file"

source $settings_file
set lockup_family [regsub {_[0-9]+$} $lockup_cell {_*}]
read_lef [require_env TECH_LEF]
read_lef [require_env CELL_LEF]
read_liberty [require_env LIB_SLOW]
read_def $def_file

set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }

# Settings
result [expr {$core_utilization == 0.48}] settings/utilization \
    "start utilization $core_utilization, target 0.48"
result [expr {$signal_layers eq "met1-met4"}] settings/signal_layers \
    "signals on $signal_layers, target met1-met4"
lassign [split $clock_layers -] low high
result [expr {$low in {met1 met2 met3 met4} && $high in {met1 met2 met3 met4}}] settings/clock_layers \
    "clocks on $clock_layers, within met1-met4"
result [expr {$strap_layer eq "met4" && $supply_pin_layer eq "met4" && $rail_layer eq "met1"}] settings/power \
    "rails on $rail_layer, straps on $strap_layer, supply pins on $supply_pin_layer"
result [expr {$tap_distance <= 15}] settings/taps "tap distance $tap_distance um, at most 15"
result [expr {$pin_layer_sides eq "met3" && $pin_layer_ends in {met2 met4}}] settings/pin_layers \
    "east and west on $pin_layer_sides, north and south on $pin_layer_ends"
result [expr {$scan_chains == 8 && [string match sky130_fd_sc_hd__dlxtn_* $lockup_cell]}] settings/scan \
    "$scan_chains chains ending in $lockup_cell"

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
result [expr {abs($die_height - 920.0) <= 9.2}] outline/height \
    [format "die %.2f x %.2f um, height about 920 um" $die_width $die_height]

# Utilization from the synthesized netlist
set cell_area 0.0
set unknown {}
set netlist [open $netlist_file]
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(sky130_\w+)\s+\S+\s*\($} $line -> cell]} {
        set master [$db findMaster $cell]
        if {$master eq "NULL"} {
            lappend unknown $cell
            continue
        }
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
close $netlist
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {$cell_area / $core_area}]
result [expr {[llength $unknown] == 0 && $cell_area > 0 && abs($utilization - 0.48) <= 0.005}] outline/utilization \
    [format "synthesized %.1f um2 over a core of %.1f um2 is %.2f%% (unknown cells: %d)" \
        $cell_area $core_area [expr {100 * $utilization}] [llength $unknown]]

# Keep-outs
set row_site [[lindex [$block getRows] 0] getSite]
set row_height [um [$row_site getHeight]]
set site_width [um [$row_site getWidth]]
set margins [list [um [expr {[$core yMin] - [$die yMin]}]] [um [expr {[$die yMax] - [$core yMax]}]] \
    [um [expr {[$core xMin] - [$die xMin]}]] [um [expr {[$die xMax] - [$core xMax]}]]]
set expected [list [expr {$core_margin_rows * $row_height}] [expr {$core_margin_rows * $row_height}] \
    [expr {$core_margin_sites * $site_width}] [expr {$core_margin_sites * $site_width}]]
set same 1
foreach margin $margins target $expected {
    if {abs($margin - $target) > 0.001} { set same 0 }
}
result $same keepout/core_margin [format "margins south, north, west, east %.2f %.2f %.2f %.2f um, target %.2f %.2f %.2f %.2f" {*}$margins {*}$expected]

check_cells_in_core $block $core "in the margins"

# Pins: side, layer and place
proc expected_side {name} {
    if {[regexp {^adc_} $name]} { return south }
    if {$name in {clk rst_n scan_en test_mode}} { return north }
    if {[regexp {^(hist_w_|evt_w_|scan_in\[|cfg_w_)} $name]} { return west }
    if {[regexp {^(hist_e_|evt_e_|scan_out\[|cfg_e_)} $name]} { return east }
    return ""
}

set wrong_side {}
set wrong_layer {}
set corner_pins {}
set pin_y {}
set adc_x {}
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} continue
    set side [expected_side $name]
    set shapes [pin_shape $term]
    if {$side eq "" || [llength $shapes] != 1} {
        lappend wrong_side "$name ([llength $shapes] shapes)"
        continue
    }
    set shape [lindex $shapes 0]
    lassign $shape layer x0 y0 x1 y1
    if {[pin_side $shape] ne $side} {
        lappend wrong_side "$name on [pin_side $shape], not $side"
    }
    if {$side in {east west}} {
        if {$layer ne $pin_layer_sides} { lappend wrong_layer "$name on $layer" }
        set y [um [expr {($y0 + $y1) / 2}]]
        dict set pin_y $name $y
        if {$y < $pin_corner_keepout || $y > $die_height - $pin_corner_keepout} {
            lappend corner_pins $name
        }
    } else {
        if {$layer ni {met2 met4}} { lappend wrong_layer "$name on $layer" }
        if {$side eq "south"} { lappend adc_x [um [expr {($x0 + $x1) / 2}]] }
    }
}
result [expr {[llength $wrong_side] == 0}] pins/sides "[llength $wrong_side] misplaced [lrange $wrong_side 0 4]"
result [expr {[llength $wrong_layer] == 0}] pins/layers "[llength $wrong_layer] on a wrong layer [lrange $wrong_layer 0 4]"
result [expr {[llength $corner_pins] == 0}] keepout/pin_corners \
    "[llength $corner_pins] side pins within $pin_corner_keepout um of a corner [lrange $corner_pins 0 4]"
set adc_middle [expr {[llength $adc_x] ? [tcl::mathop::+ {*}$adc_x] / [llength $adc_x] : -1}]
result [expr {[llength $adc_x] == 12 && abs($adc_middle - $die_width / 2) <= 5.0}] pins/adc_centred \
    [format "%d ADC pins centred at %.2f um, die middle %.2f um" [llength $adc_x] $adc_middle [expr {$die_width / 2}]]

# Pins: east and west partners at the same height
set unmatched {}
set pairs 0
dict for {name y} $pin_y {
    set partner ""
    if {[regexp {^(hist|evt)_w_(.*)$} $name -> bus rest]} { set partner "${bus}_e_$rest" }
    if {[regexp {^cfg_e_(.*)$} $name -> rest]} { set partner "cfg_w_$rest" }
    if {[regexp {^scan_in(.*)$} $name -> rest]} { set partner "scan_out$rest" }
    if {$partner eq ""} continue
    incr pairs
    if {![dict exists $pin_y $partner] || abs([dict get $pin_y $partner] - $y) > 0.0005} {
        lappend unmatched $name
    }
}
result [expr {$pairs == 155 && [llength $unmatched] == 0}] pins/matching_y \
    "$pairs pairs, [llength $unmatched] at unequal heights [lrange $unmatched 0 4]"

# Layers: nothing above met4
set high_wires [lmap net [nets_on_layer [$tech findLayer met5]] { $net getName }]
foreach term [$block getBTerms] {
    foreach shape [pin_shape $term] {
        if {[lindex $shape 0] eq "met5"} { lappend high_wires "pin [$term getName]" }
    }
}
result [expr {[llength $high_wires] == 0}] layers/met5 "[llength $high_wires] nets or pins on met5 [lrange $high_wires 0 4]"

# Supply pins
set supply_faults {}
foreach net_name {VPWR VGND} {
    set term [$block findBTerm $net_name]
    if {$term eq "NULL"} {
        lappend supply_faults "no $net_name pin"
        continue
    }
    set shapes [pin_shape $term]
    if {[llength $shapes] == 0} { lappend supply_faults "$net_name has no shapes" }
    foreach shape $shapes {
        if {[lindex $shape 0] ne $supply_pin_layer} {
            lappend supply_faults "$net_name on [lindex $shape 0]"
            break
        }
    }
}
result [expr {[llength $supply_faults] == 0}] power/pins \
    "VPWR and VGND pins on $supply_pin_layer only [lrange $supply_faults 0 4]"

# Scan chains
set scan_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} {
        dict set scan_flops [$inst getName] 0
    }
}
set plain_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![dict exists $scan_flops [$inst getName]]
        && ![string match $clock_gate_cell [$master getName]] && ![string match $lockup_family [$master getName]]} {
        lappend plain_flops [$inst getName]
    }
}
result [expr {[dict size $scan_flops] > 0 && [llength $plain_flops] == 0}] scan/flops \
    "[dict size $scan_flops] scan flops, [llength $plain_flops] registers without scan [lrange $plain_flops 0 4]"

set on_chains 0
for {set chain 0} {$chain < 8} {incr chain} {
    set name "chain $chain"
    set in_term [$block findBTerm "$scan_in_port\[$chain\]"]
    set out_term [$block findBTerm "$scan_out_port\[$chain\]"]
    if {$in_term eq "NULL" || $out_term eq "NULL" || [$in_term getNet] eq "NULL"} {
        result 0 scan/$chain "no connected ports $scan_in_port\[$chain\] and $scan_out_port\[$chain\]"
        continue
    }
    set net [$in_term getNet]
    set length 0
    set last ""
    set fault ""
    while {1} {
        set next {}
        foreach found [reached $net] {
            lassign $found kind item parity
            if {$kind ne "iterm" || $parity} continue
            set pin [[$item getMTerm] getName]
            set inst [$item getInst]
            if {$pin eq "SCD" || ($pin eq "D" && [string match $lockup_family [[$inst getMaster] getName]])} {
                lappend next $item
            }
        }
        if {[llength $next] != 1} {
            set fault "[llength $next] scan loads after [expr {$last eq "" ? "the port" : [$last getName]}]"
            break
        }
        set inst [[lindex $next 0] getInst]
        if {[[[lindex $next 0] getMTerm] getName] eq "D"} {
            break
        }
        if {[dict get $scan_flops [$inst getName]]} {
            set fault "[$inst getName] is on a chain twice"
            break
        }
        dict set scan_flops [$inst getName] 1
        if {[source_port [[$inst findITerm SCE] getNet]] ne [list $scan_enable_port 0]} {
            set fault "[$inst getName] does not take SCE from $scan_enable_port"
            break
        }
        set last $inst
        incr length
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL"} {
            set fault "[$inst getName] has no output"
            break
        }
    }
    if {$fault eq ""} {
        set latch $inst
        set latch_out [[$latch findITerm Q] getNet]
        if {$last eq ""} {
            set fault "no flops"
        } elseif {[[$latch findITerm GATE_N] getNet] ne [[$last findITerm CLK] getNet]} {
            set fault "the lock-up latch [$latch getName] is not on the last flop's clock"
        } elseif {$latch_out eq "NULL" || [list bterm $out_term 0] ni [reached $latch_out]} {
            set fault "the lock-up latch [$latch getName] does not drive $scan_out_port\[$chain\]"
        } else {
            foreach pattern $scan_no_chain_end {
                if {[string match $pattern [$last getName]]} {
                    set fault "the chain ends on [$last getName], a synchronizer"
                }
            }
        }
    }
    incr on_chains $length
    if {$fault eq ""} {
        result 1 scan/$chain "$length flops from $scan_in_port\[$chain\] through [$latch getName] to $scan_out_port\[$chain\]"
    } else {
        result 0 scan/$chain $fault
    }
}
result [expr {$on_chains == [dict size $scan_flops]}] scan/coverage \
    "$on_chains of [dict size $scan_flops] scan flops on the chains"

# Scan enable tree
check_enable_tree $block $scan_enable_port $max_fanout

puts "CHECK $passed passed, $failed failed"
if {$failed} {
    exit 1
}
