// Trough detector
module sed_trough_detector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [4:0]  threshold,
  input  logic [4:0]  frame_low,
  input  logic        read_accepted,
  input  logic [5:0]  read_row,
  input  logic [13:0] read_noise,
  input  logic [4:0]  read_refractory,
  input  logic [9:0]  read_last,
  input  logic        read_falling,
  input  logic        sample_below,
  output logic        candidate_valid,
  output logic [5:0]  candidate_row_low,
  output logic [5:0]  candidate_row_high,
  output logic [9:0]  candidate_amplitude,
  output logic [4:0]  candidate_frame
);

  logic [18:0]        product;
  logic [12:0]        limit;
  logic signed [10:0] amplitude;
  logic               found;
  logic               field_enable;
  logic               field_clk;

  // Scale noise by threshold
  assign product = read_noise * threshold;
  assign limit = 13'(product >> 6);

  // Negate last sample
  assign amplitude = -$signed({read_last[9], read_last});

  // Test for trough
  assign found = read_accepted
               & enable
               & read_falling
               & ~sample_below
               & (read_refractory == 5'd0)
               & ($signed({{3{amplitude[10]}}, amplitude}) > $signed({1'b0, limit}));

  // Register candidate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= found;
    end
  end

  // Clock the candidate fields behind a read beat
  // The window uses them only with candidate_valid, which follows a read beat.
  assign field_enable = read_accepted | !rst_n;

  sed_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (field_enable),
    .scan_en   (scan_en),
    .gated_clk (field_clk)
  );

  // Precompute row bounds for the window
  always_ff @(posedge field_clk) begin
    candidate_row_low <= (read_row < 6'd2) ? 6'd0 : read_row - 6'd2;
    candidate_row_high <= read_row + 6'd2;
    candidate_amplitude <= 10'(amplitude);
    candidate_frame <= frame_low - 5'd1;
  end

endmodule
