# Antenna check and repair at macro pins

# Run the open layout tool's check on a DEF and list each violating net and pin
# The router's own check leaves out the input pins of macros, which sign-off counts
# from the gate areas in their views, so the open tool (ANTENNA_CHECK) reads the DEF
# with the LEFs that sign-off names. Every line of its report must parse, and the
# nets and pins found must match the counts that it prints.
proc antenna_check {def lefs report} {
    if {![info exists ::env(ANTENNA_CHECK)] || $::env(ANTENNA_CHECK) eq ""} {
        error "antenna check: ANTENNA_CHECK is not set, so the check cannot run"
    }
    set log [file rootname $report].log
    file mkdir [file dirname $report]
    file delete $report $log
    set ::env(ANTENNA_DEF) $def
    set ::env(ANTENNA_LEFS) $lefs
    set ::env(ANTENNA_REPORT) $report
    if {[catch {exec {*}$::env(ANTENNA_CHECK) scripts/check_antennas.tcl >& $log} message]} {
        error "antenna check: the open layout tool failed on [file tail $def], see $log"
    }

    # Read the counts from the log
    set file [open $log]
    set text [read $file]
    close $file
    if {![regexp -line {^antenna check: (\d+) violating nets of (\d+) routed nets$} $text -> net_count routed]} {
        error "antenna check: no result line in $log"
    }
    if {![regexp -line {ANT-0002\] Found (\d+) net violations} $text -> tool_nets]
        || ![regexp -line {ANT-0001\] Found (\d+) pin violations} $text -> tool_pins]} {
        error "antenna check: no net and pin counts in $log"
    }
    if {$tool_nets != $net_count} {
        error "antenna check: $log counts $tool_nets and $net_count violating nets"
    }
    set violations [antenna_report_read $report $net_count $tool_pins]

    # Name the first violations
    set shown 20
    foreach {key layers} [lrange $violations 0 [expr {2 * $shown - 1}]] {
        flow_note "antenna violation on [lindex $key 0] at [lindex $key 1]: [join [lsort -unique $layers] {, }]"
    }
    if {[dict size $violations] > $shown} {
        flow_note "antenna violations at [expr {[dict size $violations] - $shown}] more pins, see $report"
    }
    flow_note "antenna check of [file tail $def]: $net_count violating nets, [dict size $violations] pins,\
        $routed routed nets"
    return [dict keys $violations]
}

# Read the pins that a report of the open tool marks as violated
# Returns the layers and kinds of ratio by net and pin.
proc antenna_report_read {report net_count pin_count} {
    if {![file exists $report]} { error "antenna check: the open layout tool wrote no $report" }
    set violations {}
    set net ""
    set pin ""
    set layer ""
    set number {[-+]?[0-9]+(?:\.[0-9]+)?(?:[eE][-+]?[0-9]+)?}
    set ratio_line "^ +(?:Partial|Cumulative) area ratio: +$number\$"
    set required_line "^ +Required ratio: +$number \\((Gate area|Side area|Cumulative area|Cumulative side area)\\)\
        *(\\(VIOLATED\\))? *\$"
    set file [open $report]
    set line_number 0
    while {[gets $file line] >= 0} {
        incr line_number
        if {[string trim $line] eq ""} continue
        if {[regexp {^Net: (\S+)$} $line -> net]} {
            set pin ""
            set layer ""
        } elseif {[regexp {^  Pin: +(\S+) \((\S+)\)$} $line -> pin master]} {
            set layer ""
        } elseif {[regexp {^    Layer: (\S+)$} $line -> layer]} {
        } elseif {[regexp $ratio_line $line]} {
        } elseif {[regexp $required_line $line -> kind violated]} {
            if {$net eq "" || $pin eq "" || $layer eq ""} {
                close $file
                error "antenna check: ratio outside a net, pin and layer at line $line_number of $report"
            }
            if {$violated ne ""} {
                dict lappend violations [list $net $pin] "$layer [string tolower $kind]"
            }
        } else {
            close $file
            error "antenna check: line $line_number of $report does not parse: $line"
        }
    }
    close $file

    set nets [lsort -unique [lmap key [dict keys $violations] { lindex $key 0 }]]
    if {[llength $nets] != $net_count || [dict size $violations] != $pin_count} {
        error "antenna check: $report lists [llength $nets] violating nets and [dict size $violations] pins,\
            the tool counts $net_count and $pin_count"
    }
    return $violations
}

