# Partition clock tree

source flow/common/stage.tcl
source flow/common/checks.tcl
source flow/shank/settings.tcl
source flow/shank/corners.tcl

load_corner_stage place
set_routing_layers -signal $signal_layers -clock $clock_layers
read_constraints

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]

# Place a clock cell that drives a new clock net
proc add_clock_cell {name master x y input} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x * $dbu - [[$inst getMaster] getWidth] / 2.0)}] \
        [expr {round($y * $dbu - [[$inst getMaster] getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    return $net
}

# Mean position of pins, in microns
proc pin_centre {iterms} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set xs [lmap iterm $iterms { lindex [$iterm getAvgXY] 1 }]
    set ys [lmap iterm $iterms { lindex [$iterm getAvgXY] 2 }]
    list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}] \
        [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]
}

# Check the trunk's polarity
# The root, spine driver, tap and leaf must invert an even number of times.
set inversions [llength [lsearch -all [list $trunk_root_cell $trunk_cell $trunk_cell $trunk_cell] *inv*]]
if {$inversions % 2} {
    error "the clock trunk inverts clk"
}

# Group the sinks of clk by band and column
set x0 [expr {[$core xMin] / double($dbu)}]
set y0 [expr {[$core yMin] / double($dbu)}]
set band_height [expr {[$core dy] / double($dbu) / $trunk_bands}]
set column_width [expr {[$core dx] / double($dbu) / $trunk_columns}]
set clk_net [[$block findBTerm $clock_port] getNet]
set groups {}
foreach iterm [$clk_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [pin_centre [list $iterm]] x y
    set band [expr {min($trunk_bands - 1, max(0, int(($y - $y0) / $band_height)))}]
    set column [expr {min($trunk_columns - 1, max(0, int(($x - $x0) / $column_width)))}]
    dict lappend groups "$band $column" $iterm
}

# Build the root and the spine driver at the pin
set x_spine [expr {($x0 + [$core xMax] / double($dbu)) / 2.0}]
set y_root [expr {[$core yMax] / double($dbu) - 4.0}]
set root_net [add_clock_cell clk_trunk_root $trunk_root_cell $x_spine $y_root $clk_net]
set spine_net [add_clock_cell clk_trunk_spine $trunk_cell $x_spine [expr {$y_root - 6.0}] $root_net]

# Tap the spine between each pair of bands and put a leaf at each group
set leaf_nets {}
for {set pair 0} {$pair < $trunk_bands / 2} {incr pair} {
    set tap_net [add_clock_cell clk_trunk_tap_$pair $trunk_cell $x_spine \
        [expr {$y0 + (2 * $pair + 1) * $band_height}] $spine_net]
    foreach band [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
        for {set column 0} {$column < $trunk_columns} {incr column} {
            if {![dict exists $groups "$band $column"]} continue
            set sinks [dict get $groups "$band $column"]
            set leaf_net [add_clock_cell clk_trunk_leaf_${band}_$column $trunk_cell \
                {*}[pin_centre $sinks] $tap_net]
            foreach iterm $sinks {
                $iterm disconnect
                $iterm connect $leaf_net
            }
            lappend leaf_nets $leaf_net
        }
    }
}
flow_note "clock trunk: [expr {$trunk_bands / 2}] taps, [llength $leaf_nets] leaves"

# Put each leaf's free registers behind a delay cell
set tree_nets {}
set delayed 0
foreach leaf_net $leaf_nets {
    set free {}
    foreach iterm [$leaf_net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[string match $clock_gate_cell [[[$iterm getInst] getMaster] getName]]} continue
        lappend free $iterm
    }
    if {![llength $free]} continue
    regsub {^clk_trunk_leaf_(.*)_net$} [$leaf_net getName] {clk_free_delay_\1} name
    set delay_net [add_clock_cell $name $free_register_delay_cell {*}[pin_centre $free] $leaf_net]
    foreach iterm $free {
        $iterm disconnect
        $iterm connect $delay_net
    }
    lappend tree_nets [$delay_net getName]
    incr delayed [llength $free]
}
flow_note "$delayed free registers behind delay cells"

# Build the trees behind the gates and the delay cells
foreach inst [$block getInsts] {
    if {[string match $clock_gate_cell [[$inst getMaster] getName]]} {
        lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
set_placement_padding -masters $spaced_cells -left 1 -right 1
clock_tree_synthesis -buf_list $clock_cells -max_skew $clock_max_skew -clk_nets $tree_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Time the ports from the tree
set ::clock_tree_built 1
read_constraints

# Repair slew, setup and hold at both corners
repair_design
repair_timing -setup -setup_margin $post_tree_setup_margin
repair_timing -hold -hold_margin $hold_margin

# Legalize
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_corner_timing cts
report_clock_insertion cts
check_constraints $::env(FLOW_RESULTS)/reports/cts.check_setup.rpt
check_supply_pins
flow_note [format "cell area %.1f um2, utilization %.1f%%" [block_area] \
    [expr {100.0 * [block_area] / [core_area]}]]

save_stage cts
