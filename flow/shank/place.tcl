# Partition placement

source flow/common/stage.tcl
source flow/common/checks.tcl
source flow/shank/settings.tcl

load_stage scan_stitch
set_routing_layers -signal $signal_layers -clock $clock_layers

# Move each clock gate to the centre of its registers
# The placer draws a gate towards the logic of its enable, away from the
# registers that it clocks, and the tree behind the gate must then reach back
# to them. Each gate also starts at the strongest drive, and the tree builder
# sizes it from there.
set gate_master [[ord::get_db] findMaster $clock_gate_drive_cell]
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![string match $clock_gate_cell [$master getName]]} continue
    set loads [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        lrange [$iterm getAvgXY] 1 2
    }]
    set x [expr {[tcl::mathop::+ {*}[lmap load $loads { lindex $load 0 }]] / [llength $loads]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $loads { lindex $load 1 }]] / [llength $loads]}]
    $inst swapMaster $gate_master
    $inst setLocation [expr {round($x - [$gate_master getWidth] / 2.0)}] \
        [expr {round($y - [$gate_master getHeight] / 2.0)}]
    incr moved
}
flow_note "moved $moved clock gates to the centres of their registers"
estimate_parasitics -placement

# Buffer the ports and repair slew, load and fanout
# The fanout limit also gives scan_en and rst_n their buffer trees.
buffer_ports -inputs -outputs
set_max_fanout $max_fanout [current_design]
repair_design

# Repair setup ahead of the clock tree
repair_timing -setup -setup_margin $setup_margin

# Legalize
# The kit's tie cell breaks a well rule beside some cells, so it gets a site
# of room on each side.
set_placement_padding -masters $padded_cells -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage_timing place
check_constraints $::env(FLOW_RESULTS)/reports/place.check_setup.rpt
check_supply_pins
flow_note [format "cell area %.1f um2, utilization %.1f%%" [block_area] \
    [expr {100.0 * [block_area] / [core_area]}]]

save_stage place
