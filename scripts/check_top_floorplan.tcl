# Top floorplan and scan check

source [file join [file dirname [info script]] check_common.tcl]

set def_file [require_env CHECK_DEF]
set settings_file [require_env CHECK_SETTINGS]
puts "check_top_floorplan: $def_file against $settings_file"

source $settings_file
set lockup_family [regsub {_[0-9]+$} $lockup_cell {_*}]
foreach file [list $tech_lef $cell_lef $sram_lef $shank_lef $cell_libs(slow)] {
    if {![file exists $file]} {
        result 0 setup "$file is missing"
        puts "CHECK $passed passed, $failed failed"
        exit 1
    }
}
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_lef $shank_lef
read_liberty $cell_libs(slow)
read_def $def_file

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }
proc box_um {box} {
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}
set routing_layers {met1 met2 met3 met4}

# Settings
result [expr {$aspect_ratio == 5.5}] settings/aspect_ratio "aspect ratio $aspect_ratio, target 5.5"
result [expr {$signal_layers eq "met1-met4"}] settings/signal_layers \
    "signals on $signal_layers, target met1-met4"
lassign [split $clock_layers -] low high
result [expr {$low in $routing_layers && $high in $routing_layers}] settings/clock_layers \
    "clocks on $clock_layers, within met1-met4"
result [expr {$pin_layer_vertical in {met2 met4} && $pin_layer_horizontal in {met1 met3}}] settings/pin_layers \
    "north and south on $pin_layer_vertical, west on $pin_layer_horizontal"
result [expr {$shank_channel <= 30.0}] settings/channel "channels up to $shank_channel um, at most 30"
result [expr {$sram_outer_margin >= 25.0 && $sram_gap_min >= 60.0 && abs($sram_channel - 100.0) <= 1.0
        && $landing_min >= 100.0 && $landing_max <= 200.0 && $landing_min <= $landing_max
        && abs($north_band_min - 50.0) <= 0.5 && $shank_south >= 20.0 && $macro_row_halo > 0}] settings/floorplan \
    [format "outer margins %.1f, column gaps %.1f, middle channel %.1f, landing %.1f to %.1f, north band %.1f, partitions %.1f above the south edge, halo %.1f um" \
        $sram_outer_margin $sram_gap_min $sram_channel $landing_min $landing_max $north_band_min $shank_south $macro_row_halo]
result [expr {$scan_chains == 8 && [string match sky130_fd_sc_hd__dlxtn_* $lockup_cell]}] settings/scan \
    "$scan_chains chains ending in $lockup_cell"

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
lassign [box_um $die] die_x0 die_y0 die_x1 die_y1
lassign [box_um $core] core_x0 core_y0 core_x1 core_y1
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
set aspect [expr {$die_width / $die_height}]
result [expr {abs($aspect - $aspect_ratio) <= 0.01 * $aspect_ratio}] outline/aspect_ratio \
    [format "die %.2f x %.2f um, %.0f um2, aspect %.4f, target %.1f within 1%%" \
        $die_width $die_height [expr {$die_width * $die_height}] $aspect $aspect_ratio]

set margins [list [expr {$core_y0 - $die_y0}] [expr {$die_y1 - $core_y1}] [expr {$core_x0 - $die_x0}] [expr {$die_x1 - $core_x1}]]
set row_site [[lindex [$block getRows] 0] getSite]
set row_height [um [$row_site getHeight]]
set site_width [um [$row_site getWidth]]
set steps [list $row_height $row_height $site_width $site_width]
set ok 1
foreach margin $margins step $steps {
    if {$margin < $core_margin - 0.0005 || $margin >= $core_margin + $step} { set ok 0 }
}
result $ok outline/core_margin \
    [format "margins south, north, west, east %.2f %.2f %.2f %.2f um, target %.2f rounded up to the row and site grid" \
        {*}$margins $core_margin]

check_cells_in_core $block $core "outside the core"

