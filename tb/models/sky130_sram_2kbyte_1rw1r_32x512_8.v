// Simulation model of the kit macro sky130_sram_2kbyte_1rw1r_32x512_8

module sky130_sram_2kbyte_1rw1r_32x512_8 (
  clk0, csb0, web0, wmask0, addr0, din0, dout0,
  clk1, csb1, addr1, dout1
);

  input         clk0;
  input         csb0;
  input         web0;
  input  [3:0]  wmask0;
  input  [8:0]  addr0;
  input  [31:0] din0;
  output [31:0] dout0;
  input         clk1;
  input         csb1;
  input  [8:0]  addr1;
  output [31:0] dout1;

  reg [31:0] mem [0:511];

  reg        csb0_reg;
  reg        web0_reg;
  reg [3:0]  wmask0_reg;
  reg [8:0]  addr0_reg;
  reg [31:0] din0_reg;
  reg [31:0] dout0_reg;

  reg        csb1_reg;
  reg [8:0]  addr1_reg;
  reg [31:0] dout1_reg;

  wire [31:0] bit_mask = {{8{wmask0_reg[3]}}, {8{wmask0_reg[2]}},
                          {8{wmask0_reg[1]}}, {8{wmask0_reg[0]}}};

  assign dout0 = dout0_reg;
  assign dout1 = dout1_reg;

  // Register the inputs on the rising edge
  always @(posedge clk0) begin
    csb0_reg   <= csb0;
    web0_reg   <= web0;
    wmask0_reg <= wmask0;
    addr0_reg  <= addr0;
    din0_reg   <= din0;
  end

  always @(posedge clk1) begin
    csb1_reg  <= csb1;
    addr1_reg <= addr1;
  end

  // Write and read port 0 on the falling edge
  always @(negedge clk0) begin
    if (!csb0_reg && !web0_reg)
      mem[addr0_reg] <= (mem[addr0_reg] & ~bit_mask) | (din0_reg & bit_mask);
    if (!csb0_reg && web0_reg)
      dout0_reg <= mem[addr0_reg];
  end

  // Read port 1 on the falling edge
  // Nonblocking updates give the old word when both ports meet at one address.
  always @(negedge clk1) begin
    if (!csb1_reg)
      dout1_reg <= mem[addr1_reg];
  end

endmodule
