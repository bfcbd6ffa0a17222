// Shank partition
module sed_shank #(
  parameter int WINDOW_ENTRIES = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [9:0]   adc_sample,
  input  logic         adc_valid,
  input  logic         adc_frame,
  input  logic [2:0]   hist_w_valid,
  input  logic [2:0]   hist_w_frame,
  input  logic [29:0]  hist_w_sample,
  output logic [3:0]   hist_e_valid,
  output logic [3:0]   hist_e_frame,
  output logic [39:0]  hist_e_sample,
  input  logic [2:0]   evt_w_valid,
  input  logic [2:0]   evt_w_overflow,
  input  logic [89:0]  evt_w_record,
  output logic [3:0]   evt_e_valid,
  output logic [3:0]   evt_e_overflow,
  output logic [119:0] evt_e_record,
  input  logic         cfg_e_enable,
  input  logic [4:0]   cfg_e_threshold,
  input  logic [4:0]   cfg_e_refractory,
  input  logic [3:0]   cfg_e_noise_shift,
  output logic         cfg_w_enable,
  output logic [4:0]   cfg_w_threshold,
  output logic [4:0]   cfg_w_refractory,
  output logic [3:0]   cfg_w_noise_shift,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam logic       RESET_ENABLE = 1'b0;
  localparam logic [4:0] RESET_THRESHOLD = 5'd20;
  localparam logic [4:0] RESET_REFRACTORY = 5'd6;
  localparam logic [3:0] RESET_NOISE_SHIFT = 4'd6;

  logic                               reset_n;

  logic                               beat_valid;
  logic                               beat_frame;
  logic [9:0]                         beat_sample;

  logic                               enable;
  logic [4:0]                         threshold;
  logic [4:0]                         refractory;
  logic [3:0]                         noise_shift;

  logic                               frame_start;
  logic                               site_accepted;
  logic [6:0]                         site;
  logic [12:0]                        frame_number;

  logic                               read_accepted;
  logic [5:0]                         read_row;
  logic [13:0]                        read_noise;
  logic [4:0]                         read_refractory;
  logic [9:0]                         read_last;
  logic                               read_falling;
  logic                               sample_below;

  logic [6:0]                         update_site;

  logic                               candidate_valid;
  logic [5:0]                         candidate_row_low;
  logic [5:0]                         candidate_row_high;
  logic [9:0]                         candidate_amplitude;
  logic [4:0]                         candidate_frame;

  logic [WINDOW_ENTRIES-1:0]          entry_valid;
  logic [WINDOW_ENTRIES-1:0][5:0]     entry_row;
  logic [WINDOW_ENTRIES-1:0]          entry_column;
  logic [WINDOW_ENTRIES-1:0][9:0]     entry_amplitude;
  logic [WINDOW_ENTRIES-1:0][4:0]     entry_frame;
  logic [WINDOW_ENTRIES-1:0]          entry_settled;
  logic [WINDOW_ENTRIES-1:0]          entry_retire;
  logic                               overflow;
  logic                               settling;

  logic                               beat_enable;
  logic                               beat_clk;
  logic [3:0]                         history_valid;
  logic [3:0]                         history_frame;
  logic [39:0]                        history_sample;
  logic                               config_enable;
  logic                               config_clk;

  logic                               unused_scan_in;

  // Hold reset inactive in test mode
  assign reset_n = rst_n | test_mode;

  // Clock each sample register only with a valid beat
  // A sample is defined only with its valid, so it holds between beats. The
  // valid and frame flags follow every cycle. The gates are held open during
  // reset.
  assign beat_enable = adc_valid | !reset_n;

  sed_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (beat_enable),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  // Register the ADC beat
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
      beat_frame <= 1'b0;
    end else begin
      beat_valid <= adc_valid;
      beat_frame <= adc_frame;
    end
  end

  always_ff @(posedge beat_clk) begin
    beat_sample <= adc_sample;
  end

  // Forward history lanes
  assign history_valid = {hist_w_valid, beat_valid};
  assign history_frame = {hist_w_frame, beat_frame};
  assign history_sample = {hist_w_sample, beat_sample};

  for (genvar lane = 0; lane < 4; lane++) begin : g_history
    logic       lane_enable;
    logic       lane_clk;
    logic       valid;
    logic       frame;
    logic [9:0] sample;

    assign lane_enable = history_valid[lane] | !reset_n;

    sed_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (lane_enable),
      .scan_en   (scan_en),
      .gated_clk (lane_clk)
    );

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        valid <= 1'b0;
        frame <= 1'b0;
      end else begin
        valid <= history_valid[lane];
        frame <= history_frame[lane];
      end
    end

    always_ff @(posedge lane_clk) begin
      sample <= history_sample[10*lane+:10];
    end

    assign hist_e_valid[lane] = valid;
    assign hist_e_frame[lane] = frame;
    assign hist_e_sample[10*lane+:10] = sample;
  end

  // Forward event lanes
  // A record register has no reset and holds unknown data until the first
  // record passes, so its gate opens on the lane's valid and never on a
  // compare with the record, which would stay unknown in four-state
  // simulation. The valid and overflow flags follow every cycle.
  for (genvar lane = 1; lane < 4; lane++) begin : g_event
    logic        lane_enable;
    logic        lane_clk;
    logic        valid;
    logic        overflow;
    logic [29:0] record;

    assign lane_enable = evt_w_valid[lane-1] | !reset_n;

    sed_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (lane_enable),
      .scan_en   (scan_en),
      .gated_clk (lane_clk)
    );

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        valid <= 1'b0;
        overflow <= 1'b0;
      end else begin
        valid <= evt_w_valid[lane-1];
        overflow <= evt_w_overflow[lane-1];
      end
    end

    always_ff @(posedge lane_clk) begin
      record <= evt_w_record[30*(lane-1)+:30];
    end

    assign evt_e_valid[lane] = valid;
    assign evt_e_overflow[lane] = overflow;
    assign evt_e_record[30*lane+:30] = record;
  end

  // Clock the held configuration on a frame start
  assign config_enable = frame_start | !reset_n;

  sed_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (config_enable),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  // Pass configuration west
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      cfg_w_enable <= RESET_ENABLE;
      cfg_w_threshold <= RESET_THRESHOLD;
      cfg_w_refractory <= RESET_REFRACTORY;
      cfg_w_noise_shift <= RESET_NOISE_SHIFT;
    end else begin
      cfg_w_enable <= cfg_e_enable;
      cfg_w_threshold <= cfg_e_threshold;
      cfg_w_refractory <= cfg_e_refractory;
      cfg_w_noise_shift <= cfg_e_noise_shift;
    end
  end

  // Take configuration at frame start
  always_ff @(posedge config_clk or negedge reset_n) begin
    if (!reset_n) begin
      enable <= RESET_ENABLE;
      threshold <= RESET_THRESHOLD;
      refractory <= RESET_REFRACTORY;
      noise_shift <= RESET_NOISE_SHIFT;
    end else if (frame_start) begin
      enable <= cfg_e_enable;
      threshold <= cfg_e_threshold;
      refractory <= cfg_e_refractory;
      noise_shift <= cfg_e_noise_shift;
    end
  end

  // Every clock gate of the partition takes clk itself and never a gated
  // clock. A gate ahead of the 96 site gates would push the site registers
  // past the Specification's insertion ceiling.
  sed_beat_counter u_beat_counter (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .beat_valid    (beat_valid),
    .beat_frame    (beat_frame),
    .frame_start   (frame_start),
    .site_accepted (site_accepted),
    .site          (site),
    .frame_number  (frame_number)
  );

  // The history station register doubles as the sample's first stage.
  sed_threshold_unit u_threshold_unit (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .site_accepted   (site_accepted),
    .site            (site),
    .sample          (hist_e_sample[9:0]),
    .refractory      (refractory),
    .noise_shift     (noise_shift),
    .candidate_valid (candidate_valid),
    .read_accepted   (read_accepted),
    .read_row        (read_row),
    .update_site     (update_site),
    .read_noise      (read_noise),
    .read_refractory (read_refractory),
    .read_last       (read_last),
    .read_falling    (read_falling),
    .sample_below    (sample_below)
  );

  sed_trough_detector u_trough_detector (
    .clk                 (clk),
    .rst_n               (reset_n),
    .scan_en             (scan_en),
    .enable              (enable),
    .threshold           (threshold),
    .frame_low           (frame_number[4:0]),
    .read_accepted       (read_accepted),
    .read_row            (read_row),
    .read_noise          (read_noise),
    .read_refractory     (read_refractory),
    .read_last           (read_last),
    .read_falling        (read_falling),
    .sample_below        (sample_below),
    .candidate_valid     (candidate_valid),
    .candidate_row_low   (candidate_row_low),
    .candidate_row_high  (candidate_row_high),
    .candidate_amplitude (candidate_amplitude),
    .candidate_frame     (candidate_frame)
  );

  // The write address of the state file is also the candidate's site.
  sed_suppression_window #(
    .ENTRIES (WINDOW_ENTRIES)
  ) u_suppression_window (
    .clk                 (clk),
    .rst_n               (reset_n),
    .scan_en             (scan_en),
    .candidate_valid     (candidate_valid),
    .candidate_row       (update_site[6:1]),
    .candidate_row_low   (candidate_row_low),
    .candidate_row_high  (candidate_row_high),
    .candidate_column    (update_site[0]),
    .candidate_amplitude (candidate_amplitude),
    .candidate_frame     (candidate_frame),
    .entry_settled       (entry_settled),
    .entry_retire        (entry_retire),
    .settling            (settling),
    .entry_valid         (entry_valid),
    .entry_row           (entry_row),
    .entry_column        (entry_column),
    .entry_amplitude     (entry_amplitude),
    .entry_frame         (entry_frame),
    .overflow            (overflow)
  );

  sed_event_stage #(
    .ENTRIES (WINDOW_ENTRIES)
  ) u_event_stage (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .frame_start     (frame_start),
    .candidate_valid (candidate_valid),
    .frame_number    (frame_number),
    .entry_valid     (entry_valid),
    .entry_row       (entry_row),
    .entry_column    (entry_column),
    .entry_amplitude (entry_amplitude),
    .entry_frame     (entry_frame),
    .overflow        (overflow),
    .entry_settled   (entry_settled),
    .entry_retire    (entry_retire),
    .settling        (settling),
    .record_valid    (evt_e_valid[0]),
    .record_overflow (evt_e_overflow[0]),
    .record          (evt_e_record[29:0])
  );

  // Leave scan to the layout flow
  assign unused_scan_in = ^scan_in;
  assign scan_out = '0;

endmodule