# Partitions: names, order, row and channels
set shanks {}
set srams {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $shank_master} { lappend shanks [$inst getName] }
    if {$master eq $sram_master} { lappend srams [$inst getName] }
}
set shanks [lsort -dictionary $shanks]
set shank_names {u_shank0 u_shank1 u_shank2 u_shank3}
result [expr {$shanks eq $shank_names}] partitions/names "instances of $shank_master: $shanks, expected $shank_names"
if {$shanks ne $shank_names} {
    puts "CHECK $passed passed, $failed failed"
    exit 1
}

foreach name $shanks {
    set inst [$block findInst $name]
    lassign [box_um [$inst getBBox]] shank_x0($name) shank_y0($name) shank_x1($name) shank_y1($name)
    set shank_orient($name) [$inst getOrient]
    set shank_status($name) [$inst getPlacementStatus]
}
set order_ok 1
set channels {}
set channel_ok 1
foreach west [lrange $shanks 0 end-1] east [lrange $shanks 1 end] {
    set channel [expr {$shank_x0($east) - $shank_x1($west)}]
    lappend channels [format %.2f $channel]
    if {$channel <= 0} { set order_ok 0 }
    if {$channel > $shank_channel + 0.0005} { set channel_ok 0 }
}
result $order_ok partitions/order \
    "west edges [lmap name $shanks { format %.2f $shank_x0($name) }] um, u_shank0 westmost"
result $channel_ok partitions/channels "channels $channels um, at most $shank_channel"

set rows_ok 1
foreach name $shanks {
    if {$shank_y0($name) != $shank_y0(u_shank0) || $shank_orient($name) ne "R0"
        || $shank_status($name) ni {FIRM FIXED LOCKED}} {
        set rows_ok 0
    }
}
result $rows_ok partitions/row \
    "y [lsort -unique [lmap name $shanks { format %.2f $shank_y0($name) }]] um, orientations [lmap name $shanks { set shank_orient($name) }], status [lsort -unique [lmap name $shanks { set shank_status($name) }]]"

set shank_y $shank_y0(u_shank0)
set north_band [expr {$core_y1 - $shank_y1(u_shank0)}]
result [expr {$shank_y - $die_y0 >= $shank_south && $north_band >= $north_band_min}] partitions/bands \
    [format "%.2f um above the south edge, at least %.1f, north band %.2f um, at least %.1f" \
        [expr {$shank_y - $die_y0}] $shank_south $north_band $north_band_min]

# Partitions: pins of one line up with the next
# Each east pin faces its west partner on the next partition, and an output
# reaches its partner through buffers alone.
proc partner {pin} {
    if {[regexp {^(hist|evt)_e_(.*)$} $pin -> bus rest]} { return "${bus}_w_$rest" }
    if {[regexp {^cfg_e_(.*)$} $pin -> rest]} { return "cfg_w_$rest" }
    if {[regexp {^scan_out(.*)$} $pin -> rest]} { return "scan_in$rest" }
    return ""
}

proc pin_y {iterm} {
    set box [$iterm getBBox]
    expr {([$box yMin] + [$box yMax]) / 2}
}

set shank_cell [[ord::get_db] findMaster $shank_master]
set unmatched {}
set misjoined {}
set pair_counts {}
set joined_counts {}
foreach west [lrange $shanks 0 end-1] east [lrange $shanks 1 end] {
    set west_inst [$block findInst $west]
    set east_inst [$block findInst $east]
    set pairs 0
    set joined 0
    foreach iterm [$west_inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set other_pin [partner $pin]
        if {$other_pin eq "" || [$shank_cell findMTerm $other_pin] eq "NULL"} continue
        incr pairs
        set other [$east_inst findITerm $other_pin]
        if {[pin_y $iterm] != [pin_y $other]} {
            lappend unmatched "$west/$pin"
            continue
        }
        if {[$iterm isOutputSignal]} {
            set driver $iterm
            set load $other
        } else {
            set driver $other
            set load $iterm
        }
        if {[$driver getNet] eq "NULL"} continue
        set shank_loads {}
        foreach found [reached [$driver getNet]] {
            lassign $found kind item parity
            if {$kind eq "iterm" && [[[$item getInst] getMaster] getName] eq $shank_master} {
                lappend shank_loads [list $item $parity]
            }
        }
        if {$shank_loads eq [list [list $load 0]]} {
            incr joined
        } elseif {[llength $shank_loads]} {
            lappend misjoined "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
        }
    }
    lappend pair_counts $pairs
    lappend joined_counts $joined
}
result [expr {[llength $unmatched] == 0 && [lindex $pair_counts 0] > 0 && [llength [lsort -unique $pair_counts]] == 1}] \
    partitions/pins_line_up \
    "$pair_counts facing pairs in the three channels, [llength $unmatched] at unequal heights [lrange $unmatched 0 4]"
