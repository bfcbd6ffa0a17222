include = "signoff/sed_shank.limits.toml"
design = "designs/sed_shank.json"

[files]
synth = "build/sed_shank/synth/sed_shank.v"
def = "build/sed_shank/final.def"
gds = "build/sed_shank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sed_shank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sed_shank.sdc"]

# Port budgets of the partition, the same at all four positions
[[timing.port]]
name = "scan_in*"
input_ns = [0.05, 2.0]

[[timing.port]]
name = "scan_out*"
output_ns = [-0.15, 4.197]

[[timing.port]]
name = "*"
input_ns = [0.05, 4.0]
output_ns = [-0.15, 9.195]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

[[timing.port]]
name = "adc_*"
input_ns = [0.05, 4.9]

[[timing.port]]
name = "rst_n"
input_ns = [0.05, 6.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lock-up latches are added by the layout flow"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches at the ends of the scan chains, open while the clock is low"

# Power at the workload, tt: the target of release 1.1
[[goal]]
figure = "power_mw"
max = 3.0
