# Partition floorplan

source flow/common/stage.tcl
source flow/shank/settings.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design sed_shank
read_sdc $::env(FLOW_SDC)
read_rc_values

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Find the row site
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# Take the frozen outline
set cell_area [block_area]
set core_rows [expr {$die_rows - 2 * $core_margin_rows}]
set core_height [expr {$core_rows * $row_height}]
set die_width [expr {$die_sites * $site_width}]
set die_height [expr {$die_rows * $row_height}]
set core_left [expr {$core_margin_sites * $site_width}]
set core_bottom [expr {$core_margin_rows * $row_height}]
set core_right [expr {$die_width - $core_left}]
set core_top [expr {$die_height - $core_bottom}]
flow_note [format "synthesized cell area %.1f um2" $cell_area]

initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $::env(PLATFORM_DIR)/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

flow_note [format "die %.2f x %.2f um, core %.2f x %.2f um, start utilization %.1f%%" \
    $die_width $die_height [expr {$core_right - $core_left}] $core_height \
    [expr {100.0 * $cell_area / [core_area]}]]

# Insert taps
tapcell -distance $tap_distance -tapcell_master $tap_cell

# Snap a coordinate to a layer's track grid
proc snap {value offset pitch} {
    expr {$offset + $pitch * round(($value - $offset) / $pitch)}
}

# Place the ADC pins on the south edge, centred above the ADC column
set adc_pins [lsort -dictionary [lmap term [$block getBTerms] {
    if {![string match adc_* [$term getName]]} continue
    $term getName
}]]
set first_x [expr {$die_width / 2 - ([llength $adc_pins] - 1) * $adc_pin_pitch / 2}]
foreach pin $adc_pins {
    place_pin -pin_name $pin -layer $pin_layer_ends -force_to_die_boundary \
        -location [list [snap $first_x {*}$pin_tracks_ends] 0]
    set first_x [expr {$first_x + $adc_pin_pitch}]
}

# Place the clock, reset and test pins on the north edge, clk in the middle
set middle [expr {$die_width / 2}]
foreach {pin offset} {clk 0 rst_n -1 scan_en 1 test_mode 2} {
    place_pin -pin_name $pin -layer $pin_layer_ends -force_to_die_boundary \
        -location [list [snap [expr {$middle + $offset * $control_pin_pitch}] {*}$pin_tracks_ends] $die_height]
}

# Order the lane slots from south to north
# Lane m of a bit lies next to lane m+1 of the same bit, because the station
# register between them joins a west pin to the east pin one lane up.
set side_keys {}
foreach field {valid frame} {
    foreach lane {0 1 2 3} { lappend side_keys [list hist $field 0 $lane] }
}
for {set bit 0} {$bit < 10} {incr bit} {
    foreach lane {0 1 2 3} { lappend side_keys [list hist sample $bit $lane] }
}
foreach field {valid overflow} {
    foreach lane {0 1 2 3} { lappend side_keys [list evt $field 0 $lane] }
}
for {set bit 0} {$bit < 30} {incr bit} {
    foreach lane {0 1 2 3} { lappend side_keys [list evt record $bit $lane] }
}
foreach {field width} {enable 1 threshold 5 refractory 5 noise_shift 4} {
    for {set bit 0} {$bit < $width} {incr bit} { lappend side_keys [list cfg $field $bit] }
}

# Give each scan chain the slot nearest the middle of its band
set slot_count [expr {[llength $side_keys] + $scan_chains}]
set first_y $pin_corner_keepout
set slot_pitch [expr {($die_height - 2 * $pin_corner_keepout) / $slot_count}]
set scan_slots {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set band_middle [expr {$core_bottom + ($chain + 0.5) * $core_height / $scan_chains}]
    set slot [expr {int(round(($band_middle - $first_y) / $slot_pitch - 0.5))}]
    dict set scan_slots $slot [list scan $chain]
}
if {[dict size $scan_slots] != $scan_chains} {
    error "scan chains share a pin slot"
}
set slot_y {}
set next_key 0
for {set slot 0} {$slot < $slot_count} {incr slot} {
    if {[dict exists $scan_slots $slot]} {
        set key [dict get $scan_slots $slot]
    } else {
        set key [lindex $side_keys $next_key]
        incr next_key
    }
    dict set slot_y $key [snap [expr {$first_y + ($slot + 0.5) * $slot_pitch}] {*}$pin_tracks_sides]
}

# Place every east and west pin at the y of its slot
set placed 0
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[regexp {^(hist|evt)_([ew])_(valid|frame|overflow)\[(\d+)\]$} $name -> bus side field index]} {
        set key [list $bus $field 0 $index]
    } elseif {[regexp {^hist_([ew])_sample\[(\d+)\]$} $name -> side index]} {
        set key [list hist sample [expr {$index % 10}] [expr {$index / 10}]]
    } elseif {[regexp {^evt_([ew])_record\[(\d+)\]$} $name -> side index]} {
        set key [list evt record [expr {$index % 30}] [expr {$index / 30}]]
    } elseif {[regexp {^cfg_([ew])_enable$} $name -> side]} {
        set key [list cfg enable 0]
    } elseif {[regexp {^cfg_([ew])_(threshold|refractory|noise_shift)\[(\d+)\]$} $name -> side field index]} {
        set key [list cfg $field $index]
    } elseif {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction index]} {
        set side [expr {$direction eq "in" ? "w" : "e"}]
        set key [list scan $index]
    } elseif {[regexp {^(adc_.*|clk|rst_n|scan_en|test_mode)$} $name]} {
        continue
    } else {
        error "no place for port $name"
    }
    if {![dict exists $slot_y $key]} {
        error "no slot for port $name ($key)"
    }
    set x [expr {$side eq "w" ? 0 : $die_width}]
    place_pin -pin_name $name -layer $pin_layer_sides -force_to_die_boundary \
        -location [list $x [dict get $slot_y $key]]
    incr placed
}
flow_note "placed $placed east and west pins, [llength $adc_pins] south pins and 4 north pins"

save_stage floorplan
