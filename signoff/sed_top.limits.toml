kind = "block"
kit = "sky130hd"
cells = 28000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "met4"

[timing]
max_delay_ns = 12.195

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 12.195
uncertainty_ns = [0.05, 0.37]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.37]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.37]

[[timing.port]]
name = ["adc*"]
modes = ["func"]
input_ns = [0.0, 4.9]
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = ["evt_*", "snip_*"]
modes = ["func"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 50.0]
output_ns = [0.0, 50.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

[[goal]]
figure = "bench_snippets_per_frame"
min = 16.0

[[goal]]
figure = "bench_max_event_latency_cycles"
max = 10.0

[[goal]]
figure = "bench_max_event_latency_spread_cycles"
max = 0.0

# Outline at RTL freeze: the strip about 5.5 times as long as it is tall,
# its height set by the memory column
[[goal]]
figure = "die_area_um2"
max = 5662000.0
