// APB register block

module sed_apb_regs (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        config_request,
  output logic [14:0] config_held,
  input  logic        config_acknowledge,
  output logic        snapshot_request,
  input  logic        snapshot_acknowledge,
  input  logic [5:0][15:0] counters_held
);

  localparam logic [31:0] ID_VALUE       = 32'h5345_4401;
  localparam logic [14:0] CONFIG_DEFAULT = {4'd6, 5'd6, 5'd20, 1'b1};

  logic        handshake_rst_n;
  logic        core_in_reset;

  logic [14:0] config_q;
  logic        config_pending_q;
  logic        config_request_q;
  logic [14:0] config_held_q;
  logic        config_acknowledge_sync;
  logic        config_busy;
  logic        config_start;

  logic        snapshot_request_q;
  logic        snapshot_acknowledge_sync;
  logic        snapshot_busy;
  logic [5:0][15:0] counters_q;
  logic             counters_clk;

  logic [31:0] config_word;
  logic [31:0] read_value;
  logic        address_valid;
  logic        address_writable;
  logic        access_error;
  logic        access_next;
  logic        access_end;
  logic        write_config;
  logic        write_control;

  logic [31:0] prdata_q;
  logic        pslverr_q;

  // Stop both transfers while either side is in reset
  // The APB side resends the held configuration once the core is back.
  assign handshake_rst_n = rst_n & core_rst_n;

  // See the core in reset exactly while the handshake is held in reset
  // core_rst_n is the pclk copy of the core reset: it asserts at once and
  // releases on a pclk edge, and the APB reset does not touch it. Only the
  // response registers sample it, and an assertion close to their edge
  // has a whole pclk period to settle before the access completes.
  assign core_in_reset = !core_rst_n;

  sed_sync u_config_acknowledge_sync (
    .clk   (pclk),
    .rst_n (handshake_rst_n),
    .d     (config_acknowledge),
    .q     (config_acknowledge_sync)
  );

  sed_sync u_snapshot_acknowledge_sync (
    .clk   (pclk),
    .rst_n (handshake_rst_n),
    .d     (snapshot_acknowledge),
    .q     (snapshot_acknowledge_sync)
  );

  // Decode the address of the setup phase
  assign config_word = {4'd0, config_q[14:11], 3'd0, config_q[10:6], 7'd0, config_q[5:1], 3'd0, config_q[0]};

  always_comb begin
    read_value       = 32'd0;
    address_valid    = 1'b1;
    address_writable = 1'b0;
    case (apb_paddr)
      12'h000: read_value = ID_VALUE;
      12'h004: begin
        read_value       = config_word;
        address_writable = 1'b1;
      end
      12'h008: address_writable = 1'b1;
      12'h00c: read_value = {29'd0, snapshot_busy, config_busy, core_in_reset};
      12'h010: read_value = {16'd0, counters_q[0]};
      12'h014: read_value = {16'd0, counters_q[1]};
      12'h018: read_value = {16'd0, counters_q[2]};
      12'h01c: read_value = {16'd0, counters_q[3]};
      12'h020: read_value = {16'd0, counters_q[4]};
      12'h024: read_value = {16'd0, counters_q[5]};
      default: address_valid = 1'b0;
    endcase
  end

  assign access_error = !address_valid || (apb_pwrite && (!address_writable || core_in_reset));

  // Register the response for the coming access phase
  // These flops have no reset so that an access held in wait states by the
  // reset still returns its data in the first cycle after the reset. They
  // clear themselves on every edge outside an access.
  assign access_next = apb_psel && (!apb_penable || !apb_pready);

  always_ff @(posedge pclk) begin
    prdata_q  <= (access_next && !apb_pwrite && !access_error) ? read_value : 32'd0;
    pslverr_q <= access_next && access_error;
  end

  // Write at the end of the access phase
  assign access_end    = apb_psel && apb_penable && apb_pready && apb_pwrite && !pslverr_q;
  assign write_config  = access_end && apb_paddr == 12'h004;
  assign write_control = access_end && apb_paddr == 12'h008 && apb_pwdata[0];

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      config_q <= CONFIG_DEFAULT;
    end else if (write_config) begin
      config_q <= {apb_pwdata[27:24], apb_pwdata[20:16], apb_pwdata[8:4], apb_pwdata[0]};
    end
  end

  // Send the configuration
  // A write during a transfer leaves the request pending, so the last
  // value written is sent once the acknowledge has fallen.
  assign config_busy  = config_pending_q || config_request_q;
  assign config_start = config_pending_q && !config_request_q && !config_acknowledge_sync;

  always_ff @(posedge pclk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      config_pending_q <= 1'b1;
      config_request_q <= 1'b0;
    end else begin
      if (config_start) begin
        config_pending_q <= 1'b0;
        config_request_q <= 1'b1;
      end else if (config_request_q && config_acknowledge_sync) begin
        config_request_q <= 1'b0;
      end
      if (write_config) begin
        config_pending_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (config_start) begin
      config_held_q <= config_q;
    end
  end

  // Take a counter snapshot
  assign snapshot_busy = snapshot_request_q || snapshot_acknowledge_sync;

  always_ff @(posedge pclk or negedge handshake_rst_n) begin
    if (!handshake_rst_n) begin
      snapshot_request_q <= 1'b0;
    end else if (write_control && !snapshot_busy) begin
      snapshot_request_q <= 1'b1;
    end else if (snapshot_request_q && snapshot_acknowledge_sync) begin
      snapshot_request_q <= 1'b0;
    end
  end

  // Copy the held counters as the acknowledge rises
  // The gate is held open during reset, so that the counters also clear on a
  // clock edge. Simulation applies an asynchronous reset only on an event, and
  // a reset that is low from power-up has none while the gate is shut.
  sed_clock_gate u_counters_clock_gate (
    .clk       (pclk),
    .enable    (!rst_n || (snapshot_request_q && snapshot_acknowledge_sync)),
    .scan_en   (scan_en),
    .gated_clk (counters_clk)
  );

  always_ff @(posedge counters_clk or negedge rst_n) begin
    if (!rst_n) begin
      counters_q <= '0;
    end else begin
      counters_q <= counters_held;
    end
  end

  assign apb_prdata     = prdata_q;
  assign apb_pslverr    = pslverr_q;
  assign apb_pready     = rst_n;
  assign config_request = config_request_q;
  assign config_held    = config_held_q;
  assign snapshot_request = snapshot_request_q;

endmodule
