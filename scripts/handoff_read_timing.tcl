# Hand-off timing read-back

source scripts/handoff_common.tcl

set views $::env(HANDOFF_DIR)
set level $::env(READ_LEVEL)
set corner $::env(READ_CORNER)
set mode $::env(READ_MODE)
set reports $::env(HANDOFF_WORK)/reports
file mkdir $reports

# Read the level from its delivered files
read_delivered_level $views $level $corner $mode

# Count the loaded drivers without parasitics
# A driver whose net has no load has no wire, so it is left out.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "handoff: the annotation report of ${level}_$corner.spef has no count of partly annotated drivers"
}
set unannotated {}
set unloaded 0
foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [regexp {^Found \d+ } $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports -quiet $name] }
    if {$pin eq ""} {
        error "handoff: the annotation report names '$name', which is no pin or port of $level"
    }
    if {[llength [get_fanout -from $pin -pin_levels 1 -flat]] <= 1} {
        incr unloaded
        continue
    }
    lappend unannotated $name
}
if {[llength $unannotated] || $partial} {
    error "handoff: ${level}_$corner.spef leaves [llength $unannotated] loaded drivers without parasitics\
        and $partial in part, such as [lrange $unannotated 0 4]"
}
handoff_note "$level $corner $mode: every loaded driver annotated, $unloaded drivers without a load"

# Report the worst slacks
# These are read-back figures of the hand-off views. Sign-off's own figures are the
# ones that count.
set setup [worst_slack -max]
set hold [worst_slack -min]
if {abs($setup) > 1e6 || abs($hold) > 1e6} {
    error "handoff: $level $corner $mode times no path"
}
set report $reports/${level}_${corner}_$mode.rpt
report_checks -path_delay max -group_path_count 3 -digits 3 > $report
report_checks -path_delay min -group_path_count 3 -digits 3 >> $report
handoff_note [format "%s %s %s: worst setup slack %.3f ns, worst hold slack %.3f ns, paths in %s" \
    $level $corner $mode $setup $hold $report]
handoff_note "PASS: $level.v, ${level}_$corner.spef and ${level}_$mode.sdc read at $corner"
