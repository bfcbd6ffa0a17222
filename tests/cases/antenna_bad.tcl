# Faulty inputs for the antenna check and repair

source flow/common/stage.tcl
source flow/common/checks.tcl
source flow/shank/settings.tcl
source flow/common/antenna.tcl

set results $::env(FLOW_RESULTS)
set bad $results/bad/antenna
file delete -force $bad
file mkdir $bad
set views [list $::env(TECH_LEF) $::env(CELL_LEF)]
set missed 0
set cases 0

proc expect_failure {name script} {
    incr ::cases
    if {[catch {uplevel 1 $script} message]} {
        puts "expected failure of $name: $message"
        return $message
    }
    puts "MISSED: $name passed"
    incr ::missed
    return ""
}

# A failure of the open tool must come from the fault, as its log tells
proc expect_log {name log pattern} {
    incr ::cases
    set file [open $log]
    set text [read $file]
    close $file
    if {[regexp -line $pattern $text line]} {
        puts "expected failure of $name in the open tool: $line"
    } else {
        puts "MISSED: $log does not tell the fault of $name"
        incr ::missed
    }
}

# Check the repaired layout with the kit's views
# The faults below must be what fails, so the layout itself must pass.
puts "antenna bad case: checking antenna.def with the kit's views, which must pass"
if {[llength [antenna_check $results/antenna.def $views $bad/control.rpt]]} {
    error "antenna bad case: antenna.def breaks the rule with the kit's views, so the faults prove nothing"
}

# Write the cell views with a hundredth of the clock gates' gate area
set file [open $::env(CELL_LEF)]
set text [read $file]
close $file
set small_gates {}
set macro ""
set shrunk 0
foreach line [split $text \n] {
    regexp {^MACRO (\S+)} $line -> macro
    if {[string match $clock_gate_cell $macro] && [regexp {^(\s*ANTENNAGATEAREA\s+)([0-9.]+)(\s*;.*)$} $line -> head area tail]} {
        set line [format "%s%.6f%s" $head [expr {$area / 100.0}] $tail]
        incr shrunk
    }
    lappend small_gates $line
}
if {!$shrunk} { error "antenna bad case: no gate area of $clock_gate_cell in $::env(CELL_LEF)" }
set small_gates_lef $bad/cells_small_gates.lef
set file [open $small_gates_lef w]
puts -nonewline $file [join $small_gates \n]
close $file
puts "antenna bad case: shrank $shrunk gate areas of $clock_gate_cell a hundredfold"

# Violations that no round is allowed to repair
read_db $results/antenna.odb
set antenna_folder $bad/stage
set antenna_lefs [list $::env(TECH_LEF) $small_gates_lef]
set message [expect_failure "the stage with small clock gate areas and no repair round" {
    antenna_stage 0
}]
if {$message ne "" && ![regexp {^antenna: \d+ pins still break the antenna rule after 0 rounds} $message]} {
    puts "MISSED: the stage failed for another reason"
    incr missed
}

# A report line that the reader does not know
# The counts are the tool's own for the report that the stage read.
set file [open $bad/stage/round_0.log]
set log [read $file]
close $file
if {![regexp {ANT-0002\] Found (\d+) net} $log -> nets] || ![regexp {ANT-0001\] Found (\d+) pin} $log -> pins]} {
    error "antenna bad case: no counts in $bad/stage/round_0.log"
}
set file [open $bad/stage/round_0.rpt]
set lines [split [read $file] \n]
close $file
set file [open $bad/unknown_line.rpt w]
puts $file [join [linsert $lines 3 "      Diode area ratio:    1.00"] \n]
close $file
expect_failure "a report with an unknown line" {
    antenna_report_read $bad/unknown_line.rpt $nets $pins
}

# A report that lists fewer pins than the tool counts
set file [open $bad/short.rpt w]
puts $file [join [lrange $lines 0 [expr {[lsearch -regexp -start 1 $lines {^Net: }] - 1}]] \n]
close $file
expect_failure "a report shorter than the tool's count" {
    antenna_report_read $bad/short.rpt $nets $pins
}

# A view that does not exist
expect_failure "a missing view" {
    antenna_check $results/antenna.def [list $::env(TECH_LEF) $bad/missing.lef] $bad/missing.rpt
}
expect_log "a missing view" $bad/missing.log {missing\.lef does not exist}

# A layout without wires
set file [open $results/antenna.def]
set def [read $file]
close $file
set file [open $bad/unrouted.def w]
puts -nonewline $file [regsub -all {\n\s+\+ ROUTED [^;]*} $def " "]
close $file
expect_failure "a layout without wires" {
    antenna_check $bad/unrouted.def $views $bad/unrouted.rpt
}
expect_log "a layout without wires" $bad/unrouted.log {unrouted\.def has no routed net}

# No command for the open tool
unset ::env(ANTENNA_CHECK)
expect_failure "no command for the open tool" {
    antenna_check $results/antenna.def $views $bad/no_command.rpt
}

puts "antenna bad case: [expr {$cases - $missed}] passed, $missed failed"
if {$missed} {
    exit 1
}
