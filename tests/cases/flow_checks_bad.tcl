# Faulty design for the flow's own checks

source flow/common/stage.tcl
source flow/common/checks.tcl

# Read the placed design under faulty constraints (FLOW_SDC)
load_stage global_place
set block [ord::get_db_block]
set missed 0

proc expect_failure {name script} {
    if {[catch {uplevel 1 $script} message]} {
        puts "expected failure of $name: $message"
    } else {
        puts "MISSED: $name passed a faulty design"
        incr ::missed
    }
}

# An output without a delay
expect_failure constraints {
    check_constraints $::env(FLOW_RESULTS)/bad/check_setup.rpt
}

# A supply pin off its net
set inst [lindex [$block getInsts] 0]
[$inst findITerm VPWR] disconnect
expect_failure supplies {
    check_supply_pins
}

# A memory macro half outside the core
read_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
set sram [odb::dbInst_create $block [[ord::get_db] findMaster sky130_sram_2kbyte_1rw1r_32x512_8] u_sram_bad]
$sram setLocation 0 0
$sram setPlacementStatus FIRM
expect_failure macros {
    check_macros
}

puts "flow checks bad case: [expr {3 - $missed}] passed, $missed failed"
if {$missed} {
    exit 1
}
