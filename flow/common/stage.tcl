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
