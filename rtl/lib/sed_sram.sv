// History memory wrapper

module sed_sram (
  input  logic        clk,
  input  logic        write_select_n,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_select_n,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data
);

  // Port 0 only writes, so its read data is left unused
  logic [31:0] unused_port0_data;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (write_select_n),
    .web0   (1'b0),
    .wmask0 (4'b1111),
    .addr0  (write_address),
    .din0   (write_data),
    .dout0  (unused_port0_data),
    .clk1   (clk),
    .csb1   (read_select_n),
    .addr1  (read_address),
    .dout1  (read_data)
  );

endmodule
