// Spike event detector reference model

package sed_model_pkg;

  localparam int SHANKS = 4;
  localparam int ROWS = 48;
  localparam int SITES = 96;
  localparam int WINDOW_ENTRIES = 32;
  localparam int FRAME_NUMBERS = 8192;
  localparam int HISTORY_FRAMES = 32;
  localparam int QUEUE_DEPTH = 192;
  localparam int DATA_WORDS = 80;
  localparam int RETIRE_SPACING = 4;
  localparam int MERGE_DELAY = 6;
  localparam int CONFIRM_AGE = 6;
  localparam int NEIGHBOUR_ROWS = 2;
  localparam int NEIGHBOUR_FRAMES = 4;
  localparam int ELIGIBLE_AGE = 16;
  localparam int LATE_AGE = 24;
  localparam int EXPIRY_AGE = 47;
  localparam int LANE_REACH = 8;

  localparam bit [31:0] ID_VALUE = 32'h5345_4401;
  localparam bit [31:0] CONFIG_DEFAULT = 32'h0606_0141;
  localparam bit [31:0] CONFIG_CORE_RESET = 32'h0606_0140;
  localparam bit [31:0] CONFIG_MASK = 32'h0F1F_01F1;

  // Allowances for timing that the ports do not fix. The model accepts every
  // value in a range and keeps one branch per outcome until the ports decide.

  // A candidate from the beat sampled at edge t sees an entry retired at
  // edge r as free when r - t is at most the offset.
  localparam int FREE_OFFSET_MIN = -1;
  localparam int FREE_OFFSET_COUNT = 8;

  // F moves 2 to 8 cycles after the frame-start edge, widened by a cycle on
  // each side because either edge of a cycle may count as its presentation.
  localparam int HISTORY_EARLY = 1;
  localparam int HISTORY_LATE = 9;

  // The lane samples the core value 1 to 4 cycles after the shank-3 frame
  // start, and a written value reaches the core 2 cycles after the write at
  // the soonest.
  localparam int CAPTURE_EARLY = 1;
  localparam int CAPTURE_LATE = 4;
  localparam int CROSSING_MIN = 2;

  // snippet queue latencies
  localparam int HEADER_LAG = 16;
  localparam int LATE_DROP_CYCLES = 8;
  localparam int EXTRACTOR_IDLE_LIMIT = 64;

  // counter increments against model edges
  localparam int COUNT_SKEW = 24;

  // beats after a core reset release
  localparam int RELEASE_OPEN = 3;
  localparam int BRANCH_LIMIT = 48;

  // Configuration fields

  function automatic int cfg_enable(bit [31:0] v);
    return int'(v[0]);
  endfunction

  function automatic int cfg_threshold(bit [31:0] v);
    return int'(v[8:4]);
  endfunction

  function automatic int cfg_refractory(bit [31:0] v);
    return int'(v[20:16]);
  endfunction

  function automatic int cfg_noise_shift(bit [31:0] v);
    return int'(v[27:24]);
  endfunction

  function automatic int frame_diff(int a, int b);
    return (a - b) & (FRAME_NUMBERS - 1);
  endfunction

  // Signed age of frame p seen from frame f, for values near zero
  function automatic int frame_age(int f, int p);
    int d;
    d = frame_diff(f, p);
    if (d >= FRAME_NUMBERS - 64) d = d - FRAME_NUMBERS;
    return d;
  endfunction

  function automatic bit [31:0] event_record(int shank, int row, int col, int amp, int frame);
    bit [31:0] r;
    r[31:30] = shank[1:0];
    r[29:24] = row[5:0];
    r[23] = col[0];
    r[22:13] = amp[9:0];
    r[12:0] = frame[12:0];
    return r;
  endfunction

  function automatic int first_row(int row);
    int r0;
    r0 = row - 2;
    if (r0 < 0) r0 = 0;
    if (r0 > ROWS - 5) r0 = ROWS - 5;
    return r0;
  endfunction

  function automatic bit [31:0] header_word(int shank, int row, int col, int frame);
    bit [31:0] h;
    int r0;
    r0 = first_row(row);
    h = 0;
    h[30] = 1'b1;
    h[29:28] = shank[1:0];
    h[27:22] = r0[5:0];
    h[21:16] = row[5:0];
    h[15] = col[0];
    h[12:0] = frame[12:0];
    return h;
  endfunction

  // Counter increments with their edges

  class sed_count_log;
    longint at[$];

    function new();
      at.delete();
    endfunction

    function void add(longint t);
      at.push_back(t);
    endfunction

    function int count_at(longint t);
      int n;
      n = at.size();
      while (n > 0 && at[n - 1] > t) n--;
      return n;
    endfunction

    function int total();
      return at.size();
    endfunction

    function void clear();
      at.delete();
    endfunction
  endclass

  // Detection state of one shank

  class sed_shank_state;
    int noise[SITES];
    int refr[SITES];
    int last[SITES];
    bit fall[SITES];

    bit valid[WINDOW_ENTRIES];
    bit confirmed[WINDOW_ENTRIES];
    int row[WINDOW_ENTRIES];
    int col[WINDOW_ENTRIES];
    int amp[WINDOW_ENTRIES];
    int frame[WINDOW_ENTRIES];
    longint retire_at[WINDOW_ENTRIES];

    // retirements in edge order
    longint due_at[$];
    int due_entry[$];
    bit [31:0] due_record[$];
    longint last_retire;

    // records on the way to the merge
    longint arrive_at[$];
    bit [31:0] arrive_record[$];

    bit [31:0] config_now;
    int overflows;

    function new();
      clear();
    endfunction

    function void clear();
      foreach (noise[i]) begin
        noise[i] = 0;
        refr[i] = 0;
        last[i] = 0;
        fall[i] = 0;
      end
      foreach (valid[e]) begin
        valid[e] = 0;
        confirmed[e] = 0;
        row[e] = 0;
        col[e] = 0;
        amp[e] = 0;
        frame[e] = 0;
        retire_at[e] = -1;
      end
      due_at.delete();
      due_entry.delete();
      due_record.delete();
      last_retire = -1000;
      arrive_at.delete();
      arrive_record.delete();
      config_now = CONFIG_CORE_RESET;
      overflows = 0;
    endfunction

    function sed_shank_state copy();
      sed_shank_state c;
      c = new();
      c.noise = noise;
      c.refr = refr;
      c.last = last;
      c.fall = fall;
      c.valid = valid;
      c.confirmed = confirmed;
      c.row = row;
      c.col = col;
      c.amp = amp;
      c.frame = frame;
      c.retire_at = retire_at;
      c.due_at = due_at;
      c.due_entry = due_entry;
      c.due_record = due_record;
      c.last_retire = last_retire;
      c.arrive_at = arrive_at;
      c.arrive_record = arrive_record;
      c.config_now = config_now;
      c.overflows = overflows;
      return c;
    endfunction

    function bit same(sed_shank_state o);
      if (noise != o.noise || refr != o.refr || last != o.last || fall != o.fall) return 0;
      if (valid != o.valid || confirmed != o.confirmed) return 0;
      foreach (valid[e]) begin
        if (valid[e] && (row[e] != o.row[e] || col[e] != o.col[e] || amp[e] != o.amp[e] ||
                         frame[e] != o.frame[e] || retire_at[e] != o.retire_at[e]))
          return 0;
      end
      if (due_at != o.due_at || due_record != o.due_record || due_entry != o.due_entry) return 0;
      if (last_retire != o.last_retire) return 0;
      if (arrive_at != o.arrive_at || arrive_record != o.arrive_record) return 0;
      if (config_now != o.config_now || overflows != o.overflows) return 0;
      return 1;
    endfunction

    // Apply one accepted beat to its site; returns 1 on a candidate
    function bit site_beat(int site, int x, output int cand_amp);
      int threshold;
      int a;
      int diff;
      int magnitude;
      bit cand;
      threshold = (noise[site] * cfg_threshold(config_now)) >>> 6;
      a = -last[site];
      cand = (cfg_enable(config_now) != 0) && fall[site] && (x >= last[site]) &&
             (a > threshold) && (refr[site] == 0);
      if (cand) refr[site] = cfg_refractory(config_now);
      else if (refr[site] != 0) refr[site] = refr[site] - 1;
      fall[site] = (x < last[site]);
      last[site] = x;
      magnitude = (x < 0) ? -x : x;
      diff = (magnitude <<< 4) - noise[site];
      noise[site] = noise[site] + (diff >>> cfg_noise_shift(config_now));
      cand_amp = a;
      return cand;
    endfunction

    // Confirm entries at a frame start and lay out the retirements
    function void confirm(int shank, int frame_now, longint t, ref string problem);
      int order[$];
      int newly[$];
      longint next_at;
      for (int e = 0; e < WINDOW_ENTRIES; e++) begin
        if (valid[e] && !confirmed[e]) begin
          if (frame_age(frame_now, frame[e]) >= CONFIRM_AGE) begin
            confirmed[e] = 1;
            retire_at[e] = -1;
            newly.push_back(e);
          end else if (frame_age(frame_now, frame[e]) < 1) begin
            problem = $sformatf("window entry %0d of shank %0d holds frame %0d at frame start %0d",
                                e, shank, frame[e], frame_now);
          end
        end
      end

      // keep retirements at or before this edge, redo the rest in entry order
      while (due_at.size() > 0 && due_at[due_at.size() - 1] > t) begin
        order.push_back(due_entry[due_entry.size() - 1]);
        due_at.pop_back();
        due_entry.pop_back();
        due_record.pop_back();
      end
      foreach (newly[i]) order.push_back(newly[i]);
      order.sort();
      next_at = t + 1;
      if (last_retire + RETIRE_SPACING > next_at) next_at = last_retire + RETIRE_SPACING;
      if (due_at.size() > 0 && due_at[due_at.size() - 1] + RETIRE_SPACING > next_at)
        next_at = due_at[due_at.size() - 1] + RETIRE_SPACING;
      foreach (order[i]) begin
        int e;
        e = order[i];
        retire_at[e] = next_at;
        due_at.push_back(next_at);
        due_entry.push_back(e);
        due_record.push_back(event_record(shank, row[e], col[e], amp[e], frame[e]));
        next_at = next_at + RETIRE_SPACING;
      end
    endfunction

    // Retire what is due at edge t; free what retired at t-1
    function void retire(longint t);
      for (int e = 0; e < WINDOW_ENTRIES; e++)
        if (valid[e] && confirmed[e] && retire_at[e] >= 0 && retire_at[e] <= t - 1) valid[e] = 0;
      while (due_at.size() > 0 && due_at[0] == t) begin
        arrive_at.push_back(t + MERGE_DELAY);
        arrive_record.push_back(due_record[0]);
        last_retire = t;
        due_at.pop_front();
        due_entry.pop_front();
        due_record.pop_front();
      end
    endfunction

    function longint busy_until();
      if (due_at.size() > 0) return due_at[due_at.size() - 1];
      return last_retire;
    endfunction

    function int live_entries();
      int n;
      n = 0;
      foreach (valid[e]) if (valid[e]) n++;
      return n;
    endfunction
  endclass

  // One consistent reading of the open timing: a detector branch

  class sed_detector;
    bit [FREE_OFFSET_COUNT-1:0] offsets;
    int core_index;
    bit [31:0] lane_value[2];
    longint lane_edge[2];
    sed_shank_state shank[SHANKS];
    int rr_next;
    bit [31:0] last_record;
    sed_count_log overflow_log;
    string problem;

    function new();
      offsets = '1;
      for (int s = 0; s < SHANKS; s++) shank[s] = new();
      overflow_log = new();
      clear();
    endfunction

    function void clear();
      core_index = -1;
      lane_value[0] = CONFIG_CORE_RESET;
      lane_value[1] = CONFIG_CORE_RESET;
      lane_edge[0] = -1000;
      lane_edge[1] = -1000;
      for (int s = 0; s < SHANKS; s++) shank[s].clear();
      rr_next = 0;
      last_record = 0;
      overflow_log.clear();
      problem = "";
    endfunction

    function sed_detector copy();
      sed_detector c;
      c = new();
      c.offsets = offsets;
      c.core_index = core_index;
      c.lane_value = lane_value;
      c.lane_edge = lane_edge;
      for (int s = 0; s < SHANKS; s++) c.shank[s] = shank[s].copy();
      c.rr_next = rr_next;
      c.last_record = last_record;
      c.overflow_log.at = overflow_log.at;
      c.problem = problem;
      return c;
    endfunction

    function bit same(sed_detector o);
      if (core_index != o.core_index || lane_value != o.lane_value || lane_edge != o.lane_edge) return 0;
      if (rr_next != o.rr_next || last_record != o.last_record) return 0;
      if (overflow_log.at != o.overflow_log.at) return 0;
      for (int s = 0; s < SHANKS; s++) if (!shank[s].same(o.shank[s])) return 0;
      return 1;
    endfunction

    // Configuration that reaches a partition for a frame starting at t
    function bit [31:0] lane_for(int s, longint t);
      if (lane_edge[0] + LANE_REACH <= t) return lane_value[0];
      if (lane_edge[0] < t)
        problem = $sformatf("frame start of shank %0d at edge %0d is %0d cycles after the shank-3 frame start",
                            s, t, t - lane_edge[0]);
      return lane_value[1];
    endfunction

    function void take_lane(longint t, bit [31:0] v);
      lane_value[1] = lane_value[0];
      lane_edge[1] = lane_edge[0];
      lane_value[0] = v;
      lane_edge[0] = t;
    endfunction

    function void frame_start(int s, longint t, int frame_now);
      shank[s].config_now = lane_for(s, t);
      shank[s].confirm(s, frame_now, t, problem);
    endfunction

    function void retire(longint t);
      for (int s = 0; s < SHANKS; s++) shank[s].retire(t);
    endfunction

    // Merge output sampled at edge t
    function void output_at(longint t, output bit v, output bit [31:0] d);
      for (int i = 0; i < SHANKS; i++) begin
        int s;
        s = (rr_next + i) % SHANKS;
        if (shank[s].arrive_at.size() > 0 && shank[s].arrive_at[0] <= t) begin
          v = 1;
          d = shank[s].arrive_record[0];
          shank[s].arrive_at.pop_front();
          shank[s].arrive_record.pop_front();
          last_record = d;
          rr_next = (s + 1) % SHANKS;
          return;
        end
      end
      v = 0;
      d = last_record;
    endfunction

    // Lowest free entry for one offset, -1 if none
    function int free_entry(int s, longint t, int offset, const ref bit neighbour[WINDOW_ENTRIES]);
      sed_shank_state sh;
      sh = shank[s];
      for (int e = 0; e < WINDOW_ENTRIES; e++) begin
        if (!sh.valid[e] || neighbour[e]) return e;
        if (sh.confirmed[e] && sh.retire_at[e] >= 0 && sh.retire_at[e] - t <= offset) return e;
      end
      return -1;
    endfunction

    function void place(int s, longint t, int slot, bit any_neighbour, const ref bit neighbour[WINDOW_ENTRIES],
                        int row, int col, int amp, int frame);
      sed_shank_state sh;
      sh = shank[s];
      if (slot < 0) begin
        if (!any_neighbour) begin
          sh.overflows++;
          overflow_log.add(t);
        end
        return;
      end
      for (int e = 0; e < WINDOW_ENTRIES; e++) if (neighbour[e]) sh.valid[e] = 0;
      sh.valid[slot] = 1;
      sh.confirmed[slot] = 0;
      sh.row[slot] = row;
      sh.col[slot] = col;
      sh.amp[slot] = amp;
      sh.frame[slot] = frame;
      sh.retire_at[slot] = -1;
    endfunction

    // Window step for one candidate; new branches go to spawned
    function void candidate(int s, longint t, int row, int col, int amp, int frame,
                            ref sed_detector spawned[$]);
      sed_shank_state sh;
      bit neighbour[WINDOW_ENTRIES];
      bit any_neighbour;
      int slot[FREE_OFFSET_COUNT];
      int choices[$];
      sh = shank[s];
      any_neighbour = 0;
      for (int e = 0; e < WINDOW_ENTRIES; e++) begin
        neighbour[e] = 0;
        if (sh.valid[e] && !sh.confirmed[e]) begin
          int dr;
          dr = sh.row[e] - row;
          if (dr < 0) dr = -dr;
          if (dr <= NEIGHBOUR_ROWS && ((frame - sh.frame[e]) & 31) <= NEIGHBOUR_FRAMES) begin
            if (sh.amp[e] >= amp) return;
            neighbour[e] = 1;
            any_neighbour = 1;
          end
        end
      end

      // group the open offsets by the entry they give
      for (int k = 0; k < FREE_OFFSET_COUNT; k++) begin
        slot[k] = -2;
        if (offsets[k]) begin
          bit seen;
          slot[k] = free_entry(s, t, k + FREE_OFFSET_MIN, neighbour);
          seen = 0;
          foreach (choices[i]) if (choices[i] == slot[k]) seen = 1;
          if (!seen) choices.push_back(slot[k]);
        end
      end

      for (int i = 1; i < choices.size(); i++) begin
        sed_detector other;
        other = copy();
        other.offsets = 0;
        for (int k = 0; k < FREE_OFFSET_COUNT; k++) if (slot[k] == choices[i]) other.offsets[k] = 1;
        other.place(s, t, choices[i], any_neighbour, neighbour, row, col, amp, frame);
        spawned.push_back(other);
      end
      for (int k = 0; k < FREE_OFFSET_COUNT; k++) if (slot[k] != choices[0]) offsets[k] = 0;
      place(s, t, choices[0], any_neighbour, neighbour, row, col, amp, frame);
    endfunction

    function void beat(int s, longint t, int site, int x, int frame_now, ref sed_detector spawned[$]);
      int a;
      if (shank[s].site_beat(site, x, a))
        candidate(s, t, site / 2, site % 2, a, frame_diff(frame_now, 1), spawned);
    endfunction

    function longint busy_until();
      longint b;
      b = -1000;
      for (int s = 0; s < SHANKS; s++) if (shank[s].busy_until() > b) b = shank[s].busy_until();
      return b;
    endfunction
  endclass

  // A configuration value on its way to the core

  class sed_config_entry;
    bit [31:0] value;
    longint sent;
    longint held;

    bit written;
    bit skippable;

    function new(bit [31:0] v, longint from, longint bound, bit by_write);
      value = v;
      sent = from;
      held = bound;
      written = by_write;
      skippable = 0;
    endfunction
  endclass

  // A snippet request made by an event record

  class sed_request;
    int shank;
    int row;
    int col;
    int frame;
    longint abs_frame;
    longint made;
    bit maybe_full;
    longint late_since;
    longint expiry_edge;

    function new(int s, int r, int c, int f, longint a, longint t);
      shank = s;
      row = r;
      col = c;
      frame = f;
      abs_frame = a;
      made = t;
      maybe_full = 0;
      late_since = -1;
      expiry_edge = -1;
    endfunction

    function string name();
      return $sformatf("shank %0d row %0d column %0d frame %0d", shank, row, col, frame);
    endfunction
  endclass

  // Counter bounds at one snapshot

  typedef struct {
    int low[6];
    int high[6];
  } sed_count_bounds;

  localparam int CNT_EVENTS = 0;
  localparam int CNT_OVERFLOWS = 1;
  localparam int CNT_SENT = 2;
  localparam int CNT_DROPPED = 3;
  localparam int CNT_STALE = 4;
  localparam int CNT_FRAMING = 5;

  // The whole strip

  class sed_model;
    sed_detector branches[$];
    bit [FREE_OFFSET_COUNT-1:0] offsets_known;

    // core reset state and beat acceptance
    bit core_active;
    longint open_from;
    longint open_until;
    bit started[SHANKS];
    int beat_count[SHANKS];
    int frames_seen[SHANKS];
    longint frame_edge[SHANKS][64];

    // history of accepted samples, by absolute frame
    int hist_sample[SHANKS][64][SITES];
    bit hist_ok[SHANKS][64][SITES];
    longint hist_tag[SHANKS][64];

    // configuration on its way
    sed_config_entry entries[$];
    longint capture_due[$];
    bit [31:0] apb_config;
    longint handshake_cycles;

    // snippet queue and the snippet on the port
    sed_request waiting[$];
    sed_request current;
    int words_presented;
    int words_taken;
    bit word_pending;
    logic [31:0] word_data;
    bit word_is_header;
    logic [31:0] snip_last;
    longint front_since;
    longint idle_since;
    bit idle_reported;

    // throughput while the queue is backlogged
    longint gap_sum;
    int gap_count;
    longint last_done_edge;
    bit backlog_at_done;

    // counters
    sed_count_log events_log;
    sed_count_log sent_log;
    sed_count_log dropped_log;
    sed_count_log requests_log;
    sed_count_log served_log;
    sed_count_log stale_presented_log;
    sed_count_log stale_taken_log;
    sed_count_log framing_log;
    sed_count_log framing_open_log;

    string errors[$];
    int left_waiting;
    int full_drops;
    int maybe_full_count;
    int stale_words_seen;
    int specified_samples_checked;

    function new(longint handshake);
      sed_detector d;
      handshake_cycles = handshake;
      events_log = new();
      sent_log = new();
      dropped_log = new();
      requests_log = new();
      served_log = new();
      stale_presented_log = new();
      stale_taken_log = new();
      framing_log = new();
      framing_open_log = new();
      d = new();
      branches.push_back(d);
      offsets_known = '1;
      apb_config = CONFIG_DEFAULT;
      stale_words_seen = 0;
      left_waiting = 0;
      full_drops = 0;
      maybe_full_count = 0;
      specified_samples_checked = 0;
      gap_sum = 0;
      gap_count = 0;
      core_reset(0);
    endfunction

    // In Verilator 5.046 a null test joined with other terms comes out
    // wrong, so such conditions call this instead.
    function bit in_service();
      return current != null;
    endfunction

    function void fail(string msg);
      errors.push_back(msg);
    endfunction

    // Reset events

    function void core_reset(longint t);
      sed_detector d;
      for (int i = 0; i < branches.size(); i++) offsets_known = offsets_known | branches[i].offsets;
      d = branches[0];
      d.clear();
      d.offsets = offsets_known;
      branches.delete();
      branches.push_back(d);
      core_active = 0;
      open_from = -1;
      open_until = -1;
      for (int s = 0; s < SHANKS; s++) begin
        started[s] = 0;
        beat_count[s] = 0;
        frames_seen[s] = 0;
        for (int i = 0; i < 64; i++) begin
          frame_edge[s][i] = -1000;
          hist_tag[s][i] = -1;
        end
      end
      entries.delete();
      capture_due.delete();
      waiting.delete();
      current = null;
      words_presented = 0;
      words_taken = 0;
      word_pending = 0;
      word_data = 0;
      word_is_header = 0;
      snip_last = 0;
      front_since = t;
      idle_since = -1;
      idle_reported = 0;
      last_done_edge = -1;
      backlog_at_done = 0;
      events_log.clear();
      sent_log.clear();
      dropped_log.clear();
      requests_log.clear();
      served_log.clear();
      stale_presented_log.clear();
      stale_taken_log.clear();
      framing_log.clear();
      framing_open_log.clear();
    endfunction

    // rst_n first seen high before edge t
    function void core_release(longint t);
      core_active = 1;
      open_from = t - 1;
      open_until = t + RELEASE_OPEN - 1;
      entries.delete();
      add_entry(apb_config, t, 0);
    endfunction

    function void add_entry(bit [31:0] v, longint t, bit by_write);
      sed_config_entry e;
      e = new(v, t, t + handshake_cycles, by_write);
      entries.push_back(e);
    endfunction

    // A transfer cut by an APB reset may or may not reach the core
    function void apb_reset();
      foreach (entries[i]) entries[i].skippable = 1;
      apb_config = CONFIG_DEFAULT;
    endfunction

    function void apb_release(longint t);
      apb_config = CONFIG_DEFAULT;
      if (core_active) add_entry(CONFIG_DEFAULT, t, 0);
    endfunction

    function void config_written(longint t, bit [31:0] v);
      apb_config = v & CONFIG_MASK;
      if (core_active) add_entry(apb_config, t, 1);
    endfunction

    // STATUS.config_busy read 0 before edge t. The flag is tied to writes
    // only, so a resend after a reset is not bounded by it.
    function void config_settled(longint t);
      int last;
      last = -1;
      foreach (entries[i]) if (entries[i].written) last = i;
      for (int i = 0; i <= last; i++) if (entries[i].held > t) entries[i].held = t;
    endfunction

    function longint config_open_until();
      longint u;
      u = -1;
      foreach (entries[i]) if (!entries[i].skippable && entries[i].held > u) u = entries[i].held;
      return u;
    endfunction

    // Detector branches

    function void spawn_all(ref sed_detector spawned[$]);
      foreach (spawned[i]) branches.push_back(spawned[i]);
      spawned.delete();
      if (branches.size() > BRANCH_LIMIT)
        fail($sformatf("model: %0d open readings of the timing, more than the bench follows", branches.size()));
    endfunction

    function void merge_branches();
      for (int i = 0; i < branches.size(); i++) begin
        for (int j = branches.size() - 1; j > i; j--) begin
          if (branches[i].same(branches[j])) begin
            branches[i].offsets = branches[i].offsets | branches[j].offsets;
            branches.delete(j);
          end
        end
      end
    endfunction

    // Decide a lane capture once every write that could reach it is known.
    // The APB side reports a write a few clk edges after it completes.
    function void step(longint t);
      while (capture_due.size() > 0 && capture_due[0] + CAPTURE_LATE + 2 <= t) begin
        capture(capture_due[0]);
        void'(capture_due.pop_front());
      end
    endfunction

    // Lane capture at a shank-3 frame start, one branch per possible core value
    function void capture(longint t);
      sed_detector spawned[$];
      int n;
      n = branches.size();
      for (int b = 0; b < n; b++) begin
        sed_detector d;
        int low;
        int high;
        d = branches[b];
        low = d.core_index;
        high = d.core_index;
        for (int j = d.core_index + 1; j < entries.size(); j++) begin
          if (!entries[j].skippable && entries[j].held <= t + CAPTURE_EARLY) low = j;
          if (entries[j].sent + CROSSING_MIN <= t + CAPTURE_LATE) high = j;
        end
        if (high < low) high = low;
        for (int j = low + 1; j <= high; j++) begin
          sed_detector other;
          other = d.copy();
          other.core_index = j;
          other.take_lane(t, entries[j].value);
          spawned.push_back(other);
        end
        d.core_index = low;
        d.take_lane(t, (low < 0) ? CONFIG_CORE_RESET : entries[low].value);
      end
      spawn_all(spawned);
    endfunction

    function longint retire_busy_until();
      longint b;
      b = -1000;
      foreach (branches[i]) if (branches[i].busy_until() > b) b = branches[i].busy_until();
      return b;
    endfunction

    // F of shank s as seen at edge t with the given advance, -1 before frame 0
    function longint history_frame(int s, longint t, int advance);
      longint a;
      a = frames_seen[s] - 1;
      while (a >= 0 && a >= frames_seen[s] - 64 && frame_edge[s][a & 63] + advance > t) a--;
      if (a < frames_seen[s] - 64) a = frames_seen[s] - 64;
      return a;
    endfunction

    function longint f_low(int s, longint t);
      return history_frame(s, t, HISTORY_LATE);
    endfunction

    function longint f_high(int s, longint t);
      return history_frame(s, t, HISTORY_EARLY);
    endfunction

    // Beats sampled at edge t

    function void beats(longint t, bit [3:0] valid, bit [3:0] frame, bit [39:0] samples);
      sed_detector spawned[$];
      int site[SHANKS];
      int x[SHANKS];
      bit take[SHANKS];
      bit any_start;

      if (!core_active) return;
      any_start = 0;
      for (int s = 0; s < SHANKS; s++) begin
        take[s] = 0;
        site[s] = 0;
        x[s] = int'($signed(samples[10 * s +: 10]));
        if (!valid[s]) continue;
        if (t >= open_from && t <= open_until) begin
          if (frame[s]) fail($sformatf("bench: frame start on shank %0d while the core leaves reset", s));
          framing_open_log.add(t);
          continue;
        end
        if (frame[s]) begin
          started[s] = 1;
          beat_count[s] = 0;
          frame_edge[s][frames_seen[s] & 63] = t;
          hist_tag[s][frames_seen[s] & 63] = frames_seen[s];
          for (int i = 0; i < SITES; i++) hist_ok[s][frames_seen[s] & 63][i] = 0;
          frames_seen[s]++;
          any_start = 1;
          if (capture_due.size() > 0 && capture_due[capture_due.size() - 1] < t)
            fail($sformatf("bench: frame start of shank %0d at edge %0d is %0d cycles after the shank-3 frame start",
                           s, t, t - capture_due[capture_due.size() - 1]));
          foreach (branches[b]) branches[b].frame_start(s, t, (frames_seen[s] - 1) & (FRAME_NUMBERS - 1));
          note_frame_start(s, t);
        end
        if (!started[s] || beat_count[s] >= SITES) begin
          framing_log.add(t);
          continue;
        end
        take[s] = 1;
        site[s] = beat_count[s];
        beat_count[s]++;
        hist_sample[s][(frames_seen[s] - 1) & 63][site[s]] = x[s];
        hist_ok[s][(frames_seen[s] - 1) & 63][site[s]] = 1;
      end

      if (valid[3] && frame[3] && take[3]) capture_due.push_back(t);

      for (int s = 0; s < SHANKS; s++) begin
        int n;
        if (!take[s]) continue;
        n = branches.size();
        for (int b = 0; b < n; b++)
          branches[b].beat(s, t, site[s], x[s], (frames_seen[s] - 1) & (FRAME_NUMBERS - 1), spawned);
        spawn_all(spawned);
      end

      foreach (branches[b]) begin
        if (branches[b].problem != "") begin
          fail($sformatf("bench: %s", branches[b].problem));
          branches[b].problem = "";
        end
      end
      if (any_start && branches.size() > 1) merge_branches();
    endfunction

    // Event records

    // Retirements due at edge t, then the record sampled at edge t
    function void check_event(longint t, logic dut_valid, logic [31:0] dut_data);
      bit v[$];
      bit [31:0] d[$];
      int keep[$];
      step(t);
      foreach (branches[b]) begin
        bit bv;
        bit [31:0] bd;
        branches[b].retire(t);
        branches[b].output_at(t, bv, bd);
        v.push_back(bv);
        d.push_back(bd);
        if (dut_valid === bv && dut_data === bd) keep.push_back(b);
      end
      if (keep.size() == 0) begin
        fail($sformatf("edge %0d: evt_valid %b evt_data %h, expected evt_valid %b evt_data %h%s",
                       t, dut_valid, dut_data, v[0], d[0],
                       (branches.size() > 1) ? $sformatf(" (one of %0d readings)", branches.size()) : ""));
        return;
      end
      if (keep.size() < branches.size()) begin
        sed_detector kept[$];
        foreach (keep[i]) kept.push_back(branches[keep[i]]);
        branches = kept;
      end
      if (v[keep[0]]) record_sent(t, d[keep[0]]);
    endfunction

    function void record_sent(longint t, bit [31:0] r);
      int s;
      longint f;
      longint absolute;
      sed_request q;
      int high;
      int low;
      events_log.add(t);
      requests_log.add(t);
      s = int'(r[31:30]);
      f = f_high(s, t);
      absolute = f - frame_age(int'(f & (FRAME_NUMBERS - 1)), int'(r[12:0]));
      q = new(s, int'(r[29:24]), int'(r[23]), int'(r[12:0]), absolute, t);

      // occupancy bounds of the queue
      high = waiting.size();
      low = high - possibly_gone(t);
      if (high < QUEUE_DEPTH) begin
        waiting.push_back(q);
      end else if (low >= QUEUE_DEPTH) begin
        dropped_log.add(t);
        full_drops++;
      end else begin
        q.maybe_full = 1;
        maybe_full_count++;
        waiting.push_back(q);
      end
    endfunction

    // Snippet queue rules

    function bit is_late(sed_request q, longint f);
      if (f < 0) return 0;
      return frame_age(int'(f & (FRAME_NUMBERS - 1)), q.frame) >= LATE_AGE;
    endfunction

    function bit is_eligible(sed_request q, longint f);
      if (f < 0) return 0;
      return frame_age(int'(f & (FRAME_NUMBERS - 1)), q.frame) >= ELIGIBLE_AGE;
    endfunction

    function int possibly_gone(longint t);
      int n;
      n = 0;
      foreach (waiting[i]) begin
        if (waiting[i].maybe_full || is_late(waiting[i], f_high(waiting[i].shank, t))) begin
          n++;
          continue;
        end
        if ((!in_service() || words_taken >= DATA_WORDS - 1) && is_eligible(waiting[i], f_high(waiting[i].shank, t))) n++;
        break;
      end
      return n;
    endfunction

    function void note_frame_start(int s, longint t);
      if (current == null) return;
      if (current.shank == s && frames_seen[s] - 1 == current.abs_frame + EXPIRY_AGE) current.expiry_edge = t;
    endfunction

    // Late drops at the head that must have happened by edge t
    function void queue_step(longint t);
      while (waiting.size() > 0) begin
        sed_request q;
        q = waiting[0];
        if (!is_late(q, f_low(q.shank, t))) break;
        if (q.late_since < 0) q.late_since = (front_since > t) ? front_since : t;
        if (t < q.late_since + LATE_DROP_CYCLES) break;
        dropped_log.add(t);
        waiting.pop_front();
        front_since = t;
      end

      // an idle extractor with a servable head
      if (servable_head(t)) begin
        if (idle_since < 0) idle_since = t;
        if (t - idle_since > EXTRACTOR_IDLE_LIMIT && !idle_reported) begin
          fail($sformatf("edge %0d: no snippet started for %0d cycles although request %s was eligible",
                         t, t - idle_since, waiting[0].name()));
          idle_reported = 1;
        end
      end else begin
        idle_since = -1;
      end
    endfunction

    function bit servable_head(longint t);
      sed_request q;
      bit servable;
      servable = 0;
      if (!in_service() && !word_pending && waiting.size() > 0) begin
        q = waiting[0];
        if (!q.maybe_full) servable = is_eligible(q, f_low(q.shank, t)) && !is_late(q, f_high(q.shank, t));
      end
      return servable;
    endfunction

    function bit backlogged(longint t);
      sed_request q;
      if (waiting.size() == 0) return 0;
      q = waiting[0];
      return is_eligible(q, f_low(q.shank, t)) && !q.maybe_full;
    endfunction

    function void header_seen(longint t, bit [31:0] d);
      int found;
      sed_request q;
      longint fh;
      longint fl;
      found = -1;
      foreach (waiting[i]) begin
        if (header_word(waiting[i].shank, waiting[i].row, waiting[i].col, waiting[i].frame) == d) begin
          found = i;
          break;
        end
      end
      if (found < 0) begin
        bit [31:0] next;
        next = 0;
        if (waiting.size() > 0) next = header_word(waiting[0].shank, waiting[0].row, waiting[0].col, waiting[0].frame);
        fail($sformatf("edge %0d: snippet header %h matches no waiting request (next expected %h)", t, d, next));
        current = null;
        return;
      end
      for (int i = 0; i < found; i++) begin
        if (!waiting[i].maybe_full && !is_late(waiting[i], f_high(waiting[i].shank, t)))
          fail($sformatf("edge %0d: snippet of %s skipped although it was not late", t, waiting[i].name()));
        dropped_log.add(t);
      end
      q = waiting[found];
      fh = f_high(q.shank, t);
      fl = f_low(q.shank, t - HEADER_LAG);
      if (!is_eligible(q, fh))
        fail($sformatf("edge %0d: snippet of %s started before frame %0d was written", t, q.name(),
                       (q.frame + ELIGIBLE_AGE - 1) & (FRAME_NUMBERS - 1)));
      if (is_late(q, fl))
        fail($sformatf("edge %0d: snippet of %s started although the request was late", t, q.name()));
      for (int i = 0; i <= found; i++) void'(waiting.pop_front());
      front_since = t;
      current = q;
      served_log.add(t);
    endfunction

    // Stale rule for data word k against one value of F
    function bit stale_for(sed_request q, int k, longint f);
      int n;
      if (f < 0) return 1;
      n = (f + 1 < HISTORY_FRAMES) ? int'(f + 1) : HISTORY_FRAMES;
      for (int j = 3 * k; j < 3 * k + 3; j++) begin
        int q13;
        int d;
        q13 = (q.frame - 8 + j / 10) & (FRAME_NUMBERS - 1);
        d = frame_diff(int'(f & (FRAME_NUMBERS - 1)), q13);
        if (d >= HISTORY_FRAMES || d >= n) return 1;
      end
      return 0;
    endfunction

    // 0: never stale, 1: may be stale, 2: must be stale
    function int stale_class(sed_request q, int k, longint t);
      longint fl;
      longint fh;
      int count;
      int total;
      if (q.expiry_edge >= 0 && q.expiry_edge + HISTORY_LATE <= t) return 2;
      fl = f_low(q.shank, t);
      fh = f_high(q.shank, t);
      count = 0;
      total = 0;
      for (longint f = fl; f <= fh; f++) begin
        total++;
        if (stale_for(q, k, f)) count++;
      end
      if (q.expiry_edge >= 0 && q.expiry_edge + HISTORY_EARLY <= t) return (count == total) ? 2 : 1;
      if (count == total) return 2;
      if (count > 0) return 1;
      return 0;
    endfunction

    // Expected samples of data word k, with a mask of the specified fields
    function void word_samples(sed_request q, int k, output bit [31:0] value, output bit [31:0] mask);
      int r0;
      r0 = first_row(q.row);
      value = 0;
      mask = 0;
      for (int j = 0; j < 3; j++) begin
        int idx;
        int w;
        int row;
        int col;
        int group;
        longint qa;
        int slot;
        bit ok;
        idx = 3 * k + j;
        w = idx % 10;
        row = r0 + w / 2;
        col = w % 2;
        qa = q.abs_frame - 8 + idx / 10;
        if (qa < 0) continue;
        slot = int'(qa & 63);
        if (hist_tag[q.shank][slot] != qa) continue;
        group = 3 * (row / 3);
        ok = 1;
        for (int g = 0; g < 3; g++) if (!hist_ok[q.shank][slot][2 * (group + g) + col]) ok = 0;
        if (!ok) continue;
        value[10 * j +: 10] = hist_sample[q.shank][slot][2 * row + col][9:0];
        mask[10 * j +: 10] = 10'h3ff;
      end
    endfunction

    function void word_presented(longint t, logic [31:0] d);
      if ($isunknown(d[31:30])) begin
        fail($sformatf("edge %0d: snip_data %h has unknown bits 31:30", t, d));
        return;
      end
      if (d[30]) begin
        if (in_service() && words_taken < DATA_WORDS)
          fail($sformatf("edge %0d: header %h after %0d data words of the snippet of %s", t, d, words_taken,
                         current.name()));
        if (d[31] || d[14:13] != 0)
          fail($sformatf("edge %0d: header %h has bit 31 or bits 14:13 set", t, d));
        current = null;
        words_presented = 0;
        words_taken = 0;
        header_seen(t, d);
        word_is_header = 1;
        return;
      end
      word_is_header = 0;
      if (current == null) begin
        fail($sformatf("edge %0d: data word %h outside a snippet", t, d));
        return;
      end
      if (words_presented >= DATA_WORDS) begin
        fail($sformatf("edge %0d: data word %h after the last word of the snippet of %s", t, d, current.name()));
        return;
      end
      begin
        int cls;
        bit [31:0] value;
        bit [31:0] mask;
        cls = stale_class(current, words_presented, t);
        if (d[31]) begin
          stale_presented_log.add(t);
          stale_words_seen++;
          if (cls == 0)
            fail($sformatf("edge %0d: word %0d of the snippet of %s is marked stale but must not be", t,
                           words_presented + 1, current.name()));
        end else begin
          if (cls == 2)
            fail($sformatf("edge %0d: word %0d of the snippet of %s must be marked stale (%h)", t,
                           words_presented + 1, current.name(), d));
          word_samples(current, words_presented, value, mask);
          for (int j = 0; j < 3; j++) if (mask[10 * j]) specified_samples_checked++;
          if ((d & mask) !== value)
            fail($sformatf("edge %0d: word %0d of the snippet of %s is %h, expected %h under mask %h", t,
                           words_presented + 1, current.name(), d, value, mask));
        end
      end
      words_presented++;
    endfunction

    function void word_taken(longint t);
      if (word_is_header || !in_service()) return;
      if (word_data[31]) stale_taken_log.add(t);
      words_taken++;
      if (words_taken == DATA_WORDS) begin
        sent_log.add(t);
        if (last_done_edge >= 0 && backlog_at_done) begin
          gap_sum += t - last_done_edge;
          gap_count++;
        end
        last_done_edge = t;
        current = null;
        backlog_at_done = backlogged(t);
      end
    endfunction

    // Snippet port sampled at edge t, with the snip_ready the bench drives there
    function void check_snippet(longint t, logic dut_valid, logic [31:0] dut_data, bit ready);
      if ($isunknown(dut_valid)) begin
        fail($sformatf("edge %0d: snip_valid is unknown", t));
        return;
      end
      if (!dut_valid) begin
        if (word_pending)
          fail($sformatf("edge %0d: snip_valid fell before word %h was taken", t, word_data));
        word_pending = 0;
        if (dut_data !== snip_last)
          fail($sformatf("edge %0d: snip_data %h while snip_valid is low, expected the last word %h", t,
                         dut_data, snip_last));
        return;
      end
      if (word_pending) begin
        if (dut_data !== word_data) begin
          string which;
          which = "a header";
          if (!word_is_header && in_service())
            which = $sformatf("word %0d of the snippet of %s", words_presented, current.name());
          fail($sformatf("edge %0d: snip_data changed from %h to %h while snip_ready was low (%s)", t, word_data,
                         dut_data, which));
        end
      end else begin
        word_data = dut_data;
        snip_last = dut_data;
        word_presented(t, dut_data);
      end
      if (ready) begin
        word_pending = 0;
        word_taken(t);
      end else begin
        word_pending = 1;
      end
    endfunction

    // End of the run: everything served or dropped by the rules
    function void drain_check(longint t);
      if (current != null)
        fail($sformatf("edge %0d: snippet of %s still open after %0d data words", t, current.name(), words_taken));
      foreach (waiting[i]) begin
        sed_request q;
        q = waiting[i];
        if (q.maybe_full || is_late(q, f_high(q.shank, t))) begin
          dropped_log.add(t);
        end else if (is_eligible(q, f_low(q.shank, t))) begin
          fail($sformatf("edge %0d: request %s never served", t, q.name()));
        end else begin
          left_waiting++;
        end
      end
      waiting.delete();
    endfunction

    // Free-entry offsets that no port has ruled out
    function string offsets_text();
      bit [FREE_OFFSET_COUNT-1:0] open;
      string text;
      open = 0;
      foreach (branches[i]) open = open | branches[i].offsets;
      text = "";
      for (int k = 0; k < FREE_OFFSET_COUNT; k++)
        if (open[k]) text = {text, (text == "") ? "" : " ", $sformatf("%0d", k + FREE_OFFSET_MIN)};
      return text;
    endfunction

    function real snippets_per_period(int period);
      if (gap_count == 0) return 0.0;
      return real'(period) * real'(gap_count) / real'(gap_sum);
    endfunction

    // Counter bounds for a snapshot requested at edge from and landed by edge until
    function sed_count_bounds counter_bounds(longint from, longint landed);
      sed_count_bounds b;
      longint lo;
      longint hi;
      lo = from - COUNT_SKEW;
      hi = landed + COUNT_SKEW;
      b.low[CNT_EVENTS] = events_log.count_at(lo);
      b.high[CNT_EVENTS] = events_log.count_at(hi);
      b.low[CNT_OVERFLOWS] = 1 << 30;
      b.high[CNT_OVERFLOWS] = 0;
      foreach (branches[i]) begin
        if (branches[i].overflow_log.count_at(lo) < b.low[CNT_OVERFLOWS]) b.low[CNT_OVERFLOWS] = branches[i].overflow_log.count_at(lo);
        if (branches[i].overflow_log.count_at(hi) > b.high[CNT_OVERFLOWS]) b.high[CNT_OVERFLOWS] = branches[i].overflow_log.count_at(hi);
      end
      b.low[CNT_SENT] = sent_log.count_at(lo);
      b.high[CNT_SENT] = sent_log.count_at(hi);
      b.low[CNT_DROPPED] = dropped_log.count_at(lo);
      b.high[CNT_DROPPED] = requests_log.count_at(hi) - served_log.count_at(lo - HEADER_LAG);
      if (b.high[CNT_DROPPED] < b.low[CNT_DROPPED]) b.high[CNT_DROPPED] = b.low[CNT_DROPPED];
      b.low[CNT_STALE] = stale_taken_log.count_at(lo);
      b.high[CNT_STALE] = stale_presented_log.count_at(hi);
      b.low[CNT_FRAMING] = framing_log.count_at(lo);
      b.high[CNT_FRAMING] = framing_log.count_at(hi) + framing_open_log.count_at(hi);
      return b;
    endfunction

    function bit quiet(longint t);
      return waiting.size() == 0 && !in_service() && !word_pending && retire_busy_until() + MERGE_DELAY < t;
    endfunction
  endclass

endpackage
