# Parasitic annotation check

# Fail unless every driver with a load has parasitics
# Tie cells and drivers of nets without a load are left out.
proc check_parasitic_annotation {prefix} {
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    set missing {}
    foreach line [split $text \n] {
        set name [string trim $line]
        if {$name eq "" || [regexp {^Found \d+ } $name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} { set pin [get_ports -quiet $name] }
        if {$pin eq ""} {
            error "$prefix: cannot find the unannotated driver '$name'"
        }
        if {[llength [get_fanout -from $pin -pin_levels 1 -flat]] <= 1} continue
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell ne "" && [string match *__conb_* [get_property $cell ref_name]]} continue
        lappend missing $name
    }
    if {[llength $missing]} {
        error "$prefix: [llength $missing] loaded drivers have no parasitics, for example [lrange $missing 0 4]"
    }
    puts "$prefix: every loaded driver has parasitics"
}
