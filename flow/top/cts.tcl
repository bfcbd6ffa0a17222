# sed_top clock trees

source flow/top/settings.tcl
source flow/top/clock.tcl
open_stage $build/place.odb
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Put a pad buffer right in front of a pin
proc pad_pin {pin master name} {
    insert_buffer -buffer_cell $master -load_pins $pin -location [pin_center [sta::sta_to_db_pin $pin]] \
        -buffer_name $name -net_name ${name}_net
}

# Find the roots
set core_mux [$block findInst $core_clock_mux]
set apb_mux [$block findInst $apb_clock_mux]
if {$core_mux eq "NULL" || $apb_mux eq "NULL"} { error "cts: no root mux $core_clock_mux or $apb_clock_mux" }
set root_net [[$core_mux findITerm X] getNet]
set apb_root_net [[$apb_mux findITerm X] getNet]
lassign [pin_center [$core_mux findITerm X]] mux_x mux_y
flow_note [format "clk root mux at %.1f %.1f, pclk root mux at %.1f %.1f" $mux_x $mux_y \
    {*}[pin_center [$apb_mux findITerm X]]]

# Find the partitions and the strip outline
set shanks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $shank_master} { lappend shanks [list $inst [lindex [$inst getLocation] 0]] }
}
set shanks [lmap entry [lsort -integer -index 1 $shanks] { lindex $entry 0 }]
set shank_top [microns [[[lindex $shanks 0] getBBox] yMax]]
set core [$block getCoreArea]
set core_top [microns [$core yMax]]
set spine_y [expr {($shank_top + $core_top) / 2}]

# Build the spine
# A feed buffer beside the root mux drives west along the north band to the spine
# driver, which stands midway between the outer partition clk pins. The driver feeds a
# single wire with a tap buffer on it above each clk pin. Driven from its middle, the
# wire adds nearly the same delay to every tap, at every corner.
set taps {}
set pin_xs {}
foreach shank $shanks {
    set iterm [$shank findITerm clk]
    if {[$iterm getNet] ne $root_net} { error "cts: [$shank getName]/clk is not on the clk root net" }
    set x [lindex [pin_center $iterm] 0]
    lappend pin_xs $x
    lappend taps [insert_buffer -buffer_cell $spine_tap_buffer -load_pins [sta_pin $iterm] \
        -location [list $x [expr {$shank_top + $spine_tap_height}]] -buffer_name clk_tap -net_name clk_tap]
}
set spine_x [expr {([lindex $pin_xs 0] + [lindex $pin_xs end]) / 2}]
set spine [insert_buffer -buffer_cell $spine_buffer -load_pins [lmap tap $taps { get_pins [get_full_name $tap]/A }] \
    -location [list $spine_x $spine_y] -buffer_name clk_spine -net_name clk_spine]
set spine_feed [insert_buffer -buffer_cell $spine_buffer -load_pins [get_pins [get_full_name $spine]/A] \
    -location [list [expr {$mux_x - $spine_feed_offset}] $spine_y] -buffer_name clk_spine_feed -net_name clk_spine_feed]
flow_note [format "spine at y %.1f driven at x %.1f, fed from x %.1f, taps at y %.1f" $spine_y $spine_x \
    [expr {$mux_x - $spine_feed_offset}] [expr {$shank_top + $spine_tap_height}]]

# Lay out the east trunk
# It runs south from the root mux through the landing region to the middle channel,
# then east along the channel to the middle of the top logic. Its head buffer stands
# beside the mux, which then drives only that and the spine feed.
set bends [east_trunk_bends $mux_x $mux_y]
set channel_y [lindex $bends end 1]
lassign [trunk_points $bends $trunk_spacing $trunk_head_offset] points point_lengths travelled
flow_note [format "east trunk of %d buffers along %.0f um, channel at y %.1f" [llength $points] $travelled $channel_y]

# Find the landing's sinks between the partitions and the memories
# Its gated stages pass records to each other, to the holding registers and to
# the merge register. Split between two taps, whose trees part at the trunk head,
# the stages saw the edge 0.14 ns (ff) before the other gated registers, and the
# derates on the unshared part of each branch cost more, which hold repair paid
# for on the record paths. All of them hang on the trunk point nearest their
# middle instead, so that one tree balances them.
set shank_east [microns [[[lindex $shanks end] getBBox] xMax]]
set sram_west 1e9
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} { set sram_west [expr {min($sram_west, [microns [[$inst getBBox] xMin]])}] }
}
set landing_sinks {}
set sum_x 0.0
set sum_y 0.0
foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal] || ![regexp $landing_clock_pattern [[$iterm getInst] getName]]} continue
    lassign [pin_center $iterm] x y
    if {$x < $shank_east || $x > $sram_west} continue
    dict set landing_sinks [$iterm getId] 1
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
}
if {[dict size $landing_sinks] == 0} { error "cts: no sink matches $landing_clock_pattern in the landing region" }
set landing_x [expr {$sum_x / [dict size $landing_sinks]}]
set landing_y [expr {$sum_y / [dict size $landing_sinks]}]
set landing_point [nearest_point $points $landing_x $landing_y]
flow_note [format "%d landing sinks around %.1f %.1f hang on trunk point %d" \
    [dict size $landing_sinks] $landing_x $landing_y $landing_point]

