# rst_n kept from port buffering

read_db $::env(PLACE_STOP_DB)
set net [[[ord::get_db_block] findBTerm rst_n] getNet]
if {$net eq "NULL"} { error "bad case: the rst_n port has no net" }

# Mark the port's net dont-touch
$net setDoNotTouch 1
puts "fault: [$net getName] dont-touch, with [llength [$net getITerms]] loads"

write_db $::env(PLACE_STOP_BAD_DB)
