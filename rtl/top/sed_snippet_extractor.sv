// Snippet extractor

module sed_snippet_extractor (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             start,
  input  logic [21:0]      start_request,
  output logic             idle,
  input  logic [3:0][12:0] frame_number,
  input  logic [3:0][5:0]  frame_count,
  input  logic [3:0]       frame_start,
  output logic [3:0]       read_select_n,
  output logic [3:0][8:0]  read_address,
  input  logic [7:0][29:0] read_data,
  output logic             word_valid,
  output logic [31:0]      word_data,
  output logic             word_last,
  input  logic             word_take,
  input  logic             snippet_done
);

  // Size the sample buffer for one word a cycle
  // A pop makes room that the next read fills five cycles later, so the
  // buffer holds five pops of three samples plus one read of six.
  localparam int BUFFER_SAMPLES = 21;
  localparam int QUEUE_WORDS    = 2;

  // Snippet in service
  logic        busy_q;
  logic        expired_q;
  logic        header_pending_q;
  logic [1:0]  shank_q;
  logic        column_q;
  logic [5:0]  row_q;
  logic [12:0] frame_q;
  logic [5:0]  first_row_q;
  logic [3:0]  base_group_q;
  logic [1:0]  row_offset_q;

  logic [5:0]  start_row;
  logic [5:0]  start_first_row;

  // Read issue
  logic [4:0]  issue_frame_q;
  logic [4:0]  issue_slot_q;
  logic [1:0]  issue_group_q;
  logic        issue_done_q;
  logic [4:0]  credit_q;
  logic        issue;
  logic        issue_last_group;
  logic [2:0]  issue_count;
  logic [2:0]  issue_skip;

  logic [3:0]      read_select_n_q;
  logic [3:0][8:0] read_address_q;

  // Read tags, one stage per cycle of the read
  logic [2:0]      tag_valid_q;
  logic [2:0][2:0] tag_count_q;
  logic [2:0][2:0] tag_skip_q;

  logic [7:0][29:0] captured_data;
  logic [5:0][9:0]  push_sample;

  // Sample buffer
  logic [BUFFER_SAMPLES-1:0][9:0] buffer_q;
  logic [4:0]  buffer_count_q;
  logic [4:0]  buffer_base;
  logic        word_pop;

  // Word position in the snippet
  logic [12:0] word_frame_q;
  logic [3:0]  word_position_q;
  logic [6:0]  word_index_q;
  logic [3:0]  next_position;

  // Word queue towards the output register
  logic [QUEUE_WORDS-1:0]        queue_last_q;
  logic [QUEUE_WORDS-1:0]        queue_header_q;
  logic [QUEUE_WORDS-1:0][12:0]  queue_frame_q;
  logic [QUEUE_WORDS-1:0][29:0]  queue_data_q;
  logic                          queue_write_q;
  logic                          queue_read_q;
  logic [1:0]                    queue_count_q;
  logic                          queue_room;
  logic                          queue_push;
  logic                          header_push;

  logic [12:0] shank_frame;
  logic [5:0]  shank_count;
  logic [12:0] word_age;
  logic        stale;

  // Clocks of the snippet in service
  logic        request_clk;
  logic        issue_clk;
  logic        address_clk;
  logic        running_q;
  logic        word_clk;

  // Place the five rows inside 0 to 47
  assign start_row       = start_request[18:13];
  assign start_first_row = (start_row < 6'd2)  ? 6'd0  :
                           (start_row > 6'd45) ? 6'd43 : start_row - 6'd2;

  // Take a request into service
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q           <= 1'b0;
      header_pending_q <= 1'b0;
      expired_q        <= 1'b0;
    end else begin
      if (start) begin
        busy_q <= 1'b1;
      end else if (snippet_done) begin
        busy_q <= 1'b0;
      end
      if (start) begin
        header_pending_q <= 1'b1;
      end else if (header_push) begin
        header_pending_q <= 1'b0;
      end
      if (start) begin
        expired_q <= 1'b0;
      end else if (busy_q && frame_start[shank_q] && frame_number[shank_q] - frame_q >= 13'd47) begin
        expired_q <= 1'b1;
      end
    end
  end

  sed_clock_gate u_request_clock_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    shank_q      <= start_request[21:20];
    column_q     <= start_request[19];
    row_q        <= start_row;
    frame_q      <= start_request[12:0];
    first_row_q  <= start_first_row;
    base_group_q <= 4'(start_first_row / 6'd3);
    row_offset_q <= 2'(start_first_row % 6'd3);
  end

  assign idle = !busy_q;

  // Size each read by the rows it holds
  always_comb begin
    issue_skip       = 3'd0;
    issue_count      = 3'd6;
    issue_last_group = 1'b0;
    case (row_offset_q)
      2'd0: begin
        issue_count      = (issue_group_q == 2'd0) ? 3'd6 : 3'd4;
        issue_last_group = issue_group_q == 2'd1;
      end
      2'd1: begin
        issue_skip       = (issue_group_q == 2'd0) ? 3'd2 : 3'd0;
        issue_count      = (issue_group_q == 2'd0) ? 3'd4 : 3'd6;
        issue_last_group = issue_group_q == 2'd1;
      end
      default: begin
        issue_skip       = (issue_group_q == 2'd0) ? 3'd4 : 3'd0;
        issue_count      = (issue_group_q == 2'd1) ? 3'd6 : 3'd2;
        issue_last_group = issue_group_q == 2'd2;
      end
    endcase
  end

  // Issue a read when the buffer has room for it
  // Credits count the samples still on their way, because read data lands in
  // the buffer three cycles after the read is issued.
  assign issue = busy_q && !issue_done_q && credit_q >= 5'(issue_count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_done_q    <= 1'b0;
      read_select_n_q <= 4'b1111;
      tag_valid_q     <= 3'b000;
    end else begin
      if (start) begin
        issue_done_q <= 1'b0;
      end else if (issue && issue_last_group && issue_frame_q == 5'd23) begin
        issue_done_q <= 1'b1;
      end
      for (int shank = 0; shank < 4; shank++) begin
        read_select_n_q[shank] <= !(issue && shank_q == shank[1:0]);
      end
      tag_valid_q <= {tag_valid_q[1:0], issue};
    end
  end

  // Clock the issue state and the read tags only around a snippet
  // The tags run three cycles behind the reads, so they also move while
  // any is still valid.
  sed_clock_gate u_issue_clock_gate (
    .clk       (clk),
    .enable    (busy_q || start || |tag_valid_q),
    .scan_en   (scan_en),
    .gated_clk (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    if (start) begin
      issue_frame_q <= 5'd0;
      issue_group_q <= 2'd0;
      issue_slot_q  <= start_request[4:0] - 5'd8;
    end else if (issue) begin
      if (issue_last_group) begin
        issue_frame_q <= issue_frame_q + 5'd1;
        issue_group_q <= 2'd0;
        issue_slot_q  <= issue_slot_q + 5'd1;
      end else begin
        issue_group_q <= issue_group_q + 2'd1;
      end
    end
    tag_count_q <= {tag_count_q[1:0], issue_count};
    tag_skip_q  <= {tag_skip_q[1:0], issue_skip};
  end

  sed_clock_gate u_address_clock_gate (
    .clk       (clk),
    .enable    (busy_q),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  always_ff @(posedge address_clk) begin
    for (int shank = 0; shank < 4; shank++) begin
      if (issue && shank_q == shank[1:0]) begin
        read_address_q[shank] <= {issue_slot_q, base_group_q + 4'(issue_group_q)};
      end
    end
  end

  assign read_select_n = read_select_n_q;
  assign read_address  = read_address_q;

  // Capture the read data on the edge after the falling edge
  for (genvar shank = 0; shank < 4; shank++) begin : g_capture
    logic             capture_clk;
    logic [1:0][29:0] capture_q;

    sed_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (tag_valid_q[1] && shank_q == 2'(shank)),
      .scan_en   (scan_en),
      .gated_clk (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      capture_q <= read_data[2*shank+1 -: 2];
    end

    assign captured_data[2*shank+1 -: 2] = capture_q;
  end

  // Order the samples row by row, column 0 first
  always_comb begin
    for (int row = 0; row < 3; row++) begin
      push_sample[2*row]   = captured_data[2*shank_q][10*row +: 10];
      push_sample[2*row+1] = captured_data[2*shank_q+1][10*row +: 10];
    end
  end

  // Pop three samples for a word, append the captured ones behind
  assign word_pop    = busy_q && !header_pending_q && queue_room && buffer_count_q >= 5'd3;
  assign buffer_base = word_pop ? buffer_count_q - 5'd3 : buffer_count_q;

  // Clock the buffer in groups of three samples while a snippet is served
  for (genvar group = 0; group < BUFFER_SAMPLES / 3; group++) begin : g_buffer
    logic            buffer_clk;
    logic [2:0][9:0] sample_q;

    sed_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (busy_q || tag_valid_q[2]),
      .scan_en   (scan_en),
      .gated_clk (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      for (int index = 0; index < 3; index++) begin
        if (tag_valid_q[2] && 5'(3 * group + index) >= buffer_base
            && 5'(3 * group + index) < buffer_base + 5'(tag_count_q[2])) begin
          sample_q[index] <= push_sample[3'(5'(3 * group + index) - buffer_base) + tag_skip_q[2]];
        end else if (word_pop && 3 * group + index + 3 < BUFFER_SAMPLES) begin
          sample_q[index] <= buffer_q[3 * group + index + 3];
        end
      end
    end

    assign buffer_q[3*group +: 3] = sample_q;
  end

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

  // Clock the counts and the word position only around a snippet
  sed_clock_gate u_word_clock_gate (
    .clk       (clk),
    .enable    (busy_q || start || tag_valid_q[2] || !running_q),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_count_q <= 5'd0;
      credit_q       <= 5'd0;
    end else begin
      buffer_count_q <= buffer_base + (tag_valid_q[2] ? 5'(tag_count_q[2]) : 5'd0);
      if (start) begin
        credit_q <= 5'(BUFFER_SAMPLES);
      end else begin
        credit_q <= credit_q - (issue ? 5'(issue_count) : 5'd0) + (word_pop ? 5'd3 : 5'd0);
      end
    end
  end

  // Follow the frame of the first sample of each word
  assign next_position = word_position_q + 4'd3;

  always_ff @(posedge word_clk) begin
    if (start) begin
      word_frame_q    <= start_request[12:0] - 13'd8;
      word_position_q <= 4'd0;
      word_index_q    <= 7'd0;
    end else if (word_pop) begin
      word_index_q <= word_index_q + 7'd1;
      if (next_position >= 4'd10) begin
        word_frame_q    <= word_frame_q + 13'd1;
        word_position_q <= next_position - 4'd10;
      end else begin
        word_position_q <= next_position;
      end
    end
  end

  // Queue the header, then the data words
  assign queue_room  = queue_count_q != 2'(QUEUE_WORDS);
  assign header_push = header_pending_q && queue_room;
  assign queue_push  = header_push || word_pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write_q <= 1'b0;
      queue_read_q  <= 1'b0;
      queue_count_q <= 2'd0;
    end else begin
      if (queue_push) begin
        queue_write_q <= !queue_write_q;
      end
      if (word_take) begin
        queue_read_q <= !queue_read_q;
      end
      queue_count_q <= queue_count_q + 2'(queue_push) - 2'(word_take);
    end
  end

  for (genvar entry = 0; entry < QUEUE_WORDS; entry++) begin : g_queue
    logic        queue_clk;
    logic        entry_header_q;
    logic        entry_last_q;
    logic [12:0] entry_frame_q;
    logic [29:0] entry_data_q;

    sed_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (queue_push && queue_write_q == 1'(entry)),
      .scan_en   (scan_en),
      .gated_clk (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      entry_header_q <= header_push;
      entry_last_q   <= !header_push && word_index_q == 7'd79;
      entry_frame_q  <= word_frame_q;
      entry_data_q   <= header_push
                        ? {shank_q, first_row_q, row_q, column_q, 2'b00, frame_q}
                        : {buffer_q[2], buffer_q[1], buffer_q[0]};
    end

    assign queue_header_q[entry] = entry_header_q;
    assign queue_last_q[entry]   = entry_last_q;
    assign queue_frame_q[entry]  = entry_frame_q;
    assign queue_data_q[entry]   = entry_data_q;
  end

  // Mark the word stale as it goes to the output register
  // Only the frame of the first sample is tested. A word may end in the
  // next frame, which is younger, and no frame of a snippet is ever ahead of
  // F except after a wrap of the frame number, which the expiry covers.
  // The frame count never exceeds 32, so one compare covers both the
  // overwritten slot and the frame not written since reset.
  assign shank_frame = frame_number[shank_q];
  assign shank_count = frame_count[shank_q];
  assign word_age    = shank_frame - queue_frame_q[queue_read_q];
  assign stale       = expired_q || word_age >= 13'(shank_count);

  assign word_valid = queue_count_q != 2'd0;
  assign word_last  = queue_last_q[queue_read_q];
  assign word_data  = queue_header_q[queue_read_q]
                    ? {2'b01, queue_data_q[queue_read_q]}
                    : {stale, 1'b0, queue_data_q[queue_read_q]};

endmodule
