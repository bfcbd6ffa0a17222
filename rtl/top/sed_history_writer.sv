// History writer of one shank

module sed_history_writer (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            lane_valid,
  input  logic            lane_frame,
  input  logic [9:0]      lane_sample,
  output logic [1:0]      write_select_n,
  output logic [1:0][8:0] write_address,
  output logic [1:0][29:0] write_data,
  output logic [12:0]     frame_number,
  output logic [5:0]      frame_count,
  output logic            frame_start,
  output logic            frame_landed,
  output logic            framing_error
);

  logic       lane_valid_q;
  logic       lane_frame_q;
  logic [9:0] lane_sample_q;

  logic        started_q;
  logic [6:0]  beat_q;
  logic [1:0]  group_row_q;
  logic [3:0]  group_q;
  logic [12:0] frame_number_q;
  logic [5:0]  frame_count_q;
  logic        frame_start_q;
  logic        framing_error_q;

  logic [1:0][9:0] first_row_q;
  logic [1:0][9:0] second_row_q;

  logic [1:0]       write_select_n_q;
  logic [1:0][8:0]  write_address_q;
  logic [1:0][29:0] write_data_q;

  logic       beat_start;
  logic       beat_accept;
  logic       beat_ignore;
  logic       column;
  logic [1:0] group_row;
  logic [3:0] group;
  logic [1:0] word_write;

  logic       running_q;
  logic       count_clk;
  logic       row_clk;

  // Land the lane
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid_q <= 1'b0;
      lane_frame_q <= 1'b0;
    end else begin
      lane_valid_q <= lane_valid;
      lane_frame_q <= lane_frame;
    end
  end

  always_ff @(posedge clk) begin
    lane_sample_q <= lane_sample;
  end

  // Classify the beat
  // beat_q is the number of the next beat and reaches 96 after the last one.
  assign beat_start  = lane_valid_q && lane_frame_q;
  assign beat_accept = beat_start || (lane_valid_q && started_q && beat_q != 7'd96);
  assign beat_ignore = lane_valid_q && !beat_accept;
  assign column      = beat_start ? 1'b0 : beat_q[0];
  assign group_row   = beat_start ? 2'd0 : group_row_q;
  assign group       = beat_start ? 4'd0 : group_q;

  // Hold the reset gates open until the first edge after reset
  // A register of its own carries the reset into the gate enables, so that
  // the reset tree still drives only reset pins.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_q <= 1'b0;
    end else begin
      running_q <= 1'b1;
    end
  end

  // Gate the counters while no beat has landed
  // The frame start and error flags and the write selects are pulses, so the
  // gate stays open until each has fallen again.
  sed_clock_gate u_count_clock_gate (
    .clk       (clk),
    .enable    (lane_valid_q || frame_start_q || framing_error_q || !(&write_select_n_q) || !running_q),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  // Count beats, rows and frames
  // The frame number starts one below 0, so the first frame start gives frame 0.
  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      started_q       <= 1'b0;
      beat_q          <= 7'd0;
      group_row_q     <= 2'd0;
      group_q         <= 4'd0;
      frame_number_q  <= 13'h1fff;
      frame_count_q   <= 6'd0;
      frame_start_q   <= 1'b0;
      framing_error_q <= 1'b0;
    end else begin
      frame_start_q   <= beat_start;
      framing_error_q <= beat_ignore;
      if (beat_start) begin
        started_q      <= 1'b1;
        frame_number_q <= frame_number_q + 13'd1;
        if (frame_count_q != 6'd32) begin
          frame_count_q <= frame_count_q + 6'd1;
        end
      end
      if (beat_accept) begin
        beat_q <= beat_start ? 7'd1 : beat_q + 7'd1;
        if (column) begin
          group_row_q <= (group_row == 2'd2) ? 2'd0 : group_row + 2'd1;
          group_q     <= (group_row == 2'd2) ? group + 4'd1 : group;
        end else begin
          group_row_q <= group_row;
          group_q     <= group;
        end
      end
    end
  end

  // Keep the first two rows of each word
  sed_clock_gate u_row_clock_gate (
    .clk       (clk),
    .enable    (beat_accept),
    .scan_en   (scan_en),
    .gated_clk (row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (beat_accept && group_row == 2'd0) begin
      first_row_q[column] <= lane_sample_q;
    end
    if (beat_accept && group_row == 2'd1) begin
      second_row_q[column] <= lane_sample_q;
    end
  end

  // Write the word on its third row
  for (genvar index = 0; index < 2; index++) begin : g_word
    logic        word_clk;
    logic [8:0]  address_q;
    logic [29:0] data_q;

    assign word_write[index] = beat_accept && group_row == 2'd2 && column == index[0];

    sed_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (word_write[index]),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      address_q <= {frame_number_q[4:0], group};
      data_q    <= {lane_sample_q, second_row_q[index], first_row_q[index]};
    end

    assign write_address_q[index] = address_q;
    assign write_data_q[index]    = data_q;
  end

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_select_n_q <= 2'b11;
    end else begin
      write_select_n_q <= ~word_write;
    end
  end

  assign write_select_n = write_select_n_q;
  assign write_address  = write_address_q;
  assign write_data     = write_data_q;
  assign frame_number   = frame_number_q;
  assign frame_count    = frame_count_q;
  assign frame_start    = frame_start_q;
  assign frame_landed   = beat_start;
  assign framing_error  = framing_error_q;

endmodule