# Hang each remaining sink on the nearest trunk point
set groups {}
foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getInst] eq [sta::sta_to_db_inst $spine_feed]} continue
    if {[dict exists $landing_sinks [$iterm getId]]} {
        dict lappend groups $landing_point [sta_pin $iterm]
        continue
    }
    dict lappend groups [nearest_point $points {*}[pin_center $iterm]] [sta_pin $iterm]
}

# Build the taps and the trunk from the east end back
lassign [build_trunk $points $groups $trunk_buffer $trunk_tap_buffer clk_trunk clk_east_tap] trunk east_taps
flow_note "[dict size $east_taps] taps on the east trunk"

# Build the trees behind the clock gates first
# The trees above the gates are built next, so that they can allow for the time behind
# each gate.
set gated_nets {}
foreach inst [$block getInsts] {
    if {![string match $clock_gate_cell [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} { lappend gated_nets [$net getName] }
}
set_placement_padding -masters $spaced_cells -left 1 -right 1
clock_tree_synthesis -clk_nets $gated_nets -root_buf $tree_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew -apply_ndr $clock_ndr -sink_clustering_size $gated_cluster_size \
    -sink_clustering_max_diameter $gated_cluster_diameter

# Count the buffer stages from a gate to its deepest sink, and collect its sinks
proc gated_branch {net} {
    set deepest 0
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set output [$inst findITerm X]
        if {[[$inst getMaster] isBlock] || $output eq "NULL"
                || ![get_property [lindex [get_lib_cells [[$inst getMaster] getName]] 0] is_buffer]} {
            lappend sinks $iterm
            continue
        }
        lassign [gated_branch [$output getNet]] stages below
        set deepest [expr {max($deepest, $stages + 1)}]
        lappend sinks {*}$below
    }
    list $deepest $sinks
}

# Delay the memory clocks behind their gates
# A memory gate drives a single clock pin, so its branch is far shorter than those of
# the register gates, and the tree above would pad it with stages that switch every
# cycle. The same stages behind the gate switch only at an access.
set memory_branches {}
set stage_counts {}
foreach name $gated_nets {
    lassign [gated_branch [$block findNet $name]] stages sinks
    if {[llength $sinks] == 1 && [[[[lindex $sinks 0] getInst] getMaster] isBlock]} {
        lappend memory_branches [list [lindex $sinks 0] $stages]
    } else {
        lappend stage_counts $stages
    }
}
if {[llength $memory_branches] == 0 || [llength $stage_counts] == 0} {
    error "cts: [llength $memory_branches] memory gates and [llength $stage_counts] register gates found"
}
set memory_stages [lindex [lsort -integer $stage_counts] [expr {[llength $stage_counts] / 2}]]
set added 0
foreach branch $memory_branches {
    lassign $branch iterm stages
    for {} {$stages < $memory_stages} {incr stages} {
        insert_buffer -buffer_cell $memory_clock_buffer -load_pins [sta_pin $iterm] -location [pin_center $iterm] \
            -buffer_name memory_clock_delay -net_name memory_clock_delay
        incr added
    }
}
flow_note "$added stages delay [llength $memory_branches] memory clock pins to $memory_stages stages, the median of [llength $stage_counts] register gates"

# Build the trees below the taps and the pclk root
set tap_nets [lmap tap [dict values $east_taps] { get_full_name [get_nets -of_objects [get_pins [get_full_name $tap]/X]] }]
lappend tap_nets [$apb_root_net getName]
clock_tree_synthesis -clk_nets $tap_nets -root_buf $tree_root_buffer -buf_list $clock_buffers \
    -max_skew $tap_max_skew -apply_ndr $clock_ndr
flow_note "trees on [llength $gated_nets] gated nets, then on [llength $tap_nets] tap and root nets"
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Find the registers and macro clock pins below a clock net
proc clock_sinks {net} {
    global clock_gate_cell
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match $clock_gate_cell $master]} {
                lappend pending [[$inst findITerm GCLK] getNet]
            } elseif {![[$inst getMaster] isBlock] && [get_property [lindex [get_lib_cells $master] 0] is_buffer]} {
                lappend pending [[$inst findITerm X] getNet]
            } else {
                lappend found $iterm
            }
        }
    }
    return $found
}

