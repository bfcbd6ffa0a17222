# Clock arrival at the partitions

source scripts/annotation.tcl

set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set database $::env(CLOCK_DB)
set spef $::env(CLOCK_SPEF)
set output $::env(CLOCK_OUTPUT)
set sdc [file join [expr {[info exists ::env(CLOCK_SDC_DIR)] ? $::env(CLOCK_SDC_DIR) : "constraints"}] sed_top_$mode.sdc]
set partitions {u_shank0 u_shank1 u_shank2 u_shank3}
set spread_limit 0.100
set name ${mode}_$corner
foreach file [list $database $spef $sdc] {
    if {![file exists $file]} {
        error "clock: $file is not there"
    }
}
file mkdir $output
puts "clock: mode $mode, $corner corner, $database"

# Read the top with the partition's timing view
define_corners $corner
set libraries [dict get [list \
    slow [list $::env(LIB_SLOW) $::env(SHANK_LIB_SLOW)] \
    fast [list $::env(LIB_FAST) $::env(SHANK_LIB_FAST)]] $corner]
foreach library [concat $libraries [list $::env(SRAM_LIB)]] {
    read_liberty -corner $corner $library
}
read_db $database
read_spef $spef
check_parasitic_annotation clock
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set clock [dict get {func clk shift scan_clk} $mode]
set failures {}

# Count the buffers in front of each partition's clk pin
# Without a tree the root drives every sink, and the arrivals say little.
set block [ord::get_db_block]
foreach instance $partitions {
    set net [[[$block findInst $instance] findITerm clk] getNet]
    set depth 0
    while {$depth < 100} {
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq {} || ![regexp {__(clk)?(buf|inv)_\d+$} [[$driver getMaster] getName]]} break
        incr depth
        set net [[$driver findITerm A] getNet]
    }
    puts "clock: $depth buffers between the clock root and $instance/clk"
    if {$depth == 0} {
        lappend failures "$instance/clk has no clock tree in front of it"
    }
}

# Arrival of the rising edge at each partition's clk pin
set report [open $output/$name.txt w]
set early {}
set late {}
foreach instance $partitions {
    set pin [get_pins $instance/clk]
    with_output_to_variable text {report_arrival -digits 4 $pin}
    set found 0
    foreach line [split $text \n] {
        if {[regexp {^\s*\((\S+) \^\)\s+r\s+(\S+):(\S+)\s} $line -> source rise_early rise_late] && $source eq $clock} {
            if {![string is double -strict $rise_early] || ![string is double -strict $rise_late]} {
                error "clock: cannot read the arrival '$line' at $instance/clk"
            }
            lappend early $rise_early
            lappend late $rise_late
            set found 1
        }
    }
    if {!$found} {
        error "clock: $clock does not reach $instance/clk"
    }
    set line [format "%-9s early %7.4f ns  late %7.4f ns" $instance [lindex $early end] [lindex $late end]]
    puts $report $line
    puts "clock: $line"
}

# Spread across the four partitions
foreach side {early late} {
    set times [set $side]
    set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
    set line [format "%s spread %.4f ns (limit %.3f ns)" $side $spread $spread_limit]
    puts $report $line
    puts "clock: $line"
    if {$spread > $spread_limit} {
        lappend failures [format "the %s arrivals spread %.4f ns" $side $spread]
    }
}

# Clock slew limit, where the constraints set one
# Only set_max_transition -clock_path limits the clock tree. The timer keeps
# no such limit on a pin, so it is read from the constraints' text.
set file [open $sdc]
set text [read $file]
close $file
set limits {}
foreach line [regexp -all -inline -line {^\s*set_max_transition\s.*-clock_path.*$} $text] {
    if {![regexp {\s(\d+(?:\.\d*)?)(?:\s|$)} $line -> value]} {
        error "clock: cannot read the slew limit '[string trim $line]'"
    }
    set names {}
    if {[regexp {get_clocks\s+(\{[^\}]*\}|\S+?)\]} $line -> names]} {
        set names [string trim $names "{}"]
    }
    lappend limits [list $value $names]
}
if {![llength $limits]} {
    puts "clock: the constraints set no clock slew limit (set_max_transition -clock_path), so clock slew is not checked"
} else {
    set checked 0
    set worst 0.0
    foreach clock_pin [get_pins -hierarchical *] {
        if {![sta::is_clock $clock_pin]} continue
        set pin_clocks [lmap item [get_property $clock_pin clocks] { get_name $item }]
        set limit {}
        foreach entry $limits {
            lassign $entry value names
            foreach pin_clock $pin_clocks {
                if {$names eq {} || $pin_clock in $names} {
                    set limit [expr {$limit eq {} ? $value : min($limit, $value)}]
                }
            }
        }
        if {$limit eq {}} continue
        incr checked
        foreach property {slew_max_rise slew_max_fall} {
            set slew [get_property $clock_pin $property]
            if {![string is double -strict $slew]} {
                error "clock: cannot read the slew '$slew' at [get_full_name $clock_pin]"
            }
            set worst [expr {max($worst, $slew)}]
            if {$slew > $limit} {
                lappend failures [format "%s slew %.4f ns over the clock limit %.4f ns" [get_full_name $clock_pin] $slew $limit]
            }
        }
    }
    if {$checked == 0} {
        error "clock: the constraints limit clock slew, but the limit applies to no clock pin"
    }
    set line [format "clock slew: %d clock pins, worst %.4f ns" $checked $worst]
    puts $report $line
    puts "clock: $line"
}
close $report

# Verdict
foreach failure [lrange $failures 0 19] {
    puts "clock: FAIL $failure"
}
if {[llength $failures]} {
    puts "clock: FAIL $name, [llength $failures] misses"
    exit 1
}
puts "clock: PASS $name"
