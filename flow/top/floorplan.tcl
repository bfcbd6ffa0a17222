# sed_top floorplan

source flow/top/settings.tcl

# Read the design
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_lef $shank_lef
read_corners
read_verilog $build/synth/sed_top.v
link_design sed_top
read_sdc $sdc_file

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {value} {
    global dbu
    expr {double($value) / $dbu}
}

proc snap_up {value grid} {
    expr {ceil($value / $grid - 1e-9) * $grid}
}

# Find the partitions and memories
set shanks {}
set srams {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $shank_master} { lappend shanks [$inst getName] }
    if {$master eq $sram_master} { lappend srams [$inst getName] }
}
set shanks [lsort -dictionary $shanks]
if {[llength $shanks] != 4 || [llength $srams] != 8} {
    error "floorplan: expected 4 partitions and 8 memories, found [llength $shanks] and [llength $srams]"
}
flow_note "partitions west to east: $shanks"

# Map each memory to its slot
foreach name $srams {
    if {![regexp $sram_name_pattern [string map {\\ {}} $name] -> slot] || $slot > 7} {
        error "floorplan: memory $name does not match the pattern $sram_name_pattern"
    }
    if {[info exists sram_at($slot)]} { error "floorplan: memories $sram_at($slot) and $name both map to slot $slot" }
    set sram_at($slot) $name
}

# Read the macro sizes
set sram [[ord::get_db] findMaster $sram_master]
set sram_width [microns [$sram getWidth]]
set sram_height [microns [$sram getHeight]]
set shank [[ord::get_db] findMaster $shank_master]
set shank_width [microns [$shank getWidth]]
set shank_height [microns [$shank getHeight]]
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $site]
    if {$found ne "NULL"} { set site_master $found }
}
set site_width [microns [$site_master getWidth]]
set row_height [microns [$site_master getHeight]]

# Snap the core to the row and site grids
set core_y0 [snap_up $core_margin $row_height]
set core_x0 [snap_up $core_margin $site_width]

# Stack the memory column
# Each memory top edge sits 0.8 um above a multiple of 6.9 um, where such columns routed.
set lower_top [expr {[snap_up [expr {$core_y0 + $sram_outer_margin + $sram_height - $sram_top_offset}] $sram_top_grid] + $sram_top_offset}]
set lower_y [expr {$lower_top - $sram_height}]
set upper_top [expr {[snap_up [expr {$lower_top + $sram_channel + $sram_height - $sram_top_offset}] $sram_top_grid] + $sram_top_offset}]
set upper_y [expr {$upper_top - $sram_height}]

# Stack the partition column
# Cutting the rows dropped a strip of 13.6 um below the partitions, so they stand high
# enough to keep rows there for the ADC input buffers. The origin sits on
# the row grid, so the partition pins land on the top's tracks.
set shank_y [snap_up [expr {max($shank_south, $core_y0 + $south_rows_min + $macro_row_halo)}] $row_height]

# Take the die height from the taller column
set top_needed [expr {max($upper_top + $sram_outer_margin, $shank_y + $shank_height + $north_band_min)}]
set rows [expr {int(ceil(($top_needed - $core_y0) / $row_height - 1e-9))}]
set core_y1 [expr {$core_y0 + $rows * $row_height}]
set die_height [expr {$core_y1 + $core_y0}]
set north_band [expr {$core_y1 - $shank_y - $shank_height}]

# Derive the die length from the aspect ratio
set sites [expr {int(floor(($aspect_ratio * $die_height - 2 * $core_x0) / $site_width))}]
set core_x1 [expr {$core_x0 + $sites * $site_width}]
set die_width [expr {$core_x1 + $core_x0}]

# Place the partitions west to east
# Origins sit on the 0.92 um grid of met4, which holds every signal layer's x tracks.
set x [snap_up [expr {$core_x0 + $shank_west_rows}] 0.92]
# The grid is taken downward, so no channel grows past its width.
foreach name $shanks {
    set shank_x($name) $x
    set x [expr {floor(($x + $shank_width + $shank_channel) / 0.92 + 1e-6) * 0.92}]
    if {$x - $shank_x($name) - $shank_width > $shank_channel + 1e-6} {
        error "floorplan: the channel east of $name is wider than $shank_channel um"
    }
}
set shank_east [expr {$shank_x([lindex $shanks end]) + $shank_width}]

