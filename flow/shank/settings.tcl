# Partition settings

# Constraints
# The partition's reset is synchronized at the top and has an input delay.
set ::async_inputs {}

# Floorplan
# 338 rows of 2.72 um give a die of 919.36 um, the Specification's "about
# 920 um". Two rows at the north and south edges and twelve sites at the
# east and west edges stay free of cells.
set die_rows 338
set core_margin_rows 2
set core_margin_sites 12
set core_utilization 0.48
# The outline was frozen with the RTL of release 1.0 (733 sites), sized for
# 48% start utilization. The clock gates of release 1.1 raise that within
# the floorplan check's half a percent, and the outline stays.
set die_sites 733
set site_name unithd
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
# Taps stand 14 um apart in each row, inside the kit's 15 um.
set tap_distance 14

# Pins
set pin_layer_sides met3
set pin_layer_ends met2
# Track offset and pitch of those layers
set pin_tracks_sides {0.34 0.68}
set pin_tracks_ends {0.23 0.46}
set pin_corner_keepout 20.0
set adc_pin_pitch 4.6
set control_pin_pitch 4.6

# Routing
set signal_layers met1-met4
set clock_layers met3-met4

# Power grid
set rail_layer met1
set rail_width 0.48
set strap_layer met4
set strap_width 1.6
set strap_pitch 27.14
set strap_offset 13.57
set supply_pin_layer met4

# Scan
set scan_chains 8
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set lockup_cell sky130_fd_sc_hd__dlxtn_1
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
set clock_gate_cell sky130_fd_sc_hd__sdlclkp_*
# Chains are laid out by place in columns of this width, each walked in turn
# up and down.
set scan_column_width 20.0
# A synchronizer's first stage never ends a chain.
set scan_no_chain_end {*sync*}

# Global placement
set place_density 0.62
set gated_net_weight 8

# Placement
set max_fanout 24
set setup_margin 0.0
set padded_cells sky130_fd_sc_hd__conb_1

# Timing corners
# The flow repairs both corners in one session. The partition's views are
# written one corner a session.
set corners {slow fast}

# Clock tree
# The Specification's ceiling for insertion delay is 2.04 ns at ss from the
# clk pin to any register, with the late derate. The tree is built of
# inverters alone, because each clock buffer is two stages and the tree of
# buffers came out longer.
set clock_port clk
set clock_max_insertion 2.04
set clock_max_skew 0.15
set clock_cells {sky130_fd_sc_hd__inv_4 sky130_fd_sc_hd__inv_8 sky130_fd_sc_hd__inv_12
    sky130_fd_sc_hd__inv_16}
set clock_gate_drive_cell sky130_fd_sc_hd__sdlclkp_4
# The trunk is built by the flow, not by the tree builder, whose own top
# zig-zags over the core and pads the branches behind shallow gates. An
# inverter at the pin drives the spine driver, which feeds one tap for each
# pair of bands, and each tap drives one leaf for each band and column. Every
# leaf drives the gates and free registers of its part of the core directly.
set trunk_root_cell sky130_fd_sc_hd__inv_8
set trunk_cell sky130_fd_sc_hd__inv_16
set trunk_bands 8
set trunk_columns 2
# Each group of free registers waits behind a delay cell, which stands in for
# the gate and its tree that the gated registers of the band pass through.
set free_register_delay_cell sky130_fd_sc_hd__clkdlybuf4s15_1

# Legalization from the tree on
# Beside some cells and in some flips, and2_0 and conb_1 break the kit's
# npc.2 rule (0.27 um), so each keeps a site free on both sides. Among the
# kit's cells, every pair that breaks it holds one of the two.
set spaced_cells {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0}

# Repair after the tree
set post_tree_setup_margin 0.05
set hold_margin 0.08

# Global routing
# Capacity left to the router on each layer, cut most on met1, where the
# cell pins and the rails are
set route_layer_adjustments {met1 0.5 met2 0.3 met3 0.2 met4 0.2}

# Antennas
# Diodes are added until each ratio is 30% under the rule.
set antenna_diode sky130_fd_sc_hd__diode_2
set antenna_ratio_margin 30

# Detailed routing
set route_bottom_layer met1
set route_top_layer met4

# Finish
set fill_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4
    sky130_fd_sc_hd__fill_8}

# ECO
# The round repairs the routed layout where hold slack at either corner is
# under the margin m plus the gap g, or where a slew, capacitance or fanout
# limit is broken. Sign-off must still find m of hold slack. g is the most by
# which the flow's hold slack exceeded sign-off's on the 50 worst hold
# endpoints of each mode and corner at both levels, with each corner
# extracted by the kit's own rules (run E1, make correlation): 0.080 ns here
# in shift mode at ss, 0.043 ns here and 0.040 ns on the strip at ff.
set eco_hold_margin 0.05
set eco_hold_gap 0.08
set eco_repair_limits 1
set eco_layer_adjustments {}
set eco_route_options [list -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer]
set eco_antenna_repair [list $antenna_diode -ratio_margin $antenna_ratio_margin]
# Router and antenna violations after the ECO are reported without stopping
# the flow, and sign-off's routing check judges the final layout.
set eco_wire_faults_fail 0
