# Power of one class of cycles

source scripts/flat_design.tcl
set class $::env(POWER_CLASS)
set activity $::env(POWER_ACTIVITY)/$class.saif
set output $::env(POWER_OUTPUT)
set limit $::env(POWER_MAX_UNANNOTATED)
if {![file exists $activity]} {
    error "power: $activity is not there"
}
file mkdir $output

# Drop the clocks once the constraints have set drivers, loads and cases
# The timer gives every pin on a clock network the clock's own toggle rate and
# ignores the dump there, so a gated or stopped clock would be charged at every
# edge. Without clocks every pin takes the rate that the simulation counted,
# and slews are still found from the drivers as with propagated clocks.
delete_clock [all_clocks]
if {[llength [all_clocks]] != 0} {
    error "power: the clocks could not be removed"
}

# Read the class's activity
read_saif -scope $::env(POWER_SCOPE) $activity
with_output_to_variable text {report_activity_annotation}
set counts {}
foreach line [split $text \n] {
    if {[regexp {^\s*(\w+)\s+(\d+)\s*$} $line -> source count]} {
        dict incr counts $source $count
    } elseif {[string trim $line] ne ""} {
        error "power: cannot read the annotation report line '$line'"
    }
}
set pins 0
dict for {source count} $counts { incr pins $count }
if {$pins == 0 || ![dict exists $counts saif]} {
    error "power: no pin took its activity from $activity"
}
set unannotated [expr {[dict exists $counts unannotated] ? [dict get $counts unannotated] : 0}]
set share [expr {100.0 * $unannotated / $pins}]
puts [format "power: %s: %d of %d pins from the dump, %d unannotated (%.2f%%)" \
    $class [dict get $counts saif] $pins $unannotated $share]
if {$share > $limit} {
    with_output_to_variable text {report_activity_annotation -report_unannotated}
    puts [join [lrange [split $text \n] 0 20] \n]
    error [format "power: %.2f%% of the pins are unannotated, over %s%%" $share $limit]
}

# Write every cell's power
set cells [get_cells -hier * -filter "is_hierarchical == false"]
set corner [sta::cmd_corner]
set file [open $output/$class.tsv w]
puts $file "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set total 0.0
foreach cell $cells {
    lassign [sta::instance_power $cell $corner] internal switching leakage power
    puts $file [format "%s\t%s\t%.6e\t%.6e\t%.6e\t%.6e" [get_full_name $cell] [get_property $cell ref_name] \
        $internal $switching $leakage $power]
    set total [expr {$total + $power}]
}
close $file
puts [format "power: %s: %d cells, %.3f mW, written to %s" $class [llength $cells] [expr {$total * 1e3}] $output/$class.tsv]
