name,figure,value
sed_shank,bench_event_latency_cycles,7
sed_shank,bench_event_latency_spread_cycles,0
sed_shank,bench_snippets_per_frame,31.24
sed_shank,cell_area_um2,184837
sed_shank,core_area_um2,296292
sed_shank,die_area_um2,309990
sed_shank,excepted_endpoints,0
sed_shank,exceptions,1
sed_shank,hold_slack_ns,0.089231
sed_shank,period_ns,12.195
sed_shank,power_mw,7.24338
sed_shank,setup_slack_ns,0.332286
sed_shank,synth_cells,9679
sed_shank,timed_endpoints,20037
sed_shank,wire_length_um,721661
