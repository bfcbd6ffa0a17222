// Strip testbench

`timescale 1ns / 1ps

module sed_tb;
  import sed_model_pkg::*;
  import sed_tb_pkg::*;

  localparam real PCLK_PERIOD = 100.0;
  localparam real RESET_MIN = 300.0;
  localparam real RESET_EDGE_MARGIN = 15.0;
  localparam real HANDSHAKE_LIMIT = 3000.0;
  localparam int REAL_FRAME = 2733;
  localparam bit [11:0] ADDR_ID = 12'h000;
  localparam bit [11:0] ADDR_CONFIG = 12'h004;
  localparam bit [11:0] ADDR_CONTROL = 12'h008;
  localparam bit [11:0] ADDR_STATUS = 12'h00c;
  localparam bit [11:0] ADDR_COUNTERS = 12'h010;
  localparam int STATUS_POLLS = 60;
  localparam bit [31:0] STATUS_NOT_BUSY = ~32'h2;

  // Clocks, resets and ports

  real period_ns;
  logic clk;
  logic pclk;
  logic scan_clk;
  logic rst_n;
  logic presetn;

  logic [9:0] adc0_sample;
  logic [9:0] adc1_sample;
  logic [9:0] adc2_sample;
  logic [9:0] adc3_sample;
  logic adc0_valid;
  logic adc1_valid;
  logic adc2_valid;
  logic adc3_valid;
  logic adc0_frame;
  logic adc1_frame;
  logic adc2_frame;
  logic adc3_frame;
  logic [31:0] evt_data;
  logic evt_valid;
  logic [31:0] snip_data;
  logic snip_valid;
  logic snip_ready;
  logic [11:0] apb_paddr;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic scan_apb_in;
  logic scan_apb_out;

  sed_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .adc0_sample(adc0_sample),
    .adc1_sample(adc1_sample),
    .adc2_sample(adc2_sample),
    .adc3_sample(adc3_sample),
    .adc0_valid(adc0_valid),
    .adc1_valid(adc1_valid),
    .adc2_valid(adc2_valid),
    .adc3_valid(adc3_valid),
    .adc0_frame(adc0_frame),
    .adc1_frame(adc1_frame),
    .adc2_frame(adc2_frame),
    .adc3_frame(adc3_frame),
    .evt_data(evt_data),
    .evt_valid(evt_valid),
    .snip_data(snip_data),
    .snip_valid(snip_valid),
    .snip_ready(snip_ready),
    .pclk(pclk),
    .presetn(presetn),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_apb_in(scan_apb_in),
    .scan_apb_out(scan_apb_out)
  );

  // Run state

  string test_name;
  int seed;
  sed_rng rng;
  sed_model model;
  int error_count;
  longint cycle;
  bit checks_on;
  bit finished;
  bit model_ready;
  longint handshake_cycles;

  // core side
  bit core_in_reset;
  int reset_edges;
  longint release_guard;
  longint frame_hold_until;
  bit hold_for_retire;
  realtime rst_n_changed;

  // ADC stimulus
  adc_cycle_t adc_queue[$];
  int idle_run[SHANKS];
  int noise_max;
  bit noise_signed;
  int spike[SHANKS][SITES];
  longint last_frame_edge;
  longint frames_sent;

  // snip_ready policy: 0 high, 1 random, 2 low
  int ready_mode;
  int ready_percent;

  // records and latency
  longint records_seen;
  longint latency_from[SHANKS];
  int latency_min[SHANKS];
  int latency_max[SHANKS];
  int latency_worst;

  // APB bus and the register view
  apb_request_t apb_queue[$];
  bit [31:0] apb_rsp_data[$];
  bit apb_rsp_err[$];
  longint apb_rsp_edge[$];
  longint apb_rsp_pclk_edge[$];
  int apb_phase;
  bit apb_complete;
  bit [31:0] apb_sampled_data;
  bit apb_sampled_err;
  longint apb_complete_edge;
  longint apb_complete_pclk_edge;
  longint apb_collected_pclk_edge;
  int apb_complete_view;
  // Rising pclk edges so far, counted 1 ns ahead of each edge by apb_sample
  longint pclk_edge;
  int apb_rsp_view[$];
  int apb_collected_view;
  int edge_view;
  int decided_view;
  realtime rst_n_seen;
  int edges_since_rst_n;
  bit rst_n_close;
  bit apb_in_reset;
  int apb_since_release;
  bit apb_checks_on;
  bit [31:0] reg_config;
  bit [15:0] counter_reg[6];
  bit counter_known;
  int config_phase;

  string counter_name[6] = '{"EVENTS", "OVERFLOWS", "SNIPPETS_SENT", "SNIPPETS_DROPPED", "STALE_WORDS",
                             "FRAMING_ERRORS"};

  // Reporting

  function automatic void report(string msg);
    error_count++;
    if (error_count <= 40) $display("BENCH FAIL %s", msg);
    else if (error_count == 41) $display("BENCH FAIL further failures not printed");
  endfunction

  function automatic void note(string msg);
    $display("sed_tb %0t ns edge %0d: %s", $realtime, cycle + 1, msg);
  endfunction

  function automatic void drain_model_errors();
    if (model == null) return;
    while (model.errors.size() > 0) report(model.errors.pop_front());
  endfunction

  // Clocks

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 12.195;
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  initial begin
    pclk = 1'b0;
    #(3.7);
    forever begin
      #(PCLK_PERIOD / 2.0 - 1.0);
      apb_sample();
      #(1.0) pclk = 1'b1;
      #(PCLK_PERIOD / 2.0) pclk = 1'b0;
    end
  end

  always @(posedge clk) cycle = cycle + 1;

  // Core side: one pass before every rising clk edge

  function automatic bit choose_ready();
    case (ready_mode)
      0: return 1'b1;
      1: return rng.chance(ready_percent);
      default: return 1'b0;
    endcase
  endfunction

  function automatic void track_records(longint t);
    int s;
    int latency;
    if (evt_valid !== 1'b1) return;
    records_seen++;
    s = int'(evt_data[31:30]);
    if (latency_from[s] < 0) return;
    latency = int'(t - latency_from[s]);
    latency_from[s] = -1;
    if (latency < latency_min[s]) latency_min[s] = latency;
    if (latency > latency_max[s]) latency_max[s] = latency;
    if (latency > latency_worst) latency_worst = latency;
    if (latency > 10) report($sformatf("edge %0d: first record of shank %0d after %0d cycles", t, s, latency));
  endfunction

  function automatic void drive_adc(longint t);
    adc_cycle_t c;
    bit hold;
    c = '0;
    hold = 0;
    if (adc_queue.size() > 0 && adc_queue[0].frame != 0) begin
      for (int s = 0; s < SHANKS; s++) if (adc_queue[0].frame[s] && idle_run[s] < 8) hold = 1;
      if (t <= frame_hold_until) hold = 1;
      if (hold_for_retire && model.retire_busy_until() + RETIRE_SPACING > t) hold = 1;
    end
    if (adc_queue.size() > 0 && !hold) c = adc_queue.pop_front();
    adc0_valid = c.valid[0];
    adc1_valid = c.valid[1];
    adc2_valid = c.valid[2];
    adc3_valid = c.valid[3];
    adc0_frame = c.frame[0];
    adc1_frame = c.frame[1];
    adc2_frame = c.frame[2];
    adc3_frame = c.frame[3];
    adc0_sample = c.samples[9:0];
    adc1_sample = c.samples[19:10];
    adc2_sample = c.samples[29:20];
    adc3_sample = c.samples[39:30];
    // time first records only from frame starts that find retirement idle
    for (int s = 0; s < SHANKS; s++) begin
      idle_run[s] = c.valid[s] ? 0 : idle_run[s] + 1;
      if (c.valid[s] && c.frame[s])
        latency_from[s] = (!core_in_reset && t > release_guard && model.retire_busy_until() + RETIRE_SPACING <= t)
                          ? t : -1;
    end
    if (c.frame != 0) begin
      last_frame_edge = t;
      frames_sent++;
    end
    model.beats(t, c.valid, c.frame, c.samples);
  endfunction

  always @(negedge clk) begin
    longint t;
    bit ready;
    t = cycle + 1;
    if (!checks_on) begin
      adc0_valid = 0;
      adc1_valid = 0;
      adc2_valid = 0;
      adc3_valid = 0;
      adc0_frame = 0;
      adc1_frame = 0;
      adc2_frame = 0;
      adc3_frame = 0;
      snip_ready = 0;
      if (rst_n === 1'b0) reset_edges++;
      if (reset_edges >= 2 && model_ready) begin
        checks_on = 1;
        core_in_reset = 1;
        model.core_reset(t);
      end
    end else if (!finished) begin
      if (rst_n !== 1'b1) begin
        if (!core_in_reset) begin
          core_in_reset = 1;
          model.core_reset(t);
          for (int s = 0; s < SHANKS; s++) latency_from[s] = -1;
        end
      end else if (core_in_reset) begin
        core_in_reset = 0;
        model.core_release(t);
        release_guard = t + RELEASE_OPEN + 1;
        if (model.config_open_until() > frame_hold_until) frame_hold_until = model.config_open_until();
      end

      model.check_event(t, evt_valid, evt_data);
      track_records(t);

      ready = choose_ready();
      snip_ready = ready;
      model.check_snippet(t, snip_valid, snip_data, ready);
      model.queue_step(t);
      drain_model_errors();

      drive_adc(t);
      drain_model_errors();
    end
  end

  // APB: sample 1 ns before each rising pclk edge

  function automatic void apb_sample();
    longint t;
    bit read_access;
    t = cycle + 1;
    pclk_edge++;
    update_core_view();
    if (presetn !== 1'b1) begin
      if (!apb_in_reset && apb_checks_on) begin
        reg_config = CONFIG_DEFAULT;
        foreach (counter_reg[i]) counter_reg[i] = 0;
        counter_known = 1;
        if (model_ready) model.apb_reset();
      end
      apb_in_reset = 1;
      apb_since_release = 0;
    end else if (apb_in_reset) begin
      apb_in_reset = 0;
      apb_since_release = 1;
      if (apb_checks_on && model_ready) begin
        model.apb_release(t);
        if (model.config_open_until() > frame_hold_until) frame_hold_until = model.config_open_until();
      end
    end else if (apb_since_release < 1000) begin
      apb_since_release++;
    end
    if (!apb_checks_on) begin
      if (presetn === 1'b0) apb_checks_on = 1;
      return;
    end
    if (apb_in_reset) begin
      if (apb_pready !== 1'b0) report($sformatf("edge %0d: apb_pready is %b while presetn is low", t, apb_pready));
    end else if (apb_since_release >= 4) begin
      if (apb_pready !== 1'b1) report($sformatf("edge %0d: apb_pready is %b out of reset", t, apb_pready));
    end
    read_access = (apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pwrite === 1'b0);
    if (!read_access && apb_prdata !== 32'h0)
      report($sformatf("edge %0d: apb_prdata is %h outside a read access phase", t, apb_prdata));
    if (apb_phase == 2 && apb_pready === 1'b1) begin
      apb_complete = 1;
      apb_sampled_data = apb_prdata;
      apb_sampled_err = apb_pslverr;
      apb_complete_edge = t;
      apb_complete_pclk_edge = pclk_edge;
      apb_complete_view = decided_view;
      if ($isunknown(apb_pslverr) || (read_access && $isunknown(apb_prdata)))
        report($sformatf("edge %0d: unknown APB response %h %b", t, apb_prdata, apb_pslverr));

      // tell the model at the edge the access completes
      if (apb_pwrite && apb_paddr == ADDR_CONFIG && apb_pslverr === 1'b0) begin
        reg_config = apb_pwdata & CONFIG_MASK;
        model.config_written(t, reg_config);
        config_phase = int'(t - last_frame_edge);
      end
      if (!apb_pwrite && apb_paddr == ADDR_STATUS && apb_pslverr === 1'b0 && apb_prdata[1] === 1'b0 &&
          decided_view == 0)
        model.config_settled(t);
    end
  endfunction

  always @(negedge pclk) begin
    if (apb_phase == 2 && apb_complete) begin
      apb_rsp_data.push_back(apb_sampled_data);
      apb_rsp_err.push_back(apb_sampled_err);
      apb_rsp_edge.push_back(apb_complete_edge);
      apb_rsp_pclk_edge.push_back(apb_complete_pclk_edge);
      apb_rsp_view.push_back(apb_complete_view);
      apb_complete = 0;
      apb_phase = 0;
    end
    if (apb_phase == 1) begin
      apb_penable = 1'b1;
      apb_phase = 2;
    end else if (apb_phase == 0) begin
      if (apb_queue.size() > 0) begin
        apb_request_t r;
        r = apb_queue.pop_front();
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = r.write;
        apb_paddr = r.addr;
        apb_pwdata = r.wdata;
        apb_phase = 1;
      end else begin
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        apb_paddr = 12'h0;
        apb_pwdata = 32'h0;
      end
    end
  end

  task automatic apb_post(input bit write, input bit [11:0] addr, input bit [31:0] wdata);
    apb_request_t r;
    r.write = write;
    r.addr = addr;
    r.wdata = wdata;
    apb_queue.push_back(r);
  endtask

  task automatic apb_collect(output bit [31:0] data, output bit err, output longint t);
    while (apb_rsp_data.size() == 0) @(posedge pclk);
    data = apb_rsp_data.pop_front();
    err = apb_rsp_err.pop_front();
    t = apb_rsp_edge.pop_front();
    apb_collected_pclk_edge = apb_rsp_pclk_edge.pop_front();
    apb_collected_view = apb_rsp_view.pop_front();
  endtask

  task automatic apb_read(input bit [11:0] addr, output bit [31:0] data, output bit err, output longint t);
    apb_post(1'b0, addr, 32'h0);
    apb_collect(data, err, t);
  endtask

  task automatic apb_write(input bit [11:0] addr, input bit [31:0] wdata, output bit err, output longint t);
    bit [31:0] unused;
    apb_post(1'b1, addr, wdata);
    apb_collect(unused, err, t);
  endtask

  // Register expectations

  // The core as the APB side sees it at the coming pclk edge, and at the edge before
  // 0: out of reset, 1: in reset, 2: either. An edge sees the core in reset from
  // the first edge after rst_n falls to the second after it rises, whatever
  // presetn does. A change less than RESET_EDGE_MARGIN before an edge may count
  // from that edge or the next. An access is judged by the view at the edge
  // before it completes, which decided it.
  function automatic void update_core_view();
    if (rst_n_changed != rst_n_seen) begin
      rst_n_seen = rst_n_changed;
      edges_since_rst_n = 1;
      rst_n_close = $realtime + 1.0 - rst_n_changed < RESET_EDGE_MARGIN;
      // A release between the last sample and its edge would be counted one edge late
      if (rst_n === 1'b1 && $realtime + 1.0 - rst_n_changed > PCLK_PERIOD)
        report($sformatf("rst_n rose within 1 ns ahead of pclk edge %0d, which the bench cannot place", pclk_edge - 1));
    end else if (edges_since_rst_n < 1000) begin
      edges_since_rst_n++;
    end
    decided_view = edge_view;
    if (rst_n !== 1'b1) edge_view = (rst_n_close && edges_since_rst_n == 1) ? 2 : 1;
    else if (edges_since_rst_n <= 2) edge_view = 1;
    else if (edges_since_rst_n == 3 && rst_n_close) edge_view = 2;
    else edge_view = 0;
  endfunction

  // STATUS d of the access last collected
  function automatic void check_status(bit [31:0] d, bit err, string where);
    int view;
    view = apb_collected_view;
    if (err) report($sformatf("%s: STATUS read failed", where));
    if (d[31:3] != 0) report($sformatf("%s: STATUS %h has bits above 2 set", where, d));
    if (view == 0 && d[0]) report($sformatf("%s: STATUS.core_reset is 1 out of reset", where));
    if (view == 1 && !d[0]) report($sformatf("%s: STATUS.core_reset is 0 in reset", where));
  endfunction

  task automatic read_status(output bit [31:0] d, output longint t, input string where);
    bit err;
    apb_read(ADDR_STATUS, d, err, t);
    check_status(d, err, where);
  endtask

  task automatic expect_read(input bit [11:0] addr, input bit [31:0] value, input string where);
    bit [31:0] d;
    bit err;
    longint t;
    apb_read(addr, d, err, t);
    if (err || d !== value)
      report($sformatf("%s: read of %h gave %h (pslverr %b), expected %h", where, addr, d, err, value));
  endtask

  task automatic check_counters_held(input string where);
    if (!counter_known) return;
    for (int i = 0; i < 6; i++) expect_read(ADDR_COUNTERS + 12'(4 * i), {16'h0, counter_reg[i]}, where);
  endtask

  // Write CONFIG, check STATUS right behind it, and wait for the core when asked
  task automatic write_config(input bit [31:0] v, input bit settle, output bit accepted);
    bit [31:0] d;
    bit err;
    longint t_write;
    longint t;
    int view;
    int polls;
    apb_post(1'b1, ADDR_CONFIG, v);
    apb_post(1'b0, ADDR_STATUS, 32'h0);
    apb_collect(d, err, t_write);
    view = apb_collected_view;
    accepted = !err;
    if (view == 0 && err) report($sformatf("edge %0d: CONFIG write failed out of reset", t_write));
    if (view == 1 && !err) report($sformatf("edge %0d: CONFIG write accepted while the core is in reset", t_write));
    apb_collect(d, err, t);
    check_status(d, err, "STATUS after CONFIG write");
    if (accepted && view == 0 && apb_collected_view == 0 && !d[1])
      report($sformatf("edge %0d: STATUS.config_busy is 0 right after a CONFIG write", t));
    if (!settle || !accepted) return;
    polls = 0;
    while (d[1] && polls < STATUS_POLLS) begin
      read_status(d, t, "STATUS while the configuration is sent");
      polls++;
    end
    if (d[1]) report($sformatf("edge %0d: STATUS.config_busy still 1 after %0d reads", t, polls));
  endtask

  // Take a snapshot and hold every counter against the model
  task automatic snapshot_check(input string where);
    bit [31:0] d;
    bit err;
    longint t_request;
    longint t_done;
    apb_post(1'b1, ADDR_CONTROL, 32'h1);
    apb_post(1'b0, ADDR_STATUS, 32'h0);
    apb_collect(d, err, t_request);
    if (err) report($sformatf("%s: CONTROL write failed", where));
    apb_collect(d, err, t_done);
    check_status(d, err, where);
    snapshot_landed(where, t_request, d, t_done);
  endtask

  // Follow a snapshot from the STATUS read d right behind its request
  task automatic snapshot_landed(input string where, input longint t_request, input bit [31:0] d,
                                 input longint t_done);
    bit err;
    longint t;
    bit [31:0] value[6];
    sed_count_bounds b;
    int polls;
    if (!d[2]) report($sformatf("%s: STATUS.snapshot_busy is 0 right after the request", where));
    polls = 0;
    while (d[2] && polls < STATUS_POLLS) begin
      read_status(d, t_done, where);
      polls++;
    end
    if (d[2]) report($sformatf("%s: STATUS.snapshot_busy still 1 after %0d reads", where, polls));
    for (int i = 0; i < 6; i++) begin
      apb_read(ADDR_COUNTERS + 12'(4 * i), value[i], err, t);
      if (err) report($sformatf("%s: read of %s failed", where, counter_name[i]));
    end
    while (cycle < t_done + COUNT_SKEW + 2) @(posedge clk);
    b = model.counter_bounds(t_request, t_done);
    for (int i = 0; i < 6; i++) begin
      int offset;
      offset = (int'(value[i][15:0]) - b.low[i]) & 32'hffff;
      if (value[i][31:16] != 0 || offset > b.high[i] - b.low[i])
        report($sformatf("%s: %s reads %0d, expected %0d to %0d (mod 65536)", where, counter_name[i],
                         value[i], b.low[i] & 32'hffff, b.high[i] & 32'hffff));
      counter_reg[i] = value[i][15:0];
    end
    counter_known = 1;
    note($sformatf("%s: snapshot EVENTS %0d OVERFLOWS %0d SNIPPETS_SENT %0d SNIPPETS_DROPPED %0d STALE_WORDS %0d FRAMING_ERRORS %0d",
                   where, value[0], value[1], value[2], value[3], value[4], value[5]));
  endtask

  // ADC stimulus

  function automatic bit [9:0] site_sample(int s, int site);
    int v;
    if (spike[s][site] != 0) v = -spike[s][site];
    else if (noise_signed) v = rng.range(-noise_max, noise_max);
    else v = rng.range(0, noise_max);
    if (v < -512) v = -512;
    if (v > 511) v = 511;
    return v[9:0];
  endfunction

  function automatic void clear_spikes();
    foreach (spike[s, i]) spike[s][i] = 0;
  endfunction

  function automatic void spike_at(int s, int row, int col, int amp);
    spike[s][2 * row + col] = amp;
  endfunction

  // Sites of rows phase, phase+3, ... on one shank
  function automatic void spike_rows(int s, int phase, int amp_low, int amp_high);
    for (int row = phase; row < ROWS; row += 3) spike_at(s, row, rng.below(2), rng.range(amp_low, amp_high));
  endfunction

  function automatic void push_idle(int n);
    adc_cycle_t c;
    c = '0;
    repeat (n) adc_queue.push_back(c);
  endfunction

  // One frame with beats[s] beats per shank, all starting together; returns its cycles
  function automatic int push_frame(int b0, int b1, int b2, int b3, int gaps);
    int beats[SHANKS];
    int next[SHANKS];
    int cycles;
    adc_cycle_t c;
    bit more;
    beats = '{b0, b1, b2, b3};
    push_idle(8);
    cycles = 8;
    c = '0;
    for (int s = 0; s < SHANKS; s++) begin
      next[s] = 0;
      if (beats[s] > 0) begin
        c.valid[s] = 1;
        c.frame[s] = 1;
        c.samples[10 * s +: 10] = site_sample(s, 0);
        next[s] = 1;
      end
    end
    adc_queue.push_back(c);
    cycles++;
    more = 1;
    while (more) begin
      more = 0;
      c = '0;
      for (int s = 0; s < SHANKS; s++) begin
        if (next[s] < beats[s] && !rng.chance(gaps)) begin
          c.valid[s] = 1;
          c.samples[10 * s +: 10] = site_sample(s, next[s] % SITES);
          next[s]++;
        end
        if (next[s] < beats[s]) more = 1;
      end
      adc_queue.push_back(c);
      cycles++;
    end
    clear_spikes();
    return cycles;
  endfunction

  function automatic void push_short_frame(int idle);
    void'(push_frame(SITES, SITES, SITES, SITES, 0));
    push_idle(idle);
  endfunction

  function automatic void push_real_frame();
    int used;
    used = push_frame(SITES, SITES, SITES, SITES, 0);
    push_idle(REAL_FRAME - used);
  endfunction

  // Beats that carry no frame start, on every shank
  function automatic void push_loose_beats(int n);
    adc_cycle_t c;
    for (int i = 0; i < n; i++) begin
      c = '0;
      for (int s = 0; s < SHANKS; s++) begin
        c.valid[s] = 1;
        c.samples[10 * s +: 10] = site_sample(s, i % SITES);
      end
      adc_queue.push_back(c);
    end
  endfunction

  // Beats that carry no frame start, at one level on every shank
  function automatic void push_level_beats(int n, int level);
    adc_cycle_t c;
    c = '0;
    c.valid = 4'hf;
    for (int s = 0; s < SHANKS; s++) c.samples[10 * s +: 10] = level[9:0];
    repeat (n) adc_queue.push_back(c);
  endfunction

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_adc(input int ahead);
    while (adc_queue.size() > ahead) @(posedge clk);
  endtask

  task automatic wait_quiet(input int limit);
    int n;
    n = 0;
    while (!model.quiet(cycle) && n < limit) begin
      @(posedge clk);
      n++;
    end
  endtask

  // Frame starts seen by the core since its reset
  function automatic int core_frames();
    return model.frames_seen[0];
  endfunction

  // Reset control

  // Move a reset edge a quarter clk cycle past a rising edge, and one cycle
  // further when that lands within 2 ns of an APB sampling instant, so that
  // no sample races the edge.
  task automatic reset_edge_time();
    real phase;
    @(posedge clk);
    #(period_ns / 4.0);
    phase = $realtime - 3.7 - PCLK_PERIOD / 2.0 + 1.0;
    phase = phase - PCLK_PERIOD * $floor(phase / PCLK_PERIOD);
    if (phase < 2.0 || phase > PCLK_PERIOD - 2.0) begin
      @(posedge clk);
      #(period_ns / 4.0);
    end
  endtask

  task automatic set_rst_n(input logic v);
    reset_edge_time();
    rst_n = v;
    rst_n_changed = $realtime;
  endtask

  task automatic set_presetn(input logic v);
    reset_edge_time();
    presetn = v;
  endtask

  // Both resets on one edge
  task automatic set_both(input logic v);
    reset_edge_time();
    rst_n = v;
    presetn = v;
    rst_n_changed = $realtime;
  endtask

  // kind 0: rst_n, 1: presetn, 2: both
  task automatic apply_reset(input int kind, input logic v);
    case (kind)
      0: set_rst_n(v);
      1: set_presetn(v);
      default: set_both(v);
    endcase
  endtask

  task automatic wait_status_clear(input string where);
    bit [31:0] d;
    longint t;
    int polls;
    polls = 0;
    d = 32'h7;
    while ((d[2:0] != 0) && polls < STATUS_POLLS) begin
      read_status(d, t, where);
      polls++;
    end
    if (d[2:0] != 0) report($sformatf("%s: STATUS stays %h", where, d));
  endtask

  task automatic start_up();
    bit [31:0] d;
    longint t;
    #(400.0);
    set_presetn(1'b1);
    #(37.0);
    set_rst_n(1'b1);
    #(1000.0);
    wait_status_clear("start-up");
    expect_read(ADDR_ID, ID_VALUE, "start-up");
    expect_read(ADDR_CONFIG, CONFIG_DEFAULT, "start-up");
    while (cycle <= frame_hold_until) @(posedge clk);
    note("start-up done");
  endtask

  function automatic bit [31:0] make_config(int enable, int threshold, int refractory, int noise_shift);
    bit [31:0] v;
    v = 0;
    v[0] = enable[0];
    v[8:4] = threshold[4:0];
    v[20:16] = refractory[4:0];
    v[27:24] = noise_shift[3:0];
    return v;
  endfunction

  task automatic finish_run();
    finished = 1;
    model.drain_check(cycle);
    drain_model_errors();
    note($sformatf("records %0d, snippets %0d, stale words %0d, samples checked %0d, requests left waiting %0d",
                   records_seen, model.sent_log.total(), model.stale_words_seen, model.specified_samples_checked,
                   model.left_waiting));
    note($sformatf("queue full drops %0d (%0d more undecided), readings open %0d, free-entry offsets still consistent %s",
                   model.full_drops, model.maybe_full_count, model.branches.size(), model.offsets_text()));
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d failures in test %s", error_count, test_name);
    $finish;
  endtask

  // Tests

  // Sustained bursts at the real frame period
  task automatic run_workload();
    start_up();
    noise_max = 12;
    ready_mode = 0;
    for (int f = 0; f < 31; f++) begin
      if (f == 1 || f == 6 || f == 11) begin
        for (int s = 0; s < SHANKS; s++) spike_rows(s, rng.below(3), 150, 511);
      end else if (f < 12 && rng.chance(50)) begin
        spike_at(rng.below(SHANKS), rng.below(ROWS), rng.below(2), rng.range(80, 511));
      end
      push_real_frame();
      wait_adc(REAL_FRAME);
      if (f % 5 == 0) note($sformatf("frame %0d queued, %0d records so far", f, records_seen));
    end
    wait_adc(0);
    wait_quiet(20000);
    snapshot_check("workload end");
    $display("FIGURE snippets_per_frame %0.2f", model.snippets_per_period(REAL_FRAME));
    if (model.snippets_per_period(REAL_FRAME) < 16.0)
      report($sformatf("%0.2f snippets per frame while backlogged, fewer than 16",
                       model.snippets_per_period(REAL_FRAME)));
  endtask

  // Event latency of each shank alone
  task automatic run_latency();
    int worst;
    int best;
    start_up();
    noise_max = 10;
    ready_mode = 0;
    foreach (latency_min[s]) begin
      latency_min[s] = 1000;
      latency_max[s] = -1;
    end
    for (int round = 0; round < 2; round++) begin
      for (int s = 0; s < SHANKS; s++) begin
        note($sformatf("latency: spike on shank %0d", s));
        push_short_frame(30);
        spike_at(s, rng.range(2, 45), rng.below(2), rng.range(200, 500));
        push_short_frame(30);
        for (int f = 0; f < 7; f++) push_short_frame(30);
        wait_adc(0);
      end
    end
    for (int f = 0; f < 20; f++) push_short_frame(30);
    wait_adc(0);
    wait_quiet(20000);
    worst = -1;
    best = 1000;
    for (int s = 0; s < SHANKS; s++) begin
      note($sformatf("shank %0d event latency %0d to %0d cycles", s, latency_min[s], latency_max[s]));
      if (latency_max[s] < 0) report($sformatf("no record seen from shank %0d", s));
      if (latency_max[s] != latency_min[s]) report($sformatf("latency of shank %0d varies", s));
      if (latency_max[s] > worst) worst = latency_max[s];
      if (latency_min[s] < best) best = latency_min[s];
    end
    $display("FIGURE event_latency_cycles %0d", worst);
    $display("FIGURE event_latency_spread_cycles %0d", worst - best);
    if (worst - best != 0) report($sformatf("event latency differs between shanks by %0d cycles", worst - best));
    if (worst > 10) report($sformatf("event latency %0d cycles exceeds 10", worst));
  endtask

  // All four shanks retire in the same frame
  task automatic run_retire();
    start_up();
    noise_max = 10;
    ready_mode = 1;
    ready_percent = 80;
    for (int round = 0; round < 14; round++) begin
      int count[SHANKS];
      for (int s = 0; s < SHANKS; s++) begin
        count[s] = (round < 4) ? ((round + s) % 4) * 5 + 1 : rng.range(0, 16);
        if (round == 4) count[s] = 16;
        for (int i = 0; i < count[s]; i++) spike_at(s, 3 * i + (round % 3), rng.below(2), rng.range(100, 511));
      end
      note($sformatf("retire round %0d: %0d %0d %0d %0d troughs", round, count[0], count[1], count[2], count[3]));
      push_short_frame(24);
      for (int f = 0; f < 4; f++) push_short_frame(24);
      wait_adc(200);
    end
    for (int f = 0; f < 26; f++) push_short_frame(24);
    wait_adc(0);
    wait_quiet(20000);
    snapshot_check("retire end");
    if (latency_worst > 10) report($sformatf("worst first-record latency %0d cycles", latency_worst));
    note($sformatf("worst first-record latency %0d cycles", latency_worst));
  endtask

  // Short, long and restarted bursts; core reset released mid-burst
  task automatic run_bursts();
    start_up();
    noise_max = 24;
    noise_signed = 1;
    ready_mode = 1;
    ready_percent = 70;
    for (int f = 0; f < 40; f++) begin
      int b[SHANKS];
      int kind;
      kind = rng.below(6);
      for (int s = 0; s < SHANKS; s++) begin
        case (kind)
          0: b[s] = rng.range(1, 95);
          1: b[s] = rng.range(97, 140);
          2: b[s] = SITES;
          3: b[s] = rng.range(1, 12);
          default: b[s] = rng.range(60, 130);
        endcase
      end
      if (rng.chance(40)) spike_at(rng.below(SHANKS), rng.below(ROWS), rng.below(2), rng.range(100, 511));
      void'(push_frame(b[0], b[1], b[2], b[3], (kind == 4) ? 30 : 0));
      push_idle(rng.range(0, 40));
      if (f == 12 || f == 28) begin
        wait_adc(0);
        push_loose_beats(150);
        void'(push_frame(SITES, SITES, SITES, SITES, 0));
        wait_adc(120);
        note("core reset during a burst");
        set_rst_n(1'b0);
        #(RESET_MIN);
        set_rst_n(1'b1);
        note("core reset released mid-burst");
        wait_adc(0);
        push_loose_beats(60);
      end
      if (f % 10 == 9) begin
        wait_adc(0);
        snapshot_check($sformatf("bursts frame %0d", f));
      end
    end
    // Put shanks 0 and 1 four frames ahead of shanks 2 and 3 for the rest of
    // the run, so that each request must be aged against its own shank's F.
    note("bursts: four frames on shanks 0 and 1 alone");
    noise_signed = 0;
    for (int f = 0; f < 4; f++) begin
      void'(push_frame(SITES, SITES, 0, 0, 0));
      push_idle(20);
    end
    push_short_frame(20);
    for (int s = 0; s < SHANKS; s++) spike_at(s, rng.range(2, 45), rng.below(2), rng.range(150, 511));
    push_short_frame(20);
    for (int f = 0; f < 30; f++) push_short_frame(20);
    wait_adc(0);
    wait_quiet(30000);
    snapshot_check("bursts end");
  endtask

  // CONFIG written at every phase of a frame
  task automatic run_config();
    bit accepted;
    int period;
    int enable;
    int near_start;
    bit [31:0] v;
    start_up();
    noise_max = 10;
    ready_mode = 1;
    ready_percent = 90;
    hold_for_retire = 1;

    // noise_shift while no frames run
    for (int i = 0; i < 3; i++) begin
      v = make_config(1, rng.range(0, 31), rng.range(0, 12), (i == 0) ? 0 : ((i == 1) ? 15 : 6));
      write_config(v, 1, accepted);
      for (int f = 0; f < 4; f++) begin
        for (int s = 0; s < SHANKS; s++) spike_at(s, 3 * ((core_frames() + f) % 16) + s % 3, rng.below(2),
                                                  rng.range(60, 511));
        push_short_frame(40);
      end
      wait_adc(0);
    end

    period = 8 + 96 + 40;
    enable = 0;
    near_start = 0;
    for (int trial = 0; trial < 30; trial++) begin
      int phase;
      int offset;
      longint fs;
      // frames with a trough on every shank
      for (int f = 0; f < 9; f++) begin
        for (int s = 0; s < SHANKS; s++)
          spike_at(s, 3 * ((frames_sent + f) % 16) + s % 3, rng.below(2), rng.range(150, 511));
        push_short_frame(40);
      end
      // half the trials aim at the cycles around a frame start
      phase = (trial < 15) ? (trial * 10) % period : trial - 15 - 7;
      wait_adc(9 * period - period);
      fs = last_frame_edge;
      while (cycle < fs + period + phase - 20) @(posedge clk);
      v = make_config(enable, rng.range(0, 31), rng.range(0, 12), 6);
      if (trial % 7 == 3) begin
        bit [31:0] first;
        first = make_config(!enable, rng.range(0, 31), rng.range(0, 12), 6);
        write_config(first, 0, accepted);
      end
      write_config(v, 1, accepted);
      offset = config_phase;
      if (offset <= 8 || offset >= period - 8) near_start++;
      note($sformatf("config trial %0d: CONFIG %h written %0d cycles after a frame start", trial, v, offset));
      enable = !enable;
      wait_adc(0);
    end
    note($sformatf("%0d of 30 writes landed within 8 cycles of a frame start", near_start));
    for (int f = 0; f < 30; f++) push_short_frame(40);
    wait_adc(0);
    wait_quiet(30000);
    snapshot_check("config end");
  endtask

  // One reset while a configuration or snapshot transfer runs
  task automatic reset_trial(input int kind, input int transfer, input real offset, input int first_access);
    bit [31:0] d;
    bit err;
    bit accepted;
    longint t;
    bit [31:0] v;
    v = make_config(rng.below(2), rng.range(0, 31), rng.range(0, 12), 6);
    if (transfer == 0) begin
      apb_write(ADDR_CONFIG, v, err, t);
      if (err) report("CONFIG write failed before a reset");
    end else begin
      apb_write(ADDR_CONTROL, 32'h1, err, t);
      if (err) report("CONTROL write failed before a reset");
    end
    #(offset);
    apply_reset(kind, 1'b0);
    #(RESET_MIN + real'(rng.below(40)));
    apply_reset(kind, 1'b1);
    if (transfer == 1 && kind == 0) counter_known = 0;

    // access in the first cycle after the reset ends
    case (first_access)
      0: begin
        apb_read(ADDR_STATUS, d, err, t);
        check_status(d, err, "STATUS right after a reset");
      end
      1: begin
        write_config(make_config(1, rng.range(0, 31), rng.range(0, 12), 6), 0, accepted);
      end
      2: begin
        apb_read(ADDR_CONFIG, d, err, t);
        if (err || d != reg_config)
          report($sformatf("CONFIG reads %h right after a reset, expected %h", d, reg_config));
      end
      default: begin
        apb_read(ADDR_ID, d, err, t);
        if (err || d != ID_VALUE) report($sformatf("ID reads %h right after a reset", d));
      end
    endcase

    wait_status_clear("after a reset");
    expect_read(ADDR_CONFIG, reg_config, "CONFIG after a reset");
    check_counters_held("counters after a reset");
    while (cycle <= frame_hold_until) @(posedge clk);

    // show which configuration the core uses
    push_short_frame(12);
    for (int s = 0; s < SHANKS; s++) spike_at(s, rng.range(0, 47), rng.below(2), rng.range(100, 511));
    push_short_frame(12);
    for (int f = 0; f < 7; f++) push_short_frame(12);
    wait_adc(0);
    wait_cycles(40);
    snapshot_check("after a reset");
  endtask

  task automatic run_resets();
    string kinds[3] = '{"rst_n", "presetn", "both"};
    start_up();
    noise_max = 10;
    ready_mode = 1;
    ready_percent = 85;

    // a long core reset
    note("long core reset");
    begin
      bit [31:0] d;
      bit err;
      longint t;
      snapshot_check("before the long reset");
      set_rst_n(1'b0);
      #(1000.0);
      read_status(d, t, "STATUS during a long core reset");
      apb_write(ADDR_CONFIG, 32'h0000_0001, err, t);
      if (!err) report("CONFIG write accepted while the core is in reset");
      apb_write(ADDR_CONTROL, 32'h1, err, t);
      if (!err) report("CONTROL write accepted while the core is in reset");
      expect_read(ADDR_CONFIG, reg_config, "CONFIG during a core reset");
      expect_read(ADDR_ID, ID_VALUE, "ID during a core reset");
      check_counters_held("counters during a core reset");
      read_status(d, t, "STATUS during a long core reset");
      set_rst_n(1'b1);
      wait_status_clear("after the long reset");
      check_counters_held("counters after the long reset");
    end

    // resets against every cycle of a transfer
    for (int transfer = 0; transfer < 2; transfer++) begin
      for (int kind = 0; kind < 3; kind++) begin
        note($sformatf("%s resets during %s transfers", kinds[kind], transfer ? "snapshot" : "configuration"));
        for (int step = 0; step < 8; step++) begin
          reset_trial(kind, transfer, 100.0 * step + real'(rng.below(100)), (step + kind) % 4);
        end
      end
    end

    // resets in the middle of traffic, with a snippet on the port
    ready_mode = 1;
    ready_percent = 60;
    for (int kind = 0; kind < 3; kind++) begin
      int f;
      note($sformatf("%s reset during traffic", kinds[kind]));
      f = 0;
      while (!(model.in_service() && model.words_taken > 10)) begin
        if (adc_queue.size() < 300) begin
          if (f == 2) for (int s = 0; s < SHANKS; s++) spike_rows(s, rng.below(3), 100, 511);
          if (f > 2 && rng.chance(30)) spike_at(rng.below(SHANKS), rng.below(ROWS), rng.below(2), rng.range(100, 511));
          push_short_frame(100);
          f++;
        end
        @(posedge clk);
      end
      note($sformatf("%s reset with word %0d of a snippet on the port", kinds[kind], model.words_taken));
      apply_reset(kind, 1'b0);
      #(RESET_MIN);
      apply_reset(kind, 1'b1);
      wait_status_clear("after a reset in traffic");
      expect_read(ADDR_CONFIG, reg_config, "CONFIG after a reset in traffic");
      check_counters_held("counters after a reset in traffic");
      wait_adc(0);
      push_short_frame(100);
      for (int s = 0; s < SHANKS; s++) spike_rows(s, rng.below(3), 100, 511);
      for (int f = 0; f < 28; f++) push_short_frame(100);
      wait_adc(0);
      wait_quiet(20000);
      snapshot_check("after a reset in traffic");
    end
  endtask

  // A long snip_ready stall in the middle of a snippet
  task automatic run_stall();
    int p0;
    start_up();
    noise_max = 10;
    ready_mode = 0;
    p0 = 2;
    for (int f = 0; f < 60; f++) begin
      if (f == p0 || f == p0 + 5 || f == p0 + 10 || f == p0 + 15 || f == p0 + 20)
        for (int s = 0; s < SHANKS; s++) spike_rows(s, f % 3, 150, 511);
      void'(push_frame(SITES, SITES, SITES, SITES, 0));
      push_idle(300);
    end
    // stall once the first snippet is a third through
    while (!(model.in_service() && model.words_taken >= 27)) @(posedge clk);
    ready_mode = 2;
    note($sformatf("snip_ready held low at frame %0d", core_frames()));
    while (core_frames() < p0 + 33) @(posedge clk);
    ready_mode = 1;
    ready_percent = 75;
    note($sformatf("snip_ready released at frame %0d", core_frames()));
    wait_adc(0);
    wait_quiet(40000);
    snapshot_check("stall end");
  endtask

  // Events at the first and last rows
  task automatic run_edges();
    int rows[8] = '{0, 1, 46, 47, 2, 45, 44, 3};
    start_up();
    noise_max = 10;
    ready_mode = 1;
    ready_percent = 90;
    for (int round = 0; round < 8; round++) begin
      for (int s = 0; s < SHANKS; s++) begin
        spike_at(s, rows[round], (round + s) % 2, rng.range(100, 511));
        spike_at(s, 23, s % 2, rng.range(100, 511));
      end
      note($sformatf("troughs at row %0d", rows[round]));
      push_short_frame(30);
      for (int f = 0; f < 5; f++) push_short_frame(30);
    end
    for (int f = 0; f < 26; f++) push_short_frame(30);
    wait_adc(0);
    wait_quiet(20000);
    snapshot_check("edges end");
  endtask

  // Sixteen entries, then a neighbour in each entry's own row
  // The window must be empty, so that row 3i lands in entry i. The neighbour is
  // smaller where i has the given parity and larger elsewhere.
  task automatic window_sweep(input int parity);
    for (int s = 0; s < SHANKS; s++)
      for (int i = 0; i < 16; i++) spike_at(s, 3 * i, 0, rng.range(200, 260));
    push_short_frame(20);
    for (int s = 0; s < SHANKS; s++)
      for (int i = 0; i < 16; i++)
        spike_at(s, 3 * i, 1, (i % 2 == parity) ? rng.range(100, 150) : rng.range(300, 350));
    push_short_frame(20);
    for (int f = 0; f < 8; f++) push_short_frame(20);
    wait_adc(0);
  endtask

  // Dense window: replacements, equal amplitudes, and retirement across a short frame
  task automatic run_window();
    start_up();
    noise_max = 10;
    ready_mode = 1;
    ready_percent = 90;

    note("window: a larger trough replaces its neighbour");
    for (int s = 0; s < SHANKS; s++) spike_rows(s, 0, 100, 200);
    push_short_frame(20);
    for (int s = 0; s < SHANKS; s++) begin
      spike_at(s, 1, 0, 300);
      spike_at(s, 10, 1, 150);
      spike_at(s, 22, 1, 400);
      spike_at(s, 40, 0, 50);
    end
    push_short_frame(20);
    push_short_frame(20);
    for (int s = 0; s < SHANKS; s++) begin
      spike_at(s, 2, 1, 301);
      spike_at(s, 24, 0, 400);
      spike_at(s, 31, 0, 511);
    end
    push_short_frame(20);
    push_short_frame(20);
    for (int s = 0; s < SHANKS; s++) spike_at(s, 4, 0, 480);
    push_short_frame(20);
    for (int s = 0; s < SHANKS; s++) spike_rows(s, 1, 100, 511);
    push_short_frame(20);
    for (int f = 0; f < 8; f++) push_short_frame(20);
    wait_adc(0);

    note("window: troughs while entries retire");
    for (int round = 0; round < 6; round++) begin
      for (int s = 0; s < SHANKS; s++) spike_rows(s, round % 3, 100, 511);
      push_short_frame(20);
      for (int f = 0; f < 4; f++) push_short_frame(20);
      for (int s = 0; s < SHANKS; s++) spike_rows(s, (round + 1) % 3, 100, 511);
      push_short_frame(20);
    end
    for (int f = 0; f < 10; f++) push_short_frame(20);
    wait_adc(0);

    note("window: frame starts while entries still retire");
    hold_for_retire = 0;
    for (int round = 0; round < 2; round++) begin
      for (int s = 0; s < SHANKS; s++)
        for (int row = 0; row < ROWS; row += 6) spike_at(s, row, rng.below(2), rng.range(100, 511));
      push_short_frame(20);
      for (int s = 0; s < SHANKS; s++)
        for (int row = 3; row < ROWS; row += 6) spike_at(s, row, rng.below(2), rng.range(100, 511));
      push_short_frame(20);
      for (int f = 0; f < 4; f++) push_short_frame(20);
      for (int f = 0; f < 10; f++) void'(push_frame(1, 1, 1, 1, 0));
      wait_adc(0);
    end
    wait_adc(0);
    hold_for_retire = 1;

    note("window: every entry meets a smaller and a larger neighbour");
    for (int f = 0; f < 2; f++) push_short_frame(20);
    window_sweep(0);
    window_sweep(1);
    for (int f = 0; f < 30; f++) push_short_frame(20);
    wait_adc(0);
    wait_quiet(20000);
    snapshot_check("window end");
  endtask

  // A stall over 8,192 frames, and snippets right after reset
  task automatic run_wrap();
    int target;
    start_up();
    noise_max = 10;
    ready_mode = 0;
    push_short_frame(30);
    push_short_frame(30);
    spike_at(2, 20, 1, 400);
    push_short_frame(30);
    for (int s = 0; s < SHANKS; s++) if (s != 2) spike_at(s, 5 + 10 * s, 0, 300);
    push_short_frame(30);
    while (!(model.in_service() && model.words_taken >= 30)) begin
      if (adc_queue.size() < 200) push_short_frame(30);
      @(posedge clk);
    end
    adc_queue.delete();
    ready_mode = 2;
    note($sformatf("snip_ready held low at frame %0d", core_frames()));

    // frames of one beat each until F is 30 frames past the event frame,
    // after the frame number wrapped, so only the expiry rule covers most words
    wait_adc(0);
    target = int'(model.current.abs_frame) + FRAME_NUMBERS + 30;
    for (int now = core_frames(); now < target; now++) begin
      if (now == 8188 || now == 8191) spike_at(0, 0, 0, 200);
      void'(push_frame(1, 1, 1, 1, 0));
      if (adc_queue.size() > 900) wait_adc(450);
      if (now % 2048 == 0) note($sformatf("stalled at frame %0d", now));
      if (now == 200) begin
        wait_adc(0);
        snapshot_check("during the stall");
      end
    end
    wait_adc(0);
    ready_mode = 1;
    ready_percent = 80;
    note($sformatf("snip_ready released at frame %0d", core_frames()));
    for (int f = 0; f < 8; f++) push_short_frame(30);
    for (int s = 0; s < SHANKS; s++) spike_at(s, 30, 0, 400);
    for (int f = 0; f < 26; f++) push_short_frame(30);
    wait_adc(0);
    wait_quiet(20000);
    snapshot_check("wrap end");
  endtask

  // Site state after a core reset in traffic
  task automatic run_sites();
    bit accepted;
    start_up();
    noise_max = 10;
    ready_mode = 0;

    // Use the highest threshold and a slow noise shift, so that a noise level
    // left over from before the reset stays above troughs of 40 for the whole run.
    write_config(make_config(1, 31, 6, 8), 1, accepted);

    note("sites: core reset in traffic with -512 on every port");
    for (int f = 0; f < 6; f++) begin
      if (f == 1) for (int s = 0; s < SHANKS; s++) spike_rows(s, rng.below(3), 100, 511);
      push_short_frame(20);
    end
    // Drive -512 on every port until well after the release, so that a site word
    // that keeps anything through the reset holds a large value.
    push_level_beats(400, -512);
    wait_adc(360);
    set_rst_n(1'b0);
    #(RESET_MIN);
    set_rst_n(1'b1);
    wait_status_clear("after the core reset");
    wait_adc(0);

    // Visit site 0 alone until detection is on, so that a word left over from the
    // reset shows as a trough of 512 at the first full frame.
    note("sites: frames of one beat, then troughs of 20 to 40 at every site");
    noise_max = 0;
    for (int f = 0; f < 3; f++) void'(push_frame(1, 1, 1, 1, 0));

    // Space the six row and column patterns five frames apart, so that no trough
    // is a neighbour of another and each one must give its own record.
    for (int k = 0; k < 6; k++) begin
      for (int s = 0; s < SHANKS; s++)
        for (int row = k % 3; row < ROWS; row += 3) spike_at(s, row, k / 3, rng.range(20, 40));
      for (int f = 0; f < 5; f++) push_short_frame(20);
    end
    for (int f = 0; f < 30; f++) push_short_frame(20);
    wait_adc(0);
    wait_quiet(30000);
    snapshot_check("sites end");
  endtask

  // Register map, errors and counter wrap
  task automatic run_apb();
    bit [31:0] d;
    bit err;
    bit accepted;
    longint t;
    bit [11:0] unmapped[8] = '{12'h028, 12'h02c, 12'h030, 12'h040, 12'h100, 12'h400, 12'h800, 12'hffc};
    start_up();
    noise_max = 10;
    ready_mode = 0;

    note("apb: reads of every register");
    expect_read(ADDR_ID, ID_VALUE, "ID");
    expect_read(ADDR_CONFIG, CONFIG_DEFAULT, "CONFIG");
    expect_read(ADDR_CONTROL, 32'h0, "CONTROL");
    read_status(d, t, "STATUS");
    if (d != 0) report($sformatf("STATUS reads %h when idle", d));
    for (int i = 0; i < 6; i++) expect_read(ADDR_COUNTERS + 12'(4 * i), 32'h0, "counter before a snapshot");

    note("apb: CONFIG bits that are not listed");
    write_config(32'hffff_ffff, 1, accepted);
    expect_read(ADDR_CONFIG, CONFIG_MASK, "CONFIG after writing all ones");
    write_config(32'h0, 1, accepted);
    expect_read(ADDR_CONFIG, 32'h0, "CONFIG after writing zero");
    write_config(CONFIG_DEFAULT, 1, accepted);

    note("apb: unmapped addresses and read-only registers");
    foreach (unmapped[i]) begin
      apb_read(unmapped[i], d, err, t);
      if (!err || d != 0) report($sformatf("read of unmapped %h gave %h pslverr %b", unmapped[i], d, err));
      apb_write(unmapped[i], 32'hffff_ffff, err, t);
      if (!err) report($sformatf("write of unmapped %h completed without pslverr", unmapped[i]));
    end
    foreach (counter_name[i]) begin
      apb_write(ADDR_COUNTERS + 12'(4 * i), 32'h1234_5678, err, t);
      if (!err) report($sformatf("write of %s completed without pslverr", counter_name[i]));
    end
    apb_write(ADDR_ID, 32'h0, err, t);
    if (!err) report("write of ID completed without pslverr");
    apb_write(ADDR_STATUS, 32'h7, err, t);
    if (!err) report("write of STATUS completed without pslverr");
    expect_read(ADDR_ID, ID_VALUE, "ID after writes");
    expect_read(ADDR_CONFIG, CONFIG_DEFAULT, "CONFIG after writes elsewhere");
    read_status(d, t, "STATUS after writes");
    if (d != 0) report($sformatf("STATUS reads %h after refused writes", d));
    check_counters_held("counters after refused writes");

    note("apb: CONTROL with bit 0 clear");
    apb_post(1'b1, ADDR_CONTROL, 32'hffff_fffe);
    apb_post(1'b0, ADDR_STATUS, 32'h0);
    apb_collect(d, err, t);
    if (err) report("CONTROL write of 0 failed");
    apb_collect(d, err, t);
    if (d[2]) report("CONTROL write with bit 0 clear started a snapshot");

    note("apb: events, then a snapshot requested twice");
    for (int s = 0; s < SHANKS; s++) spike_rows(s, s % 3, 100, 511);
    for (int f = 0; f < 9; f++) push_short_frame(20);
    wait_adc(0);
    wait_cycles(50);
    apb_post(1'b1, ADDR_CONTROL, 32'h1);
    apb_post(1'b1, ADDR_CONTROL, 32'h1);
    apb_collect(d, err, t);
    if (err) report("first snapshot request failed");
    apb_collect(d, err, t);
    if (err) report("snapshot request while busy completed with pslverr");
    wait_status_clear("after two snapshot requests");
    snapshot_check("after events");

    note("apb: two CONFIG writes back to back");
    apb_post(1'b1, ADDR_CONFIG, make_config(0, 20, 6, 6));
    apb_post(1'b1, ADDR_CONFIG, make_config(1, 4, 2, 6));
    apb_collect(d, err, t);
    if (err) report("first of two CONFIG writes failed");
    apb_collect(d, err, t);
    if (err) report("second of two CONFIG writes failed");
    wait_status_clear("after two CONFIG writes");
    expect_read(ADDR_CONFIG, make_config(1, 4, 2, 6), "CONFIG after two writes");
    for (int s = 0; s < SHANKS; s++) spike_rows(s, 1, 100, 511);
    for (int f = 0; f < 9; f++) push_short_frame(20);
    wait_adc(0);

    note("apb: framing error counter past 65,535");
    push_loose_beats(16500);
    wait_adc(0);
    wait_cycles(20);
    snapshot_check("after 66,000 ignored beats");
    for (int f = 0; f < 30; f++) push_short_frame(20);
    wait_adc(0);
    wait_quiet(20000);
    snapshot_check("apb end");
  endtask

  // Test lists

  string test_list[$];

  // Split a comma-separated +test= value into test_list
  // The value comes back when it names several tests, and never matches a
  // single test name otherwise.
  function automatic string tests_listed(string text);
    string name;
    test_list.delete();
    name = "";
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] == ",") begin
        test_list.push_back(name);
        name = "";
      end else begin
        name = {name, string'(text[i])};
      end
    end
    test_list.push_back(name);
    return (test_list.size() > 1) ? text : {text, ","};
  endfunction

  function automatic real test_limit(string name);
    case (name)
      "workload", "wrap", "resets": return 3.0e6;
      default: return 1.5e6;
    endcase
  endfunction

  // Watchdog of a whole list
  function automatic real list_limit();
    real total;
    total = 0.0;
    foreach (test_list[i]) total += test_limit(test_list[i]);
    return total;
  endfunction

  task automatic run_one(input string name);
    case (name)
      "workload": run_workload();
      "latency": run_latency();
      "retire": run_retire();
      "bursts": run_bursts();
      "config": run_config();
      "resets": run_resets();
      "stall": run_stall();
      "edges": run_edges();
      "window": run_window();
      "wrap": run_wrap();
      "apb": run_apb();
      "sites": run_sites();
      "random_resets": run_random_resets();
      "limits": run_limits();
      "queue": run_queue();
      "apb_resets": run_apb_resets();
      default: report($sformatf("unknown test %s", name));
    endcase
  endtask

  // Close one test of a list as finish_run does, without ending the simulation
  task automatic close_test();
    finished = 1;
    model.drain_check(cycle);
    drain_model_errors();
    note($sformatf("records %0d, snippets %0d, stale words %0d, samples checked %0d, requests left waiting %0d",
                   records_seen, model.sent_log.total(), model.stale_words_seen, model.specified_samples_checked,
                   model.left_waiting));
    note($sformatf("test %s done, %0d failures so far", test_name, error_count));
  endtask

  // Drive the inputs that every test starts from, with both resets high
  task automatic idle_inputs();
    rst_n = 1'b1;
    presetn = 1'b1;
    snip_ready = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'h0;
    apb_pwdata = 32'h0;
    adc0_sample = 0;
    adc1_sample = 0;
    adc2_sample = 0;
    adc3_sample = 0;
    adc0_valid = 0;
    adc1_valid = 0;
    adc2_valid = 0;
    adc3_valid = 0;
    adc0_frame = 0;
    adc1_frame = 0;
    adc2_frame = 0;
    adc3_frame = 0;
  endtask

  // Clear the bench's own state, with the core in reset
  // rst_n_changed is set first by the caller, since the APB view starts from it.
  task automatic clear_bench_state();
    core_in_reset = 1;
    reset_edges = 0;
    release_guard = 0;
    frame_hold_until = 0;
    hold_for_retire = 1;
    adc_queue.delete();
    foreach (idle_run[s]) idle_run[s] = 100;
    noise_max = 10;
    noise_signed = 0;
    last_frame_edge = 0;
    frames_sent = 0;
    ready_mode = 0;
    ready_percent = 100;
    records_seen = 0;
    latency_worst = 0;
    foreach (latency_from[s]) begin
      latency_from[s] = -1;
      latency_min[s] = 1000;
      latency_max[s] = -1;
    end
    apb_queue.delete();
    apb_rsp_data.delete();
    apb_rsp_err.delete();
    apb_rsp_edge.delete();
    apb_rsp_pclk_edge.delete();
    apb_phase = 0;
    apb_complete = 0;
    apb_sampled_data = 0;
    apb_sampled_err = 0;
    apb_complete_edge = 0;
    apb_complete_pclk_edge = 0;
    apb_collected_pclk_edge = 0;
    pclk_edge = 0;
    apb_rsp_view.delete();
    apb_complete_view = 2;
    apb_collected_view = 2;
    edge_view = 2;
    decided_view = 2;
    rst_n_seen = rst_n_changed;
    edges_since_rst_n = 1000;
    rst_n_close = 0;
    apb_in_reset = 0;
    apb_since_release = 1000;
    apb_checks_on = 0;
    reg_config = CONFIG_DEFAULT;
    foreach (counter_reg[i]) counter_reg[i] = 0;
    counter_known = 1;
    config_phase = 0;
    foreach (spike[s, i]) spike[s][i] = 0;
  endtask

  // Put the bench back to its time-zero state, with both resets low
  // Everything the set-up block assigns is assigned again, and the cycle count
  // restarts, so the next test sees the state and stimulus of a run of its own.
  // Only the phase of pclk against clk differs from time zero.
  task automatic restart_bench(input string name);
    @(negedge clk);
    checks_on = 0;
    finished = 0;
    model_ready = 0;
    idle_inputs();
    cycle = 0;
    rst_n_changed = $realtime;
    clear_bench_state();

    test_name = name;
    rng = new(longint'(seed) * 1000003 + test_name.len());
    #(0.5);
    model = new(handshake_cycles);
    model_ready = 1;
    $display("sed_tb: test %s seed %0d clk period %0.3f ns", test_name, seed, period_ns);

    #(0.5);
    rst_n = 1'b0;
    presetn = 1'b0;
    rst_n_changed = $realtime;
  endtask

  // Run the tests of a list one after another in one simulation
  task automatic run_list();
    string names[$];
    names = test_list;
    foreach (names[i]) begin
      if (i == 0) begin
        test_name = names[i];
        rng = new(longint'(seed) * 1000003 + test_name.len());
      end else begin
        restart_bench(names[i]);
      end
      note($sformatf("list: test %s, %0d of %0d", names[i], i + 1, names.size()));
      run_one(names[i]);
      if (i < names.size() - 1) close_test();
    end
  endtask

  // Resets at the minimum length

  // Release exactly RESET_MIN after the aligned assertion
  // RESET_MIN is three pclk periods, so the release keeps the assertion's
  // distance from the APB sampling instants.
  task automatic pulse_reset(input int kind);
    apply_reset(kind, 1'b0);
    #(RESET_MIN);
    if (kind != 1) begin
      rst_n = 1'b1;
      rst_n_changed = $realtime;
    end
    if (kind != 0) presetn = 1'b1;
  endtask

  // Troughs at every site of every shank, five frames apart
  task automatic every_site_troughs(input int amp_low, input int amp_high);
    for (int k = 0; k < 6; k++) begin
      for (int s = 0; s < SHANKS; s++)
        for (int row = k % 3; row < ROWS; row += 3) spike_at(s, row, k / 3, rng.range(amp_low, amp_high));
      for (int f = 0; f < 5; f++) push_short_frame(20);
    end
  endtask

  // Read back every register after a reset
  task automatic read_back(input string where);
    bit [31:0] d;
    longint t;
    wait_status_clear(where);
    expect_read(ADDR_ID, ID_VALUE, where);
    expect_read(ADDR_CONFIG, reg_config, where);
    expect_read(ADDR_CONTROL, 32'h0, where);
    read_status(d, t, where);
    if (d != 0) report($sformatf("%s: STATUS reads %h when idle", where, d));
    check_counters_held(where);
  endtask

  // Access in the first cycles after a reset ends
  task automatic first_access(input int which, input string where);
    bit [31:0] d;
    bit err;
    bit accepted;
    longint t;
    case (which)
      0: begin
        apb_read(ADDR_STATUS, d, err, t);
        check_status(d, err, where);
      end
      1: write_config(make_config(1, rng.range(0, 31), rng.range(0, 12), 6), 0, accepted);
      2: begin
        apb_read(ADDR_CONFIG, d, err, t);
        if (err || d != reg_config) report($sformatf("%s: CONFIG reads %h, expected %h", where, d, reg_config));
      end
      default: begin
        apb_read(ADDR_ID, d, err, t);
        if (err || d != ID_VALUE) report($sformatf("%s: ID reads %h", where, d));
      end
    endcase
  endtask

  // Frames that show the configuration and counters the core holds
  task automatic traffic_check(input string where);
    while (cycle <= frame_hold_until) @(posedge clk);
    push_short_frame(12);
    for (int s = 0; s < SHANKS; s++) spike_at(s, rng.range(0, 47), rng.below(2), rng.range(100, 511));
    push_short_frame(12);
    for (int f = 0; f < 7; f++) push_short_frame(12);
    wait_adc(0);
    wait_cycles(40);
    snapshot_check(where);
  endtask

  // Each reset alone and both together at the minimum length, from a random start
  // The run that starts from random register values and memories has its first
  // reset here: both resets low from 1 ns, released together after RESET_MIN.
  task automatic run_random_resets();
    string kinds[3] = '{"rst_n", "presetn", "both"};
    bit [31:0] d;
    bit err;
    longint t;
    note($sformatf("random_resets: evt_data %h snip_data %h apb_prdata %h ahead of reset", evt_data, snip_data,
                   apb_prdata));
    #(RESET_MIN);
    rst_n = 1'b1;
    presetn = 1'b1;
    rst_n_changed = $realtime;
    apb_post(1'b0, ADDR_ID, 32'h0);
    apb_post(1'b0, ADDR_STATUS, 32'h0);
    apb_collect(d, err, t);
    if (err || d != ID_VALUE) report($sformatf("ID reads %h in the first access after reset", d));
    apb_collect(d, err, t);
    check_status(d, err, "STATUS in the first access after reset");
    read_back("after the first reset");
    while (cycle <= frame_hold_until) @(posedge clk);
    note("random_resets: troughs at every site after the first reset");
    noise_max = 0;
    ready_mode = 0;
    for (int f = 0; f < 3; f++) void'(push_frame(1, 1, 1, 1, 0));
    every_site_troughs(20, 40);
    for (int f = 0; f < 26; f++) push_short_frame(20);
    wait_adc(0);
    wait_quiet(5000);
    snapshot_check("after the first reset");
    noise_max = 10;
    ready_mode = 1;
    ready_percent = 85;

    // resets in every pclk cycle of a transfer, with an access in each of the
    // first cycles after the reset ends
    for (int transfer = 0; transfer < 2; transfer++) begin
      for (int kind = 0; kind < 3; kind++) begin
        note($sformatf("random_resets: %s resets of %0.0f ns in %s transfers", kinds[kind], RESET_MIN,
                       transfer ? "snapshot" : "configuration"));
        for (int step = 0; step < 8; step++) begin
          if (transfer == 0) begin
            apb_write(ADDR_CONFIG, make_config(rng.below(2), rng.range(0, 31), rng.range(0, 12), 6), err, t);
            if (err) report("CONFIG write failed before a reset");
          end else begin
            apb_write(ADDR_CONTROL, 32'h1, err, t);
            if (err) report("CONTROL write failed before a reset");
          end
          #(100.0 * step);
          push_loose_beats(40);
          pulse_reset(kind);
          if (transfer == 1 && kind == 0) counter_known = 0;
          #(100.0 * (step % 4));
          first_access((step + kind) % 4, $sformatf("first access after a %s reset", kinds[kind]));
          read_back($sformatf("after a %s reset in a transfer", kinds[kind]));
          wait_adc(0);
        end
        if (transfer == 0) begin
          traffic_check($sformatf("after %s resets in configuration transfers", kinds[kind]));
        end else begin
          wait_cycles(40);
          snapshot_check($sformatf("after %s resets in snapshot transfers", kinds[kind]));
        end
      end
    end

    // resets in traffic with a snippet on the port
    ready_mode = 1;
    ready_percent = 60;
    for (int kind = 0; kind < 3; kind++) begin
      int f;
      f = 0;
      while (!(model.in_service() && model.words_taken > 10)) begin
        if (adc_queue.size() < 300) begin
          if (f == 2) for (int s = 0; s < SHANKS; s++) spike_rows(s, rng.below(3), 100, 511);
          push_short_frame(60);
          f++;
        end
        @(posedge clk);
      end
      note($sformatf("random_resets: %s reset with word %0d of a snippet on the port", kinds[kind],
                     model.words_taken));
      pulse_reset(kind);
      first_access(kind, $sformatf("first access after a %s reset in traffic", kinds[kind]));
      read_back($sformatf("after a %s reset in traffic", kinds[kind]));
      wait_adc(0);
      while (cycle <= frame_hold_until) @(posedge clk);
      push_short_frame(20);
      for (int s = 0; s < SHANKS; s++) spike_rows(s, rng.below(3), 100, 511);
      for (int f = 0; f < 26; f++) push_short_frame(20);
      wait_adc(0);
      wait_quiet(5000);
      snapshot_check($sformatf("after a %s reset in traffic", kinds[kind]));
    end
  endtask

  // Window occupancy seen by the model

  // Per reading of the free-entry timing, the most entries that are written
  // and not yet retired, and the highest entry written
  int window_peak[FREE_OFFSET_COUNT];
  int window_highest[FREE_OFFSET_COUNT];

  // Sample the model's window until the ADC queue is down to ahead beats
  task automatic watch_window(input int ahead);
    do begin
      @(posedge clk);
      foreach (model.branches[b]) begin
        for (int s = 0; s < SHANKS; s++) begin
          int live;
          int highest;
          live = 0;
          highest = -1;
          for (int e = 0; e < WINDOW_ENTRIES; e++) begin
            if (model.branches[b].shank[s].valid[e]) begin
              highest = e;
              if (model.branches[b].shank[s].retire_at[e] < 0 || model.branches[b].shank[s].retire_at[e] >= cycle)
                live++;
            end
          end
          for (int k = 0; k < FREE_OFFSET_COUNT; k++) begin
            if (!model.branches[b].offsets[k]) continue;
            if (live > window_peak[k]) window_peak[k] = live;
            if (highest > window_highest[k]) begin
              window_highest[k] = highest;
              if (highest >= 16)
                note($sformatf("limits: entry %0d of shank %0d written with free-entry offset %0d", highest, s,
                               k + FREE_OFFSET_MIN));
            end
          end
        end
      end
    end while (adc_queue.size() > ahead);
  endtask

  // Troughs on rows row0, row0+3, ... that lie in the given group of five
  function automatic void spike_group(int s, int row0, int group, int amp_low, int amp_high);
    for (int k = 0; k < 16; k++)
      if (group < 0 || k % 5 == group) spike_at(s, row0 + 3 * k, rng.below(2), rng.range(amp_low, amp_high));
  endfunction

  // The densest window the frame rules allow
  // Sixteen unconfirmed entries, rows three apart, with frames down to one beat
  // and frame starts while entries retire. No input can hold more than 16
  // entries, so OVERFLOWS stays 0 and no entry above 15 is written.
  task automatic run_limits();
    bit accepted;
    int peak_limit;
    int beats;
    int peak;
    int highest;
    start_up();
    noise_max = 10;
    ready_mode = 1;
    ready_percent = 95;
    hold_for_retire = 0;
    foreach (window_peak[k]) begin
      window_peak[k] = 0;
      window_highest[k] = -1;
    end
    peak_limit = 16;

    // Take every trough, with no refractory frames
    write_config(make_config(1, 0, 0, 6), 1, accepted);
    for (int f = 0; f < 3; f++) push_short_frame(20);
    watch_window(0);

    note("limits: sixteen entries, confirmed during frames of one beat");
    for (int round = 0; round < 3; round++) begin
      for (int s = 0; s < SHANKS; s++) spike_group(s, (round + s) % 3, -1, 100, 511);
      void'(push_frame(SITES, SITES, SITES, SITES, 0));
      void'(push_frame(SITES, SITES, SITES, SITES, 0));
      for (int f = 0; f < 12; f++) void'(push_frame(1, 1, 1, 1, 0));
      watch_window(0);
    end

    note("limits: sixteen entries retire while sixteen new ones are written");
    for (int round = 0; round < 3; round++) begin
      for (int s = 0; s < SHANKS; s++) spike_group(s, round, -1, 100, 300);
      void'(push_frame(SITES, SITES, SITES, SITES, 0));
      void'(push_frame(SITES, SITES, SITES, SITES, 0));
      for (int f = 0; f < 3; f++) void'(push_frame(1, 1, 1, 1, 0));
      for (int s = 0; s < SHANKS; s++) spike_group(s, round, -1, 100, 511);
      void'(push_frame(SITES, SITES, SITES, SITES, 10 * round));
      void'(push_frame(SITES, SITES, SITES, SITES, 10 * round));
      for (int f = 0; f < 10; f++) void'(push_frame(1, 1, 1, 1, 0));
      watch_window(0);
    end

    // Each frame confirms one group of the sixteen rows and writes it again,
    // so the window stays full while every frame start retires three or four.
    note("limits: one group of rows confirmed and written again in every frame");
    for (int f = 0; f < 30; f++) begin
      for (int s = 0; s < SHANKS; s++) spike_group(s, 0, (f + s) % 5, 100, 511);
      void'(push_frame(SITES, SITES, SITES, SITES, (f % 3) * 15));
      watch_window(40);
    end
    for (int f = 0; f < 8; f++) void'(push_frame(1, 1, 1, 1, 0));
    watch_window(0);

    // Frames of eight beats reach rows 0 to 3 only. Each frame leaves a trough
    // at row 0 and row 3 in alternate columns, so every candidate meets the
    // entry of the frame before as a neighbour, larger or smaller.
    note("limits: frames of eight beats over a full window");
    for (int s = 0; s < SHANKS; s++) spike_group(s, 1, -1, 100, 511);
    void'(push_frame(SITES, SITES, SITES, SITES, 0));
    for (int f = 0; f < 40; f++) begin
      for (int s = 0; s < SHANKS; s++) begin
        spike_at(s, 0, f % 2, rng.range(50, 511));
        spike_at(s, 3, (f + 1) % 2, rng.range(50, 511));
      end
      beats = (f == 0) ? SITES : 8;
      void'(push_frame(beats, beats, beats, beats, 0));
      watch_window(20);
    end
    for (int f = 0; f < 8; f++) void'(push_frame(1, 1, 1, 1, 0));
    watch_window(0);

    // A trough's own beat updates N before its candidate is tested. With a
    // threshold of 1.0 a noise_shift of 1 keeps troughs above the noise level,
    // and a noise_shift of 0 would drop every one.
    note("limits: noise_shift 1 with a threshold of 1.0");
    write_config(make_config(1, 4, 0, 1), 1, accepted);
    noise_signed = 1;
    noise_max = 40;
    for (int f = 0; f < 16; f++) begin
      for (int s = 0; s < SHANKS; s++)
        for (int k = 0; k < 8; k++) spike_at(s, rng.below(ROWS), rng.below(2), rng.range(10, 140));
      push_short_frame(20);
      watch_window(20);
    end
    noise_signed = 0;
    noise_max = 10;
    write_config(CONFIG_DEFAULT, 1, accepted);
    for (int f = 0; f < 26; f++) push_short_frame(24);
    watch_window(0);
    wait_quiet(30000);
    snapshot_check("limits end");

    // Figures over the readings that the ports left open
    peak = 0;
    highest = -1;
    for (int k = 0; k < FREE_OFFSET_COUNT; k++) begin
      bit open;
      string state;
      open = 0;
      foreach (model.branches[b]) if (model.branches[b].offsets[k]) open = 1;
      state = open ? "open" : "ruled out";
      note($sformatf("limits: free-entry offset %0d (%s): peak %0d entries, highest entry %0d", k + FREE_OFFSET_MIN,
                     state, window_peak[k], window_highest[k]));
      if (!open) continue;
      if (window_peak[k] > peak) peak = window_peak[k];
      if (window_highest[k] > highest) highest = window_highest[k];
    end
    $display("FIGURE window_peak_entries %0d", peak);
    $display("FIGURE window_highest_entry %0d", highest);
    if (peak > peak_limit)
      report($sformatf("model window held %0d entries, above the bound of %0d", peak, peak_limit));
    if (peak < peak_limit)
      report($sformatf("model window peaked at %0d entries, the pattern does not fill the window", peak));
    if (highest >= peak_limit)
      report($sformatf("model wrote entry %0d, above the lowest-first bound of %0d", highest, peak_limit - 1));
    if (counter_reg[1] != 0) report($sformatf("OVERFLOWS reads %0d, expected 0", counter_reg[1]));
  endtask

  // A full snippet queue, then late heads, both while snip_ready is low
  task automatic run_queue();
    int requests;
    int served;
    int expected;
    start_up();
    noise_max = 10;
    ready_mode = 0;
    hold_for_retire = 0;

    // Four groups of 64 troughs, five frames apart so that none is a neighbour
    // of another. The first snippet starts 16 frames after the first group.
    note("queue: 256 requests against a queue of 192");
    for (int f = 0; f < 22; f++) begin
      if (f % 5 == 0 && f < 20)
        for (int s = 0; s < SHANKS; s++) spike_group(s, (f / 5) % 3, -1, 150, 511);
      push_short_frame(20);
    end

    // stall a third of the way through the first snippet
    for (int n = 0; n < 8000 && !(model.in_service() && model.words_taken >= 27); n++) @(posedge clk);
    if (!model.in_service()) report("queue: no snippet in service 8,000 cycles after the first one was due");
    ready_mode = 2;
    note($sformatf("queue: snip_ready held low at frame %0d", core_frames()));
    wait_adc(0);
    wait_cycles(200);

    requests = model.requests_log.total();
    served = model.served_log.total();
    note($sformatf("queue: %0d requests, %0d in service, %0d dropped as full (%0d undecided), %0d waiting",
                   requests, served, model.full_drops, model.maybe_full_count, model.waiting.size()));
    if (model.full_drops == 0) report("queue: the queue never filled");
    if (model.waiting.size() != QUEUE_DEPTH)
      report($sformatf("queue: model holds %0d requests, expected a full queue of %0d",
                       model.waiting.size(), QUEUE_DEPTH));
    snapshot_check("queue full");
    expected = requests - served - QUEUE_DEPTH;
    if (counter_reg[3] != expected[15:0])
      report($sformatf("queue: SNIPPETS_DROPPED reads %0d with a full queue, expected %0d", counter_reg[3], expected));

    // Frames of one beat take F past every request's frame plus 24, so each
    // head is late in turn while the port stays stalled.
    note("queue: late heads while snip_ready is low");
    for (int f = 0; f < 30; f++) void'(push_frame(1, 1, 1, 1, 0));
    wait_adc(0);
    for (int n = 0; n < 4000 && model.waiting.size() > 0; n++) @(posedge clk);
    if (model.waiting.size() != 0)
      report($sformatf("queue: %0d requests still waiting after every one was late", model.waiting.size()));
    if (!model.in_service()) report("queue: the snippet in service ended during the stall");
    snapshot_check("queue after late heads");
    expected = model.requests_log.total() - model.served_log.total();
    if (counter_reg[3] != expected[15:0])
      report($sformatf("queue: SNIPPETS_DROPPED reads %0d after the late heads, expected %0d", counter_reg[3],
                       expected));

    note($sformatf("queue: snip_ready released at frame %0d", core_frames()));
    ready_mode = 1;
    ready_percent = 60;
    for (int f = 0; f < 4; f++) push_short_frame(20);
    for (int s = 0; s < SHANKS; s++) spike_at(s, 10 + 12 * s, s % 2, 300);
    for (int f = 0; f < 26; f++) push_short_frame(30);
    wait_adc(0);
    wait_quiet(30000);
    snapshot_check("queue end");
  endtask

  // APB side's view of the core reset

  string access_name[3] = '{"CONFIG write", "CONTROL write", "STATUS read"};

  // Wait for a rising pclk edge and give its number
  task automatic pclk_rise(output longint n);
    @(posedge pclk);
    n = pclk_edge;
  endtask

  // A time in ns from low to high in steps of 10 ps
  function automatic real random_ns(real low, real high);
    return low + real'(rng.below(int'((high - low) * 100.0) + 1)) / 100.0;
  endfunction

  // Move a drawn length by 30 ns towards the middle of its range when it would end
  // less than RESET_EDGE_MARGIN from a rising pclk edge; edge_time is one such edge.
  function automatic real clear_of_edges(real length, realtime edge_time, real low, real high);
    real phase;
    phase = $realtime + length - edge_time;
    phase = phase - PCLK_PERIOD * $floor(phase / PCLK_PERIOD);
    if (phase >= RESET_EDGE_MARGIN && phase <= PCLK_PERIOD - RESET_EDGE_MARGIN) return length;
    return (length - low < high - length) ? length + 30.0 : length - 30.0;
  endfunction

  // One access posted at the current pclk edge n on an idle bus, so that edge n+1
  // decides it and it completes at n+2. A CONFIG write is read back right behind
  // it and a CONTROL write is followed by a STATUS read. A STATUS read must
  // return status in the bits set in status_mask. rst_n falls fall_after ns
  // after the post unless fall_after is negative.
  task automatic decided_access(input int kind, input bit in_reset, input bit [31:0] status,
                                input bit [31:0] status_mask, input real fall_after, inout bit [31:0] held,
                                input string where);
    longint n;
    longint t_request;
    longint t;
    bit [31:0] v;
    bit [31:0] d;
    bit err;
    n = pclk_edge;
    if (apb_phase != 0 || apb_queue.size() != 0) report($sformatf("%s: the bus is busy at pclk edge %0d", where, n));
    v = make_config(0, rng.range(0, 31), rng.range(0, 12), rng.range(0, 15));

    // post the access and the read behind it
    case (kind)
      0: begin
        apb_post(1'b1, ADDR_CONFIG, v);
        apb_post(1'b0, ADDR_CONFIG, 32'h0);
      end
      1: begin
        apb_post(1'b1, ADDR_CONTROL, 32'h1);
        apb_post(1'b0, ADDR_STATUS, 32'h0);
      end
      default: apb_post(1'b0, ADDR_STATUS, 32'h0);
    endcase
    if (fall_after >= 0.0) begin
      #(fall_after);
      rst_n = 1'b0;
      rst_n_changed = $realtime;
    end

    // the access itself
    apb_collect(d, err, t_request);
    if (apb_collected_pclk_edge != n + 2)
      report($sformatf("%s: completed at pclk edge %0d, expected %0d", where, apb_collected_pclk_edge, n + 2));
    case (kind)
      0: begin
        if (err !== in_reset)
          report($sformatf("%s: CONFIG write of %h completed with pslverr %b, expected %b", where, v, err, in_reset));
        if (!in_reset) held = v & CONFIG_MASK;
      end
      1: begin
        if (err !== in_reset)
          report($sformatf("%s: CONTROL write of 1 completed with pslverr %b, expected %b", where, err, in_reset));
      end
      default: begin
        if (err || (d & status_mask) !== status)
          report($sformatf("%s: STATUS reads %h (pslverr %b), expected %h in bits %h", where, d, err, status,
                           status_mask));
      end
    endcase
    if (kind == 2) return;

    // the read behind it
    apb_collect(d, err, t);
    if (apb_collected_pclk_edge != n + 4)
      report($sformatf("%s: read behind the write completed at pclk edge %0d, expected %0d", where,
                       apb_collected_pclk_edge, n + 4));
    if (kind == 0) begin
      if (err || d !== held)
        report($sformatf("%s: CONFIG reads %h (pslverr %b) right behind the write, expected %h", where, d, err, held));
    end else begin
      check_status(d, err, where);
      if (!in_reset) snapshot_landed(where, t_request, d, t);
      else if (d[2]) report($sformatf("%s: STATUS.snapshot_busy is 1 behind a refused CONTROL write", where));
    end
  endtask

  // Release rst_n 15 to 85 ns after a pclk edge, and decide an access at the
  // given edge after the release
  task automatic release_access(input int kind, input int position, inout bit [31:0] held, input string where);
    longint n;
    bit in_reset;
    pclk_rise(n);
    #(random_ns(RESET_EDGE_MARGIN, PCLK_PERIOD - RESET_EDGE_MARGIN));
    rst_n = 1'b1;
    rst_n_changed = $realtime;
    repeat (position - 1) pclk_rise(n);
    in_reset = position <= 2;
    decided_access(kind, in_reset, {31'h0, in_reset}, STATUS_NOT_BUSY, -1.0, held,
                   $sformatf("%s, then %s at edge %0d after the release", where, access_name[kind], position));
  endtask

  // Read back after a trial, and show the configuration and counters the core holds
  task automatic trial_end(input bit [31:0] held, input string where);
    wait_status_clear(where);
    expect_read(ADDR_CONFIG, held, where);
    check_counters_held(where);
    traffic_check(where);
  endtask

  // Let every request age and every snippet leave
  // A core reset here falls at any clk phase, so nothing may be in flight on
  // the core side that the model would see one edge off.
  task automatic core_idle();
    for (int f = 0; f < ELIGIBLE_AGE + 4; f++) void'(push_frame(1, 1, 1, 1, 0));
    wait_adc(0);
    wait_quiet(20000);
    if (!model.quiet(cycle)) report("the core is still busy 20,000 cycles after the traffic");
  endtask

  // APB reset that ends inside a core reset, an access at the second edge after
  // presetn rises, then the release
  task automatic apb_reset_in_core_reset(input int kind, input int release_kind, input int position);
    longint n;
    realtime edge_time;
    realtime fall;
    real low;
    real width;
    bit [31:0] held;
    string where;
    where = $sformatf("%s at edge 2 after presetn rises inside a core reset", access_name[kind]);
    core_idle();
    low = random_ns(1300.0, 1900.0);
    pclk_rise(n);
    edge_time = $realtime;
    #(random_ns(RESET_EDGE_MARGIN, PCLK_PERIOD - RESET_EDGE_MARGIN));
    rst_n = 1'b0;
    rst_n_changed = $realtime;
    fall = $realtime;
    #(random_ns(50.0, 200.0));
    presetn = 1'b0;
    width = clear_of_edges(random_ns(300.0, 400.0), edge_time, 300.0, 400.0);
    #(width);
    presetn = 1'b1;
    note($sformatf("apb_resets: presetn low for %0.2f ns, released %0.2f ns after rst_n fell", width,
                   $realtime - fall));

    // post at the first edge after presetn rises, so that the second decides the access
    pclk_rise(n);
    held = CONFIG_DEFAULT;
    decided_access(kind, 1'b1, 32'h3, '1, -1.0, held, where);

    // rst_n rises 15 to 185 ns after low has passed, 1.3 to 2.1 us after it fell
    if (fall + low > $realtime) #(fall + low - $realtime);
    release_access(release_kind, position, held, where);
    note($sformatf("apb_resets: rst_n was low for %0.2f ns", rst_n_changed - fall));
    trial_end(held, where);
  endtask

  // Core reset while both domains run, falling 15 to 85 ns before the edge
  // that decides the access, then the release
  task automatic core_reset_trial(input int kind, input int release_kind, input int position);
    longint n;
    realtime fall;
    real lead;
    bit accepted;
    bit [31:0] held;
    string where;
    held = make_config(1, rng.range(12, 31), rng.range(0, 12), 6);
    write_config(held, 1, accepted);
    if (!accepted) report($sformatf("CONFIG write of %h failed ahead of a core reset", held));
    core_idle();
    wait_status_clear("ahead of a core reset");
    lead = random_ns(RESET_EDGE_MARGIN, PCLK_PERIOD - RESET_EDGE_MARGIN);
    where = $sformatf("%s at the first edge, %0.2f ns after rst_n fell", access_name[kind], lead);
    pclk_rise(n);
    fall = $realtime + PCLK_PERIOD - lead;
    decided_access(kind, 1'b1, 32'h1, STATUS_NOT_BUSY, PCLK_PERIOD - lead, held, where);
    if (fall + RESET_MIN > $realtime) #(fall + RESET_MIN - $realtime);
    #(random_ns(0.0, 100.0));
    release_access(release_kind, position, held, where);
    trial_end(held, where);
  endtask

  // APB reset alone with the core running, and an access at the second edge after presetn rises
  task automatic apb_reset_alone(input int kind);
    longint n;
    realtime edge_time;
    real width;
    bit [31:0] held;
    string where;
    where = $sformatf("%s at edge 2 after presetn rises with the core running", access_name[kind]);
    pclk_rise(n);
    edge_time = $realtime;
    #(random_ns(RESET_EDGE_MARGIN, PCLK_PERIOD - RESET_EDGE_MARGIN));
    presetn = 1'b0;
    width = clear_of_edges(random_ns(300.0, 400.0), edge_time, 300.0, 400.0);
    #(width);
    presetn = 1'b1;
    pclk_rise(n);
    held = CONFIG_DEFAULT;
    decided_access(kind, 1'b0, 32'h2, '1, -1.0, held, where);
    trial_end(held, where);
  endtask

  // Accesses at the pclk edges where the APB side sees the core enter and leave reset
  // Every CONFIG write carries enable 0 against a held value with enable 1, so
  // the traffic after a trial shows whether the write reached the core.
  task automatic run_apb_resets();
    int releases;
    start_up();
    noise_max = 10;
    ready_mode = 0;
    trial_end(CONFIG_DEFAULT, "apb_resets start");

    releases = 0;
    note("apb_resets: APB resets that end inside a core reset");
    for (int trial = 0; trial < 9; trial++) begin
      apb_reset_in_core_reset(trial % 3, releases % 3, 2 + (releases / 3) % 2);
      releases++;
    end

    note("apb_resets: core resets while both domains run");
    for (int trial = 0; trial < 9; trial++) begin
      core_reset_trial(trial % 3, releases % 3, 2 + (releases / 3) % 2);
      releases++;
    end

    note("apb_resets: APB resets with the core running");
    for (int trial = 0; trial < 9; trial++) apb_reset_alone(trial % 3);
    core_idle();
  endtask

  // Run selection, set-up and watchdog

  initial begin
    real limit;
    idle_inputs();
    scan_clk = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'h0;
    scan_apb_in = 1'b0;
    cycle = 0;
    error_count = 0;
    checks_on = 0;
    finished = 0;
    model_ready = 0;
    rst_n_changed = 0.0;
    clear_bench_state();

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    rng = new(longint'(seed) * 1000003 + test_name.len());
    #(0.5);
    handshake_cycles = longint'(HANDSHAKE_LIMIT / period_ns) + 1;
    model = new(handshake_cycles);
    model_ready = 1;
    $display("sed_tb: test %s seed %0d clk period %0.3f ns", test_name, seed, period_ns);

    // both resets from the start
    #(0.5);
    rst_n = 1'b0;
    presetn = 1'b0;
    rst_n_changed = $realtime;

    case (test_name)
      tests_listed(test_name): limit = list_limit();
      "workload": limit = 3.0e6;
      "wrap": limit = 3.0e6;
      "resets": limit = 3.0e6;
      default: limit = 1.5e6;
    endcase
    fork
      begin
        #(limit);
        report($sformatf("watchdog: test %s still running after %0.0f ns", test_name, limit));
        finish_run();
      end
    join_none

    case (test_name)
      tests_listed(test_name): run_list();
      "random_resets": run_random_resets();
      "workload": run_workload();
      "latency": run_latency();
      "retire": run_retire();
      "bursts": run_bursts();
      "config": run_config();
      "resets": run_resets();
      "stall": run_stall();
      "edges": run_edges();
      "window": run_window();
      "wrap": run_wrap();
      "apb": run_apb();
      "sites": run_sites();
      "limits": run_limits();
      "queue": run_queue();
      "apb_resets": run_apb_resets();
      default: report($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
