# Faulty netlist for the equivalence check

read_liberty $::env(LIB_SLOW)
read_db $::env(FLOW_RESULTS)/place.odb

# Turn the first NAND gate into a NOR gate
set nor [[ord::get_db] findMaster sky130_fd_sc_hd__nor2_1]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__nand2_1"} continue
    if {![$inst swapMaster $nor]} {
        error "could not change [$inst getName]"
    }
    puts "fault: [$inst getName] is a NOR gate"
    break
}

file mkdir $::env(FLOW_RESULTS)/bad
write_db $::env(FLOW_RESULTS)/bad/place.odb
