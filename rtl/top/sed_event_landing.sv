// Event lane landing and merge

module sed_event_landing (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   lane_valid,
  input  logic [3:0]   lane_overflow,
  input  logic [119:0] lane_record,
  output logic         merge_valid,
  output logic [31:0]  merge_record,
  output logic [2:0]   overflow_count
);

  // Lane j carries shank 3-j and is delayed by 3-j registers.
  logic        shank1_valid_q;
  logic        shank2_valid_q [2];
  logic        shank3_valid_q [3];

  // Record stages: shank 1, shank 2 twice, shank 3 three times
  logic [5:0]       stage_enable;
  logic [5:0][29:0] stage_input;
  logic [5:0][29:0] stage_record;

  logic [3:0]       aligned_valid;
  logic [3:0][29:0] aligned_record;

  logic [3:0]       hold_valid_q;
  logic [3:0][29:0] hold_record_q;

  logic [3:0]       candidate_valid;
  logic [3:0][29:0] candidate_record;

  logic [1:0] priority_q;
  logic       grant_found;
  logic [1:0] grant_shank;

  logic        merge_valid_q;
  logic [31:0] merge_record_q;
  logic [2:0]  overflow_count_q;

  logic        merge_clk;

  // Align the lanes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shank1_valid_q    <= 1'b0;
      shank2_valid_q[0] <= 1'b0;
      shank2_valid_q[1] <= 1'b0;
      shank3_valid_q[0] <= 1'b0;
      shank3_valid_q[1] <= 1'b0;
      shank3_valid_q[2] <= 1'b0;
    end else begin
      shank1_valid_q    <= lane_valid[2];
      shank2_valid_q[0] <= lane_valid[1];
      shank2_valid_q[1] <= shank2_valid_q[0];
      shank3_valid_q[0] <= lane_valid[0];
      shank3_valid_q[1] <= shank3_valid_q[0];
      shank3_valid_q[2] <= shank3_valid_q[1];
    end
  end

  // Move each record stage only with its valid
  // A lane's record changes only together with its valid, which the partition
  // registers, so each stage still takes every new record.
  assign stage_enable = {shank3_valid_q[1], shank3_valid_q[0], lane_valid[0],
                         shank2_valid_q[0], lane_valid[1], lane_valid[2]};
  assign stage_input  = {stage_record[4], stage_record[3], lane_record[29:0],
                         stage_record[1], lane_record[59:30], lane_record[89:60]};

  for (genvar stage = 0; stage < 6; stage++) begin : g_stage
    logic        stage_clk;
    logic [29:0] record_q;

    sed_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (stage_enable[stage]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      record_q <= stage_input[stage];
    end

    assign stage_record[stage] = record_q;
  end

  assign aligned_valid     = {shank3_valid_q[2], shank2_valid_q[1], shank1_valid_q, lane_valid[3]};
  assign aligned_record[0] = lane_record[119:90];
  assign aligned_record[1] = stage_record[0];
  assign aligned_record[2] = stage_record[2];
  assign aligned_record[3] = stage_record[5];

  // Offer a held record first, else the lane itself
  always_comb begin
    for (int shank = 0; shank < 4; shank++) begin
      candidate_valid[shank]  = hold_valid_q[shank] | aligned_valid[shank];
      candidate_record[shank] = hold_valid_q[shank] ? hold_record_q[shank] : aligned_record[shank];
    end
  end

  // Pick in round-robin order from the priority shank
  always_comb begin
    logic [1:0] shank;
    grant_found = 1'b0;
    grant_shank = 2'd0;
    for (int step = 0; step < 4; step++) begin
      shank = priority_q + step[1:0];
      if (!grant_found && candidate_valid[shank]) begin
        grant_found = 1'b1;
        grant_shank = shank;
      end
    end
  end

  // Hold the records that lost
  // A shank sends at most one record every four cycles and waits at most
  // three, so its holding register is free again before the next arrives.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid_q <= '0;
    end else begin
      for (int shank = 0; shank < 4; shank++) begin
        hold_valid_q[shank] <= candidate_valid[shank] && !(grant_found && grant_shank == shank[1:0]);
      end
    end
  end

  // Load a holding register only as a record arrives at a free one
  for (genvar shank = 0; shank < 4; shank++) begin : g_hold
    logic        hold_clk;
    logic [29:0] record_q;

    sed_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (aligned_valid[shank] && !hold_valid_q[shank]),
      .scan_en   (scan_en),
      .gated_clk (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      record_q <= aligned_record[shank];
    end

    assign hold_record_q[shank] = record_q;
  end

  // Merge register and overflow sum
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      priority_q       <= 2'd0;
      merge_valid_q    <= 1'b0;
      overflow_count_q <= 3'd0;
    end else begin
      merge_valid_q    <= grant_found;
      overflow_count_q <= 3'(lane_overflow[0]) + 3'(lane_overflow[1])
                        + 3'(lane_overflow[2]) + 3'(lane_overflow[3]);
      if (grant_found) begin
        priority_q <= grant_shank + 2'd1;
      end
    end
  end

  sed_clock_gate u_merge_clock_gate (
    .clk       (clk),
    .enable    (grant_found),
    .scan_en   (scan_en),
    .gated_clk (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_record_q <= {grant_shank, candidate_record[grant_shank]};
  end

  assign merge_valid    = merge_valid_q;
  assign merge_record   = merge_record_q;
  assign overflow_count = overflow_count_q;

endmodule
