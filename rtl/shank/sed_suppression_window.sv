// Suppression window
module sed_suppression_window #(
  parameter int ENTRIES = 40
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    candidate_valid,
  input  logic [5:0]              candidate_row,
  input  logic [5:0]              candidate_row_low,
  input  logic [5:0]              candidate_row_high,
  input  logic                    candidate_column,
  input  logic [9:0]              candidate_amplitude,
  input  logic [4:0]              candidate_frame,
  input  logic [ENTRIES-1:0]      entry_settled,
  input  logic [ENTRIES-1:0]      entry_retire,
  input  logic                    settling,
  output logic [ENTRIES-1:0]      entry_valid,
  output logic [ENTRIES-1:0][5:0] entry_row,
  output logic [ENTRIES-1:0]      entry_column,
  output logic [ENTRIES-1:0][9:0] entry_amplitude,
  output logic [ENTRIES-1:0][4:0] entry_frame,
  output logic                    overflow
);

  logic [ENTRIES-1:0] neighbour;
  logic [ENTRIES-1:0] stronger;
  logic [ENTRIES-1:0] free;
  logic [ENTRIES-1:0] slot;
  logic [ENTRIES-1:0] write;
  logic [ENTRIES-1:0] remove;
  logic               any_free;
  logic               dominated;
  logic               keep;
  logic               valid_enable;
  logic               valid_clk;
  logic               entry_enable;

  // Compare candidate with every entry
  for (genvar index = 0; index < ENTRIES; index++) begin : g_compare
    logic       row_near;
    logic [4:0] frame_gap;
    logic       frame_near;

    assign row_near = (entry_row[index] >= candidate_row_low) & (entry_row[index] <= candidate_row_high);
    assign frame_gap = candidate_frame - entry_frame[index];
    assign frame_near = frame_gap <= 5'd4;
    assign neighbour[index] = entry_valid[index] & ~entry_settled[index] & row_near & frame_near;
    assign stronger[index] = neighbour[index] & (entry_amplitude[index] >= candidate_amplitude);
  end

  assign dominated = |stronger;

  // Pick lowest free entry
  // Neighbours count as free because a kept candidate removes them all.
  assign free = ~entry_valid | neighbour;

  sed_lowest_first #(
    .WIDTH (ENTRIES)
  ) u_free (
    .request (free),
    .grant   (slot),
    .any     (any_free)
  );

  // Keep, replace or drop
  assign keep = candidate_valid & ~dominated;
  assign write = keep ? slot : '0;
  assign remove = keep ? neighbour : '0;
  assign overflow = keep & ~any_free;

  // Clock the valid flags on a candidate or a possible retirement
  // A retirement needs a settled entry, and entries settle only while the
  // event stage reports settling. The gate is held open during reset.
  assign valid_enable = candidate_valid | settling | !rst_n;

  sed_clock_gate u_valid_gate (
    .clk       (clk),
    .enable    (valid_enable),
    .scan_en   (scan_en),
    .gated_clk (valid_clk)
  );

  // Update valid flags
  always_ff @(posedge valid_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= (entry_valid & ~remove & ~entry_retire) | write;
    end
  end

  // Store written entries
  // Each entry's gate opens on candidate_valid, a register output, and not on
  // its write select, which ends the window's longest path. The write select
  // still picks the entry through the D-mux.
  assign entry_enable = candidate_valid | !rst_n;

  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic       entry_clk;
    logic [5:0] row;
    logic       column;
    logic [9:0] amplitude;
    logic [4:0] frame;

    sed_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (entry_enable),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (write[index]) begin
        row <= candidate_row;
        column <= candidate_column;
        amplitude <= candidate_amplitude;
        frame <= candidate_frame;
      end
    end

    assign entry_row[index] = row;
    assign entry_column[index] = column;
    assign entry_amplitude[index] = amplitude;
    assign entry_frame[index] = frame;
  end

endmodule
