include = "signoff/sed_top.limits.toml"
design = "design.json"

[files]
synth = "build/sed_top/synth/sed_top.v"
def = "build/sed_top/final.def"
gds = "build/sed_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sed_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sed_top_shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sed_shank"
lef = "build/sed_shank/abstract/sed_shank.lef"
gds = "build/sed_shank/final.gds"
lib = { slow = "build/sed_shank/abstract/sed_shank_slow.lib", fast = "build/sed_shank/abstract/sed_shank_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*", "scan_apb_in", "scan_apb_out"]
stage = "layout"
reason = "scan flops, chains and lock-up latches are added by the layout flow"
