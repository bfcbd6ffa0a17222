# sed_top layout settings

source flow/common/stage.tcl
source flow/common/checks.tcl

set build $::env(TOP_BUILD)
set_thread_count $::env(TOP_THREADS)

# Kit
set platform $::env(PLATFORM_DIR)
set tech_lef $::env(TECH_LEF)
set cell_lef $::env(CELL_LEF)
set cell_libs(slow) $::env(LIB_SLOW)
set cell_libs(fast) $::env(LIB_FAST)
set dont_use $::env(KIT_DONT_USE)
set site unithd
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1

# Macros
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set sram_lef $::env(TOP_SRAM_LEF)
set sram_lib $::env(TOP_SRAM_LIB)
set shank_master sed_shank
set shank_lef $::env(TOP_SHANK_LEF)
set shank_libs(slow) $::env(TOP_SHANK_LIB_SLOW)
set shank_libs(fast) $::env(TOP_SHANK_LIB_FAST)

# Constraints
set sdc_file $::env(TOP_SDC)
set signal_layers met1-met4

# Floorplan
set aspect_ratio 5.5
set core_margin 7.0
set shank_south 20.0
set south_rows_min 14.0
set shank_west_rows 20.0
set shank_channel 30.0
set north_band_min 50.0
set landing_min 100.0
set landing_max 200.0
set sram_gap_min 60.0
set sram_outer_margin 25.0
set sram_channel 100.0
set sram_top_grid 6.9
set sram_top_offset 0.8
set top_logic_width 400.0
set tap_distance 14.0
set macro_row_halo 1.0

# East logic registers, less the read capture flops
set east_logic_pattern {^u_(snippet_queue|snippet_extractor|output_framer|apb_regs)\.}
set east_logic_except {capture}
set east_logic_cone_fanout 32
set east_logic_margin 30.0

# Memory slot 2s+c from the instance name, for column c of shank s
set sram_name_pattern {^u_sram(\d)\.}

# Pins
set pin_layer_vertical met2
set pin_layer_horizontal met3
set east_ports {evt_* snip_* apb_* pclk presetn scan_out* scan_apb_in scan_apb_out}
set landing_ports {clk rst_n scan_clk scan_en test_mode}

# Power grid
set rail_width 0.48
set core_strap_width 1.6
set core_strap_pitch 27.14
set core_strap_offset 13.57
set top_strap_width 4.0
set top_strap_pitch 50.0
set top_strap_offset 5.0
set feed_length 10.0

# Placement
set place_density 0.55
set place_seed 1
set sram_pin_driver sky130_fd_sc_hd__buf_4
set sram_pin_reach 20.0

# Read both corners
# Only a typical view of the memory exists, so it stands in at both corners under the
# derate of the constraints.
proc read_corners {} {
    global cell_libs sram_lib shank_libs dont_use
    define_corners slow fast
    foreach corner {slow fast} {
        read_liberty -corner $corner $cell_libs($corner)
        read_liberty -corner $corner $shank_libs($corner)
        read_liberty -corner $corner $sram_lib
    }
    set_dont_use $dont_use
}

# Open a saved stage
proc open_stage {db} {
    global platform sdc_file signal_layers
    read_corners
    read_db $db
    read_sdc $sdc_file
    source $platform/setRC.tcl
    set_routing_layers -signal $signal_layers
}

# Save a stage
# The database is renamed into place last, so make never sees half a stage.
proc write_stage {name} {
    global build
    write_def $build/$name.def
    write_db $build/$name.odb.new
    file rename -force $build/$name.odb.new $build/$name.odb
    flow_note "saved $name.odb and $name.def"
}

# Report timing at both corners
proc report_stage {name} {
    global build
    set reports $build/reports
    file mkdir $reports
    foreach corner {slow fast} {
        flow_note "$name worst setup slack at $corner [format %.3f [worst_slack -max -corner $corner]] ns"
        flow_note "$name worst hold slack at $corner [format %.3f [worst_slack -min -corner $corner]] ns"
    }
    report_checks -corner slow -path_delay max -sort_by_slack -group_path_count 20 -fields {slew cap fanout} \
        -format full_clock_expanded > $reports/${name}_setup.rpt
    report_checks -corner fast -path_delay min -sort_by_slack -group_path_count 20 -fields {slew cap fanout} \
        > $reports/${name}_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${name}_electrical.rpt
    report_design_area > $reports/${name}_area.rpt
}
