// Window fill testbench
`timescale 1ns / 1ps

module tb_window;

  parameter int ENTRIES = 40;

  logic                    clk = 1'b0;
  logic                    rst_n = 1'b0;
  logic                    scan_en = 1'b0;
  logic                    candidate_valid = 1'b0;
  logic [5:0]              candidate_row = '0;
  logic [5:0]              candidate_row_low = '0;
  logic [5:0]              candidate_row_high = '0;
  logic                    candidate_column = 1'b0;
  logic [9:0]              candidate_amplitude = '0;
  logic [4:0]              candidate_frame = '0;
  logic [ENTRIES-1:0]      entry_settled = '0;
  logic [ENTRIES-1:0]      entry_retire = '0;
  logic                    settling;
  logic [ENTRIES-1:0]      entry_valid;
  logic [ENTRIES-1:0][5:0] entry_row;
  logic [ENTRIES-1:0]      entry_column;
  logic [ENTRIES-1:0][9:0] entry_amplitude;
  logic [ENTRIES-1:0][4:0] entry_frame;
  logic                    overflow;

  // The event stage reports settling whenever it may retire an entry
  assign settling = (|entry_settled) | (|entry_retire);

  sed_suppression_window #(.ENTRIES(ENTRIES)) dut (.*);

  always #6.0975 clk = ~clk;

  int errors = 0;

  task automatic check(bit condition, string what);
    if (!condition) begin
      errors++;
      $display("ERROR: %s", what);
    end else begin
      $display("PASS %s", what);
    end
  endtask

  // Present one candidate for one cycle; return the overflow seen in that cycle
  task automatic offer(int row, int column, int amplitude, int frame, output bit overflowed);
    @(negedge clk);
    candidate_valid = 1'b1;
    candidate_row = 6'(row);
    candidate_row_low = row < 2 ? 6'd0 : 6'(row - 2);
    candidate_row_high = 6'(row + 2);
    candidate_column = 1'(column);
    candidate_amplitude = 10'(amplitude);
    candidate_frame = 5'(frame);
    #1;
    overflowed = overflow;
    @(negedge clk);
    candidate_valid = 1'b0;
  endtask

  function automatic int count_valid();
    int count = 0;
    for (int i = 0; i < ENTRIES; i++) count += int'(entry_valid[i]);
    return count;
  endfunction

  initial begin
    bit overflowed;
    int filled = 0;
    int overflows = 0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;

    // Fill: rows three apart, frames five apart, so no two are neighbours
    for (int frame = 0; frame <= 10 && filled < ENTRIES; frame += 5) begin
      for (int row = 0; row < 48 && filled < ENTRIES; row += 3) begin
        offer(row, row % 2, 100 + filled, frame, overflowed);
        overflows += int'(overflowed);
        filled++;
      end
    end
    check(count_valid() == ENTRIES && overflows == 0, $sformatf("%0d candidates fill %0d entries without overflow", filled, ENTRIES));

    // A larger neighbour of the last entry replaces it in the full window
    offer(entry_row[ENTRIES - 1] + 1, 1, 900, entry_frame[ENTRIES - 1], overflowed);
    check(!overflowed && count_valid() == ENTRIES && entry_amplitude[ENTRIES - 1] == 900,
          "replacing candidate is kept in the full window, in the freed entry");

    // A smaller neighbour of it is dropped, which shows the new entry compares
    offer(entry_row[ENTRIES - 1], 0, 899, entry_frame[ENTRIES - 1], overflowed);
    check(!overflowed && count_valid() == ENTRIES && entry_amplitude[ENTRIES - 1] == 900, "smaller neighbour is dropped");

    // No neighbour and no free entry: one overflow pulse, nothing changes
    offer(45, 0, 50, 20, overflowed);
    check(overflowed && count_valid() == ENTRIES, "candidate without neighbour overflows the full window");
    @(negedge clk);
    check(!overflow, "overflow is a one-cycle pulse");

    // A candidate between two entries of one frame removes both and takes the lower
    begin
      int low_entry = -1;
      for (int i = ENTRIES - 1; i >= 0; i--) if (entry_frame[i] == 5 && entry_row[i] == 3) low_entry = i;
      offer(4, 1, 950, 5, overflowed);
      check(!overflowed && count_valid() == ENTRIES - 1 && entry_row[low_entry] == 4 && entry_amplitude[low_entry] == 950,
            $sformatf("candidate removing rows 3 and 6 lands in entry %0d", low_entry));
      offer(45, 0, 50, 20, overflowed);
      check(!overflowed && count_valid() == ENTRIES && entry_row[low_entry + 1] == 45, "the second freed entry takes the next candidate");
    end

    if (errors != 0) $fatal(1, "FAILED");
    $display("PASSED");
    $finish;
  end

endmodule
