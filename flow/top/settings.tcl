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
# Resets without an input delay, bounded by set_max_delay alone
set ::async_inputs {rst_n presetn}
set shift_sdc_file $::env(TOP_SHIFT_SDC)
set signal_layers met1-met4
set clock_layers met3-met4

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
# At 25 um the north margin, which carries the upper memories' port 0 and long buses
# toward the top logic, overflowed in global routing.
set sram_outer_margin 30.0
set sram_channel 100.0
set sram_top_grid 6.9
set sram_top_offset 0.8
set top_logic_width 400.0
set tap_distance 14.0
set macro_row_halo 1.0

# East logic registers, less the read capture flops
set east_logic_pattern {^u_(snippet_queue|snippet_extractor|output_framer|apb_regs|core_control|apb_clock_mux|apb_reset_sync|core_reset_apb_sync)\.}
set east_logic_except {capture|config_lane}
set east_logic_cone_fanout 32
# Wires from the middle channel climb along the last memory column into the top logic,
# so the region and the cells keep clear of that edge and of the channel exit. At 30 um
# the wires from the north margin overflowed there, and at 45 um the region's cells
# filled two thirds of it, so that its busiest gcells overflowed after repair.
set east_logic_margin 35.0
set channel_exit 45.0
# The routing cells along the last column's east edge lie mostly over the memories, and
# the climbing wires need all of their few tracks, so no cell stands flush with that edge.
set last_column_clearance 7.0

# Read capture flops, with the shank and the bit of the two memory words
set capture_pattern {^u_snippet_extractor\.g_capture\[(\d)\]\.capture_q\[(\d+)\]}
set sram_word_bits 30

# Core clock mux, reset synchronizer and the configuration lane's first
# register, in the north of the landing region
# The lane register drives u_shank3's cfg_e pins, whose budget of 4.0 ns
# does not reach from the east end.
set landing_roots_pattern {^u_(core_clock_mux\.|core_reset_sync\.|core_control\.config_lane_q)}
set landing_roots_margin 10.0
set landing_roots_height 60.0

# Memory slot 2s+c from the instance name, for column c of shank s
set sram_name_pattern {^u_sram(\d)\.}

# Pins
set pin_layer_vertical met2
set pin_layer_horizontal met3
set east_ports {evt_* snip_* apb_* pclk presetn scan_out* scan_apb_in scan_apb_out}
set landing_ports {clk rst_n scan_clk scan_en test_mode}

# Scan
set scan_chains 8
set scan_enable_port scan_en
set scan_out_port scan_out
set scan_apb_in_port scan_apb_in
set scan_apb_out_port scan_apb_out
set lockup_cell sky130_fd_sc_hd__dlxtn_1
set clock_gate_cell sky130_fd_sc_hd__sdlclkp_*
set scan_flop_map {
    sky130_fd_sc_hd__dfrtp_1 sky130_fd_sc_hd__sdfrtp_1
    sky130_fd_sc_hd__dfrtp_2 sky130_fd_sc_hd__sdfrtp_2
    sky130_fd_sc_hd__dfrtp_4 sky130_fd_sc_hd__sdfrtp_4
    sky130_fd_sc_hd__dfxtp_1 sky130_fd_sc_hd__sdfxtp_1
    sky130_fd_sc_hd__dfxtp_2 sky130_fd_sc_hd__sdfxtp_2
    sky130_fd_sc_hd__dfxtp_4 sky130_fd_sc_hd__sdfxtp_4
    sky130_fd_sc_hd__dfstp_1 sky130_fd_sc_hd__sdfstp_1
    sky130_fd_sc_hd__dfstp_2 sky130_fd_sc_hd__sdfstp_2
    sky130_fd_sc_hd__dfstp_4 sky130_fd_sc_hd__sdfstp_4
}
set scan_column_width 20.0
set scan_no_chain_end {*sync.meta_q*}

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
set gated_net_weight 8
# Only the queue's entry gates are weighted. The writers' gated registers follow
# the memory pins along the north margin, and pulled together there they
# overflowed its routing.
set weighted_gate_pattern {^u_snippet_queue\.g_entry}
set sram_pin_driver sky130_fd_sc_hd__buf_4
set sram_pin_reach 20.0
set max_fanout 24
# Core reset trunks from the synchronizer, and repeaters on rst_n
set shank_reset_pin rst_n
set reset_trunk_buffer sky130_fd_sc_hd__buf_16
set reset_tap_buffer sky130_fd_sc_hd__buf_8
set reset_trunk_spacing 700.0
set reset_head_offset 10.0

