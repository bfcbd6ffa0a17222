// Event stage
module sed_event_stage #(
  parameter int ENTRIES = 40
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    frame_start,
  input  logic                    candidate_valid,
  input  logic [12:0]             frame_number,
  input  logic [ENTRIES-1:0]      entry_valid,
  input  logic [ENTRIES-1:0][5:0] entry_row,
  input  logic [ENTRIES-1:0]      entry_column,
  input  logic [ENTRIES-1:0][9:0] entry_amplitude,
  input  logic [ENTRIES-1:0][4:0] entry_frame,
  input  logic                    overflow,
  output logic [ENTRIES-1:0]      entry_settled,
  output logic [ENTRIES-1:0]      entry_retire,
  output logic                    settling,
  output logic                    record_valid,
  output logic                    record_overflow,
  output logic [29:0]             record
);

  localparam int FIELD_BITS = 23;

  logic [ENTRIES-1:0]                 confirmed;
  logic [ENTRIES-1:0]                 aged;
  logic [ENTRIES-1:0]                 old;
  logic [ENTRIES-1:0]                 behind;
  logic [ENTRIES-1:0]                 grant;
  logic                               any_settled;
  logic                               ready;
  logic                               retire;
  logic [1:0]                         spacing;
  logic [ENTRIES-1:0][FIELD_BITS-1:0] fields;
  logic [FIELD_BITS-1:0][ENTRIES-1:0] fields_by_bit;
  logic [FIELD_BITS-1:0]              selected;
  logic [7:0]                         frame_high;
  logic [7:0]                         frame_high_before;
  logic                               frame_start_seen;
  logic                               candidate_seen;
  logic                               age_enable;
  logic                               age_clk;
  logic                               stage_enable;
  logic [1:0]                         stage_clk;

  // Find entries six frames old
  // The age is taken against the frame that ends at the next frame start,
  // so ages 6 to 31 of the new frame read as 5 to 30.
  for (genvar index = 0; index < ENTRIES; index++) begin : g_age
    logic [5:0] age;

    assign age = {1'b0, frame_number[4:0]} - {1'b0, entry_frame[index]};
    assign behind[index] = age[5];
    assign old[index] = (age[4:0] >= 5'd5) & (age[4:0] != 5'd31);
  end

  // Register the age test a cycle early
  // Entry frames and the frame number hold still for at least four cycles
  // before every frame start (idle rule), so the registered test is current
  // when the frame start uses it, and the compare leaves the window's path.
  always_ff @(posedge age_clk) begin
    aged <= old;
  end

  // Clock the age test after each change of its inputs
  // The frame number changes on the edge after a frame start, and an entry
  // frame on the edge after a kept candidate, so the gate opens in the cycle
  // after either. The test then takes an edge at every change, as it did
  // ungated. The gate is held open during reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_start_seen <= 1'b0;
      candidate_seen <= 1'b0;
    end else begin
      frame_start_seen <= frame_start;
      candidate_seen <= candidate_valid;
    end
  end

  assign age_enable = frame_start_seen | candidate_seen | !rst_n;

  sed_clock_gate u_age_gate (
    .clk       (clk),
    .enable    (age_enable),
    .scan_en   (scan_en),
    .gated_clk (age_clk)
  );

  // Confirm at frame start
  assign entry_settled = confirmed | (frame_start ? entry_valid & ~confirmed & aged : '0);

  // Retire lowest settled entry
  sed_lowest_first #(
    .WIDTH (ENTRIES)
  ) u_retire (
    .request (entry_settled),
    .grant   (grant),
    .any     (any_settled)
  );

  assign ready = spacing == 2'd0;
  assign retire = ready & any_settled;
  assign entry_retire = ready ? grant : '0;

  // Clock the stage while entries can settle or records are spaced
  // Entries settle only at a frame start or while confirmed entries wait, and
  // every retirement is followed by three cycles of spacing. Two gates share
  // the enable, one for the confirmed flags and one for spacing and record.
  assign settling = frame_start | (|confirmed);
  assign stage_enable = settling | (spacing != 2'd0) | !rst_n;

  for (genvar half = 0; half < 2; half++) begin : g_stage_gate
    sed_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (stage_enable),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[half])
    );
  end

  always_ff @(posedge stage_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      confirmed <= '0;
    end else begin
      confirmed <= entry_settled & ~entry_retire;
    end
  end

  // Space records four cycles apart
  always_ff @(posedge stage_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      spacing <= 2'd0;
    end else if (retire) begin
      spacing <= 2'd3;
    end else if (!ready) begin
      spacing <= spacing - 2'd1;
    end
  end

  // Select fields of the retired entry
  for (genvar index = 0; index < ENTRIES; index++) begin : g_fields
    assign fields[index] = {entry_row[index], entry_column[index], entry_amplitude[index], entry_frame[index], behind[index]};

    for (genvar field_bit = 0; field_bit < FIELD_BITS; field_bit++) begin : g_bit
      assign fields_by_bit[field_bit][index] = fields[index][field_bit];
    end
  end

  for (genvar field_bit = 0; field_bit < FIELD_BITS; field_bit++) begin : g_select
    assign selected[field_bit] = |(grant & fields_by_bit[field_bit]);
  end

  // Rebuild the trough frame
  // Only the low five bits of the frame are stored, and the high bits come
  // from the frame counter. That holds while the trough is under 32 frames
  // old at retirement. At most 16 entries are unconfirmed at once (their
  // rows lie three apart), so the queue of confirmed entries drains within
  // a few frames.
  assign frame_high_before = frame_number[12:5] - 8'd1;
  assign frame_high = selected[0] ? frame_high_before : frame_number[12:5];

  // Register record onto lane 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      record_overflow <= 1'b0;
    end else begin
      record_valid <= retire;
      record_overflow <= overflow;
    end
  end

  always_ff @(posedge stage_clk[1]) begin
    if (retire) begin
      record <= {selected[FIELD_BITS-1:6], frame_high, selected[5:1]};
    end
  end

endmodule
