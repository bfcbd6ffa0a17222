// Root clock mux

module sed_clock_mux (
  input  logic func_clk,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clk_out
);

  // Instantiate the kit cell so that the root keeps its place and drive
  sky130_fd_sc_hd__mux2_4 u_mux (
    .A0 (func_clk),
    .A1 (scan_clk),
    .S  (test_mode),
    .X  (clk_out)
  );

endmodule
