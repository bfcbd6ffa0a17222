// Beat counter
module sed_beat_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        beat_valid,
  input  logic        beat_frame,
  output logic        frame_start,
  output logic        site_accepted,
  output logic [6:0]  site,
  output logic [12:0] frame_number
);

  localparam logic [6:0] BEATS = 7'd96;

  logic [6:0] next_beat;
  logic       in_frame;
  logic       count_enable;
  logic       count_clk;

  // Detect frame start
  assign frame_start = beat_valid & beat_frame;

  // Accept beats 0 to 95
  // next_beat rests at 96 from reset and after beat 95, so every beat
  // until the next frame start is refused.
  assign in_frame = next_beat != BEATS;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      site_accepted <= 1'b0;
    end else begin
      site_accepted <= frame_start | (beat_valid & in_frame);
    end
  end

  // Clock the counters on beats
  // The gate is held open during reset, so that the counters also clear on a
  // clock edge, as the state-file gates do.
  assign count_enable = beat_valid | !rst_n;

  sed_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (count_enable),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_beat <= BEATS;
    end else if (frame_start) begin
      next_beat <= 7'd1;
    end else if (beat_valid & in_frame) begin
      next_beat <= next_beat + 7'd1;
    end
  end

  // Register site address
  // Between beats the site keeps the last one. It is read only with
  // site_accepted, which follows a beat.
  always_ff @(posedge count_clk) begin
    site <= beat_frame ? 7'd0 : next_beat;
  end

  // Count frames
  // The counter leaves reset at 8191, so the first frame start gives frame 0.
  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_number <= '1;
    end else if (frame_start) begin
      frame_number <= frame_number + 13'd1;
    end
  end

endmodule
