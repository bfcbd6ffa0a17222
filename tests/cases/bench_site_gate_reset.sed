# Reset term of the site word gates stuck low, so that a word keeps its start value through a reset with no falling edge
# file: rtl/shank/sed_threshold_unit.sv
# run: +test=random_resets +verilator+rand+reset+2 +verilator+seed+178
s/assign write_enable\[index\] = !rst_n | /assign write_enable[index] = 1'b0 | /