result [expr {[llength $misjoined] == 0 && $joined_counts eq $pair_counts}] partitions/pins_joined \
    "$joined_counts pairs joined in the three channels, [llength $misjoined] joined elsewhere [lrange $misjoined 0 4]"

# Memories: slots, orientation and place
set slot_faults {}
foreach name $srams {
    if {![regexp $sram_name_pattern [string map {\\ {}} $name] -> slot] || $slot > 7} {
        lappend slot_faults "$name has no slot"
        continue
    }
    if {[info exists sram_at($slot)]} {
        lappend slot_faults "$sram_at($slot) and $name share slot $slot"
        continue
    }
    set sram_at($slot) $name
}
result [expr {[llength $srams] == 8 && [array size sram_at] == 8 && [llength $slot_faults] == 0}] memories/names \
    "[llength $srams] instances of $sram_master in [array size sram_at] slots [lrange $slot_faults 0 4]"
if {[array size sram_at] != 8} {
    puts "CHECK $passed passed, $failed failed"
    exit 1
}

set wrong_orient {}
set loose {}
for {set slot 0} {$slot < 8} {incr slot} {
    set inst [$block findInst $sram_at($slot)]
    lassign [box_um [$inst getBBox]] sram_x0($slot) sram_y0($slot) sram_x1($slot) sram_y1($slot)
    set expected [expr {$slot % 2 ? "MX" : "R0"}]
    if {[$inst getOrient] ne $expected} { lappend wrong_orient "$sram_at($slot) [$inst getOrient], not $expected" }
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} { lappend loose $sram_at($slot) }
}
result [expr {[llength $wrong_orient] == 0}] memories/orientation \
    "lower row R0, upper row MX, [llength $wrong_orient] wrong [lrange $wrong_orient 0 4]"

# Column s holds slots 2s and 2s+1, west to east from the landing region
set columns_ok [expr {[llength $loose] == 0}]
set gaps {}
for {set column 0} {$column < 4} {incr column} {
    set lower [expr {2 * $column}]
    set upper [expr {$lower + 1}]
    if {$sram_x0($lower) != $sram_x0($upper)} { set columns_ok 0 }
    set column_x0($column) [expr {min($sram_x0($lower), $sram_x0($upper))}]
    set column_x1($column) [expr {max($sram_x1($lower), $sram_x1($upper))}]
    if {$column > 0} {
        set gap [expr {$column_x0($column) - $column_x1([expr {$column - 1}])}]
        lappend gaps [format %.2f $gap]
        if {$gap < $sram_gap_min} { set columns_ok 0 }
    }
}
set shank_east $shank_x1(u_shank3)
set landing [expr {$column_x0(0) - $shank_east}]
set top_logic [expr {$core_x1 - $column_x1(3)}]
# The columns are snapped up to the site grid, which may add one site to the landing region.
if {$landing < $landing_min || $landing > $landing_max + $site_width} { set columns_ok 0 }
if {abs($top_logic - $top_logic_width) > 0.01 * $top_logic_width} { set columns_ok 0 }
result $columns_ok memories/columns \
    [format "columns at x %s um, gaps %s um (at least %.1f), landing %.2f um (%.1f to %.1f and one site), top logic %.2f um (about %.1f), %d not fixed" \
        [join [lmap column {0 1 2 3} { format %.2f $column_x0($column) }] " "] [join $gaps " "] $sram_gap_min \
        $landing $landing_min $landing_max $top_logic $top_logic_width [llength $loose]]

