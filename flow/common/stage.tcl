# Stage procedures

proc flow_note {text} {
    puts "flow: $text"
}

proc read_libraries {{liberty_files {}}} {
    if {$liberty_files eq {}} {
        set liberty_files [list $::env(LIB_SLOW)]
    }
    foreach file $liberty_files {
        read_liberty $file
    }
}

proc read_rc_values {} {
    source $::env(PLATFORM_DIR)/setRC.tcl
}

# Open the database that an earlier stage saved
proc load_stage {name {liberty_files {}}} {
    read_libraries $liberty_files
    read_db $::env(FLOW_RESULTS)/$name.odb
    read_sdc $::env(FLOW_SDC)
    read_rc_values
    set_dont_use $::env(KIT_DONT_USE)
}

proc save_stage {name} {
    write_db $::env(FLOW_RESULTS)/$name.odb.new
    write_def $::env(FLOW_RESULTS)/$name.def
    # Write the database last and under its own name, so that make sees a
    # stage as done only once all of its files are there.
    file rename -force $::env(FLOW_RESULTS)/$name.odb.new $::env(FLOW_RESULTS)/$name.odb
    flow_note "saved $name.odb and $name.def"
}

proc report_stage_timing {name} {
    set file $::env(FLOW_RESULTS)/reports/$name.timing.rpt
    file mkdir [file dirname $file]
    report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3 > $file
    report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3 >> $file
    flow_note [format "worst setup slack %.3f ns, worst hold slack %.3f ns, paths in reports/%s.timing.rpt" \
        [worst_slack -max] [worst_slack -min] $name]
}

# Run the router's check on the routed wires and count its markers
# The checker writes one violation type line for each marker, and an empty
# report when the layout is clean. A missing report fails the stage.
proc router_violations {stage report} {
    file delete $report
    drt::check_drc -output_file $report
    if {![file exists $report]} { error "$stage: the router's check wrote no $report" }
    set file [open $report]
    set markers [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
    return $markers
}

proc block_area {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [expr {$area / $dbu / $dbu}]
}

proc core_area {} {
    set core [[ord::get_db_block] getCoreArea]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    expr {double([$core dx]) * [$core dy] / $dbu / $dbu}
}

# Extraction rules of a corner
# Sign-off extracts each corner with the kit's own rules: maximum RC at slow,
# nominal at typical and minimum at fast.
proc extraction_rules {corner} {
    set rules [dict get {slow max typical nom fast min} $corner]
    return $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
}

# Give the vias the kit's resistance
# The platform's technology LEF gives its cut layers no resistance, so vias
# would extract as shorts. Sign-off takes each cut's value from the kit's
# nominal technology LEF at every corner.
proc set_via_resistance {} {
    set file [open $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef]
    set text [read $file]
    close $file
    set values {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] ne "CUT"} continue
        set name [$layer getName]
        if {![regexp "\nLAYER $name\n(.*?)\nEND $name\n" $text -> body]
            || ![regexp -line {^\s*RESISTANCE\s+([0-9.]+)\s*;} $body -> ohms]} {
            error "the kit's nominal technology LEF gives no resistance for the cut layer $name"
        }
        $layer setResistance $ohms
        lappend values "$name $ohms"
    }
    flow_note "via resistance in ohms: [join $values {, }]"
}

# Extract each corner with its own rules and write its SPEF
# Extraction drops the router's patches from the database, so the stage is
# saved before this runs.
proc extract_corners {prefix corners} {
    set_via_resistance
    set files {}
    foreach corner $corners {
        set rules [extraction_rules $corner]
        define_process_corner -ext_model_index 0 [file tail $rules]
        extract_parasitics -ext_model_file $rules
        write_spef ${prefix}_$corner.spef
        dict set files $corner ${prefix}_$corner.spef
        flow_note "extracted the $corner corner with [file tail $rules]"
    }
    return $files
}

# SPEF files that extract_corners wrote, by corner
proc corner_spefs {prefix corners} {
    set files {}
    foreach corner $corners {
        if {![file exists ${prefix}_$corner.spef]} { error "${prefix}_$corner.spef is missing" }
        dict set files $corner ${prefix}_$corner.spef
    }
    return $files
}
