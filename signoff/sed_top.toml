include = "signoff/sed_top.limits.toml"
design = "design.json"

[files]
synth = "build/sed_top/synth/sed_top.v"
def = "build/sed_top/finish.def"
gds = "build/sed_top/sed_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/sed_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sed_top_shift.sdc"]

# The layout was made with a copy of the kit LEF that gives its inputs a
# gate area, so that antenna repair protects them
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/sed_top/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sed_shank"
lef = "build/sed_top/views/sed_shank.lef"
gds = "build/sed_shank/final.gds"
lib = { slow = "build/sed_shank/abstract/sed_shank_slow.lib", typical = "build/sed_shank/abstract/sed_shank_typical.lib", fast = "build/sed_shank/abstract/sed_shank_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*", "scan_apb_in", "scan_apb_out"]
stage = "layout"
reason = "scan flops, chains and lock-up latches are added by the layout flow"

# The memories' address and mask pins limit their transition to 0.04 ns,
# which no cell of the kit meets. A strong driver sits within about 20 um
# of each, and the constraints hold them to their own limit.
[[timing.macro_pin]]
name = ["u_sram*.u_macro/addr0*", "u_sram*.u_macro/addr1*", "u_sram*.u_macro/wmask0*"]
reason = "kit SRAM pins with a 0.04 ns transition limit that no standard cell meets"

# In the shift mode the constraints name scan_clk behind the pclk root mux
# scan_pclk, so that the APB ports count from the pclk flops behind them
# (Specification, Timing budgets). It is scan_clk with the same edges, and
# takes the period of scan_clk (Specification, Clocking) and its uncertainty
# (Specification, Timing budgets).
[[timing.clock]]
name = ["scan_pclk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.37]

# The chip feeds the met5 straps at the strip's west and east ends
[power]
mode = "func"

# Scan outputs carry no function in the functional mode, where the
# constraints still give them the stream outputs' budget
[[timing.port]]
name = ["scan_out*", "scan_apb_out"]
modes = ["func"]
output_ns = [0.0, 6.0]

# Resets are asynchronous and released through synchronizers of their own
# clock; the raw rst_n also reaches the pclk synchronizer that reports a core
# reset to the APB side
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous resets, each released by a two-flop synchronizer in every clock it resets"

# The handshakes between clk and pclk: request and acknowledge through
# two-flop synchronizers, the data held stable from before the request
# until after the acknowledge
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.config_request_q", "u_apb_regs.snapshot_request_q", "u_core_control.config_acknowledge_q", "u_core_control.snapshot_acknowledge_q"]
reason = "four-phase request and acknowledge of the configuration and snapshot handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.config_held_q"]
to = ["u_core_control.config_core_q"]
reason = "configuration held from before the request until the acknowledge returns; the core takes it as its synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_core_control.counters_held_q"]
to = ["u_apb_regs.counters_q"]
reason = "counter snapshot held from before the acknowledge until the next request; the APB side copies it as its synchronized acknowledge rises"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches at the ends of the scan chains, open while the clock is low"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[1]", "apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "write data bits that no register field takes (Interface, APB registers); they read as 0"

# Power at the workload, tt: the targets of release 1.1
# The strip counts the memories' fixed 4 mW each; the top's own cells are
# the strip less its macros (memories and partitions).
[[goal]]
figure = "power_mw"
max = 60.0

[[goal]]
figure = "top_cells_power_mw"
value = "power_mw - macro_power_mw"
max = 6.7