set lower_y [lsort -unique -real [lmap slot {0 2 4 6} { set sram_y0($slot) }]]
set upper_y [lsort -unique -real [lmap slot {1 3 5 7} { set sram_y0($slot) }]]
set lower_top [expr {max($sram_y1(0), $sram_y1(2), $sram_y1(4), $sram_y1(6))}]
set upper_bottom [expr {min($sram_y0(1), $sram_y0(3), $sram_y0(5), $sram_y0(7))}]
set upper_top [expr {max($sram_y1(1), $sram_y1(3), $sram_y1(5), $sram_y1(7))}]
set middle [expr {$upper_bottom - $lower_top}]
set south_margin [expr {[lindex $lower_y 0] - $core_y0}]
set north_margin [expr {$core_y1 - $upper_top}]
result [expr {[llength $lower_y] == 1 && [llength $upper_y] == 1 && $middle >= $sram_channel
        && $south_margin >= $sram_outer_margin && $north_margin >= $sram_outer_margin}] memories/rows \
    [format "rows at y %s and %s um, middle channel %.2f um (at least %.1f), outer margins %.2f and %.2f um (at least %.1f)" \
        [join $lower_y /] [join $upper_y /] $middle $sram_channel $south_margin $north_margin $sram_outer_margin]

# Each top edge sits 0.8 um above a multiple of 6.9 um
set off_grid {}
for {set slot 0} {$slot < 8} {incr slot} {
    set steps [expr {($sram_y1($slot) - $sram_top_offset) / $sram_top_grid}]
    if {abs($steps - round($steps)) * $sram_top_grid > 0.0005} { lappend off_grid "$sram_at($slot) [format %.2f $sram_y1($slot)]" }
}
result [expr {[llength $off_grid] == 0}] memories/top_grid \
    "top edges $sram_top_offset um above a multiple of $sram_top_grid um, [llength $off_grid] off [lrange $off_grid 0 4]"

# Keep-outs: macro halos
# Rows are cut around every macro, so no row and no cell may come within the halo.
set halo [expr {round($macro_row_halo * $dbu)}]
set intruders {}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
proc in_halo {box} {
    set hits {}
    set bx0 [$box xMin]
    set by0 [$box yMin]
    set bx1 [$box xMax]
    set by1 [$box yMax]
    foreach macro $::macros {
        lassign $macro name x0 y0 x1 y1
        if {$bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0} { lappend hits $name }
    }
    return $hits
}
foreach row [$block getRows] {
    foreach name [in_halo [$row getBBox]] { dict lappend intruders $name row }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    foreach name [in_halo [$inst getBBox]] { dict lappend intruders $name cell }
}
set report {}
dict for {name kinds} $intruders {
    lappend report "$name [llength [lsearch -all $kinds row]] rows [llength [lsearch -all $kinds cell]] cells"
}
result [expr {[llength $macros] == 12 && [dict size $intruders] == 0}] keepout/halo \
    "[llength $macros] macros with a $macro_row_halo um halo, [dict size $intruders] with rows or cells inside [join $report {, }]"

# Keep-outs: soft blockages in the gap mouths, the channel exit and along the last column
set expected {}
for {set column 0} {$column < 3} {incr column} {
    lappend expected [list $column_x1($column) $lower_top $column_x0([expr {$column + 1}]) $upper_bottom]
}
lappend expected [list $column_x1(3) $lower_top [expr {$column_x1(3) + $channel_exit}] $upper_bottom]
set edge_x1 [expr {$column_x1(3) + $last_column_clearance}]
lappend expected [list $column_x1(3) $core_y0 $edge_x1 $lower_top] [list $column_x1(3) $upper_bottom $edge_x1 $core_y1]
set found {}
set hard 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} { incr hard }
    lappend found [box_um [$blockage getBBox]]
}
set missing 0
foreach want $expected {
    set hit 0
    foreach have $found {
        set same 1
        foreach a $want b $have {
            if {abs($a - $b) > 0.0015} { set same 0 }
        }
        if {$same} { set hit 1 }
    }
    if {!$hit} { incr missing }
}
result [expr {$missing == 0 && $hard == 0 && [llength $found] == [llength $expected]}] keepout/blockages \
    "[llength $found] placement blockages ($hard hard), $missing of [llength $expected] gap mouths, channel exit and edge stripes not covered"

