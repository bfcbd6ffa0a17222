// Suppression window
module sed_suppression_window #(
  parameter int ENTRIES = 40
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    candidate_valid,
  input  logic [5:0]              candidate_row,
  input  logic [5:0]              candidate_row_low,
  input  logic [5:0]              candidate_row_high,
  input  logic                    candidate_column,
  input  logic [9:0]              candidate_amplitude,
  input  logic [4:0]              candidate_frame,
  input  logic [ENTRIES-1:0]      entry_settled,
  input  logic [ENTRIES-1:0]      entry_retire,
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

  // Update valid flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= (entry_valid & ~remove & ~entry_retire) | write;
    end
  end

  // Store written entries
  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    always_ff @(posedge clk) begin
      if (write[index]) begin
        entry_row[index] <= candidate_row;
        entry_column[index] <= candidate_column;
        entry_amplitude[index] <= candidate_amplitude;
        entry_frame[index] <= candidate_frame;
      end
    end
  end

endmodule
