// Event and snippet output registers

module sed_output_framer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        merge_valid,
  input  logic [31:0] merge_record,
  input  logic        word_valid,
  input  logic [31:0] word_data,
  input  logic        word_last,
  output logic        word_take,
  output logic        evt_valid,
  output logic [31:0] evt_data,
  output logic        snip_valid,
  output logic [31:0] snip_data,
  input  logic        snip_ready,
  output logic        snippet_done,
  output logic        stale_taken
);

  logic        evt_valid_q;
  logic [31:0] evt_data_q;
  logic        snip_valid_q;
  logic [31:0] snip_data_q;
  logic        snip_last_q;
  logic        snip_load;

  logic        running_q;
  logic        event_clk;
  logic        word_clk;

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

  // Drive the event record
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_valid_q <= 1'b0;
    end else begin
      evt_valid_q <= merge_valid;
    end
  end

  sed_clock_gate u_event_clock_gate (
    .clk       (clk),
    .enable    (merge_valid || !running_q),
    .scan_en   (scan_en),
    .gated_clk (event_clk)
  );

  always_ff @(posedge event_clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_data_q <= 32'd0;
    end else if (merge_valid) begin
      evt_data_q <= merge_record;
    end
  end

  // Load a snippet word when the register is empty or being taken
  assign snip_load = !snip_valid_q || snip_ready;
  assign word_take = snip_load && word_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snip_valid_q <= 1'b0;
    end else if (snip_load) begin
      snip_valid_q <= word_valid;
    end
  end

  // Clock the word register only while a word waits
  // The gate also opens on the first edge after reset, so the load keeps
  // its own condition.
  sed_clock_gate u_word_clock_gate (
    .clk       (clk),
    .enable    (word_valid || !running_q),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      snip_data_q <= 32'd0;
      snip_last_q <= 1'b0;
    end else if (snip_load && word_valid) begin
      snip_data_q <= word_data;
      snip_last_q <= word_last;
    end
  end

  assign evt_valid    = evt_valid_q;
  assign evt_data     = evt_data_q;
  assign snip_valid   = snip_valid_q;
  assign snip_data    = snip_data_q;
  assign snippet_done = snip_valid_q && snip_ready && snip_last_q;
  assign stale_taken  = snip_valid_q && snip_ready && snip_data_q[31];

endmodule