# Pins: side, layer and place
proc port_group {name} {
    global landing_ports east_ports
    if {[regexp {^adc(\d)_} $name -> shank]} { return "south u_shank$shank" }
    if {[string match {scan_in\[*} $name]} { return "west" }
    foreach pattern $landing_ports {
        if {[string match $pattern $name]} { return "north landing" }
    }
    foreach pattern $east_ports {
        if {[string match $pattern $name]} { return "north east" }
    }
    return ""
}

proc iterm_center {inst pin} {
    set iterm [[[ord::get_db_block] findInst $inst] findITerm $pin]
    if {$iterm eq "NULL"} { return "" }
    set box [$iterm getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set wrong_side {}
set wrong_layer {}
set adc_faults {}
set adc_count 0
set adc_offset 0.0
set scan_in_faults {}
set scan_in_count 0
set scan_in_offset 0.0
set landing_faults {}
set landing_count 0
set east_faults {}
set east_count 0
set high_pins {}
foreach term [$block getBTerms] {
    set name [$term getName]
    set shapes [pin_shape $term]
    foreach shape $shapes {
        if {[lindex $shape 0] eq "met5" && [$term getSigType] ni {POWER GROUND}} { lappend high_pins $name }
    }
    if {[$term getSigType] in {POWER GROUND}} continue
    lassign [port_group $name] side where
    if {$side eq "" || [llength $shapes] != 1} {
        lappend wrong_side "$name ([llength $shapes] shapes, side [expr {$side eq "" ? "unknown" : $side}])"
        continue
    }
    set shape [lindex $shapes 0]
    lassign $shape layer x0 y0 x1 y1
    set x [um [expr {($x0 + $x1) / 2}]]
    set y [um [expr {($y0 + $y1) / 2}]]
    if {[pin_side $shape] ne $side} { lappend wrong_side "$name on [pin_side $shape], not $side" }
    set layer_wanted [expr {$side in {north south} ? $pin_layer_vertical : $pin_layer_horizontal}]
    if {$layer ne $layer_wanted} { lappend wrong_layer "$name on $layer" }
    switch -- "$side $where" {
        "west " {
            incr scan_in_count
            set partition_pin [iterm_center u_shank0 $name]
            if {$partition_pin ne ""} { set scan_in_offset [expr {max($scan_in_offset, abs($y - [lindex $partition_pin 1]))}] }
            if {$partition_pin eq "" || abs($y - [lindex $partition_pin 1]) > $row_height} {
                lappend scan_in_faults "$name at y [format %.2f $y]"
            }
        }
        "north landing" {
            incr landing_count
            if {$x < $shank_east || $x > $column_x0(0)} { lappend landing_faults "$name at x [format %.2f $x]" }
        }
        "north east" {
            incr east_count
            if {$x < $column_x1(3) || $x > $core_x1} { lappend east_faults "$name at x [format %.2f $x]" }
        }
        default {
            incr adc_count
            set pin [regsub {^adc\d_} $name adc_]
            set partition_pin [iterm_center $where $pin]
            if {$partition_pin ne ""} { set adc_offset [expr {max($adc_offset, abs($x - [lindex $partition_pin 0]))}] }
            if {$where ni $shanks || $partition_pin eq "" || $x < $shank_x0($where) || $x > $shank_x1($where)
                || abs($x - [lindex $partition_pin 0]) > $site_width} {
                lappend adc_faults "$name at x [format %.2f $x]"
            }
        }
    }
}
result [expr {[llength $wrong_side] == 0}] pins/sides "[llength $wrong_side] misplaced [lrange $wrong_side 0 4]"
result [expr {[llength $wrong_layer] == 0}] pins/layers \
    "north and south on $pin_layer_vertical, west on $pin_layer_horizontal, [llength $wrong_layer] on a wrong layer [lrange $wrong_layer 0 4]"
result [expr {$adc_count == 48 && [llength $adc_faults] == 0}] pins/adc \
    [format "%d ADC pins, at most %.3f um beside their own partition's pin (limit one site), %d not below it %s" \
        $adc_count $adc_offset [llength $adc_faults] [lrange $adc_faults 0 4]]
result [expr {$scan_in_count == $scan_chains && [llength $scan_in_faults] == 0}] pins/scan_in \
    [format "%d scan inputs, at most %.3f um off u_shank0's chain inputs (limit one row), %d farther %s" \
        $scan_in_count $scan_in_offset [llength $scan_in_faults] [lrange $scan_in_faults 0 4]]
result [expr {$landing_count == [llength $landing_ports] && [llength $landing_faults] == 0}] pins/north_landing \
    [format "%d pins between x %.2f and %.2f um, %d outside %s" $landing_count $shank_east $column_x0(0) \
        [llength $landing_faults] [lrange $landing_faults 0 4]]
result [expr {$east_count > 0 && [llength $east_faults] == 0}] pins/north_east \
    [format "%d pins between x %.2f and %.2f um, %d outside %s" $east_count $column_x1(3) $core_x1 \
        [llength $east_faults] [lrange $east_faults 0 4]]

# Layers: met5 for power only
set high_nets {}
foreach net [nets_on_layer [$tech findLayer met5]] {
    if {[$net getSigType] ni {POWER GROUND}} { lappend high_nets [$net getName] }
}
result [expr {[llength $high_nets] == 0}] layers/met5_wires \
    "[llength $high_nets] signal nets with wires on met5 [lrange $high_nets 0 4]"
result [expr {[llength $high_pins] == 0}] layers/met5_pins \
    "[llength $high_pins] signal pins on met5 [lrange $high_pins 0 4]"

# Power: met5 straps over the whole length, fed at both ends
set power_faults {}
set straps {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
        lappend power_faults "no supply net $net_name"
        continue
    }
    set count 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} continue
            if {[$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} { incr count }
        }
    }
    lappend straps "$net_name $count"
    if {$count == 0} { lappend power_faults "$net_name has no met5 strap over the whole length" }
    set term [$block findBTerm $net_name]
    if {$term eq "NULL"} {
        lappend power_faults "no $net_name pin"
        continue
    }
    set sides {}
    foreach shape [pin_shape $term] {
        if {[lindex $shape 0] ne "met5"} { lappend power_faults "$net_name pin on [lindex $shape 0]" }
        dict set sides [pin_side $shape] 1
    }
    if {![dict exists $sides west] || ![dict exists $sides east]} {
        lappend power_faults "$net_name pins on [dict keys $sides], not at both ends"
    }
}
result [expr {[llength $power_faults] == 0}] power/straps_and_pins \
    "met5 straps over the whole length: [join $straps {, }], pins on met5 at both ends [lrange $power_faults 0 4]"

