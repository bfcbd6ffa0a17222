// Threshold unit
module sed_threshold_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        site_accepted,
  input  logic [6:0]  site,
  input  logic [9:0]  sample,
  input  logic [4:0]  refractory,
  input  logic [3:0]  noise_shift,
  input  logic        candidate_valid,
  output logic        read_accepted,
  output logic [5:0]  read_row,
  output logic [6:0]  update_site,
  output logic [13:0] read_noise,
  output logic [4:0]  read_refractory,
  output logic [9:0]  read_last,
  output logic        read_falling,
  output logic        sample_below
);

  localparam int SITES = 96;

  logic [29:0]        site_word [SITES];
  logic [SITES-1:0]   site_clk;
  logic [SITES-1:0]   write_enable;

  logic [6:0]         read_site;
  logic [9:0]         read_sample;
  logic [9:1]         read_magnitude;

  logic               update_accepted;
  logic signed [14:0] difference;
  logic [13:0]        update_step;
  logic [13:0]        update_noise;
  logic [4:0]         update_refractory;
  logic [9:0]         update_last;
  logic               update_falling;

  logic [13:0]        next_noise;
  logic [4:0]         next_refractory;

  logic               write_accepted;
  logic [6:0]         write_site;
  logic [13:0]        write_noise;
  logic [4:0]         write_refractory;
  logic [9:0]         write_last;
  logic               write_falling;
  logic [29:0]        write_word;

  logic               read_stage_enable;
  logic               update_stage_enable;
  logic               write_stage_enable;
  logic [1:0]         read_stage_clk;
  logic [1:0]         update_stage_clk;
  logic [1:0]         write_stage_clk;

  // Clock each pipeline stage only behind an accepted beat
  // A stage's registers are used only while its accept flag is set, so they
  // keep the last beat in between. Each gate is held open during reset, as
  // the site gates are.
  assign read_stage_enable = site_accepted | !rst_n;
  assign update_stage_enable = read_accepted | !rst_n;
  assign write_stage_enable = update_accepted | !rst_n;

  // Split each stage over two gates of at most 30 registers, like a site's
  for (genvar half = 0; half < 2; half++) begin : g_stage_gate
    sed_clock_gate u_read_gate (
      .clk       (clk),
      .enable    (read_stage_enable),
      .scan_en   (scan_en),
      .gated_clk (read_stage_clk[half])
    );

    sed_clock_gate u_update_gate (
      .clk       (clk),
      .enable    (update_stage_enable),
      .scan_en   (scan_en),
      .gated_clk (update_stage_clk[half])
    );

    sed_clock_gate u_write_gate (
      .clk       (clk),
      .enable    (write_stage_enable),
      .scan_en   (scan_en),
      .gated_clk (write_stage_clk[half])
    );
  end

  // Read site word
  always_ff @(posedge read_stage_clk[0]) begin
    {read_noise, read_refractory, read_last, read_falling} <= site_word[site];
  end

  always_ff @(posedge read_stage_clk[1]) begin
    read_site <= site;
    read_sample <= sample;
    read_magnitude <= sample[9] ? 9'((~sample + 10'd1) >> 1) : sample[9:1];
  end

  assign read_row = read_site[6:1];

  // Compare with last sample
  assign sample_below = $signed(read_sample) < $signed(read_last);

  // Scale noise step
  // The magnitude's low bit is the sample's own, so it is not stored twice.
  assign difference = $signed({1'b0, read_magnitude, read_sample[0], 4'b0000}) - $signed({1'b0, read_noise});

  always_ff @(posedge update_stage_clk[0]) begin
    update_step <= 14'(difference >>> noise_shift);
    update_noise <= read_noise;
  end

  always_ff @(posedge update_stage_clk[1]) begin
    update_site <= read_site;
    update_refractory <= read_refractory;
    update_last <= read_sample;
    update_falling <= sample_below;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_accepted <= 1'b0;
      update_accepted <= 1'b0;
      write_accepted <= 1'b0;
    end else begin
      read_accepted <= site_accepted;
      update_accepted <= read_accepted;
      write_accepted <= update_accepted;
    end
  end

  // Step noise level
  assign next_noise = update_noise + update_step;

  // Count refractory frames
  always_comb begin
    if (candidate_valid) begin
      next_refractory = refractory;
    end else if (update_refractory != 5'd0) begin
      next_refractory = update_refractory - 5'd1;
    end else begin
      next_refractory = 5'd0;
    end
  end

  // Register the new word
  // The word fans out to all 96 sites, so it leaves a register rather than
  // the adder.
  always_ff @(posedge write_stage_clk[0]) begin
    write_noise <= next_noise;
    write_refractory <= next_refractory;
  end

  always_ff @(posedge write_stage_clk[1]) begin
    write_site <= update_site;
    write_last <= update_last;
    write_falling <= update_falling;
  end

  assign write_word = {write_noise, write_refractory, write_last, write_falling};

  // Write the site of the beat
  // The word is written three cycles after it is read. The same site is read
  // again only in a later frame, at least nine cycles on because of the idle
  // cycles before every frame start, so the read needs no bypass.
  // The gates are held open during reset, so that every word also clears on a
  // clock edge. Simulation applies an asynchronous reset only on an event, and
  // a reset that is low from power-up has none while the gate is shut.
  for (genvar index = 0; index < SITES; index++) begin : g_site
    assign write_enable[index] = !rst_n | (write_accepted & (write_site == 7'(index)));

    sed_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (write_enable[index]),
      .scan_en   (scan_en),
      .gated_clk (site_clk[index])
    );

    logic [29:0] word;

    always_ff @(posedge site_clk[index] or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= write_word;
      end
    end

    assign site_word[index] = word;
  end

endmodule
