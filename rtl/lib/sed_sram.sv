// History memory wrapper

module sed_sram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write_select_n,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_select_n,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data
);

  logic write_clk;
  logic read_clk;

  // Port 0 only writes, so its read data is left unused
  logic [31:0] unused_port0_data;

  // Clock each port only in the cycles that access it
  // The macro's view charges every edge on clk0 and clk1, selected or not. The
  // selects come straight from registers and stay high outside an access.
  sed_clock_gate u_write_clock_gate (
    .clk       (clk),
    .enable    (!write_select_n),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  sed_clock_gate u_read_clock_gate (
    .clk       (clk),
    .enable    (!read_select_n),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (write_clk),
    .csb0   (write_select_n),
    .web0   (1'b0),
    .wmask0 (4'b1111),
    .addr0  (write_address),
    .din0   (write_data),
    .dout0  (unused_port0_data),
    .clk1   (read_clk),
    .csb1   (read_select_n),
    .addr1  (read_address),
    .dout1  (read_data)
  );

endmodule