# Scan: every register has a scan twin
set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} {
        dict set scan_flops [$inst getName] 0
    } elseif {[$master isSequential] && ![string match $clock_gate_cell [$master getName]]
        && ![string match $lockup_family [$master getName]]} {
        lappend plain_flops [$inst getName]
    }
}
result [expr {[dict size $scan_flops] > 0 && [llength $plain_flops] == 0}] scan/flops \
    "[dict size $scan_flops] scan flops, [llength $plain_flops] registers without scan [lrange $plain_flops 0 4]"

# The cell that roots a clock net, through buffers, inverters and clock gates
set clock_roots {}
proc clock_root {net} {
    global clock_roots clock_gate_cell
    if {$net eq "NULL"} { return "" }
    set key [$net getId]
    if {[dict exists $clock_roots $key]} { return [dict get $clock_roots $key] }
    set root ""
    set walk $net
    for {set depth 0} {$depth < 64 && $walk ne "NULL"} {incr depth} {
        set port ""
        foreach term [$walk getBTerms] {
            if {[$term getIoType] eq "INPUT"} { set port [$term getName] }
        }
        if {$port ne ""} {
            set root "port $port"
            break
        }
        set driver ""
        foreach iterm [$walk getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        if {[string match $clock_gate_cell [[$driver getMaster] getName]]} {
            set walk [[$driver findITerm CLK] getNet]
        } elseif {[cell_kind $driver] ne "other"} {
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal]} { set walk [$iterm getNet] }
            }
        } else {
            set root [$driver getName]
            break
        }
    }
    dict set clock_roots $key $root
    return $root
}

