// Partition unit testbench
`timescale 1ns / 1ps

module tb_shank;

  parameter int ENTRIES = 40;
  parameter int SEED = 1;
  parameter int RANDOM_FRAMES = 400;
  parameter bit DIRECTED = 1;
  parameter bit OVERFLOW_TEST = 0;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [9:0]   adc_sample = '0;
  logic         adc_valid = 1'b0;
  logic         adc_frame = 1'b0;
  logic [2:0]   hist_w_valid = '0;
  logic [2:0]   hist_w_frame = '0;
  logic [29:0]  hist_w_sample = '0;
  logic [3:0]   hist_e_valid;
  logic [3:0]   hist_e_frame;
  logic [39:0]  hist_e_sample;
  logic [2:0]   evt_w_valid = '0;
  logic [2:0]   evt_w_overflow = '0;
  logic [89:0]  evt_w_record = '0;
  logic [3:0]   evt_e_valid;
  logic [3:0]   evt_e_overflow;
  logic [119:0] evt_e_record;
  logic         cfg_e_enable = 1'b1;
  logic [4:0]   cfg_e_threshold = 5'd20;
  logic [4:0]   cfg_e_refractory = 5'd6;
  logic [3:0]   cfg_e_noise_shift = 4'd6;
  logic         cfg_w_enable;
  logic [4:0]   cfg_w_threshold;
  logic [4:0]   cfg_w_refractory;
  logic [3:0]   cfg_w_noise_shift;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  sed_shank #(.WINDOW_ENTRIES(ENTRIES)) dut (.*);

  always #6.0975 clk = ~clk;

  // ---------------------------------------------------------------- model
  int site_noise [96];
  int site_refractory [96];
  int site_last [96];
  bit site_falling [96];
  bit started;
  int next_beat;
  int frame_count;
  bit use_enable;
  int use_threshold;
  int use_refractory;
  int use_shift;

  bit entry_valid [ENTRIES];
  bit entry_confirmed [ENTRIES];
  int entry_row [ENTRIES];
  int entry_column [ENTRIES];
  int entry_amplitude [ENTRIES];
  int entry_frame [ENTRIES];
  int spacing;
  int most_valid;
  int oldest_retired;

  typedef struct {
    int cycle;
    int row;
    int column;
    int amplitude;
    int frame;
  } candidate_t;

  typedef struct {
    int cycle;
    int frame;
  } start_t;

  candidate_t candidate_queue[$];
  start_t start_queue[$];

  bit          expect_valid;
  logic [29:0] expect_record;
  bit          expect_overflow;

  int accepted_site [int];
  int cycle;
  int errors;
  int records_seen;
  int overflows_seen;
  int candidates_made;
  int checks_done;
  int record_cycle [$];
  logic [29:0] record_value [$];
  int overflow_cycle [$];

  function automatic void model_reset();
    for (int s = 0; s < 96; s++) begin
      site_noise[s] = 0;
      site_refractory[s] = 0;
      site_last[s] = 0;
      site_falling[s] = 0;
    end
    started = 0;
    next_beat = 96;
    frame_count = 8191;
    use_enable = 0;
    use_threshold = 20;
    use_refractory = 6;
    use_shift = 6;
    for (int i = 0; i < ENTRIES; i++) begin
      entry_valid[i] = 0;
      entry_confirmed[i] = 0;
    end
    spacing = 0;
    candidate_queue.delete();
    start_queue.delete();
  endfunction

  function automatic int signed10(logic [9:0] value);
    return value[9] ? int'(value) - 1024 : int'(value);
  endfunction

  // One beat sampled at the input register on edge `edge_index`
  function automatic void model_beat(int edge_index, bit valid, bit frame, logic [9:0] sample_bits);
    int site;
    int x;
    int noise;
    int limit;
    int amplitude;
    int difference;
    bit candidate;
    if (!valid) return;
    if (frame) begin
      frame_count = (frame_count + 1) % 8192;
      started = 1;
      next_beat = 0;
      use_enable = cfg_e_enable;
      use_threshold = cfg_e_threshold;
      use_refractory = cfg_e_refractory;
      use_shift = cfg_e_noise_shift;
      start_queue.push_back('{edge_index, frame_count});
    end else if (next_beat > 95) begin
      return;
    end
    site = next_beat;
    next_beat++;
    accepted_site[edge_index] = site;
    x = signed10(sample_bits);
    noise = site_noise[site];
    limit = (noise * use_threshold) >> 6;
    amplitude = -site_last[site];
    if (site == 0 && $test$plusargs("trace0"))
      $display("site0 edge %0d x %0d N %0d -> %0d shift %0d, dut word now N %0d", edge_index, x, noise,
               noise + ((((x < 0 ? -x : x) << 4) - noise) >>> use_shift), use_shift, dut.u_threshold_unit.g_site[0].word[29:16]);
    if (edge_index >= debug_low && edge_index <= debug_high)
      $display("model beat edge %0d site %0d x %0d N %0d T %0d L %0d D %0d R %0d en %0d thr %0d", edge_index, site, x, noise, limit,
               site_last[site], site_falling[site], site_refractory[site], use_enable, use_threshold);
    candidate = use_enable && site_falling[site] && (x >= site_last[site])
                && (amplitude > limit) && (site_refractory[site] == 0);
    if (candidate) begin
      candidate_queue.push_back('{edge_index + 3, site / 2, site % 2, amplitude, (frame_count + 8191) % 8192});
      candidates_made++;
    end
    if (candidate) site_refractory[site] = use_refractory;
    else if (site_refractory[site] != 0) site_refractory[site]--;
    site_falling[site] = x < site_last[site];
    site_last[site] = x;
    difference = ((x < 0 ? -x : x) << 4) - noise;
    site_noise[site] = noise + (difference >>> use_shift);
  endfunction

  function automatic string model_valid_string();
    string text = "";
    for (int i = ENTRIES - 1; i >= 0; i--) text = {text, entry_valid[i] ? (entry_confirmed[i] ? "C" : "1") : "0"};
    return text;
  endfunction

  function automatic int gap5(int later, int earlier);
    return ((later - earlier) % 32 + 32) % 32;
  endfunction

  // One cycle of window and event stage; outputs appear after the next edge
  function automatic void model_cycle(int now);
    bit settled [ENTRIES];
    bit neighbour [ENTRIES];
    bit dominated;
    int slot;
    int pick;
    candidate_t c;
    for (int i = 0; i < ENTRIES; i++) settled[i] = entry_confirmed[i];
    if (start_queue.size() > 0 && start_queue[0].cycle == now) begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (entry_valid[i] && !entry_confirmed[i] && gap5(start_queue[0].frame, entry_frame[i]) >= 6) settled[i] = 1;
      end
      void'(start_queue.pop_front());
    end
    expect_overflow = 0;
    if (candidate_queue.size() > 0 && candidate_queue[0].cycle == now) begin
      c = candidate_queue.pop_front();
      dominated = 0;
      for (int i = 0; i < ENTRIES; i++) begin
        neighbour[i] = entry_valid[i] && !settled[i]
                       && (entry_row[i] - c.row <= 2) && (c.row - entry_row[i] <= 2)
                       && (gap5(c.frame, entry_frame[i]) <= 4);
        if (neighbour[i] && entry_amplitude[i] >= c.amplitude) dominated = 1;
      end
      if (!dominated) begin
        for (int i = 0; i < ENTRIES; i++) if (neighbour[i]) entry_valid[i] = 0;
        slot = -1;
        for (int i = ENTRIES - 1; i >= 0; i--) if (!entry_valid[i]) slot = i;
        if (slot < 0) begin
          expect_overflow = 1;
        end else begin
          entry_valid[slot] = 1;
          entry_confirmed[slot] = 0;
          entry_row[slot] = c.row;
          entry_column[slot] = c.column;
          entry_amplitude[slot] = c.amplitude;
          entry_frame[slot] = c.frame;
        end
      end
    end else if (candidate_queue.size() > 0 && candidate_queue[0].cycle < now) begin
      $error("model: candidate queue out of order");
    end
    expect_valid = 0;
    pick = -1;
    for (int i = ENTRIES - 1; i >= 0; i--) if (settled[i]) pick = i;
    begin
      int count = 0;
      for (int i = 0; i < ENTRIES; i++) count += int'(entry_valid[i]);
      if (count > most_valid) most_valid = count;
    end
    if (spacing == 0 && pick >= 0) begin
      if ((frame_count - entry_frame[pick] + 8192) % 8192 > oldest_retired)
        oldest_retired = (frame_count - entry_frame[pick] + 8192) % 8192;
      expect_valid = 1;
      expect_record = {6'(entry_row[pick]), 1'(entry_column[pick]), 10'(entry_amplitude[pick]), 13'(entry_frame[pick])};
      entry_valid[pick] = 0;
      settled[pick] = 0;
      spacing = 3;
    end else if (spacing != 0) begin
      spacing--;
    end
    for (int i = 0; i < ENTRIES; i++) entry_confirmed[i] = settled[i];
  endfunction

  // ---------------------------------------------------------------- checks
  logic [2:0]  seen_hist_w_valid;
  logic [2:0]  seen_hist_w_frame;
  logic [29:0] seen_hist_w_sample;
  logic [2:0]  seen_evt_w_valid;
  logic [2:0]  seen_evt_w_overflow;
  logic [89:0] seen_evt_w_record;
  logic [14:0] seen_cfg_e;
  logic [11:0] seen_adc [2];
  int          live;

  always @(posedge clk) begin
    cycle++;
    if (rst_n) model_cycle(cycle - 1);
    seen_hist_w_valid <= hist_w_valid;
    seen_hist_w_frame <= hist_w_frame;
    for (int lane = 0; lane < 3; lane++) begin
      if (hist_w_valid[lane] || !rst_n) seen_hist_w_sample[10*lane+:10] <= hist_w_sample[10*lane+:10];
    end
    seen_evt_w_valid <= evt_w_valid;
    seen_evt_w_overflow <= evt_w_overflow;
    for (int lane = 0; lane < 3; lane++) begin
      if (evt_w_valid[lane] || !rst_n) seen_evt_w_record[30*lane+:30] <= evt_w_record[30*lane+:30];
    end
    seen_cfg_e <= {cfg_e_enable, cfg_e_threshold, cfg_e_refractory, cfg_e_noise_shift};
    seen_adc[0] <= {adc_valid, adc_frame, (adc_valid || !rst_n) ? adc_sample : seen_adc[0][9:0]};
    seen_adc[1] <= {seen_adc[0][11:10], (seen_adc[0][11] || !rst_n) ? seen_adc[0][9:0] : seen_adc[1][9:0]};
    live <= rst_n ? live + 1 : 0;
  end

  task automatic fail(string what);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, what);
  endtask

  int debug_low = -1;
  int debug_high = -1;

  always @(negedge clk) begin
    if (cycle >= debug_low && cycle <= debug_high) begin
      $display("dut read: acc %b row %0d noise %0d refr %0d last %0d fall %b below %b en %b thr %0d cand %b",
               dut.read_accepted, dut.read_row, dut.read_noise, dut.read_refractory, $signed(dut.read_last), dut.read_falling,
               dut.sample_below, dut.enable, dut.threshold, dut.u_trough_detector.found);
      $display("dbg %0d adc v%b f%b | dut valid %b rec %h ovf %b | model valid %b rec %h | dut entries %b settled %b spacing %0d fn %0d | model valid %s",
               cycle, seen_adc[0][11], seen_adc[0][10], evt_e_valid[0], evt_e_record[29:0], evt_e_overflow[0],
               expect_valid, expect_record, dut.entry_valid, dut.entry_settled, dut.u_event_stage.spacing,
               dut.frame_number, model_valid_string());
    end
    if (live >= 3) begin
      checks_done++;
      if (evt_e_valid[0] !== expect_valid) fail($sformatf("evt lane 0 valid %b, model %b", evt_e_valid[0], expect_valid));
      else if (expect_valid && evt_e_record[29:0] !== expect_record)
        fail($sformatf("record %h, model %h", evt_e_record[29:0], expect_record));
      if (evt_e_overflow[0] !== expect_overflow) fail($sformatf("overflow %b, model %b", evt_e_overflow[0], expect_overflow));
      if (evt_e_valid[0]) begin
        records_seen++;
        record_cycle.push_back(cycle);
        record_value.push_back(evt_e_record[29:0]);
      end
      if (evt_e_overflow[0]) begin
        overflows_seen++;
        overflow_cycle.push_back(cycle);
      end
      if (evt_e_valid[3:1] !== seen_evt_w_valid || evt_e_overflow[3:1] !== seen_evt_w_overflow
          || evt_e_record[119:30] !== seen_evt_w_record)
        fail("event station");
      if (hist_e_valid[3:1] !== seen_hist_w_valid || hist_e_frame[3:1] !== seen_hist_w_frame
          || hist_e_sample[39:10] !== seen_hist_w_sample)
        fail("history station");
      if ({hist_e_valid[0], hist_e_frame[0], hist_e_sample[9:0]} !== seen_adc[1])
        fail($sformatf("history lane 0 %h, beat %h", {hist_e_valid[0], hist_e_frame[0], hist_e_sample[9:0]}, seen_adc[1]));
      if ({cfg_w_enable, cfg_w_threshold, cfg_w_refractory, cfg_w_noise_shift} !== seen_cfg_e) fail("configuration lane");
      if (scan_out !== '0) fail("scan_out");
      // White-box: the beat counter accepts exactly the model's beats
      if (dut.site_accepted !== accepted_site.exists(cycle - 1))
        fail($sformatf("accept flag %b, model %b", dut.site_accepted, accepted_site.exists(cycle - 1)));
      else if (dut.site_accepted && dut.site !== 7'(accepted_site[cycle - 1]))
        fail($sformatf("site %0d, model %0d", dut.site, accepted_site[cycle - 1]));
      for (int i = 0; i < ENTRIES; i++) begin
        if (dut.entry_valid[i] !== entry_valid[i]) begin
          fail($sformatf("entry %0d valid %b, model %b", i, dut.entry_valid[i], entry_valid[i]));
          break;
        end
      end
    end
  end

  // Random west lanes
  always @(negedge clk) begin
    hist_w_valid <= 3'(next_random());
    hist_w_frame <= 3'(next_random());
    hist_w_sample <= 30'(next_random());
    evt_w_valid <= 3'(next_random());
    evt_w_overflow <= 3'(next_random());
    evt_w_record <= {26'(next_random()), 32'(next_random()), 32'(next_random())};
  end

  // ---------------------------------------------------------------- stimulus
  logic [31:0] state = 32'h1234567;

  function automatic logic [31:0] next_random();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int range(int low, int high);
    return low + int'(next_random() % 32'(high - low + 1));
  endfunction
  int frame_edge [$];

  task automatic drive(bit valid, bit frame, int sample);
    @(negedge clk);
    adc_valid = valid;
    adc_frame = frame;
    adc_sample = 10'(sample);
    if (frame && valid) frame_edge.push_back(cycle + 1);
    if (rst_n) model_beat(cycle + 1, valid, frame, 10'(sample));
  endtask

  task automatic idle(int count);
    repeat (count) drive(0, 0, 0);
  endtask

  // One frame: idle gap, then `beats` beats of samples, no gaps
  task automatic send_frame(int samples [96], int beats = 96, int gap = 12);
    idle(gap);
    for (int b = 0; b < beats; b++) drive(1, b == 0, samples[b % 96]);
  endtask

  function automatic int beat_of(int row, int column);
    return row * 2 + column;
  endfunction

  function automatic logic [29:0] pack(int row, int column, int amplitude, int frame);
    return {6'(row), 1'(column), 10'(amplitude), 13'(frame)};
  endfunction

  // Expect exactly these records after `first_edge` and before `last_edge`
  task automatic expect_records(string name, int first_edge, int last_edge, logic [29:0] wanted [$], int at_cycle = -1);
    logic [29:0] got [$];
    int got_cycle [$];
    for (int i = 0; i < record_cycle.size(); i++) begin
      if (record_cycle[i] > first_edge && record_cycle[i] <= last_edge) begin
        got.push_back(record_value[i]);
        got_cycle.push_back(record_cycle[i]);
      end
    end
    if (got.size() != wanted.size()) begin
      fail($sformatf("%s: %0d records, wanted %0d", name, got.size(), wanted.size()));
      return;
    end
    for (int i = 0; i < got.size(); i++) begin
      if (got[i] !== wanted[i]) fail($sformatf("%s: record %0d is %h, wanted %h", name, i, got[i], wanted[i]));
    end
    if (at_cycle >= 0 && got_cycle[0] != at_cycle)
      fail($sformatf("%s: first record after edge %0d, wanted %0d", name, got_cycle[0], at_cycle));
    $display("PASS %s (%0d records)", name, got.size());
  endtask

  int flat [96];

  task automatic directed_tests();
    int dips [96];
    logic [29:0] wanted [$];
    int start_edge;
    // Frames 0 to 2: one trough at row 10 column 1 in frame 1
    send_frame(flat);
    dips = flat;
    dips[beat_of(10, 1)] = -200;
    send_frame(dips);
    send_frame(flat);
    for (int f = 3; f <= 6; f++) send_frame(flat);
    start_edge = cycle;
    send_frame(flat);
    idle(20);
    // Frame 7 starts at frame_edge[7]; record leaves after edge E+1
    wanted = '{pack(10, 1, 200, 1)};
    expect_records("single trough, latency", frame_edge[7], frame_edge[7] + 20, wanted, frame_edge[7] + 1);

    // Frame 8: neighbours, larger second (replaces), larger first (drops the second),
    // and rows three apart (both kept)
    dips = flat;
    dips[beat_of(20, 0)] = -100;
    dips[beat_of(21, 1)] = -300;
    dips[beat_of(30, 1)] = -400;
    dips[beat_of(32, 0)] = -150;
    dips[beat_of(40, 0)] = -120;
    dips[beat_of(43, 1)] = -110;
    send_frame(dips);
    for (int f = 9; f <= 13; f++) send_frame(flat);
    send_frame(flat);
    idle(40);
    wanted = '{pack(21, 1, 300, 8), pack(30, 1, 400, 8), pack(40, 0, 120, 8), pack(43, 1, 110, 8)};
    expect_records("neighbours keep the larger", frame_edge[14], frame_edge[14] + 60, wanted, frame_edge[14] + 1);
    // Records are four cycles apart
    for (int i = 0; i < record_cycle.size(); i++) begin
      if (record_cycle[i] > frame_edge[14] && i > 0 && record_cycle[i - 1] > frame_edge[14]
          && record_cycle[i] - record_cycle[i - 1] != 4)
        fail("records not four cycles apart");
    end

    // Neighbour through the frame rule: a trough four frames later replaces,
    // a smaller one three frames after that is dropped
    dips = flat;
    dips[beat_of(5, 0)] = -100;
    send_frame(dips);   // frame 15, trough frame 15
    send_frame(flat);
    send_frame(flat);
    send_frame(flat);
    dips = flat;
    dips[beat_of(6, 1)] = -250;
    send_frame(dips);   // frame 19: four frames after, replaces
    send_frame(flat);
    send_frame(flat);   // frame 21 confirms frame 15 entries: the replaced one is gone
    dips = flat;
    dips[beat_of(7, 0)] = -90;
    send_frame(dips);   // frame 22: three frames after 19, smaller: dropped
    for (int f = 23; f <= 26; f++) send_frame(flat);
    send_frame(flat);   // frame 27
    idle(40);
    wanted = '{pack(6, 1, 250, 19)};
    expect_records("frame distance", frame_edge[15], frame_edge[27] + 40, wanted, frame_edge[25] + 1);
  endtask

  task automatic overflow_tests();
    int dips [96];
    int base;
    // Window of 4: rows 0, 3, 6, 9 fill it, row 10 (larger) replaces row 9,
    // row 13 overflows, row 15 (larger than row 13? no entry) overflows again,
    // row 4 neighbours rows 3 and 6 and, larger, takes the lowest of them.
    base = frame_edge.size();
    dips = flat;
    dips[beat_of(0, 0)] = -100;
    dips[beat_of(3, 0)] = -110;
    dips[beat_of(6, 0)] = -120;
    dips[beat_of(9, 0)] = -130;
    dips[beat_of(10, 1)] = -300;
    dips[beat_of(13, 0)] = -140;
    dips[beat_of(20, 1)] = -150;
    send_frame(dips);
    send_frame(flat);
    idle(4);
    if (overflows_seen != 2) fail($sformatf("overflow pulses %0d, wanted 2", overflows_seen));
    else $display("PASS full window overflows twice");
    dips = flat;
    dips[beat_of(4, 1)] = -500;
    dips[beat_of(30, 0)] = -160;
    send_frame(dips);
    send_frame(flat);
    idle(4);
    if (overflows_seen != 2) fail($sformatf("overflow pulses %0d after replacement, wanted 2", overflows_seen));
    else $display("PASS replacement of two neighbours frees a slot");
    for (int f = 0; f < 6; f++) send_frame(flat);
    idle(40);
    // Entries 0..3 hold rows 0, 3->4, 6->30, 10 after the second burst; frame base+6 confirms
    // the first three of frame base (rows 0 and 10), frame base+8 the rest.
    expect_records("full window keeps replacing candidates", frame_edge[base], frame_edge[base + 9] + 40,
                   '{pack(0, 0, 100, base), pack(10, 1, 300, base), pack(4, 1, 500, base + 2), pack(30, 0, 160, base + 2)});
  endtask

  bit short_frames;
  bit burst_frames;

  task automatic random_tests(int frames);
    int samples [96];
    int beats;
    int gap;
    for (int f = 0; f < frames; f++) begin
      // Change the configuration lane clear of the last frame start, which
      // takes the lane one edge after its beat is sampled
      if (range(0, 9) == 0) begin
        idle(2);
        cfg_e_enable = range(0, 7) != 0;
        cfg_e_threshold = 5'(range(0, 31));
        cfg_e_refractory = 5'(range(0, 8));
        cfg_e_noise_shift = 4'(range(0, 15));
      end
      for (int s = 0; s < 96; s++) begin
        case (range(0, burst_frames ? 3 : 19))
          0: samples[s] = -int'(range(40, 512));
          1: samples[s] = int'(range(40, 511));
          default: samples[s] = int'(range(0, 16)) - 8;
        endcase
      end
      case (short_frames ? 0 : range(0, 9))
        0: beats = short_frames ? range(1, 24) : range(1, 95);
        1: beats = 96 + range(1, 6);
        default: beats = 96;
      endcase
      gap = (range(0, 3) == 0) ? 8 : range(8, 40);
      if (burst_frames) begin
        beats = (range(0, 3) == 0) ? 96 : 1;
        gap = 8;
      end
      idle(gap);
      for (int b = 0; b < beats; b++) begin
        if (range(0, 9) == 0) idle(range(1, 3));
        drive(1, b == 0, samples[b % 96]);
      end
    end
    idle(300);
  endtask

  int seed = SEED;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("debug_low=%d", debug_low));
    void'($value$plusargs("debug_high=%d", debug_high));
    state = 32'(seed) * 32'h9E3779B9 + 32'h1234567;
    for (int s = 0; s < 96; s++) flat[s] = 0;
    model_reset();
    cycle = 0;
    errors = 0;
    repeat (4) @(negedge clk);
    // Beats before the first frame start are refused
    drive(1, 0, -300);
    drive(1, 0, 0);
    @(negedge clk);
    rst_n = 1'b1;
    idle(3);
    drive(1, 0, -300);
    drive(1, 0, 0);
    if (DIRECTED) directed_tests();
    if (OVERFLOW_TEST) overflow_tests();
    begin
      int frames = RANDOM_FRAMES;
      void'($value$plusargs("frames=%d", frames));
      short_frames = $test$plusargs("short");
      burst_frames = $test$plusargs("burst");
      random_tests(frames);
    end
    // Test mode holds the partition's reset inactive: rst_n low changes nothing
    begin
      int frames_before = dut.frame_number;
      test_mode = 1'b1;
      rst_n = 1'b0;
      repeat (3) @(negedge clk);
      if (dut.reset_n !== 1'b1 || dut.frame_number !== 13'(frames_before) || dut.hist_e_valid[3:1] !== seen_hist_w_valid)
        fail("test mode did not hold reset inactive");
      else
        $display("PASS test mode holds reset inactive");
      test_mode = 1'b0;
      @(negedge clk);
      if (dut.frame_number !== 13'h1fff || dut.evt_e_valid !== '0) fail("rst_n did not reset outside test mode");
      else $display("PASS rst_n resets outside test mode");
    end
    $display("summary: entries %0d seed %0d frames %0d cycles %0d checks %0d candidates %0d records %0d overflows %0d most valid %0d oldest retired %0d errors %0d",
             ENTRIES, seed, frame_edge.size(), cycle, checks_done, candidates_made, records_seen, overflows_seen,
             most_valid, oldest_retired, errors);
    if (errors != 0) $fatal(1, "FAILED");
    $display("PASSED");
    $finish;
  end

endmodule
