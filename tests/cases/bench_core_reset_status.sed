# Core reset seen on the APB side through a second synchronizer that the APB reset clears, so that a core reset reaches STATUS and the write check two pclk edges late and is forgotten when an APB reset ends
# file: rtl/top/sed_apb_regs.sv
# run: +test=apb,apb_resets
s/^  assign core_in_reset = !core_rst_n;$/  sed_sync u_core_reset_status_sync (.clk(pclk), .rst_n(rst_n), .d(!core_rst_n), .q(core_in_reset));/