# The net ahead of the clock tree's buffers and inverters, with the parity of
# the inverters
# The tree builder may put a lock-up latch and its flop on different leaves,
# so both are compared ahead of the tree.
proc clock_source {net} {
    set parity 0
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} { return [list [$net getName] $parity] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set kind [cell_kind $driver]
        if {$kind eq "other"} { return [list [$net getName] $parity] }
        if {$kind eq "inverter"} { set parity [expr {1 - $parity}] }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} { set net [$iterm getNet] }
        }
    }
    return ""
}

# Scan loads of a net: flop scan inputs, latch data inputs, partition chain
# inputs and scan output ports
proc scan_loads {net} {
    global lockup_family shank_master scan_ports
    set loads {}
    foreach found [reached $net] {
        lassign $found kind item parity
        if {$kind eq "bterm"} {
            if {[$item getName] in $scan_ports} { lappend loads [list port [$item getName] $parity $item] }
            continue
        }
        set pin [[$item getMTerm] getName]
        set inst [$item getInst]
        set master [[$inst getMaster] getName]
        if {$pin eq "SCD"} {
            lappend loads [list flop [$inst getName] $parity $inst]
        } elseif {$pin eq "D" && [string match $lockup_family $master]} {
            lappend loads [list latch [$inst getName] $parity $inst]
        } elseif {$master eq $shank_master && [string match scan_in* $pin]} {
            lappend loads [list partition "[$inst getName]/$pin" $parity $inst]
        }
    }
    return $loads
}

# Follow one chain from its input port to its output port
# Returns the flop count and a fault, empty when the chain is sound.
proc walk_chain {in_port out_port partitions chain root} {
    global block scan_flops scan_enable_port scan_no_chain_end
    set in_term [$block findBTerm $in_port]
    set out_term [$block findBTerm $out_port]
    if {$in_term eq "NULL" || $out_term eq "NULL" || [$in_term getNet] eq "NULL"} {
        return [list 0 "no connected ports $in_port and $out_port"]
    }
    set net [$in_term getNet]
    set length 0
    set last ""
    set clock_net ""
    set latched 0
    set through {}
    while {1} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            set names [lmap load $loads { lindex $load 1 }]
            return [list $length "[llength $loads] scan loads after [expr {$last eq "" ? $in_port : $last}] [lrange $names 0 3]"]
        }
        lassign [lindex $loads 0] kind name parity item
        if {$parity} { return [list $length "$name takes the chain inverted"] }
        switch -- $kind {
            port {
                if {$name ne $out_port} { return [list $length "the chain reaches $name, not $out_port"] }
                if {!$latched || $last eq ""} { return [list $length "the chain reaches $out_port without a lock-up latch"] }
                foreach pattern $scan_no_chain_end {
                    if {[string match $pattern $last]} { return [list $length "the chain ends on $last, a synchronizer"] }
                }
                return [list $length "" $through]
            }
            partition {
                set expected "[lindex $partitions 0]/scan_in\[$chain\]"
                if {$name ne $expected} { return [list $length "the chain reaches $name, not $expected"] }
                set partitions [lrange $partitions 1 end]
                set net [[$item findITerm "scan_out\[$chain\]"] getNet]
                if {$net eq "NULL"} { return [list $length "[$item getName]/scan_out\[$chain\] is not connected"] }
                lappend through [$item getName]
                set clock_net [[$item findITerm clk] getNet]
                set latched 1
            }
            latch {
                set latch_source [clock_source [[$item findITerm GATE_N] getNet]]
                if {$last eq "" || $latch_source eq "" || $latch_source ne [clock_source $clock_net]} {
                    return [list $length "the lock-up latch $name is not on the clock of [expr {$last eq "" ? "a flop" : $last}]"]
                }
                set net [[$item findITerm Q] getNet]
                if {$net eq "NULL"} { return [list $length "$name has no output"] }
                lappend through $name
                set latched 1
            }
            flop {
                if {[llength $partitions]} { return [list $length "$name comes before [lindex $partitions 0]"] }
                if {[dict get $scan_flops $name]} { return [list $length "$name is on a chain twice"] }
                dict set scan_flops $name 1
                if {[source_port [[$item findITerm SCE] getNet]] ne [list $scan_enable_port 0]} {
                    return [list $length "$name does not take SCE from $scan_enable_port"]
                }
                set flop_clock [[$item findITerm CLK] getNet]
                set flop_root [clock_root $flop_clock]
                if {$flop_root ne $root} {
                    return [list $length "$name is clocked from [expr {$flop_root eq "" ? "nothing" : $flop_root}], not $root"]
                }
                set last $name
                set clock_net $flop_clock
                set latched 0
                incr length
                set net [[$item findITerm Q] getNet]
                if {$net eq "NULL"} { return [list $length "$name has no output"] }
            }
        }
    }
}

