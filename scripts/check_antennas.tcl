# Antenna check of a routed DEF

foreach variable {ANTENNA_DEF ANTENNA_LEFS ANTENNA_REPORT} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        error "check_antennas: $variable is not set"
    }
}

# Read the layout with the views that sign-off names
foreach lef $::env(ANTENNA_LEFS) {
    read_lef $lef
}
read_def $::env(ANTENNA_DEF)

# Refuse a layout without wires
# With no wires the check would judge the global routes or nothing at all.
set wired 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} { incr wired }
}
if {!$wired} { error "check_antennas: $::env(ANTENNA_DEF) has no routed net" }

# Check every net
file delete $::env(ANTENNA_REPORT)
set nets [check_antennas -report_file $::env(ANTENNA_REPORT)]
puts "antenna check: $nets violating nets of $wired routed nets"