# Add pad buffers in front of a pin until a measured arrival at the slow corner comes
# within half a fine step of a target
proc pad_to {pin measure target name {coarse 1}} {
    global pad_coarse_buffer pad_coarse_delay pad_fine_buffer pad_fine_delay pad_rounds pad_head_rounds
    set added {}
    set rounds [expr {$coarse ? $pad_rounds : $pad_head_rounds}]
    for {set round 0} {$round < $rounds} {incr round} {
        set residual [expr {$target - [{*}$measure]}]
        if {$coarse && $residual > $pad_coarse_delay - $pad_fine_delay / 2} {
            set master $pad_coarse_buffer
        } elseif {$residual > $pad_fine_delay / 2} {
            set master $pad_fine_buffer
        } else {
            return $added
        }
        lappend added [pad_pin $pin $master $name]
        estimate_parasitics -placement
    }
    error "cts: $name still [format %.3f [expr {$target - [{*}$measure]}]] ns short after $rounds pads"
}

# Measure the tree below each east tap
# Pads go in front of a tap and leave its tree alone, so each tap keeps the offset of
# its registers' mean arrival from its own.
set tap_registers {}
dict for {index tap} $east_taps {
    set sinks [clock_sinks [[[sta::sta_to_db_inst $tap] findITerm X] getNet]]
    set flops [lmap iterm $sinks { if {[[$iterm getMTerm] getName] ne "CLK"} continue; set iterm }]
    if {[llength $flops]} { set sinks $flops }
    set pins [lmap iterm $sinks { sta_pin $iterm }]
    dict set tap_registers $index [llength $flops]
    foreach corner {slow fast} {
        set sum 0.0
        foreach pin $pins { set sum [expr {$sum + [rise_arrival $pin clk $corner]}] }
        dict set tree_offset $index $corner \
            [expr {$sum / [llength $pins] - [rise_arrival [get_pins [get_full_name $tap]/X] clk $corner]}]
    }
}

proc tap_mean {index corner} {
    global east_taps tree_offset
    expr {[rise_arrival [get_pins [get_full_name [dict get $east_taps $index]]/X] clk $corner] \
        + [dict get $tree_offset $index $corner]}
}

# Balance the east taps
# The estimate prices the trunk above extraction, by about trunk_estimate_excess at
# its far end. Balanced on the estimate alone, the registers of the head tap, which
# has no trunk wire in front, came out 0.27 ns (ss) and 0.17 ns (ff) after the
# strip's mean once routed, while the far taps came out near it. Each tap's mean is
# therefore taken less the excess on the trunk in front of it, in proportion to its
# length, and every tap is padded up to the latest at the slow corner.
proc routed_mean {index} {
    global point_lengths travelled trunk_estimate_excess
    expr {[tap_mean $index slow] - $trunk_estimate_excess * [lindex $point_lengths $index] / $travelled}
}
set latest ""
dict for {index tap} $east_taps {
    if {$latest eq "" || [routed_mean $index] > [routed_mean $latest]} { set latest $index }
}
set target [routed_mean $latest]
set pads {}
dict for {index tap} $east_taps {
    if {$index == $latest} continue
    lappend pads {*}[pad_to [get_pins [get_full_name $tap]/A] [list routed_mean $index] $target clk_east_pad]
}
flow_note "[llength $pads] pad buffers balance the east taps to tap $latest"
dict for {index tap} $east_taps {
    flow_note [format "east tap %d: %d registers, mean arrival %.3f ns at slow and %.3f ns at fast, %.3f ns at slow less the trunk's excess" \
        $index [dict get $tap_registers $index] [tap_mean $index slow] [tap_mean $index fast] [routed_mean $index]]
}

# Read the partition's mean register arrival, written beside its views
# It is tabled over the transition at the partition's clk pin and read at the
# transition each partition sees. The view's clock tree path is a derated
# figure, about 0.15 ns above the mean at ss.
source scripts/arrival_table.tcl
set arrival_table(slow) [read_arrival_table $::env(TOP_SHANK_ARRIVAL_SLOW) sed_shank slow]
set arrival_table(fast) [read_arrival_table $::env(TOP_SHANK_ARRIVAL_FAST) sed_shank fast]

