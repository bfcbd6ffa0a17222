# Faulty settings for the floorplan check

source flow/shank/settings.tcl

set core_utilization 0.60
set signal_layers met1-met5
set clock_layers met3-met5
set strap_layer met5
set tap_distance 20
set pin_layer_sides met2
set scan_chains 4
set core_margin_sites 10
set pin_corner_keepout 100.0
set max_fanout 4