# Place a diode beside each violating pin and route its net again
# The diode starts on the pin's centre, and detailed placement moves it to the
# nearest free site while every other cell stays locked.
proc antenna_repair {violations round} {
    global antenna_diode antenna_layer_adjustments antenna_route_options antenna_padded_cells antenna_folder
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $antenna_diode]
    if {$master eq "NULL"} { error "antenna repair: no master $antenna_diode" }
    set dbu [$block getDbUnitsPerMicron]

    dict for {layer adjustment} $antenna_layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -start_incremental

    # Add the diodes
    set diodes {}
    set nets {}
    set index 0
    foreach violation $violations {
        lassign $violation net_name pin_name
        if {![regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term_name]} {
            error "antenna repair: $pin_name is not an instance pin"
        }
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} { error "antenna repair: no instance $inst_name" }
        set iterm [$inst findITerm $term_name]
        set net [$block findNet $net_name]
        if {$iterm eq "NULL" || $net eq "NULL" || [$iterm getNet] ne $net} {
            error "antenna repair: $pin_name is not on net $net_name"
        }
        while {[$block findInst [set name antenna_pin_diode_${round}_$index]] ne "NULL"} { incr index }
        incr index
        set diode [odb::dbInst_create $block $master $name]
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax] - [$master getWidth]) / 2}]
        set y [expr {([$box yMin] + [$box yMax] - [$master getHeight]) / 2}]
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        [$diode findITerm DIODE] connect $net
        lappend diodes [list $diode $pin_name $box]
        dict set nets $net_name $net
    }
    global_connect

    # Legalize the diodes alone
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![string match antenna_pin_diode_${round}_* [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set_placement_padding -masters $antenna_padded_cells -left 1 -right 1
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    foreach entry $diodes {
        lassign $entry diode pin_name box
        lassign [$diode getLocation] x y
        set dx [expr {max(0, [$box xMin] - $x - [$master getWidth], $x - [$box xMax])}]
        set dy [expr {max(0, [$box yMin] - $y - [$master getHeight], $y - [$box yMax])}]
        flow_note [format "placed %s %.2f um from %s" [$diode getName] [expr {hypot($dx, $dy) / $dbu}] $pin_name]
    }

    # Route the repaired nets again
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    detailed_route {*}$antenna_route_options -output_drc $antenna_folder/route_drc_$round.rpt -verbose 1
    global_connect
    flow_note "antenna round $round: [llength $diodes] diodes added, [dict size $nets] nets routed again"
}

# Check and repair until the layout is clean or the rounds run out
# The check reads a DEF written from this session, so that it judges exactly the
# database that the stage saves.
proc antenna_stage {rounds} {
    global antenna_folder antenna_lefs
    file mkdir $antenna_folder
    set repaired 0
    for {set round 0} {1} {incr round} {
        set def $antenna_folder/round_$round.def
        write_def $def
        set violations [antenna_check $def $antenna_lefs $antenna_folder/round_$round.rpt]
        if {![llength $violations] || $round == $rounds} break
        antenna_repair $violations [expr {$round + 1}]
        set repaired 1
    }
    if {[llength $violations]} {
        error "antenna: [llength $violations] pins still break the antenna rule after $rounds rounds,\
            see $antenna_folder/round_$round.rpt"
    }

    # Check the wires after a repair
    if {$repaired} {
        set drc_report $antenna_folder/drc.rpt
        set markers [router_violations antenna $drc_report]
        if {$markers} { error "antenna: $markers router violations after the repair, see $drc_report" }
        flow_note "router violations after the antenna repair: 0"
    }
    flow_note "antenna check clean after $round repair rounds"
}