# Clock trees
set core_clock_mux u_core_clock_mux.u_mux
set apb_clock_mux u_apb_clock_mux.u_mux
set spine_buffer sky130_fd_sc_hd__clkbuf_16
set spine_tap_buffer sky130_fd_sc_hd__clkbuf_16
set spine_tap_height 5.0
set spine_feed_offset 10.0
set trunk_buffer sky130_fd_sc_hd__clkbuf_16
set trunk_tap_buffer sky130_fd_sc_hd__clkbuf_16
set trunk_spacing 700.0
set trunk_head_offset 10.0
# Clock sinks of the landing, which share one east tap
set landing_clock_pattern {^u_event_landing\.}
# Pad stage delays at the slow corner pick the pad cell. The measured arrival decides
# when padding stops.
set pad_coarse_buffer sky130_fd_sc_hd__clkdlybuf4s50_1
set pad_coarse_delay 0.8
set pad_fine_buffer sky130_fd_sc_hd__clkbuf_2
set pad_fine_delay 0.17
set pad_rounds 16
# The head of the partitions' feed takes up to about 4 ns of clock buffers
set pad_head_rounds 40
set pad_trim_buffers {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4
    sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_1}
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16

# Legalization
# Beside some cells and in some flips, and2_0 and conb_1 break the kit's
# npc.2 rule (0.27 um), so each keeps a site free on both sides.
set spaced_cells {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0}
# Repeater pitch and inset below the core's top edge on the scan_clk wire to the pclk mux
set scan_clk_repeat_step 700.0
set scan_clk_repeat_inset 10.0
# The trees below the taps and gates leave out clkbuf_16, which drew about 26 uW
# at the workload however light its load, twice as much as clkbuf_8.
set clock_buffers {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8}
set tree_root_buffer sky130_fd_sc_hd__clkbuf_8
set memory_clock_buffer sky130_fd_sc_hd__clkbuf_4
# Each gate's registers form one cluster, so that its branch is a single stage and the
# trees above need fewer stages to balance the free registers against it
set gated_cluster_size 48
set gated_cluster_diameter 200
set clock_max_skew 0.15
# The trees below the taps balance each gate against the free registers. At
# 0.15 ns two in three of their buffers were single-load delay stages.
set tap_max_skew 0.3
# No limit asks for shielded or spaced clock wires, and the wide rule on the tree
# roots left the east logic short of tracks.
set clock_ndr none
set port_skew_aim 0.3
# The placement estimate prices the long wires of the clk trunk higher than extraction
# does, which took 0.3 to 0.5 ns off its delay at the slow corner.
set trunk_estimate_excess 0.3
# The partitions' feed loses less to extraction than the top's trunk, so it is aimed
# this much before the top's mean at the slow corner. Aimed 0.071 ns before it on the
# estimate, the partitions' registers came 0.116 ns (ss) and 0.032 ns (ff) after
# it once routed. A pad moves the fast corner by about a third of the slow one's
# shift, and at this advance the two came within 0.014 ns (ss) and 0.009 ns (ff) of it.
set shank_feed_lead 0.195

