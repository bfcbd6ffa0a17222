# Partition reset on the raw rst_n port

read_db $::env(PLACE_STOP_DB)
set block [ord::get_db_block]

# Move u_shank3's reset pin onto the port's net
set pin [[$block findInst u_shank3] findITerm rst_n]
set port_net [[$block findBTerm rst_n] getNet]
if {$port_net eq "NULL" || [$pin getNet] eq $port_net} { error "bad case: u_shank3/rst_n is already on the rst_n port" }
$pin disconnect
$pin connect $port_net
puts "fault: u_shank3/rst_n on the rst_n port's net [$port_net getName]"

write_db $::env(PLACE_STOP_BAD_DB)