# Scan: eight core chains through the partitions and one pclk chain
set scan_ports [list $scan_apb_out_port]
for {set chain 0} {$chain < $scan_chains} {incr chain} { lappend scan_ports "$scan_out_port\[$chain\]" }
set on_chains 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lassign [walk_chain "scan_in\[$chain\]" "$scan_out_port\[$chain\]" $shanks $chain $core_clock_mux] length fault through
    incr on_chains $length
    if {$fault eq ""} {
        result 1 scan/$chain "scan_in\[$chain\] through [join [lrange $through 0 end-1] {, }], $length flops on $core_clock_mux and [lindex $through end] to $scan_out_port\[$chain\]"
    } else {
        result 0 scan/$chain $fault
    }
}
lassign [walk_chain $scan_apb_in_port $scan_apb_out_port {} 0 $apb_clock_mux] length fault through
incr on_chains $length
if {$fault eq ""} {
    result 1 scan/apb "$scan_apb_in_port through $length flops on $apb_clock_mux and [lindex $through end] to $scan_apb_out_port"
} else {
    result 0 scan/apb $fault
}
set out_ports 0
foreach term [$block getBTerms] {
    if {[string match "$scan_out_port\\\[*" [$term getName]]} { incr out_ports }
}
result [expr {$on_chains == [dict size $scan_flops] && $out_ports == $scan_chains}] scan/coverage \
    "$on_chains of [dict size $scan_flops] scan flops on [expr {$scan_chains + 1}] chains, $out_ports $scan_out_port ports for $scan_chains core chains"

# Scan: partition clocks and clock gates
set clock_faults {}
foreach name $shanks {
    set root [clock_root [[[$block findInst $name] findITerm clk] getNet]]
    if {$root ne $core_clock_mux} { lappend clock_faults "$name clk from $root" }
    if {[source_port [[[$block findInst $name] findITerm scan_en] getNet]] ne [list $scan_enable_port 0]} {
        lappend clock_faults "$name scan_en not from $scan_enable_port"
    }
}
set gates 0
foreach inst [$block getInsts] {
    if {![string match $clock_gate_cell [[$inst getMaster] getName]]} continue
    incr gates
    if {[source_port [[$inst findITerm SCE] getNet]] ne [list $scan_enable_port 0]} {
        lappend clock_faults "[$inst getName] SCE not from $scan_enable_port"
    }
}
result [expr {[llength $clock_faults] == 0 && $gates > 0}] scan/partitions_and_gates \
    "partition clk pins on $core_clock_mux, partition scan_en pins and $gates clock gates on $scan_enable_port, [llength $clock_faults] faults [lrange $clock_faults 0 4]"

# Scan: enable tree
check_enable_tree $block $scan_enable_port $max_fanout

puts "CHECK $passed passed, $failed failed"
if {$failed} {
    exit 1
}
