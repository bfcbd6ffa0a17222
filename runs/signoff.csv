name,figure,value
sed_shank,bench_event_latency_cycles,7
sed_shank,bench_event_latency_spread_cycles,0
sed_shank,bench_snippets_per_frame,31.24
sed_shank,bench_window_highest_entry,15
sed_shank,bench_window_peak_entries,16
sed_shank,cell_area_um2,188606
sed_shank,core_area_um2,296292
sed_shank,die_area_um2,309990
sed_shank,excepted_endpoints,0
sed_shank,exceptions,1
sed_shank,hold_slack_ns,0.157065
sed_shank,period_ns,12.195
sed_shank,power_mw,1.56533
sed_shank,setup_slack_ns,0.442708
sed_shank,synth_cells,9784
sed_shank,timed_endpoints,20153
sed_shank,wire_length_um,727838
sed_top,bench_event_latency_cycles,7
sed_top,bench_event_latency_spread_cycles,0
sed_top,bench_snippets_per_frame,31.24
sed_top,bench_window_highest_entry,15
sed_top,bench_window_peak_entries,16
sed_top,cell_area_um2,330050
sed_top,core_area_um2,5.55529e+06
sed_top,die_area_um2,5.66104e+06
sed_top,excepted_endpoints,254
sed_top,exceptions,13
sed_top,hold_slack_ns,0.133429
sed_top,max_delays_ns,12.195
sed_top,period_ns,12.195
sed_top,power_mw,45.4156
sed_top,setup_slack_ns,1.77937
sed_top,synth_cells,13292
sed_top,timed_endpoints,28896
sed_top,top_cells_power_mw,6.35005
sed_top,wire_length_um,1.95432e+06