# Share the spare length
# Length beyond the fixed items goes to the landing region, up to its maximum, and to
# the three column gaps, never to the partitions.
set available [expr {$core_x1 - $shank_east - $top_logic_width - 4 * $sram_width}]
set spare [expr {$available - $landing_min - 3 * $sram_gap_min}]
if {$spare < 0} {
    error "floorplan: the strip is [format %.1f [expr {-$spare}]] um too short for the landing region and column gaps"
}
set landing [expr {min($landing_max, $landing_min + $spare / 4.0)}]
set sram_gap [expr {($available - $landing) / 3.0}]
for {set column 0} {$column < 4} {incr column} {
    set sram_x($column) [snap_up [expr {$shank_east + $landing + $column * ($sram_width + $sram_gap)}] $site_width]
}
set top_logic_x [expr {$sram_x(3) + $sram_width}]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site $site
source $platform/make_tracks.tcl

foreach name $shanks {
    place_macro -macro_name $name -location [list $shank_x($name) $shank_y] -orientation R0 -exact
}

# Place the memories
# Column s holds shank s. The upper row is mirrored (MX), so that every dout1 faces the
# middle channel.
for {set slot 0} {$slot < 8} {incr slot} {
    set column [expr {$slot / 2}]
    if {$slot % 2 == 0} {
        place_macro -macro_name $sram_at($slot) -location [list $sram_x($column) $lower_y] -orientation R0 -exact
    } else {
        place_macro -macro_name $sram_at($slot) -location [list $sram_x($column) $upper_y] -orientation MX -exact
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}
check_macros

# Keep the placer out of the gap mouths and the channel exit
# Cells placed where the column gaps meet the middle channel block the wires that cross
# there, and so do cells where the channel opens into the top logic.
set mouths {}
for {set column 0} {$column < 3} {incr column} {
    lappend mouths [expr {$sram_x($column) + $sram_width}] $sram_x([expr {$column + 1}])
}
lappend mouths $top_logic_x [expr {$top_logic_x + $channel_exit}]
foreach {x0 x1} $mouths {
    set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($lower_top * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($upper_y * $dbu)}]]
    $blockage setSoft
}

