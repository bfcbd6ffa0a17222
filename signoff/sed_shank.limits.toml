kind = "block"
kit = "sky130hd"
cells = 36000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "met4"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 12.195
uncertainty_ns = [0.05, 0.37]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.37]

# Outline at RTL freeze: the core sized for 48% start utilization
[[goal]]
figure = "die_area_um2"
max = 310000.0
