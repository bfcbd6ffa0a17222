# Reset term of the counter register gate stuck low, so that the counters keep their start value through a reset with no falling edge
# file: rtl/top/sed_apb_regs.sv
# run: +test=random_resets +verilator+rand+reset+2 +verilator+seed+178
s/\.enable    (!rst_n || (snapshot_request_q/.enable    (1'b0 || (snapshot_request_q/
