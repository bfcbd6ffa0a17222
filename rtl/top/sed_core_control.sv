// Core side of the register crossings

module sed_core_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        config_request,
  input  logic [14:0] config_held,
  output logic        config_acknowledge,
  input  logic        frame_landed,
  output logic [14:0] config_lane,
  input  logic        snapshot_request,
  output logic        snapshot_acknowledge,
  output logic [5:0][15:0] counters_held,
  input  logic        event_sent,
  input  logic [2:0]  overflow_count,
  input  logic        snippet_sent,
  input  logic [1:0]  dropped_count,
  input  logic        stale_word,
  input  logic [3:0]  framing_error
);

  // Core reset value of CONFIG: enable 0, threshold 20, refractory 6, noise_shift 6
  localparam logic [14:0] CONFIG_RESET = {4'd6, 5'd6, 5'd20, 1'b0};

  logic        config_request_sync;
  logic        config_acknowledge_q;
  logic [14:0] config_core_q;
  logic [14:0] config_lane_q;

  logic        snapshot_request_sync;
  logic        snapshot_acknowledge_q;
  logic        snapshot_clk;
  logic [5:0][15:0] counters_held_q;

  logic        snippet_sent_q;
  logic        stale_word_q;

  logic [15:0] events_q;
  logic [15:0] overflows_q;
  logic [15:0] snippets_sent_q;
  logic [15:0] snippets_dropped_q;
  logic [15:0] stale_words_q;
  logic [15:0] framing_errors_q;

  logic        running_q;
  logic [2:0]  counter_enable;
  logic [2:0]  counter_clk;

  // Synchronize the requests
  sed_sync u_config_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (config_request),
    .q     (config_request_sync)
  );

  sed_sync u_snapshot_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (snapshot_request),
    .q     (snapshot_request_sync)
  );

  // Take the configuration as the request rises
  // config_held is loaded together with the request and holds until the
  // acknowledge returns. The request needs two flops to get here, so the held
  // value has settled when it is sampled without a synchronizer.
  // The lane changes only after a frame start of shank 3 has landed, so that
  // every partition takes the new value at the same later frame start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_acknowledge_q <= 1'b0;
      config_core_q        <= CONFIG_RESET;
      config_lane_q        <= CONFIG_RESET;
    end else begin
      config_acknowledge_q <= config_request_sync;
      if (config_request_sync && !config_acknowledge_q) begin
        config_core_q <= config_held;
      end
      if (frame_landed) begin
        config_lane_q <= config_core_q;
      end
    end
  end

  // Count core events
  // The snippet pulses come straight from snip_ready, so they are registered
  // before the adders to leave the port its input budget.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snippet_sent_q <= 1'b0;
      stale_word_q   <= 1'b0;
    end else begin
      snippet_sent_q <= snippet_sent;
      stale_word_q   <= stale_word;
    end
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

  // Clock each pair of counters only in a cycle that adds to it
  // Every input of the adders is a register output.
  assign counter_enable[0] = event_sent || overflow_count != 3'd0;
  assign counter_enable[1] = snippet_sent_q || stale_word_q;
  assign counter_enable[2] = dropped_count != 2'd0 || framing_error != 4'd0;

  for (genvar pair = 0; pair < 3; pair++) begin : g_counter
    sed_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (counter_enable[pair] || !running_q),
      .scan_en   (scan_en),
      .gated_clk (counter_clk[pair])
    );
  end

  always_ff @(posedge counter_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      events_q    <= 16'd0;
      overflows_q <= 16'd0;
    end else begin
      events_q    <= events_q + 16'(event_sent);
      overflows_q <= overflows_q + 16'(overflow_count);
    end
  end

  always_ff @(posedge counter_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      snippets_sent_q <= 16'd0;
      stale_words_q   <= 16'd0;
    end else begin
      snippets_sent_q <= snippets_sent_q + 16'(snippet_sent_q);
      stale_words_q   <= stale_words_q + 16'(stale_word_q);
    end
  end

  always_ff @(posedge counter_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      snippets_dropped_q <= 16'd0;
      framing_errors_q   <= 16'd0;
    end else begin
      snippets_dropped_q <= snippets_dropped_q + 16'(dropped_count);
      framing_errors_q   <= framing_errors_q + 16'(framing_error[0]) + 16'(framing_error[1])
                          + 16'(framing_error[2]) + 16'(framing_error[3]);
    end
  end

  // Copy the counters as the snapshot request rises
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_acknowledge_q <= 1'b0;
    end else begin
      snapshot_acknowledge_q <= snapshot_request_sync;
    end
  end

  sed_clock_gate u_snapshot_clock_gate (
    .clk       (clk),
    .enable    (snapshot_request_sync && !snapshot_acknowledge_q),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    counters_held_q <= {framing_errors_q, stale_words_q, snippets_dropped_q,
                        snippets_sent_q, overflows_q, events_q};
  end

  assign config_acknowledge   = config_acknowledge_q;
  assign config_lane          = config_lane_q;
  assign snapshot_acknowledge = snapshot_acknowledge_q;
  assign counters_held        = counters_held_q;

endmodule