# The slow corner's transition is the largest at the pin, the fast corner's the least
proc shank_arrival {shank corner} {
    global arrival_table
    set pin [get_pins [$shank getName]/clk]
    set transition [get_property $pin [dict get {slow slew_max_rise fast slew_min_rise} $corner]]
    expr {[rise_arrival $pin clk $corner] + [table_value $arrival_table($corner) $transition]}
}

proc shank_mean {corner} {
    global shanks
    set sum 0.0
    foreach shank $shanks { set sum [expr {$sum + [shank_arrival $shank $corner]}] }
    expr {$sum / [llength $shanks]}
}

# Trim the last pads of a feed to the target
# A fine pad moves the feed by about 0.15 ns (ss), too coarse for the partitions'
# alignment. The last three pads take the clock buffer sizes that bring the measure
# nearest the target, which together reach 0.16 ns further in steps of about 0.01 ns.
proc trim_pads {pads measure target} {
    global pad_trim_buffers
    set trimmed [lrange $pads end-2 end]
    set best {}
    set best_gap 0.0
    set choices [list {}]
    foreach pad $trimmed {
        set longer {}
        foreach choice $choices {
            set start [expr {[llength $choice] ? [lsearch -exact $pad_trim_buffers [lindex $choice end]] : 0}]
            foreach master [lrange $pad_trim_buffers $start end] { lappend longer [concat $choice $master] }
        }
        set choices $longer
    }
    foreach choice $choices {
        foreach pad $trimmed master $choice { replace_cell $pad $master }
        set gap [expr {abs($target - [{*}$measure])}]
        if {![llength $best] || $gap < $best_gap} {
            set best $choice
            set best_gap $gap
        }
    }
    foreach pad $trimmed master $best { replace_cell $pad $master }
    estimate_parasitics -placement
    flow_note [format "last pads trimmed to %s, %.3f ns from the target" [join $best " "] [expr {$target - [{*}$measure]}]]
}

# Line the partitions' registers up with the top's
# The spine is padded at its feed, or the east trunk at its head, whichever is early,
# with the partitions aimed the feed's advance before the top. The pads stop up to a
# fine step short of the target, and the trim closes the rest.
# Clock buffers alone pad it, since their delay follows the trees' over the corners
# and a delay cell's does not.
set ::clock_tree_built 1
proc top_target {} {
    global shank_feed_lead
    expr {[mean_clock_arrival clk slow] - $shank_feed_lead}
}
set top_mean [top_target]
set offset [expr {$top_mean - [shank_mean slow]}]
if {$offset > 0} {
    set head_pads [pad_to [get_pins [get_full_name $spine_feed]/A] {shank_mean slow} \
        [expr {$top_mean - $pad_fine_delay / 2}] clk_spine_pad 0]
    trim_pads $head_pads {shank_mean slow} $top_mean
    flow_note "[llength $head_pads] pad buffers delay the spine by [format %.3f $offset] ns"
} else {
    set shank_target [shank_mean slow]
    set head_pads [pad_to [get_pins [get_full_name [lindex $trunk 0]]/A] top_target \
        [expr {$shank_target - $pad_fine_delay / 2}] clk_trunk_pad 0]
    trim_pads $head_pads top_target $shank_target
    flow_note "[llength $head_pads] pad buffers delay the east trunk by [format %.3f [expr {-$offset}]] ns"
}
foreach corner {slow fast} {
    flow_note [format "%s: top mean register arrival %.3f ns, partitions' mean register arrival %.3f ns" \
        $corner [mean_clock_arrival clk $corner] [shank_mean $corner]]
}

# Buffer scan_clk at its port
# Held at 0 in functional mode, the port gets no input buffer in placement, and would
# drive the core root mux and the long wire to the pclk mux by itself.
set scan_port [$block findBTerm scan_clk]
set box [[lindex [$scan_port getBPins] 0] getBBox]
insert_buffer -buffer_cell $clock_root_buffer -net [get_nets [[$scan_port getNet] getName]] \
    -location [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] $core_top] \
    -buffer_name scan_clk_feed -net_name scan_clk_feed

# Repeat scan_clk on its way to the pclk mux
# The pclk mux stands at the east end, about 3.7 mm from the port, and one
# driver over that wire gave a 0.99 ns slew at the mux input at ss. A
# repeater every scan_clk_repeat_step um along the north edge keeps it sharp.
set apb_mux [$block findInst u_apb_clock_mux.u_mux]
if {$apb_mux eq "NULL"} { error "cts: no pclk root mux u_apb_clock_mux.u_mux" }
set target [get_pins u_apb_clock_mux.u_mux/A1]
set feed_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
set apb_x [lindex [pin_center [$apb_mux findITerm A1]] 0]
set repeaters [repeat_wire [list $target] $feed_x $apb_x [expr {$core_top - $scan_clk_repeat_inset}] \
    $scan_clk_repeat_step $clock_root_buffer scan_clk_repeat]
