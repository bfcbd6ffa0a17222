# Faulty settings for the top floorplan check

source flow/top/settings.tcl

set aspect_ratio 6.0
set signal_layers met1-met5
set clock_layers met4-met5
set pin_layer_vertical met5
set shank_channel 40.0
set sram_outer_margin 20.0
set scan_chains 4
set max_fanout 4