# Repair after the tree
# At a margin of 0.05 ns the paths that met by 1.0 to 1.5 ns were never repaired, and
# the strip's slack came to rest on whichever of them the placement left slowest
# (full adders at the smallest size on the landing's overflow count and the
# snip_ready cone). The release's sign-off slack of 1.584 ns is aimed at with
# the flow's 0.1 ns of pessimism and some room for the wires to come.
set post_tree_setup_margin 1.8
set hold_margin 0.08
# Hold repair pads no path below this setup slack. Without it, its delay cells went on
# stages that long paths share with short ones, such as the snip_ready port buffer
# and a history writer's frame flop, and took 0.5 to 0.9 ns (ss) off paths that
# had met by about 1.9 ns.
set hold_setup_margin 1.7

# Routing
# The router's capacity already leaves out the rails and blocked pin area, so the cuts
# only keep a tenth of each layer for detailed routing.
set route_adjustments {met1 0.1 met2 0.1 met3 0.1 met4 0.1}
# The router ends early once its rounds gain little. The strip needs the full count.
set route_rounds 100
set diode_cell sky130_fd_sc_hd__diode_2
set antenna_margin 30
set route_setup_margin 0.0
set route_hold_margin 0.05

# ECO on the routed layout
# The round repairs every endpoint whose hold slack in any mode and corner is under
# the margin m that sign-off must still find, plus the gap g. g is the most by which
# the flow's hold slack exceeded sign-off's on the 50 worst hold endpoints of each
# mode and corner of this level (make correlation): 0.040 ns in run E1 and
# 0.045 ns, in shift mode at ss, on run C3's layouts. The partition's own gap
# (0.080 ns at ss) is larger, but its
# layout is not this one, and the strip's 0.08 ns would pad about 1,200 more
# scan hops at ff.
set eco_hold_margin 0.05
set eco_hold_gap 0.045
set eco_repair_limits 0
set eco_layer_adjustments $route_adjustments
set eco_route_options {}
set eco_antenna_repair {}
set eco_wire_faults_fail 1

# Finish
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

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
# Behind the clock tree the port budgets follow the tree, so the constraints are read
# with clock_tree_built set.
proc open_stage {db {tree 0}} {
    global platform sdc_file signal_layers clock_layers
    read_corners
    read_db $db
    if {$tree} { set ::clock_tree_built 1 }
    read_sdc $sdc_file
    if {$tree} { set_propagated_clock [all_clocks] }
    source $platform/setRC.tcl
    set_routing_layers -signal $signal_layers -clock $clock_layers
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

# Fail on gaps in the constraints once the tree is built
# With a reference pin on its input delay, an input port that drives nothing is listed
# by the place-and-route tool as an unconstrained endpoint, which OpenSTA does not do.
# Such ports are named in the log and pass. Every other line of the report fails.
proc check_tree_constraints {report} {
    set block [ord::get_db_block]
    file mkdir [file dirname $report]
    check_setup -verbose > $report
    set file [open $report]
    set lines [drop_async_inputs [split [string trim [read $file]] \n]]
    close $file
    set expected 0
    set unloaded {}
    foreach line $lines {
        if {$line eq ""} continue
        if {[regexp {^Warning: There (?:are|is) (\d+) unconstrained endpoints?\.$} $line -> count]} {
            incr expected $count
            continue
        }
        if {$expected > [llength $unloaded] && [regexp {^\s+(\S+)$} $line -> name]} {
            set term [$block findBTerm $name]
            if {$term ne "NULL" && [$term getIoType] eq "INPUT" && [$term getNet] ne "NULL"
                && [llength [[$term getNet] getITerms]] == 0} {
                lappend unloaded $name
                continue
            }
        }
        error "constraints have gaps, see $report: $line"
    }
    if {[llength $unloaded] != $expected} {
        error "constraints have gaps, see $report: $expected unconstrained endpoints, [llength $unloaded] of them unloaded inputs"
    }
    if {[llength $unloaded]} { flow_note "constraints: unloaded inputs listed as endpoints: $unloaded" }
    flow_note "constraints: no unconstrained endpoint, no missing port delay"
}
