// Snippet request queue

module sed_snippet_queue (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push_valid,
  input  logic [21:0]      push_request,
  input  logic [3:0][12:0] frame_number,
  input  logic             extractor_idle,
  output logic             start,
  output logic [21:0]      start_request,
  output logic [1:0]       dropped_count
);

  // The head register holds one request, so the array holds one fewer.
  localparam int ARRAY_DEPTH = 191;

  logic [ARRAY_DEPTH-1:0][21:0] array_q;
  logic [7:0]  write_pointer_q;
  logic [7:0]  read_pointer_q;
  logic [7:0]  array_count_q;

  logic        head_valid_q;
  logic        head_settled_q;
  logic        head_late_q;
  logic        head_eligible_q;
  logic [21:0] head_q;

  logic        array_full;
  logic        push_accept;
  logic        push_drop;
  logic        head_pop;
  logic        head_load;
  logic        head_late;
  logic        head_eligible;
  logic [12:0] head_age;

  logic [1:0]  dropped_count_q;

  logic        running_q;
  logic        queue_active;
  logic        pointer_clk;
  logic        head_clk;

  // Age the head against the frame of its own shank
  // The result is registered, so a new head waits one cycle before it can
  // leave, and decisions see F one cycle late.
  assign head_age = frame_number[head_q[21:20]] - head_q[12:0];

  always_ff @(posedge clk) begin
    head_late_q     <= head_age >= 13'd24;
    head_eligible_q <= head_age >= 13'd16;
  end

  assign head_late     = head_valid_q && head_settled_q && head_late_q;
  assign head_eligible = head_valid_q && head_settled_q && head_eligible_q && !head_late_q;

  assign start      = head_eligible && extractor_idle;
  assign head_pop   = start || head_late;
  assign head_load  = (!head_valid_q || head_pop) && array_count_q != 8'd0;
  assign array_full = array_count_q == 8'(ARRAY_DEPTH);

  assign push_accept = push_valid && !array_full;
  assign push_drop   = push_valid && array_full;

  // Store a request behind the clock gate of its entry
  for (genvar entry = 0; entry < ARRAY_DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    logic [21:0] entry_q;

    sed_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (push_accept && write_pointer_q == 8'(entry)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= push_request;
    end

    assign array_q[entry] = entry_q;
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

  // Move the pointers
  // The gate opens for a push, for any stored or held request, and until the
  // settled and dropped flags have returned to rest.
  assign queue_active = push_valid || head_valid_q || array_count_q != 8'd0 || !head_settled_q
                     || dropped_count_q != 2'd0;

  sed_clock_gate u_pointer_clock_gate (
    .clk       (clk),
    .enable    (queue_active || !running_q),
    .scan_en   (scan_en),
    .gated_clk (pointer_clk)
  );

  always_ff @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_q <= 8'd0;
      read_pointer_q  <= 8'd0;
      array_count_q   <= 8'd0;
      head_valid_q    <= 1'b0;
      head_settled_q  <= 1'b0;
      dropped_count_q <= 2'd0;
    end else begin
      if (push_accept) begin
        write_pointer_q <= (write_pointer_q == 8'(ARRAY_DEPTH - 1)) ? 8'd0 : write_pointer_q + 8'd1;
      end
      if (head_load) begin
        read_pointer_q <= (read_pointer_q == 8'(ARRAY_DEPTH - 1)) ? 8'd0 : read_pointer_q + 8'd1;
      end
      if (push_accept && !head_load) begin
        array_count_q <= array_count_q + 8'd1;
      end else if (head_load && !push_accept) begin
        array_count_q <= array_count_q - 8'd1;
      end
      head_valid_q    <= head_load || (head_valid_q && !head_pop);
      head_settled_q  <= !head_load;
      dropped_count_q <= 2'(push_drop) + 2'(head_late);
    end
  end

  // Load the head
  sed_clock_gate u_head_clock_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_q <= array_q[read_pointer_q];
  end

  assign start_request = head_q;
  assign dropped_count = dropped_count_q;

endmodule