# Keep the placer off the last column's east edge, north and south of the channel exit
foreach {y0 y1} [list $core_y0 $lower_top $upper_y $core_y1] {
    set blockage [odb::dbBlockage_create $block [expr {round($top_logic_x * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round(($top_logic_x + $last_column_clearance) * $dbu)}] [expr {round($y1 * $dbu)}]]
    $blockage setSoft
}

# Keep each capture flop next to its memory's dout1 pins
# The flops of the lower memory stand in the lower half of the channel, those of the
# upper memory in the upper half, each within the span of the dout1 pins.
set dout_first 1e9
set dout_last 0
foreach mterm [$sram getMTerms] {
    if {![string match dout1* [$mterm getName]]} continue
    set box [$mterm getBBox]
    set dout_first [expr {min($dout_first, [microns [$box xMin]])}]
    set dout_last [expr {max($dout_last, [microns [$box xMax]])}]
}
set channel_middle [expr {($lower_top + $upper_y) / 2}]
set captures 0
foreach inst [$block getInsts] {
    if {![regexp $capture_pattern [string map {\\ {}} [$inst getName]] -> shank bit]} continue
    set row [expr {$bit / $sram_word_bits}]
    set name "capture_${shank}_$row"
    if {![info exists capture_group($name)]} {
        set region [odb::dbRegion_create $block $name]
        set y0 [expr {$row == 0 ? $lower_top : $channel_middle}]
        set y1 [expr {$row == 0 ? $channel_middle : $upper_y}]
        odb::dbBox_create $region [expr {round(($sram_x($shank) + $dout_first) * $dbu)}] [expr {round($y0 * $dbu)}] \
            [expr {round(($sram_x($shank) + $dout_last) * $dbu)}] [expr {round($y1 * $dbu)}]
        $region setRegionType INCLUSIVE
        set capture_group($name) [odb::dbGroup_create $region $name]
    }
    $capture_group($name) addInst $inst
    incr captures
}
if {$captures != 8 * $sram_word_bits} { error "floorplan: found $captures read capture flops, expected [expr {8 * $sram_word_bits}]" }
flow_note "$captures read capture flops held next to their dout1 pins"

# Keep the first read data mux level in the channel
# Each cell of the first level combines the captured data of two shanks. It stands in
# the channel along their two memory columns, where half as many read data wires then
# start for the east end, 120 instead of 240. The cells gather at the east end of the
# region, which reaches half into the next gap so that they leave the last dout1 pins
# of the column room.
set pair_cells {}
foreach inst [$block getInsts] {
    if {![regexp $capture_pattern [string map {\\ {}} [$inst getName]] -> shank]} continue
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[$iterm isInputSignal]} { dict lappend pair_cells [[$iterm getInst] getName] $shank }
    }
}
set mux_cells 0
dict for {name pair} $pair_cells {
    set pair [lsort -unique $pair]
    if {[llength $pair] != 2} continue
    if {![info exists mux_group($pair)]} {
        lassign $pair west east
        set region [odb::dbRegion_create $block "read_mux_[join $pair _]"]
        odb::dbBox_create $region [expr {round($sram_x($west) * $dbu)}] [expr {round($lower_top * $dbu)}] \
            [expr {round(($sram_x($east) + $sram_width + $sram_gap / 2) * $dbu)}] [expr {round($upper_y * $dbu)}]
        $region setRegionType INCLUSIVE
        set mux_group($pair) [odb::dbGroup_create $region "read_mux_[join $pair _]"]
    }
    $mux_group($pair) addInst [$block findInst $name]
    incr mux_cells
}
if {$mux_cells == 0} { error "floorplan: no cell combines the captured data of two shanks" }
flow_note "read data mux holds $mux_cells cells in [array size mux_group] channel regions"

# Keep the east logic at the east end
# Only registers keep their module names after synthesis, so the group takes the registers
# and the logic of their input cones. Cones stop at registers and at wide nets such as the
# reset. The read capture flops stay free, so that they sit next to dout1, and the region
# starts clear of the last memory column to leave its pin drivers room.
proc is_register {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [$master findMTerm CLK] ne "NULL" || [$master findMTerm GATE] ne "NULL"}
}

set region [odb::dbRegion_create $block east_logic]
odb::dbBox_create $region [expr {round(($top_logic_x + $east_logic_margin) * $dbu)}] [expr {round($core_y0 * $dbu)}] \
    [expr {round($core_x1 * $dbu)}] [expr {round($core_y1 * $dbu)}]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region east_logic]
set pending {}
set registers 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp $east_logic_pattern $name] && ![regexp $east_logic_except $name]} {
        $group addInst $inst
        incr registers
        lappend pending $inst
    }
}
set gates 0
while {[llength $pending]} {
    set inst [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] > $east_logic_cone_fanout} continue
        foreach other [$net getITerms] {
            if {![$other isOutputSignal]} continue
            set driver [$other getInst]
            if {[is_register $driver] || [$driver getGroup] ne "NULL"} continue
            $group addInst $driver
            lappend pending $driver
            incr gates
        }
    }
}
flow_note "east logic region holds $registers registers and $gates gates of their cones"

# Keep the core clock and reset roots above the landing region
# The reset synchronizer feeds the partitions over the north band and the east logic
# through the middle channel, and the clock spine starts at the root mux.
set region [odb::dbRegion_create $block landing_roots]
odb::dbBox_create $region [expr {round(($shank_east + $landing_roots_margin) * $dbu)}] \
    [expr {round(($core_y1 - $landing_roots_height) * $dbu)}] \
    [expr {round(($sram_x(0) - $landing_roots_margin) * $dbu)}] [expr {round($core_y1 * $dbu)}]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region landing_roots]