flow_note "[llength $repeaters] repeaters carry scan_clk to the pclk mux"

# Hold the scan_clk wires to the root muxes as they stand
# They carry a constant in functional mode, and repair would rebuild them. As clock
# nets they are priced and routed on the clock layers, like the trees they feed.
set scan_clock_cells {}
set pending [list [[$block findBTerm scan_clk] getNet]]
while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    $net setSigType CLOCK
    set_dont_touch [get_nets [$net getName]]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![get_property [lindex [get_lib_cells [[$inst getMaster] getName]] 0] is_buffer]} continue
        lappend scan_clock_cells [get_cells [string map {\\ {}} [$inst getName]]]
        lappend pending [[$inst findITerm X] getNet]
    }
}

# Mean rising arrival of scan_clk at the clk and the pclk registers in shift mode, at
# the slow corner
# Both root muxes then pass scan_clk. Its wire to the pclk mux runs the length of the
# strip, so it is measured with the shift clock in place of the functional ones.
foreach clock {clk pclk} {
    set domain_pins($clock) [lmap pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[get_property [$pin instance] is_macro]} continue
        set pin
    }]
}
proc shift_mean {clock} {
    global domain_pins
    unset_case_analysis [get_ports {test_mode scan_clk}]
    set_case_analysis 1 [get_ports test_mode]
    create_clock -name shift_probe -period 50.0 [get_ports scan_clk]
    set_propagated_clock [get_clocks shift_probe]
    estimate_parasitics -placement
    set sum 0.0
    foreach pin $domain_pins($clock) { set sum [expr {$sum + [rise_arrival $pin shift_probe slow]}] }
    delete_clock [get_clocks shift_probe]
    unset_case_analysis [get_ports test_mode]
    set_case_analysis 0 [get_ports {test_mode scan_clk}]
    estimate_parasitics -placement
    expr {$sum / [llength $domain_pins($clock)]}
}

# Line the pclk tree up with the clk tree for shift mode
# The shift port budgets count from the mean arrival over both trees, and the
# handshakes between them are timed for hold there. The pclk tree is aimed below the
# clk mean by the share of the clk trunk's estimate that extraction takes back.
set apb_loads [lmap iterm [$apb_root_net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
if {[llength $apb_loads] != 1} { error "cts: the pclk root mux drives [llength $apb_loads] pins, not one tree root" }
set shift_target [expr {[shift_mean clk] - $trunk_estimate_excess}]
set apb_pads [pad_to [sta_pin [lindex $apb_loads 0]] {shift_mean pclk} $shift_target pclk_pad]
flow_note [format "%d pad buffers bring the pclk tree to %.3f ns in shift mode, against %.3f ns for clk" \
    [llength $apb_pads] [shift_mean pclk] [shift_mean clk]]

# Keep the designed tree as it is
set designed [concat $taps $spine $spine_feed $trunk [dict values $east_taps] $pads $head_pads $apb_pads]
set_dont_touch [concat $designed $scan_clock_cells [get_cells [list $core_clock_mux $apb_clock_mux]]]
foreach pin [concat [lmap cell $designed { get_pins [get_full_name $cell]/X }] [get_pins $core_clock_mux/X] \
        [get_pins $apb_clock_mux/X]] {
    set_dont_touch [get_nets -of_objects $pin]
}

# Legalize, then hold the designed cells where they stand
set_placement_padding -masters $spaced_cells -left 1 -right 1
detailed_placement
check_placement -verbose
foreach cell $designed {
    [sta::sta_to_db_inst $cell] setPlacementStatus FIRM
}
global_connect
estimate_parasitics -placement

# Time the ports from the tree
read_sdc $sdc_file
estimate_parasitics -placement

report_tree cts

# Repair both corners
repair_design
repair_timing -setup -setup_margin $post_tree_setup_margin -skip_gate_cloning
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin

# Legalize
set_placement_padding -masters $spaced_cells -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect
check_supply_pins
check_tree_constraints $build/reports/cts_check_setup.rpt

estimate_parasitics -placement
report_stage cts
report_tree cts_repaired
report_clock_latency -digits 3 > $build/reports/cts_latency.rpt
report_clock_skew -digits 3 >> $build/reports/cts_latency.rpt
write_stage cts
