# Netlist for the equivalence check

read_liberty $::env(LIB_SLOW)
read_db $::env(EQ_DB)

# Take off the ports that the reference lacks
set block [ord::get_db_block]
set removed 0
foreach term [$block getBTerms] {
    foreach pattern $::env(EQ_REMOVE_PORTS) {
        if {[string match $pattern [$term getName]]} {
            odb::dbBTerm_destroy $term
            incr removed
            break
        }
    }
}
puts "eqcheck_netlist: removed $removed ports"
# Leave out cells without logic
write_verilog -remove_cells $::env(EQ_REMOVE_CELLS) $::env(EQ_NETLIST)