set roots 0
foreach inst [$block getInsts] {
    if {[regexp $landing_roots_pattern [$inst getName]]} {
        $group addInst $inst
        incr roots
    }
}
if {$roots == 0} { error "floorplan: no instance matches $landing_roots_pattern" }
flow_note "landing roots region holds $roots cells"

tapcell -distance $tap_distance -tapcell_master $tap_cell \
    -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo

# Pins
proc pin_center {inst_name pin_name} {
    set iterm [[[ord::get_db_block] findInst $inst_name] findITerm $pin_name]
    if {$iterm eq "NULL"} { error "floorplan: $inst_name has no pin $pin_name" }
    set box [$iterm getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
    }
    return $names
}

# Place the ADC pins below their partition pins
set index 0
foreach name $shanks {
    foreach {port pin} [list adc${index}_valid adc_valid adc${index}_frame adc_frame] {
        place_pin -pin_name $port -layer $pin_layer_vertical -location [list [lindex [pin_center $name $pin] 0] 0] \
            -force_to_die_boundary
    }
    for {set bit 0} {$bit < 10} {incr bit} {
        place_pin -pin_name "adc${index}_sample\[$bit\]" -layer $pin_layer_vertical \
            -location [list [lindex [pin_center $name "adc_sample\[$bit\]"] 0] 0] -force_to_die_boundary
    }
    incr index
}

# Place the scan inputs beside the first partition's chain inputs
for {set bit 0} {$bit < 8} {incr bit} {
    place_pin -pin_name "scan_in\[$bit\]" -layer $pin_layer_horizontal \
        -location [list 0 [lindex [pin_center [lindex $shanks 0] "scan_in\[$bit\]"] 1]] -force_to_die_boundary
}

# Spread pins along the north edge between two x positions
proc place_north {names x0 x1 layer} {
    global die_height
    set pitch [expr {max(0.92, floor(($x1 - $x0) / ([llength $names] + 1) / 0.46) * 0.46)}]
    set first [expr {($x0 + $x1) / 2 - $pitch * ([llength $names] - 1) / 2}]
    set x $first
    foreach name $names {
        place_pin -pin_name $name -layer $layer -location [list $x $die_height] -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
    flow_note "[llength $names] pins at [format %.2f $pitch] um pitch from x [format %.1f $first]"
}

place_north [port_names $landing_ports] [expr {$shank_east + 10}] [expr {$sram_x(0) - 10}] $pin_layer_vertical
place_north [port_names $east_ports] [expr {$top_logic_x + 10}] [expr {$core_x1 - 10}] $pin_layer_vertical

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "floorplan: ports without a pin: $unplaced" }

# Record the plan
file mkdir $build/reports
set plan [open $build/reports/floorplan.txt w]
puts $plan [format "die %.2f x %.2f um, core %.2f %.2f %.2f %.2f" $die_width $die_height $core_x0 $core_y0 $core_x1 $core_y1]
puts $plan [format "partition %.2f x %.2f um at y %.2f, north band %.2f um" $shank_width $shank_height $shank_y $north_band]
foreach name $shanks { puts $plan [format "  %s x %.2f" $name $shank_x($name)] }
puts $plan [format "landing %.2f um, column gap %.2f um, top logic %.2f um" $landing $sram_gap [expr {$core_x1 - $top_logic_x}]]
puts $plan [format "memory rows at y %.2f (R0) and %.2f (MX), middle channel %.2f um, outer margins %.2f and %.2f um" \
    $lower_y $upper_y [expr {$upper_y - $lower_top}] [expr {$lower_y - $core_y0}] [expr {$core_y1 - $upper_top}]]
for {set slot 0} {$slot < 8} {incr slot} {
    set box [[$block findInst $sram_at($slot)] getBBox]
    puts $plan [format "  sram %d %s at %.2f %.2f to %.2f %.2f, %s" $slot $sram_at($slot) \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] \
        [[$block findInst $sram_at($slot)] getOrient]]
}
close $plan
set plan [open $build/reports/floorplan.txt]
foreach line [split [string trim [read $plan]] \n] { flow_note $line }
close $plan

write_stage floorplan
