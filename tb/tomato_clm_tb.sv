`timescale 1ns/1ps

module tomato_clm_tb;
  import clm_model_pkg::*;
  import clm_bench_pkg::*;

  // PORTS
  logic         clk_ramp = 0;
  logic         rst_ramp_n = 1;
  logic [191:0] ts_time = 0;
  logic [7:0]   ts_valid = 0;
  wire  [27:0]  pll_fcw;
  logic         seq_chirp_start = 0;
  logic [3:0]   seq_profile = 0;
  wire          seq_update_busy;
  wire          alarm_limit;
  wire          alarm_update;
  logic         clk_fabric = 0;
  logic         rst_fabric_n = 1;
  logic [31:0]  cfg_in_data = 0;
  logic         cfg_in_valid = 0;
  wire          cfg_in_ready;
  wire  [31:0]  cfg_out_data;
  wire          cfg_out_valid;
  logic         cfg_out_ready = 0;
  logic         scan_en = 0;
  logic         scan_mode = 0;
  logic [7:0]   scan_in = 0;
  wire  [7:0]   scan_out;

  tomato_clm dut (
    .clk_ramp(clk_ramp),
    .rst_ramp_n(rst_ramp_n),
    .ts_time(ts_time),
    .ts_valid(ts_valid),
    .pll_fcw(pll_fcw),
    .seq_chirp_start(seq_chirp_start),
    .seq_profile(seq_profile),
    .seq_update_busy(seq_update_busy),
    .alarm_limit(alarm_limit),
    .alarm_update(alarm_update),
    .clk_fabric(clk_fabric),
    .rst_fabric_n(rst_fabric_n),
    .cfg_in_data(cfg_in_data),
    .cfg_in_valid(cfg_in_valid),
    .cfg_in_ready(cfg_in_ready),
    .cfg_out_data(cfg_out_data),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_ready(cfg_out_ready),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // SETTINGS
  localparam real FABRIC_PERIOD = 20.0;
  localparam real RAMP_PHASE = 1.3;
  localparam real FABRIC_PHASE = 4.71;
  localparam real SETTLE = 0.2;          // outputs are compared this long after a ramp edge
  localparam real DRIVE = 1.0;           // fabric inputs change this long after a fabric edge
  localparam real EDGE_MARGIN = 0.4;     // least distance of a reset edge from any clock edge
  localparam int MAX_CANDIDATES = 96;
  localparam int SOURCE_OSCILLATOR = 0;
  localparam int SOURCE_PATTERN = 1;

  // The workload's pass mark for learning: the oscillator's frequency error against the ideal
  // ramp must fall by this factor over a profile's chirps.
  localparam real CONVERGENCE_FACTOR = 4.0;
  localparam real CONVERGENCE_STEP = 0.75;

  real ramp_period = 7.272;
  real ramp_half = 3.636;
  string test_name = "workload";
  int errors = 0;
  int printed_errors = 0;
  int print_limit = 40;
  bit trace_outcomes = 0;               // +trace prints chirps, segments, resets and packets

  // BENCH STATE
  // ramp domain
  realtime redge_time = 0;
  int ramp_count = 0;                    // edges since rst_ramp_n rose, 0 while it is low
  bit ramp_rose = 0;
  bit ramp_in_reset = 1;
  bit ramp_powered = 0;
  int ramp_first_accept = 0;
  realtime ramp_low_since = 0;
  realtime zone_start [$];               // spans in which a packet may get code 6
  realtime zone_end [$];
  bit [11:0] recent_profiles = 0;        // seq_profile sampled at this edge and the two before
  int last_unknown_uses = 0;

  // fabric domain
  int fedge = 0;
  int fabric_count = 0;
  bit fabric_rose = 0;
  bit fabric_in_reset = 1;
  bit fabric_powered = 0;
  int fabric_first_accept = 0;

  // chirps and lanes
  chirp_record chirps [$];
  chirp_record finished_chirps [$];
  deadline_watch watches [$];
  int chirp_number = 0;
  int start_plan [int];
  int hold_profile = 0;
  bit [199:0] ts_plan [int];
  clm_oscillator oscillator = new();
  int ts_source = SOURCE_OSCILLATOR;
  bit need_eight_edges = 0;
  bit idle_junk = 0;
  bit check_first_word = 1;

  // lane pattern and its modifiers
  int pattern_mode [16] = '{default: 1};
  int pattern_seed = 1;
  bit lane7_alternate = 0;
  int invalid_segment = -1;
  bit [7:0] misaligned_lanes = 0;
  int late_lane = -1;
  int future_lane = -1;
  bit all_misaligned = 0;
  bit [191:0] previous_times = 0;

  // figures
  longint driven_aligned = 0;
  longint driven_misaligned = 0;
  longint chirp_cycles_seen = 0;
  int deadline_worst = 0;
  int deadline_count = 0;
  int deadline_at [int];
  real chirp_errors [16][$];
  int alarm_limit_rise = -1;
  int alarm_update_rise = -1;
  bit alarm_limit_before = 0;
  bit alarm_update_before = 0;

  // profile contents as written
  bit [27:0] shadow_start [16];
  int shadow_slope [16];
  int shadow_shift [16];
  int shadow_step [16];
  int shadow_limit [16];

  // configuration stream
  cfg_packet tx_queue [$];
  cfg_packet tx_packet = null;
  bit [31:0] tx_words [$];
  int tx_index = 0;
  bit in_valid = 0;
  int gap_count = 0;
  int gap_percent = 30;
  int ready_percent = 70;
  int stall_count = 0;
  cfg_packet open_packets [$];
  bit out_holding = 0;
  bit [31:0] out_held = 0;
  int packet_counter = 0;
  int answers_seen = 0;

  // commit windows
  write_window write_windows [$];
  write_window track_windows [$];        // single-item windows whose every commit edge is followed
  read_window read_windows [$];
  int last_merge_try = 0;

  // Open read items are kept as plain records because every ramp edge visits them.
  typedef struct {
    bit [3:0] target;
    bit [7:0] address;
    realtime open_time;
  } read_slot_t;
  read_slot_t read_slots [int];
  int slots_of [7] = '{default: 0};     // open read items per target
  bit busy_before = 0;
  int monitor_quiet_from = 0;

  // ERRORS
  int redge = 0;                         // ramp edges seen, for messages and timing

  function automatic void fail(string message);
    errors++;
    if (printed_errors < print_limit) begin
      printed_errors++;
      $error("[%0t ns, ramp edge %0d] %s", $realtime, redge, message);
    end
  endfunction

  function automatic void expect_equal(bit signed [95:0] seen, bit signed [95:0] expected, string what);
    if (seen == expected) return;
    if (seen >= -(96'sd1 <<< 31) && seen < (96'sd1 <<< 32) && expected >= -(96'sd1 <<< 31) && expected < (96'sd1 <<< 32))
      fail($sformatf("%s: %0d (0x%0h), expected %0d (0x%0h)", what, seen, 32'(seen), expected, 32'(expected)));
    else
      fail($sformatf("%s: 0x%0h, expected 0x%0h", what, 96'(seen), 96'(expected)));
  endfunction

  // CLOCKS
  initial begin
    void'($value$plusargs("period_ns=%f", ramp_period));
    ramp_half = real'($rtoi(ramp_period * 500.0 + 0.5)) / 1000.0;
    #(RAMP_PHASE);
    forever begin
      clk_ramp = 1;
      #(ramp_half);
      clk_ramp = 0;
      #(ramp_half);
    end
  end

  initial begin
    #(FABRIC_PHASE);
    forever begin
      clk_fabric = 1;
      #(FABRIC_PERIOD / 2.0);
      clk_fabric = 0;
      #(FABRIC_PERIOD / 2.0);
    end
  end

  function automatic real edge_distance(real t);
    real ramp_gap = t - RAMP_PHASE;
    real fabric_gap = t - FABRIC_PHASE;
    real ramp_cycle = 2.0 * ramp_half;
    ramp_gap = ramp_gap - ramp_cycle * $floor(ramp_gap / ramp_cycle);
    if (ramp_cycle - ramp_gap < ramp_gap) ramp_gap = ramp_cycle - ramp_gap;
    fabric_gap = fabric_gap - FABRIC_PERIOD * $floor(fabric_gap / FABRIC_PERIOD);
    if (FABRIC_PERIOD - fabric_gap < fabric_gap) fabric_gap = FABRIC_PERIOD - fabric_gap;
    return ramp_gap < fabric_gap ? ramp_gap : fabric_gap;
  endfunction

  // Both edges of a pulse are kept clear of every clock edge. The resets are driven from this
  // module's own process: a port written from a class method does not update the logic behind
  // it in the compiled simulator.
  event reset_go;
  int reset_kind = 0;                    // 0 pulse, 1 assert, 2 release
  bit reset_of_ramp = 0;
  real reset_width = 0.0;
  int reset_requests = 0;
  int reset_served = 0;

  task automatic drive_reset();
    real t = $realtime;
    while (edge_distance(t) < EDGE_MARGIN || (reset_kind == 0 && edge_distance(t + reset_width) < EDGE_MARGIN)) t += 0.05;
    #(t - $realtime);
    if (reset_kind != 2) begin
      if (reset_of_ramp) rst_ramp_n = 0;
      else rst_fabric_n = 0;
    end
    if (reset_kind == 0) #(reset_width);
    if (reset_kind != 1) begin
      if (reset_of_ramp) rst_ramp_n = 1;
      else rst_fabric_n = 1;
    end
  endtask

  always @(reset_go) begin
    drive_reset();
    reset_served++;
  end

  // MODEL CANDIDATES
  bench_candidate outcomes [$];

  function automatic bit outputs_match(clm_model model);
    return pll_fcw === model.fcw && seq_update_busy === model.busy
        && alarm_limit === model.alarm_limit && alarm_update === model.alarm_update;
  endfunction

  function automatic void compare_outputs();
    bench_candidate keep [$];
    foreach (outcomes[i])
      if (outputs_match(outcomes[i].model)) keep.push_back(outcomes[i]);
    if (keep.size() == 0)
      fail($sformatf("ports pll_fcw 0x%07h busy %b alarm_limit %b alarm_update %b, model 0x%07h %b %b %b (%0d outcomes open)",
                     pll_fcw, seq_update_busy, alarm_limit, alarm_update, outcomes[0].model.fcw, outcomes[0].model.busy,
                     outcomes[0].model.alarm_limit, outcomes[0].model.alarm_update, outcomes.size()));
    else if (keep.size() < outcomes.size())
      outcomes = keep;
  endfunction

  function automatic void limit_candidates();
    if (outcomes.size() > MAX_CANDIDATES) begin
      fail($sformatf("bench: %0d open outcomes of configuration commits, more than %0d", outcomes.size(), MAX_CANDIDATES));
      while (outcomes.size() > MAX_CANDIDATES) outcomes.pop_back();
    end
  endfunction

  function automatic void apply_window(bench_candidate cand, write_window w, int stamp);
    cfg_packet p = w.packet;
    cand.model.item_write(p.target, p.item_address(w.index), p.item_data(w.index));
    cand.applied[w.key] = stamp;
  endfunction

  function automatic void fork_window(write_window w, int stamp);
    int n = outcomes.size();
    for (int i = 0; i < n; i++) begin
      bench_candidate twin;
      if (outcomes[i].applied.exists(w.key)) continue;
      twin = outcomes[i].clone(redge);
      apply_window(twin, w, stamp);
      outcomes.push_back(twin);
    end
    limit_candidates();
  endfunction

  // An interrupted packet leaves the items whose data had arrived either committed or not,
  // in order, so each prefix of them is a possible outcome.
  function automatic void fork_prefixes(write_window open_items [$]);
    int n = outcomes.size();
    if (open_items.size() == 0) return;
    if (open_items.size() > 4) fail($sformatf("bench: %0d items of one packet open at a reset", open_items.size()));
    for (int i = 0; i < n; i++) begin
      for (int j = 1; j <= open_items.size(); j++) begin
        bench_candidate twin = outcomes[i].clone(redge);
        for (int k = 0; k < j; k++)
          if (!twin.applied.exists(open_items[k].key)) apply_window(twin, open_items[k], redge);
        outcomes.push_back(twin);
      end
    end
    limit_candidates();
  endfunction

  // Outcomes that differ only in the commit edge of one item are reduced to the earliest and
  // the latest edge. A test keeps at most one event in a commit window that can tell them apart.
  function automatic void reduce_window(write_window w);
    bench_candidate keep [$];
    int groups [int];
    foreach (outcomes[i]) groups[outcomes[i].group] = 1;
    foreach (groups[g]) begin
      int first = -1;
      int last = -1;
      int unapplied = -1;
      foreach (outcomes[i]) begin
        if (outcomes[i].group != g) continue;
        if (!outcomes[i].applied.exists(w.key)) begin
          if (unapplied < 0) unapplied = i;
        end else begin
          if (first < 0 || outcomes[i].applied[w.key] < outcomes[first].applied[w.key]) first = i;
          if (last < 0 || outcomes[i].applied[w.key] > outcomes[last].applied[w.key]) last = i;
        end
      end
      if (unapplied >= 0) keep.push_back(outcomes[unapplied]);
      if (first >= 0) keep.push_back(outcomes[first]);
      if (last >= 0 && last != first) keep.push_back(outcomes[last]);
    end
    outcomes = keep;
  endfunction

  function automatic bit [63:0] candidate_digest(bench_candidate cand);
    bit [63:0] digest = 64'hCBF2_9CE4_8422_2325;
    bit [95:0] value;
    for (int a = 0; a < 32; a++)
      if (register_listed(a)) begin
        value = cand.model.item_read(TARGET_REGISTERS, 8'(a));
        digest = (digest ^ value[63:0] ^ {32'd0, value[95:64]}) * 64'h100_0000_01B3;
      end
    for (int t = TARGET_PROFILES; t <= TARGET_CAPTURE1; t++)
      for (int a = 0; a < (t == TARGET_PROFILES ? 16 : 256); a++) begin
        if (t == TARGET_MOMENTS && a % 16 >= SUM_COUNT) continue;
        value = cand.model.item_read(4'(t), 8'(a));
        digest = (digest ^ value[63:0] ^ {32'd0, value[95:64]} ^ 64'(a)) * 64'h100_0000_01B3;
      end
    digest ^= {cand.model.fcw, cand.model.busy, cand.model.alarm_limit, cand.model.alarm_update};
    return digest;
  endfunction

  // Outcomes whose registers and memories agree are one when nothing inside can still tell them
  // apart: at a quiet point, or once the younger has matched the ports for longer than a segment
  // and an update take to show a difference in the prefetched or latched values.

  // Only the items of packets still in flight matter once the states agree.
  function automatic bit same_windows(bench_candidate a, bench_candidate b);
    foreach (write_windows[i])
      if (a.applied.exists(write_windows[i].key) != b.applied.exists(write_windows[i].key)) return 0;
    foreach (read_windows[i]) begin
      int key = read_windows[i].key;
      if (a.seen.exists(key) != b.seen.exists(key)) return 0;
      if (a.seen.exists(key) && a.seen[key] != b.seen[key]) return 0;
    end
    return 1;
  endfunction

  // A difference hidden in a prefetched entry, a latched profile or an update in flight shows
  // at the ports within one segment of the running chirp and one update.
  function automatic int hidden_span();
    int longest = 0;
    foreach (chirps[i]) if ((1 << chirps[i].shift) > longest) longest = 1 << chirps[i].shift;
    return longest + 70;
  endfunction

  function automatic void merge_candidates(int age = 0);
    bench_candidate keep [$];
    bit [63:0] digests [$];
    if (outcomes.size() < 2) return;
    foreach (outcomes[i]) begin
      bit [63:0] digest = candidate_digest(outcomes[i]);
      bit merged = 0;
      foreach (digests[k])
        if (!merged && digests[k] == digest && same_windows(outcomes[i], keep[k])
            && redge - (outcomes[i].born > keep[k].born ? outcomes[i].born : keep[k].born) >= age)
          merged = 1;
      if (merged) continue;
      digests.push_back(digest);
      keep.push_back(outcomes[i]);
    end
    outcomes = keep;
  endfunction

  // RESET TRACKING

  // Nothing is judged before each reset has acted once: the resets start released and fall
  // at power-up.

  always @(posedge rst_ramp_n) ramp_rose = 1;
  always @(negedge rst_ramp_n) begin
    ramp_powered = 1;
    ramp_reset_asserted();
  end
  always @(posedge rst_fabric_n) fabric_rose = 1;
  always @(negedge rst_fabric_n) begin
    fabric_powered = 1;
    fabric_reset_asserted();
  end

  function automatic bit ramp_zone_overlaps(realtime from, realtime to);
    foreach (zone_start[i])
      if (zone_start[i] <= to && zone_end[i] >= from) return 1;
    return 0;
  endfunction

  // CHIRPS AND OSCILLATOR

  function automatic void reset_shadow();
    for (int p = 0; p < 16; p++) begin
      shadow_start[p] = 0;
      shadow_slope[p] = 0;
      shadow_shift[p] = 6;
      shadow_step[p] = 0;
      shadow_limit[p] = 16'hFFFF;
    end
  endfunction

  function automatic int mix(int a, int b, int c, int d);
    bit [31:0] x = 32'(a) * 32'h9E37_79B1 ^ 32'(b) * 32'h85EB_CA77 ^ 32'(c) * 32'hC2B2_AE3D ^ 32'(d) * 32'h27D4_EB2F;
    x ^= x >> 15;
    x *= 32'h2C1B_3C6D;
    x ^= x >> 12;
    return int'(x & 32'h7FFF_FFFF);
  endfunction

  function automatic void note_start(int n, int profile);
    chirp_record record;
    foreach (chirps[i]) begin
      if (chirps[i].cancelled || chirps[i].last_edge < n) continue;
      if (chirps[i].last_edge > n + 7) begin
        chirps[i].last_edge = n + 7;
        chirps[i].truncated = 1;
      end
    end
    chirp_number++;
    record = new(chirp_number, n, profile, shadow_shift[profile], shadow_start[profile], shadow_slope[profile]);
    if (trace_outcomes) $display("[ramp edge %0d] chirp %0d starts on profile %0d, shift %0d", n, chirp_number, profile, record.shift);
    chirps.push_back(record);
  endfunction

  function automatic void pattern_lanes(chirp_record ch, int c, output bit [191:0] times, output bit [7:0] valid);
    int k = c >> ch.shift;
    for (int i = 0; i < 8; i++) begin
      int level;
      case (pattern_mode[k])
        0: level = 0;
        1: level = 1;
        3: level = i == 0 ? 127 : -1;
        default: begin
          level = mix(pattern_seed, ch.number, c, i) % 121 - 60;
          if (i == 0 && level < 0) level = -level;
        end
      endcase
      times[24*i +: 24] = {14'(c), 10'(128 * i + level)};
      valid[i] = 1;
    end
  endfunction

  function automatic void chirp_cycle(chirp_record ch, int c);
    bit [191:0] times;
    bit [191:0] raw;
    bit [7:0] valid;
    int edges;
    longint frequency;
    int k = c >> ch.shift;
    int n = 1 << ch.shift;

    if (c == 0) begin
      oscillator.restart();
      previous_times = 0;
      if (check_first_word && ch.first_entry_known && outcomes.size() == 1) begin
        bit [27:0] expected = 28'(longint'(ch.start_word) + longint'(signed24(ch.first_entry[23:0])));
        if (pll_fcw !== expected)
          fail($sformatf("chirp %0d: pll_fcw 0x%07h at n + 8, expected start plus a0 of segment 0, 0x%07h",
                         ch.number, pll_fcw, expected));
      end
    end
    ch.advance(c);
    chirp_cycles_seen++;

    if (ts_source == SOURCE_OSCILLATOR) begin
      oscillator.cycle(c, pll_fcw, times, valid, edges, frequency);
      if (need_eight_edges && edges < 8)
        fail($sformatf("oscillator gave %0d edges in chirp cycle %0d (word 0x%07h)", edges, c, pll_fcw));
      ch.error_sum += real'(frequency > longint'(ch.ideal_word(c)) ? frequency - longint'(ch.ideal_word(c))
                                                                  : longint'(ch.ideal_word(c)) - frequency);
      ch.error_cycles++;
    end else
      pattern_lanes(ch, c, times, valid);
    raw = times;

    // lane modifiers
    if (lane7_alternate && c[0]) valid[7] = 0;
    if (k == invalid_segment) valid = 0;
    for (int i = 0; i < 8; i++) begin
      if (misaligned_lanes[i]) times[24*i + 10 +: 14] = 14'(c - 4);
      if (all_misaligned) times[24*i + 10 +: 14] = 14'(c + 4);
    end
    if (late_lane >= 0) times[24*late_lane +: 24] = c == 0 ? {14'(c - 1), 10'(raw[9:0])} : previous_times[24*7 +: 24];
    if (future_lane >= 0) times[24*future_lane + 10 +: 14] = 14'(c + 1);
    previous_times = raw;

    // what the lanes must make of it
    for (int i = 0; i < 8; i++) begin
      int error;
      if (!valid[i]) continue;
      if (ch.lane_error(c, times[24*i +: 24], error)) begin
        ch.aligned_edges++;
        driven_aligned++;
        ch.add_sample(c, i, error);
      end else begin
        ch.misaligned_edges++;
        driven_misaligned++;
      end
    end

    for (int i = 0; i < 8; i++)
      if (!valid[i]) times[24*i +: 24] = 24'($urandom);
    ts_plan[redge + 3] = {valid, times};

    if ((c & (n - 1)) == n - 1) begin
      if (!(ch.truncated && redge == ch.last_edge)) begin
        deadline_watch w = new(redge + 3, ch.profile, k);
        if (trace_outcomes) $display("[ramp edge %0d] segment %0d of chirp %0d ends, X = %0d", redge, k, ch.number, redge + 3);
        ch.segment_complete[k] = 1;
        watches.push_back(w);
      end
    end
  endfunction

  function automatic void chirp_work();
    chirp_record keep [$];
    foreach (chirps[i]) begin
      chirp_record ch = chirps[i];
      if (ch.cancelled) continue;
      if (redge == ch.start_edge + 3 && outcomes.size() == 1) begin
        ch.first_entry = outcomes[0].model.coefficients(ch.profile, 0);
        ch.first_entry_known = 1;
      end
      if (redge >= ch.first_edge && redge <= ch.last_edge) chirp_cycle(ch, redge - ch.first_edge);
      if (redge == ch.last_edge && !ch.truncated && ch.error_cycles > 0)
        chirp_errors[ch.profile].push_back(ch.error_sum / real'(ch.error_cycles));
      if (redge <= ch.last_edge + 200) monitor_quiet_from = ch.last_edge + 200;
      if (redge <= ch.last_edge + 4) keep.push_back(ch);
      else finished_chirps.push_back(ch);
    end
    chirps = keep;
    while (finished_chirps.size() > 64) void'(finished_chirps.pop_front());
  endfunction

  function automatic void deadline_work();
    deadline_watch keep [$];
    foreach (watches[i]) begin
      deadline_watch w = watches[i];
      int x = w.last_sample;
      bit done = 0;
      if (redge == x + 7 && seq_update_busy !== 1)
        fail($sformatf("seq_update_busy low at X + 7 (X = %0d, profile %0d segment %0d)", x, w.profile, w.segment));
      if (redge > x) begin
        if (seq_update_busy === 1) w.seen_high = 1;
        else if (w.seen_high) begin
          int deadline = redge - x;
          done = 1;
          deadline_at[x] = deadline;
          deadline_count++;
          if (deadline > deadline_worst) deadline_worst = deadline;
          if (deadline > 64) fail($sformatf("update deadline %0d cycles for profile %0d segment %0d", deadline, w.profile, w.segment));
          if (deadline != 51 && deadline != 52)
            fail($sformatf("seq_update_busy fell %0d cycles after the last timestamps, not 51 (52 when a ramp read meets the write)", deadline));
          if (outcomes.size() == 1 && outcomes[0].model.last_deadline() != deadline)
            fail($sformatf("model last_deadline %0d, ports show %0d", outcomes[0].model.last_deadline(), deadline));
        end
      end
      if (!done && redge > x + 70) begin
        fail($sformatf("seq_update_busy did not fall after segment %0d of profile %0d (X = %0d)", w.segment, w.profile, x));
        done = 1;
      end
      if (!done) keep.push_back(w);
    end
    watches = keep;
  endfunction

  function automatic void drive_ramp_inputs();
    int next = redge + 1;
    bit [199:0] lanes;
    if (start_plan.exists(next)) begin
      seq_chirp_start = 1;
      seq_profile = 4'(start_plan[next]);
      start_plan.delete(next);
    end else begin
      seq_chirp_start = 0;
      seq_profile = 4'(hold_profile);
    end
    if (ts_plan.exists(next)) begin
      lanes = ts_plan[next];
      ts_plan.delete(next);
      ts_valid = lanes[199:192];
      ts_time = lanes[191:0];
    end else begin
      ts_valid = idle_junk ? 8'($urandom) : 8'd0;
      ts_time = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    end
  endfunction

  // RAMP EDGE

  // The idle word and a chirp's latch read the profile on seq_profile two edges earlier.
  function automatic bit profile_recent(int address);
    for (int i = 0; i < 3; i++) if (int'(recent_profiles[4*i +: 4]) == address) return 1;
    return 0;
  endfunction

  function automatic void ramp_step();
    bit start = seq_chirp_start;
    bit [3:0] profile = seq_profile;
    bit [191:0] times = ts_time;
    bit [7:0] valid = ts_valid;
    redge++;
    redge_time = $realtime;
    if (rst_ramp_n !== 1 || !ramp_powered) ramp_count = 0;
    else if (ramp_rose) ramp_count = 1;
    else if (ramp_count < 1000) ramp_count++;
    ramp_rose = 0;
    ramp_in_reset = ramp_count < 3;
    if (ramp_count == 3) begin
      ramp_first_accept = redge;
      if (zone_end.size() > 0 && zone_end[zone_end.size() - 1] > 1.0e17) zone_end[zone_end.size() - 1] = $realtime + 300.0;
    end
    recent_profiles = {recent_profiles[7:0], profile};
    foreach (outcomes[i])
      if (ramp_in_reset) outcomes[i].model.ramp_reset();
      else outcomes[i].model.ramp_edge(start, profile, times, valid);
    if (!ramp_in_reset && start) note_start(redge, profile);
  endfunction

  function automatic void ramp_check();
    if (ramp_powered) compare_outputs();
    if (alarm_limit === 1'b1 && !alarm_limit_before) alarm_limit_rise = redge;
    if (alarm_update === 1'b1 && !alarm_update_before) alarm_update_rise = redge;
    alarm_limit_before = alarm_limit === 1'b1;
    alarm_update_before = alarm_update === 1'b1;
    if (outcomes[0].model.unknown_uses != last_unknown_uses) begin
      last_unknown_uses = outcomes[0].model.unknown_uses;
      fail($sformatf("bench: the block used an unwritten entry (%s)", outcomes[0].model.unknown_note));
    end
    if (!ramp_in_reset) begin
      bit table_touched = 0;
      foreach (outcomes[i]) table_touched |= outcomes[i].model.ramp_read | outcomes[i].model.busy;
      foreach (track_windows[k]) begin
        write_window w = track_windows[k];
        if (!w.open || w.dead || w.open_time >= redge_time) continue;
        // A commit after this edge differs from one after the previous edge only if this
        // edge used the item.
        if (w.forked)
          case (w.packet.target)
            TARGET_PROFILES: if (!profile_recent(int'(w.packet.item_address(w.index)))) continue;
            TARGET_TABLE: if (!table_touched) continue;
            default: ;
          endcase
        w.forked = 1;
        fork_window(w, redge);
      end
      record_reads(redge_time, ramp_count == 3);
    end
    chirp_work();
    deadline_work();
    drive_ramp_inputs();
    if (outcomes.size() > 1 && redge - last_merge_try >= 64) begin
      last_merge_try = redge;
      merge_candidates(hidden_span());
    end
  endfunction

  initial begin
    clm_model first_model;
    bench_candidate first;
    first_model = new();
    first = new(first_model);
    outcomes.push_back(first);
    reset_shadow();
    zone_start.push_back(0.0);
    zone_end.push_back(1.0e18);
    forever begin
      @(posedge clk_ramp);
      ramp_step();
      #(SETTLE);
      ramp_check();
    end
  end

  always @(rst_ramp_n or rst_fabric_n)
    if (trace_outcomes) $display("[%0t, ramp edge %0d] rst_ramp_n %b rst_fabric_n %b", $realtime, redge, rst_ramp_n, rst_fabric_n);

  function automatic void ramp_reset_asserted();
    cfg_packet open_now [$] = open_packets;
    zone_start.push_back($realtime);
    zone_end.push_back(1.0e18);
    ramp_low_since = $realtime;
    foreach (open_now[i]) poison(open_now[i]);
    if (tx_packet != null && tx_packet.accepted && !tx_packet.done) poison(tx_packet);
    foreach (chirps[i]) chirps[i].cancelled = 1;
    ts_plan.delete();
    watches.delete();
    reset_shadow();
  endfunction

  // CONFIGURATION STREAM

  // An item is read again only where something can have changed it: the update engine writes
  // the table, the moments and the gains while busy, and the monitor writes histories and
  // captures during chirps. Profiles change only by configuration, one packet at a time.

  function automatic void record_reads(realtime cutoff, bit every = 1);
    bit busy_now = 0;
    bit monitor_active = chirps.size() != 0 || redge < monitor_quiet_from;
    foreach (outcomes[i]) busy_now |= outcomes[i].model.busy;
    if (!every && slots_of[TARGET_REGISTERS] == 0
        && (!(busy_now || busy_before) || slots_of[TARGET_TABLE] + slots_of[TARGET_MOMENTS] == 0)
        && (!monitor_active || slots_of[TARGET_HISTORY] + slots_of[TARGET_CAPTURE0] + slots_of[TARGET_CAPTURE1] == 0)) begin
      busy_before = busy_now;
      return;
    end
    foreach (outcomes[i]) begin
      bench_candidate cand = outcomes[i];
      clm_model model = cand.model;
      foreach (read_slots[key]) begin
        read_slot_t slot = read_slots[key];
        bit [95:0] value;
        if (slot.open_time >= cutoff) continue;
        if (!every)
          case (slot.target)
            TARGET_REGISTERS: ;
            TARGET_TABLE, TARGET_MOMENTS: if (!busy_now && !busy_before) continue;
            TARGET_HISTORY, TARGET_CAPTURE0, TARGET_CAPTURE1: if (!monitor_active) continue;
            default: continue;
          endcase
        value = model.item_read(slot.target, slot.address);
        if (model.item_unknown) begin
          fail($sformatf("bench: a read of target %0d reaches unwritten item 0x%02h", slot.target, slot.address));
          read_slots.delete(key);
          slots_of[slot.target]--;
          continue;
        end
        cand.note_read(key, value);
      end
    end
    busy_before = busy_now;
  endfunction

  function automatic void close_read(read_window r);
    if (!read_slots.exists(r.key)) return;
    slots_of[read_slots[r.key].target]--;
    read_slots.delete(r.key);
  endfunction

  function automatic void open_write(cfg_packet p, int index);
    write_window w = new(p, index);
    w.open = 1;
    w.open_time = $realtime;
    w.dead = p.poisoned;
    if (p.track) foreach (outcomes[i]) outcomes[i].group = i;
    write_windows.push_back(w);
    if (p.track) track_windows.push_back(w);
  endfunction

  function automatic void word_taken();
    cfg_packet p = tx_packet;
    if (tx_index == 0) begin
      p.accepted = 1;
      p.header_time = $realtime;
      open_packets.push_back(p);
      if (p.is_read() && p.expected_code == CODE_DONE)
        for (int i = 0; i < p.item_count(); i++) begin
          read_window r = new(p, i);
          r.open = 1;
          r.open_time = $realtime;
          read_windows.push_back(r);
          read_slots[r.key] = '{target: p.target, address: p.item_address(i), open_time: $realtime};
          slots_of[p.target]++;
        end
      if (p.is_read() && p.expected_code == CODE_DONE && !ramp_in_reset) record_reads($realtime + 1.0);
    end else begin
      int size = item_size(p.target);
      p.words_sent++;
      if (size > 0 && p.op == OP_WRITE && p.words_sent % size == 0 && p.words_sent / size - 1 < p.good_items)
        open_write(p, p.words_sent / size - 1);
      if (size > 0 && p.op == OP_FILL && p.words_sent == size)
        for (int i = 0; i < p.good_items; i++) open_write(p, i);
    end
    tx_index++;
    in_valid = 0;
    gap_count = ($urandom_range(0, 99) < gap_percent) ? $urandom_range(1, 3) : 0;
    if (tx_index == tx_words.size()) tx_packet = null;
  endfunction

  function automatic void packet_windows(cfg_packet p, ref write_window writes [$], ref read_window reads [$]);
    write_window writes_kept [$];
    read_window reads_kept [$];
    foreach (write_windows[i])
      if (write_windows[i].packet == p) writes.push_back(write_windows[i]);
      else writes_kept.push_back(write_windows[i]);
    foreach (read_windows[i])
      if (read_windows[i].packet == p) begin
        reads.push_back(read_windows[i]);
        close_read(read_windows[i]);
      end else reads_kept.push_back(read_windows[i]);
    write_windows = writes_kept;
    read_windows = reads_kept;
    writes_kept.delete();
    foreach (track_windows[i]) if (track_windows[i].packet != p) writes_kept.push_back(track_windows[i]);
    track_windows = writes_kept;
  endfunction

  function automatic void poison(cfg_packet p);
    write_window open_items [$];
    p.poisoned = 1;
    foreach (write_windows[i]) begin
      write_window w = write_windows[i];
      if (w.packet != p || !w.open || w.dead) continue;
      if (!p.track) open_items.push_back(w);
      w.dead = 1;
    end
    fork_prefixes(open_items);
    foreach (read_windows[i])
      if (read_windows[i].packet == p) begin
        read_windows[i].dead = 1;
        close_read(read_windows[i]);
      end
  endfunction

  function automatic void lose(cfg_packet p);
    write_window writes [$];
    read_window reads [$];
    write_window open_items [$];
    packet_windows(p, writes, reads);
    foreach (writes[i])
      if (writes[i].open && !writes[i].dead && !p.track) open_items.push_back(writes[i]);
    fork_prefixes(open_items);
    foreach (outcomes[i]) foreach (reads[k]) outcomes[i].seen.delete(reads[k].key);
    p.lost = 1;
    p.done = 1;
  endfunction

  function automatic void fabric_reset_asserted();
    foreach (open_packets[i]) lose(open_packets[i]);
    open_packets.delete();
    if (tx_packet != null && tx_packet.accepted) begin
      if (!tx_packet.done) lose(tx_packet);
      tx_packet = null;
      in_valid = 0;
    end
    out_holding = 0;
  endfunction

  function automatic void note_profile_items(cfg_packet p, int items);
    for (int i = 0; i < items; i++) begin
      bit [95:0] item = p.item_data(i);
      int a = int'(p.item_address(i));
      shadow_start[a] = item[27:0];
      shadow_slope[a] = signed24(item[55:32]);
      shadow_shift[a] = int'(item[67:64]);
      shadow_step[a] = int'(item[71:68]);
      shadow_limit[a] = int'(item[95:80]);
    end
  endfunction

  function automatic void finish_packet(cfg_packet p, bit [31:0] status);
    write_window writes [$];
    read_window reads [$];
    bench_candidate keep [$];
    bit hit;
    int code = int'(status[7:0]);
    p.code = code;
    p.status_time = $realtime;
    answers_seen++;
    if (status[31:8] != p.status_word(0) >> 8)
      fail($sformatf("%s: status word 0x%08h does not repeat the header", p.describe(), status));
    hit = p.poisoned || ramp_zone_overlaps(p.header_time, $realtime);
    if (code != p.expected_code && !(code == CODE_RAMP_RESET && hit))
      fail($sformatf("%s: code %0d, expected %0d%s", p.describe(), code, p.expected_code, hit ? " or 6" : ""));
    if (rst_ramp_n === 0 && ramp_low_since < p.header_time - 100.0 && code != CODE_RAMP_RESET
        && (p.expected_code == CODE_DONE || p.expected_code == CODE_BAD_VALUE))
      fail($sformatf("%s: code %0d while the ramp domain is in reset", p.describe(), code));

    packet_windows(p, writes, reads);

    // items written
    if (code == CODE_DONE || code == CODE_BAD_VALUE) begin
      foreach (writes[i]) begin
        write_window w = writes[i];
        if (!w.open) continue;
        if (w.dead) begin
          keep.delete();
          foreach (outcomes[k]) if (outcomes[k].applied.exists(w.key)) keep.push_back(outcomes[k]);
          if (keep.size() == 0) fail($sformatf("%s: answered done, but the item could not have committed", p.describe()));
          else outcomes = keep;
        end else
          foreach (outcomes[k]) if (!outcomes[k].applied.exists(w.key)) apply_window(outcomes[k], w, redge + 1);
      end
      if (p.track) foreach (writes[i]) reduce_window(writes[i]);
      if (p.target == TARGET_PROFILES && p.writes_items()) note_profile_items(p, p.good_items);
    end else if (code == CODE_RAMP_RESET && !p.poisoned) begin
      // A packet that began while the ramp domain was still in reset does nothing.
      keep.delete();
      foreach (outcomes[k]) begin
        bit clean = 1;
        foreach (writes[i]) if (outcomes[k].applied.exists(writes[i].key)) clean = 0;
        if (clean) keep.push_back(outcomes[k]);
      end
      if (keep.size() == 0) fail($sformatf("%s: answered with code 6, but an item had already committed", p.describe()));
      else outcomes = keep;
    end else if (code == CODE_RAMP_RESET && p.track)
      foreach (writes[i]) reduce_window(writes[i]);

    // items read
    if (reads.size() > 0 && (code == CODE_DONE || code == CODE_RAMP_RESET)) begin
      keep.delete();
      foreach (outcomes[k]) begin
        bit good = 1;
        foreach (reads[i]) begin
          bit [95:0] value = p.answer_item(reads[i].index);
          if (!outcomes[k].could_read(reads[i].key, value) && !(code == CODE_RAMP_RESET && value == 0)) good = 0;
        end
        if (good) keep.push_back(outcomes[k]);
      end
      if (keep.size() == 0) begin
        foreach (reads[i]) begin
          bit [95:0] value = p.answer_item(reads[i].index);
          if (!outcomes[0].could_read(reads[i].key, value)) begin
            string choices = "";
            if (outcomes[0].seen.exists(reads[i].key)) begin
              bit [95:0] values [$] = outcomes[0].seen[reads[i].key];
              foreach (values[v]) choices = {choices, $sformatf(" 0x%0h", values[v])};
            end
            fail($sformatf("%s: item %0d (address 0x%02h) reads 0x%0h, model gives%s", p.describe(), reads[i].index,
                           p.item_address(reads[i].index), value, choices));
            break;
          end
        end
      end else
        outcomes = keep;
    end
    foreach (outcomes[k]) foreach (reads[i]) outcomes[k].seen.delete(reads[i].key);
    p.done = 1;
    if (trace_outcomes) $display("[ramp edge %0d] %s code %0d, %0d outcomes open", redge, p.describe(), code, outcomes.size());
    if (outcomes.size() > 1 && chirps.size() == 0 && write_windows.size() == 0 && read_windows.size() == 0
        && seq_update_busy === 1'b0 && redge >= monitor_quiet_from)
      merge_candidates();
  endfunction

  function automatic void answer_word(bit [31:0] value);
    cfg_packet p;
    int index;
    if (open_packets.size() == 0) begin
      fail($sformatf("answer word 0x%08h with no open packet", value));
      return;
    end
    p = open_packets[0];
    index = p.answer.size();
    p.answer.push_back(value);
    if (index < p.answer_data_words) begin
      int size = item_size(p.target);
      if (index % size == 0)
        foreach (read_windows[i])
          if (read_windows[i].packet == p && read_windows[i].index == index / size) begin
            read_windows[i].open = 0;
            close_read(read_windows[i]);
          end
    end else begin
      void'(open_packets.pop_front());
      finish_packet(p, value);
    end
  endfunction

  function automatic void fabric_step();
    fedge++;
    if (rst_fabric_n !== 1 || !fabric_powered) fabric_count = 0;
    else if (fabric_rose) fabric_count = 1;
    else if (fabric_count < 1000) fabric_count++;
    fabric_rose = 0;
    fabric_in_reset = fabric_count < 3;
    if (fabric_count == 3) fabric_first_accept = fedge;
    if (!fabric_powered) return;
    if (fabric_in_reset) begin
      if (cfg_in_ready !== 1'b0) fail("cfg_in_ready high while the fabric domain is in reset");
      if (cfg_out_valid !== 1'b0) fail("cfg_out_valid high while the fabric domain is in reset");
      return;
    end
    if (in_valid && cfg_in_ready === 1'b1) word_taken();
    if (cfg_out_valid === 1'b1) begin
      if (!out_holding) begin
        out_holding = 1;
        out_held = cfg_out_data;
        answer_word(cfg_out_data);
      end else if (cfg_out_data !== out_held)
        fail($sformatf("cfg_out_data changed from 0x%08h to 0x%08h before its transfer", out_held, cfg_out_data));
      if (cfg_out_ready) out_holding = 0;
    end else begin
      if (cfg_out_valid !== 1'b0) fail("cfg_out_valid unknown");
      if (out_holding) fail("cfg_out_valid fell before the word was transferred");
      out_holding = 0;
    end
    if (open_packets.size() > 0) begin
      cfg_packet p = open_packets[0];
      if ($realtime - p.header_time > 30000.0 + 400.0 * p.item_count() * item_size(p.target)) begin
        fail($sformatf("%s: no answer", p.describe()));
        void'(open_packets.pop_front());
        lose(p);
      end
    end
  endfunction

  function automatic void fabric_drive();
    if (!in_valid) begin
      if (tx_packet == null && tx_queue.size() > 0) begin
        tx_packet = tx_queue.pop_front();
        tx_words.delete();
        tx_words.push_back(tx_packet.header());
        foreach (tx_packet.data_words[i]) tx_words.push_back(tx_packet.data_words[i]);
        tx_index = 0;
      end
      if (tx_packet != null) begin
        if (gap_count > 0) gap_count--;
        else in_valid = 1;
      end
    end
    cfg_in_valid = in_valid;
    cfg_in_data = in_valid ? tx_words[tx_index] : $urandom;
    if (stall_count > 0) begin
      stall_count--;
      cfg_out_ready = 0;
    end else begin
      cfg_out_ready = $urandom_range(0, 99) < ready_percent;
      if ($urandom_range(0, 199) == 0) stall_count = $urandom_range(5, 30);
    end
  endfunction

  initial begin
    forever begin
      @(posedge clk_fabric);
      fabric_step();
      #(DRIVE);
      fabric_drive();
    end
  end

  // TEST PROGRAM
  // The tests are methods of a class so that each is compiled on its own rather than
  // expanded into one process.
  class bench_program;

    task automatic reset_request(int kind, bit ramp, real width);
      int ticket;
      reset_kind = kind;
      reset_of_ramp = ramp;
      reset_width = width;
      reset_requests++;
      ticket = reset_requests;
      -> reset_go;
      wait (reset_served >= ticket);
    endtask

    task automatic reset_pulse(bit ramp, real width);
      reset_request(0, ramp, width);
    endtask

    task automatic reset_assert(bit ramp);
      reset_request(1, ramp, 0.0);
    endtask

    task automatic reset_release(bit ramp);
      reset_request(2, ramp, 0.0);
    endtask

    // PACKET HELPERS
    function automatic cfg_packet packet(int op, int target, int count, int address, string label = "");
      cfg_packet p = new(op, target, count, address);
      p.label = label;
      return p;
    endfunction

    task automatic send(cfg_packet p, bit raw = 0);
      if (p.item_count() > 1 && p.op == OP_WRITE) p.track = 0;
      if (p.item_count() > 1 && p.op == OP_FILL) p.track = 0;
      packet_counter++;
      p.id = packet_counter;
      p.predict(outcomes[0].model);
      if (!raw) begin
        int size = item_size(p.target);
        p.data_words.delete();
        if (p.op == OP_WRITE)
          foreach (p.items[i]) for (int w = 0; w < size; w++) p.data_words.push_back(p.items[i][32*w +: 32]);
        if (p.op == OP_FILL)
          for (int w = 0; w < size; w++) p.data_words.push_back(p.items[0][32*w +: 32]);
      end
      tx_queue.push_back(p);
    endtask

    // Class members are polled: a wait on them is not evaluated safely in every simulator.
    task automatic poll();
      @(posedge clk_fabric);
      #(DRIVE / 2.0);
    endtask

    task automatic await(cfg_packet p);
      while (!p.done) poll();
    endtask

    task automatic wait_words(cfg_packet p, int words);
      while (p.words_sent < words && !p.done) poll();
    endtask

    task automatic wait_answer_words(cfg_packet p, int words);
      while (p.answer.size() < words && !p.done) poll();
    endtask

    task automatic transact(cfg_packet p, bit raw = 0);
      send(p, raw);
      await(p);
    endtask

    task automatic cfg_sync();
      while (tx_queue.size() != 0 || tx_packet != null || open_packets.size() != 0) poll();
    endtask

    task automatic write_items(int target, int address, bit [95:0] items [$], bit track = 1, string label = "write");
      cfg_packet p = packet(OP_WRITE, target, items.size() - 1, address, label);
      p.items = items;
      p.track = track;
      transact(p);
    endtask

    task automatic fill_items(int target, int address, int count, bit [95:0] item, bit track = 1, string label = "fill");
      cfg_packet p = packet(OP_FILL, target, count, address, label);
      p.items.push_back(item);
      p.track = track;
      transact(p);
    endtask

    task automatic read_items(int target, int address, int count, output cfg_packet p, input string label = "read");
      p = packet(OP_READ, target, count, address, label);
      transact(p);
    endtask

    task automatic write_register(int address, bit [31:0] value, bit track = 1);
      bit [95:0] items [$];
      items.push_back({64'd0, value});
      write_items(TARGET_REGISTERS, address, items, track, $sformatf("register 0x%02h", address));
    endtask

    task automatic read_register(int address, output bit [31:0] value);
      cfg_packet p;
      read_items(TARGET_REGISTERS, address, 0, p, $sformatf("register 0x%02h", address));
      value = p.answer.size() > 0 ? p.answer[0] : 32'hDEAD_BEEF;
    endtask

    task automatic write_profile(int p, real first_cycles, real last_cycles, int shift, int step, int limit = 16'hFFFF,
                                 bit track = 1);
      bit [95:0] items [$];
      longint start = longint'(first_cycles * 16777216.0);
      longint slope = longint'((last_cycles - first_cycles) * 16777216.0 / real'(16 << shift));
      items.push_back(profile_item(28'(start), int'(slope), shift, step, limit));
      write_items(TARGET_PROFILES, p, items, track, $sformatf("profile %0d", p));
    endtask

    task automatic write_profile_words(int p, bit [27:0] start, int slope, int shift, int step, int limit = 16'hFFFF,
                                       bit track = 1);
      bit [95:0] items [$];
      items.push_back(profile_item(start, slope, shift, step, limit));
      write_items(TARGET_PROFILES, p, items, track, $sformatf("profile %0d", p));
    endtask

    task automatic set_control(bit learn, bit capture, int decimation = 0, int lane = 0);
      write_register(REG_CONTROL, {24'd0, 3'(lane), 3'(decimation), capture, learn});
    endtask

    // CHIRP HELPERS
    task automatic wait_edge(int e);
      wait (redge >= e);
    endtask

    task automatic wait_cycles(int n);
      int target = redge + n;
      wait (redge >= target);
    endtask

    // Schedules a start pulse at the earliest edge still free and returns that edge.
    task automatic start_chirp(int p, output int n);
      n = redge + 2;
      start_plan[n] = p;
    endtask

    function automatic int chirp_end(int n, int p);
      return n + 8 + (16 << shadow_shift[p]) - 1;
    endfunction

    // Runs one whole chirp, then waits until its last update has landed and the gap has passed.
    task automatic run_chirp(int p, int gap = 150);
      int n;
      int last;
      start_chirp(p, n);
      last = chirp_end(n, p);
      wait_edge(last + gap);
    endtask

    task automatic wait_idle();
      cfg_sync();
      while (chirps.size() != 0 || watches.size() != 0) wait_cycles(1);
      while (seq_update_busy !== 1'b0) wait_cycles(1);
      merge_candidates();
    endtask

    // COMMON BRING-UP
    // The resets are released in either order, chosen at random.
    task automatic release_resets();
      bit ramp_first = $urandom_range(0, 1);
      #(37.0);
      reset_release(ramp_first);
      #(23.0);
      reset_release(!ramp_first);
      wait_cycles(60);
    endtask

    task automatic clear_history(int first, int count);
      fill_items(TARGET_HISTORY, first, count - 1, history_item(16'h7FFF, 16'h8000, 0, 0), 0, "history init");
    endtask

    task automatic bring_up(bit [95:0] table_fill = 0);
      release_resets();
      fill_items(TARGET_TABLE, 0, 255, table_fill, 0, "table init");
      clear_history(0, 256);
    endtask

    task automatic read_table(int profile);
      cfg_packet p;
      read_items(TARGET_TABLE, profile * 16, 15, p, $sformatf("table of profile %0d", profile));
    endtask

    task automatic read_history(int profile, output cfg_packet p);
      read_items(TARGET_HISTORY, profile * 16, 15, p, $sformatf("history of profile %0d", profile));
    endtask

    // COMMON TEST STEPS
    bit background_on = 0;
    bit background_pause = 0;
    bit background_idle = 1;
    bit moments_ready = 0;
    bit capture_ready = 0;

    function automatic bit [95:0] random_item();
      return {$urandom, $urandom, $urandom};
    endfunction

    function automatic chirp_record last_chirp();
      return finished_chirps[finished_chirps.size() - 1];
    endfunction

    task automatic read_moments(int segment, output cfg_packet p);
      read_items(TARGET_MOMENTS, segment * 16, SUM_COUNT - 1, p, $sformatf("moments of segment %0d", segment));
    endtask

    task automatic check_moments(chirp_record ch, string what);
      cfg_packet p;
      for (int k = 0; k < 16; k++) begin
        read_moments(k, p);
        for (int q = 0; q < SUM_COUNT; q++) begin
          bit [63:0] word = p.answer_item(q);
          longint expected = ch.sums[k][q];
          if (word != 64'(expected))
            fail($sformatf("%s: moment sum %0d of segment %0d reads %0d, the errors driven give %0d", what, q, k,
                           longint'(word), expected));
        end
      end
    endtask

    task automatic pause_background();
      background_pause = 1;
      wait (background_idle);
      cfg_sync();
    endtask

    task automatic background_traffic();
      while (background_on) begin
        cfg_packet p;
        int choice = $urandom_range(0, 10);
        int a;
        int profile;
        if (background_pause) begin
          background_idle = 1;
          wait (!background_pause || !background_on);
          continue;
        end
        background_idle = 0;
        p = null;
        case (choice)
          0: p = packet(OP_READ, TARGET_REGISTERS, 5, 0, "registers");
          1: p = packet(OP_READ, TARGET_REGISTERS, 15, REG_GAIN, "gains");
          2: begin
            a = $urandom_range(0, 15);
            p = packet(OP_READ, TARGET_PROFILES, $urandom_range(0, 15 - a), a, "profiles");
          end
          3, 4: begin
            int choices [4] = '{3, 9, 12, 14};
            profile = choices[$urandom_range(0, 3)];
            a = $urandom_range(0, 15);
            p = packet(OP_READ, choice == 3 ? TARGET_TABLE : TARGET_HISTORY, $urandom_range(0, 15 - a < 7 ? 15 - a : 7),
                       profile * 16 + a, choice == 3 ? "table" : "history");
          end
          5, 6: begin
            a = $urandom_range(0, 12);
            p = packet(OP_WRITE, choice == 5 ? TARGET_TABLE : TARGET_HISTORY, $urandom_range(0, 3), 14 * 16 + a,
                       "spare profile entries");
            for (int i = 0; i <= int'(p.count); i++) p.items.push_back(random_item());
          end
          7: begin
            p = packet(OP_WRITE, TARGET_PROFILES, 0, 5, "spare profile");
            p.items.push_back(profile_item(28'($urandom), int'($urandom), $urandom_range(6, 10), $urandom_range(0, 15),
                                           int'($urandom)));
          end
          8: if (moments_ready) begin
            a = $urandom_range(0, SUM_COUNT - 1);
            p = packet(OP_READ, TARGET_MOMENTS, $urandom_range(0, SUM_COUNT - 1 - a), $urandom_range(0, 15) * 16 + a, "moments");
          end
          9: if (capture_ready) begin
            a = $urandom_range(0, 240);
            p = packet(OP_READ, $urandom_range(TARGET_CAPTURE0, TARGET_CAPTURE1), $urandom_range(0, 15), a, "capture");
          end
          default: begin
            p = packet(OP_WRITE, TARGET_REGISTERS, 0, REG_GAIN + 5, "spare gain");
            p.items.push_back({64'd0, $urandom});
          end
        endcase
        if (p != null) transact(p);
        #($urandom_range(0, 60) * 20.0);
      end
      background_idle = 1;
    endtask

    task automatic check_convergence(int profile);
      real first;
      real reached;
      string line;
      if (chirp_errors[profile].size() < 2) begin
        fail($sformatf("profile %0d: only %0d whole chirps measured", profile, chirp_errors[profile].size()));
        return;
      end
      first = chirp_errors[profile][0];
      reached = first / CONVERGENCE_FACTOR;
      line = $sformatf("profile %0d frequency error per chirp (word LSB):", profile);
      for (int k = 0; k < chirp_errors[profile].size(); k++) line = {line, $sformatf(" %0.1f", chirp_errors[profile][k])};
      $display("%s", line);
      for (int k = 1; k < chirp_errors[profile].size(); k++) begin
        real earlier = chirp_errors[profile][k - 1];
        real now = chirp_errors[profile][k];
        if (earlier > reached && now > CONVERGENCE_STEP * earlier)
          fail($sformatf("profile %0d chirp %0d: frequency error %0.1f did not shrink from %0.1f by %0.2f", profile, k, now,
                         earlier, CONVERGENCE_STEP));
        if (earlier <= reached && now > reached * 4.0 / 3.0)
          fail($sformatf("profile %0d chirp %0d: frequency error grew back to %0.1f", profile, k, now));
      end
      if (chirp_errors[profile][chirp_errors[profile].size() - 1] > reached)
        fail($sformatf("profile %0d: frequency error fell from %0.1f to %0.1f, less than a factor %0.1f", profile, first,
                       chirp_errors[profile][chirp_errors[profile].size() - 1], CONVERGENCE_FACTOR));
    endtask

    // WORKLOAD
    task automatic test_workload();
      int order [10] = '{12, 3, 9, 12, 3, 9, 3, 12, 9, 3};
      longint edges_before;
      longint driven_before;
      longint cycles_before;
      longint edges;
      longint driven;
      longint cycles;
      int segments = 0;
      int deadlines_before;
      bit [95:0] items [$];
      cfg_packet p;

      bring_up();
      for (int k = 0; k < 16; k++) items.push_back(table_item(0, 0, 30 - 4 * k, 40 - 5 * k));
      write_items(TARGET_TABLE, 9 * 16, items, 0, "a2 and a3 of profile 9");
      write_profile(3, 8.15, 8.75, 8, 1);
      write_profile(9, 8.25, 8.85, 8, 0);
      write_profile(12, 8.40, 8.90, 6, 0, 3000);
      write_profile(5, 8.0, 8.0, 6, 0);
      write_register(REG_MIN_VALID, 500);
      set_control(1, 1, 3, 5);
      oscillator.kind = 1;
      oscillator.amplitude = 10000.0;
      need_eight_edges = 1;
      idle_junk = 1;
      hold_profile = 12;
      wait_idle();

      edges_before = outcomes[0].model.edges_taken();
      driven_before = driven_aligned;
      cycles_before = chirp_cycles_seen;
      deadlines_before = deadline_count;
      background_on = 1;
      fork
        background_traffic();
      join_none

      foreach (order[i]) begin
        hold_profile = order[i];
        run_chirp(order[i], 140 + $urandom_range(0, 80));
        segments += 16;
        if (i == 0) moments_ready = 1;
        if (i == 1) capture_ready = 1;
        if (i == 3 || i == 6) begin
          pause_background();
          write_register(REG_STATUS, 32'h1C);
          background_pause = 0;
        end
      end
      background_on = 0;
      wait (background_idle);
      wait_idle();

      // figures
      edges = outcomes[0].model.edges_taken() - edges_before;
      driven = driven_aligned - driven_before;
      cycles = chirp_cycles_seen - cycles_before;
      expect_equal(edges, driven, "edges taken into the moment sums against valid aligned edges driven");
      expect_equal(edges, 8 * cycles, "edges taken against eight per chirp cycle");
      expect_equal(deadline_count - deadlines_before, segments, "updates timed at the ports");
      if (edges == 8 * cycles) $display("FIGURE edges_per_cycle 8");
      else $display("FIGURE edges_per_cycle %0.3f", real'(edges) / real'(cycles));
      $display("FIGURE update_deadline_cycles %0d", deadline_worst);

      // read-back
      read_table(3);
      read_table(9);
      read_table(12);
      read_table(14);
      read_history(3, p);
      read_history(9, p);
      read_history(12, p);
      read_items(TARGET_REGISTERS, REG_GAIN, 15, p, "gains");
      read_items(TARGET_PROFILES, 0, 15, p, "profiles");
      for (int k = 0; k < 16; k++) read_moments(k, p);
      read_items(TARGET_CAPTURE0, 0, 255, p, "capture buffer 0");
      read_items(TARGET_CAPTURE1, 0, 255, p, "capture buffer 1");
      read_items(TARGET_REGISTERS, 0, 5, p, "registers");

      // learning needs segments of 256 cycles or more, so the 64-cycle profile is not held to it
      check_convergence(3);
      check_convergence(9);
    endtask

    // CONFIGURATION
    task automatic send_raw(int op, int target, int count, int address, int data_words, int expected, string label);
      cfg_packet p = packet(op, target, count, address, label);
      for (int i = 0; i < data_words; i++) p.data_words.push_back($urandom);
      transact(p, 1);
      expect_equal(p.code, expected, {label, " code"});
    endtask

    task automatic random_packet(int n);
      cfg_packet p;
      int kind = $urandom_range(0, 9);
      int target;
      int address;
      int count;
      case (kind)
        0: begin
          int ops [5] = '{0, 4, 7, 12, 15};
          p = packet(ops[$urandom_range(0, 4)], $urandom_range(0, 15), $urandom_range(0, 255), $urandom_range(0, 65535), "bad op");
          transact(p, 1);
        end
        1: begin
          p = packet(OP_READ, $urandom_range(7, 15), $urandom_range(0, 255), $urandom_range(0, 65535), "bad target");
          transact(p, 1);
        end
        2: begin
          int ro [3] = '{TARGET_MOMENTS, TARGET_CAPTURE0, TARGET_CAPTURE1};
          target = ro[$urandom_range(0, 2)];
          p = packet($urandom_range(0, 1) ? OP_WRITE : OP_FILL, target, $urandom_range(0, 3), $urandom_range(0, 300), "read-only");
          for (int i = 0; i < (p.op == OP_WRITE ? p.item_count() : 1) * item_size(target); i++) p.data_words.push_back($urandom);
          transact(p, 1);
        end
        3, 4, 5: begin
          int readable [6] = '{TARGET_REGISTERS, TARGET_PROFILES, TARGET_TABLE, TARGET_HISTORY, TARGET_CAPTURE0, TARGET_CAPTURE1};
          target = readable[$urandom_range(0, 5)];
          count = $urandom_range(0, 7);
          address = target == TARGET_REGISTERS ? $urandom_range(0, 34) : target == TARGET_PROFILES ? $urandom_range(0, 17)
                                                : $urandom_range(0, 260);
          p = packet(OP_READ, target, count, address, "random read");
          transact(p);
          if (kind == 5) begin
            address = $urandom_range(0, 15) * 16 + $urandom_range(0, SUM_COUNT - 1);
            p = packet(OP_READ, TARGET_MOMENTS, $urandom_range(0, SUM_COUNT - 1 - address % 16), address, "random moments");
            transact(p);
          end
        end
        default: begin
          int writable [4] = '{TARGET_REGISTERS, TARGET_PROFILES, TARGET_TABLE, TARGET_HISTORY};
          target = writable[$urandom_range(0, 3)];
          count = $urandom_range(0, 5);
          case (target)
            TARGET_REGISTERS: address = $urandom_range(3, 34);
            TARGET_PROFILES: begin
              // profile 15 holds the idle word, so only a packet that fails the range check may reach it
              address = $urandom_range(0, 17);
              if (address + count == 15) count = count > 0 ? count - 1 : 0;
              if (address == 15) address = 16;
            end
            default: address = $urandom_range(0, 258);
          endcase
          p = packet($urandom_range(0, 3) == 0 ? OP_FILL : OP_WRITE, target, count, address, "random write");
          for (int i = 0; i < (p.op == OP_WRITE ? p.item_count() : 1); i++) begin
            bit [95:0] item = random_item();
            if (target == TARGET_PROFILES) item[67:64] = 4'($urandom_range(4, 11));
            p.items.push_back(item);
          end
          p.track = p.item_count() == 1 && p.op == OP_WRITE;
          transact(p);
        end
      endcase
    endtask

    task automatic test_config();
      cfg_packet p;
      cfg_packet earlier;
      bit [95:0] items [$];
      bit [31:0] value;
      int n;
      int last;

      gap_percent = 40;
      ready_percent = 50;
      release_resets();

      // reset values
      read_items(TARGET_REGISTERS, 0, 5, p, "registers after reset");
      expect_equal(p.answer[0], BLOCK_IDENTITY, "ID");
      for (int i = 1; i < 6; i++) expect_equal(p.answer[i], 0, $sformatf("register 0x%02h after reset", i));
      read_items(TARGET_REGISTERS, REG_GAIN, 15, p, "gains after reset");
      for (int i = 0; i < 16; i++) expect_equal(p.answer[i], 0, $sformatf("GAIN[%0d] after reset", i));
      read_items(TARGET_PROFILES, 0, 15, p, "profiles after reset");
      for (int i = 0; i < 16; i++) expect_equal(p.answer_item(i), {32'hFFFF_0006, 64'd0}, $sformatf("profile %0d after reset", i));

      // registers
      write_register(REG_CONTROL, 32'hFFFF_FFFF);
      read_register(REG_CONTROL, value);
      expect_equal(value, 32'hFF, "CONTROL after writing ones");
      write_register(REG_MIN_VALID, 32'hABCD_1234);
      read_register(REG_MIN_VALID, value);
      expect_equal(value, 32'h1234, "MIN_VALID");
      write_register(REG_ID, 0);
      read_register(REG_ID, value);
      expect_equal(value, BLOCK_IDENTITY, "ID after a write");
      write_register(REG_STATUS, 32'hFFFF_FFFF, 1);
      read_register(REG_STATUS, value);
      expect_equal(value, 0, "STATUS after writing ones");
      write_register(REG_GAIN + 3, 32'h0001_8001);
      read_register(REG_GAIN + 3, value);
      expect_equal(value, 32'h8001, "GAIN[3]");
      fill_items(TARGET_REGISTERS, REG_GAIN, 15, {64'd0, 32'h0000_1234});
      read_items(TARGET_REGISTERS, REG_GAIN, 15, p, "gains after a fill");
      for (int i = 0; i < 16; i++) expect_equal(p.answer[i], 32'h1234, $sformatf("GAIN[%0d] after a fill", i));
      items.delete();
      for (int i = 0; i < 4; i++) items.push_back({64'd0, 32'(16'hFFF0 + i)});
      write_items(TARGET_REGISTERS, REG_GAIN + 12, items);
      read_items(TARGET_REGISTERS, REG_GAIN + 10, 5, p);
      fill_items(TARGET_REGISTERS, 0, 5, 0, 0, "fill of registers 0 to 5");
      read_items(TARGET_REGISTERS, 0, 5, p);
      expect_equal(p.answer[0], BLOCK_IDENTITY, "ID after a fill");
      for (int i = 1; i < 6; i++) expect_equal(p.answer[i], 0, $sformatf("register 0x%02h after a fill of zeros", i));

      // unlisted addresses
      read_items(TARGET_REGISTERS, 6, 0, p, "register 0x06");
      expect_equal(p.code, CODE_BAD_RANGE, "read of register 0x06");
      read_items(TARGET_REGISTERS, 15, 0, p, "register 0x0F");
      expect_equal(p.code, CODE_BAD_RANGE, "read of register 0x0F");
      read_items(TARGET_REGISTERS, 32, 0, p, "register 0x20");
      expect_equal(p.code, CODE_BAD_RANGE, "read of register 0x20");
      read_items(TARGET_REGISTERS, 16'hFFFF, 0, p, "register 0xFFFF");
      expect_equal(p.code, CODE_BAD_RANGE, "read of register 0xFFFF");
      read_items(TARGET_REGISTERS, 4, 3, p, "registers 0x04 to 0x07");
      expect_equal(p.code, CODE_BAD_RANGE, "read across 0x06");
      read_items(TARGET_REGISTERS, 0, 255, p, "registers 0x00 to 0xFF");
      expect_equal(p.code, CODE_BAD_RANGE, "read of 256 registers");
      items.delete();
      items.push_back({64'd0, 32'h55});
      write_items(TARGET_REGISTERS, 8, items, 0, "register 0x08");
      items.delete();
      for (int i = 0; i < 12; i++) items.push_back({64'd0, 32'h77});
      write_items(TARGET_REGISTERS, 5, items, 0, "registers 0x05 to 0x10");
      read_register(REG_MISALIGNED, value);
      expect_equal(value, 0, "MISALIGNED after a refused write");
      fill_items(TARGET_REGISTERS, 14, 3, {64'd0, 32'h99}, 0, "fill of 0x0E to 0x11");
      read_items(TARGET_REGISTERS, REG_GAIN, 1, p);
      expect_equal(p.answer[0], 32'h1234, "GAIN[0] after a refused fill");

      // profiles
      items.delete();
      for (int i = 0; i < 16; i++)
        items.push_back(profile_item(i == 0 ? 28'd0 : 28'($urandom), int'($urandom), 6 + i % 5, i, int'($urandom)));
      write_items(TARGET_PROFILES, 0, items, 0, "all profiles");
      read_items(TARGET_PROFILES, 0, 15, p, "all profiles");
      for (int i = 0; i < 16; i++) begin
        bit [95:0] expected = items[i];
        expected[79:72] = 0;
        expected[63:56] = 0;
        expected[31:28] = 0;
        expect_equal(p.answer_item(i), expected, $sformatf("profile %0d read back", i));
      end
      fill_items(TARGET_PROFILES, 8, 3, profile_item(28'h0123456, 24'h7FFFFF, 10, 15, 16'h8000));
      read_items(TARGET_PROFILES, 6, 7, p, "profiles 6 to 13");
      read_items(TARGET_PROFILES, 4, 2, earlier, "profiles 4 to 6 before a bad shift");
      items.delete();
      items.push_back(profile_item(28'h0AAAAAA, 100, 7, 1, 500));
      items.push_back(profile_item(28'h0BBBBBB, 200, 11, 2, 600));
      items.push_back(profile_item(28'h0CCCCCC, 300, 8, 3, 700));
      write_items(TARGET_PROFILES, 4, items, 0, "profiles 4 to 6, the second with shift 11");
      read_items(TARGET_PROFILES, 4, 2, p, "profiles 4 to 6 after a bad shift");
      expect_equal(p.answer_item(0), items[0], "profile 4, written before the bad item");
      expect_equal(p.answer_item(1), earlier.answer_item(1), "profile 5, the bad item");
      expect_equal(p.answer_item(2), earlier.answer_item(2), "profile 6, after the bad item");
      for (int shift = 0; shift < 16; shift++) begin
        bit [95:0] one [$];
        one.push_back(profile_item(28'(shift * 1000), shift, shift, 0, 16'hFFFF));
        write_items(TARGET_PROFILES, 3, one, 0, $sformatf("profile 3 with shift %0d", shift));
      end
      read_items(TARGET_PROFILES, 3, 0, p, "profile 3 after the shift sweep");
      expect_equal(p.answer_item(0)[67:64], 10, "shift of profile 3 after the sweep");
      fill_items(TARGET_PROFILES, 0, 15, profile_item(28'h1, 1, 5, 0, 0), 0, "fill with shift 5");
      read_items(TARGET_PROFILES, 3, 0, p);
      expect_equal(p.answer_item(0)[67:64], 10, "profile 3 after a refused fill");
      read_items(TARGET_PROFILES, 15, 1, p, "profiles 15 and 16");
      expect_equal(p.code, CODE_BAD_RANGE, "read of profile 16");
      read_items(TARGET_PROFILES, 16, 0, p, "profile 16");
      expect_equal(p.code, CODE_BAD_RANGE, "read of profile 16 alone");
      items.delete();
      for (int i = 0; i < 3; i++) items.push_back(profile_item(28'h0DDDDDD, 0, 6, 0, 0));
      write_items(TARGET_PROFILES, 14, items, 0, "profiles 14 to 16");
      read_items(TARGET_PROFILES, 14, 0, p);

      // correction table
      fill_items(TARGET_TABLE, 0, 255, table_item(-100, 200, -300, 400), 0, "table");
      items.delete();
      for (int i = 0; i < 4; i++) items.push_back(random_item());
      write_items(TARGET_TABLE, 8'h7E, items);
      read_items(TARGET_TABLE, 0, 255, p, "whole table");
      for (int i = 0; i < 4; i++) expect_equal(p.answer_item(16'h7E + i), items[i], "table entry written");
      expect_equal(p.answer_item(0), table_item(-100, 200, -300, 400), "table entry 0 after the fill");
      items.delete();
      items.push_back(random_item());
      items.push_back(random_item());
      write_items(TARGET_TABLE, 255, items, 0, "table entries 255 and 256");
      read_items(TARGET_TABLE, 255, 0, p);
      read_items(TARGET_TABLE, 16'h0100, 0, p, "table entry 0x100");
      expect_equal(p.code, CODE_BAD_RANGE, "read of table entry 0x100");
      expect_equal(p.answer[0][15:8], 0, "ADDR[7:0] in the status of entry 0x100");
      fill_items(TARGET_TABLE, 0, 255, 0, 0, "table zeros");

      // limit history
      clear_history(0, 256);
      items.delete();
      for (int i = 0; i < 3; i++) items.push_back(random_item());
      write_items(TARGET_HISTORY, 40, items);
      read_items(TARGET_HISTORY, 38, 7, p, "history 38 to 45");
      read_items(TARGET_HISTORY, 250, 6, p, "history 250 to 256");
      expect_equal(p.code, CODE_BAD_RANGE, "read of history 256");
      clear_history(0, 256);

      // header errors, checked in the order 1, 2, 4, 3
      send_raw(0, TARGET_REGISTERS, 0, 0, 0, CODE_BAD_OP, "operation 0");
      send_raw(4, TARGET_TABLE, 3, 0, 0, CODE_BAD_OP, "operation 4");
      send_raw(7, 9, 255, 16'hFFFF, 0, CODE_BAD_OP, "operation 7 on target 9");
      send_raw(15, TARGET_PROFILES, 0, 0, 0, CODE_BAD_OP, "operation 15");
      send_raw(OP_READ, 7, 0, 0, 0, CODE_BAD_TARGET, "target 7");
      send_raw(OP_READ, 15, 3, 16'hFFFF, 0, CODE_BAD_TARGET, "target 15 out of range");
      send_raw(OP_WRITE, TARGET_MOMENTS, 0, 0, 2, CODE_READ_ONLY, "write of the moment buffer");
      send_raw(OP_FILL, TARGET_MOMENTS, 3, 0, 2, CODE_READ_ONLY, "fill of the moment buffer");
      send_raw(OP_WRITE, TARGET_CAPTURE0, 9, 250, 10, CODE_READ_ONLY, "write of capture 0 out of range");
      send_raw(OP_FILL, TARGET_CAPTURE1, 0, 0, 1, CODE_READ_ONLY, "fill of capture 1");
      send_raw(OP_WRITE, TARGET_TABLE, 9, 250, 30, CODE_BAD_RANGE, "table write past entry 255");
      send_raw(OP_FILL, TARGET_HISTORY, 1, 255, 2, CODE_BAD_RANGE, "history fill past entry 255");
      read_items(TARGET_TABLE, 0, 0, p, "table after refused writes");

      // events behind STATUS and the counters
      write_profile(2, 8.3, 8.6, 6, 1, 0);
      write_register(REG_MIN_VALID, 0);
      set_control(1, 1, 0, 2);
      oscillator.kind = 1;
      oscillator.amplitude = 3000.0;
      misaligned_lanes = 8'hC0;
      hold_profile = 2;
      start_chirp(2, n);
      last = chirp_end(n, 2);
      wait_edge(last + 10);
      start_chirp(2, n);
      last = chirp_end(n, 2);
      wait_edge(last + 150);
      misaligned_lanes = 0;
      wait_idle();
      read_register(REG_STATUS, value);
      expect_equal(value, 32'h1F, "STATUS after limit, late update, both captures and moments");
      expect_equal(alarm_limit, 1, "alarm_limit");
      expect_equal(alarm_update, 1, "alarm_update");
      read_register(REG_MISALIGNED, value);
      expect_equal(value, driven_misaligned > 65535 ? 65535 : driven_misaligned, "MISALIGNED against misaligned edges driven");
      read_register(REG_CAPTURE_DROPS, value);
      expect_equal(value, 1536, "CAPTURE_DROPS after two chirps of 1,024 samples");
      write_register(REG_STATUS, 0, 1);
      read_register(REG_STATUS, value);
      expect_equal(value, 32'h1F, "STATUS after writing zero");
      write_register(REG_STATUS, 32'h60, 1);
      write_register(REG_STATUS, 32'h01, 1);
      wait_cycles(4);
      expect_equal(alarm_limit, 0, "alarm_limit after its clear");
      expect_equal(alarm_update, 1, "alarm_update after the clear of ALARM_LIMIT");
      write_register(REG_STATUS, 32'h02, 1);
      wait_cycles(4);
      expect_equal(alarm_update, 0, "alarm_update after its clear");
      read_register(REG_STATUS, value);
      expect_equal(value, 32'h1C, "STATUS after clearing both alarms");

      // moments and captures, held
      for (int k = 0; k < 16; k++) read_moments(k, p);
      read_items(TARGET_CAPTURE0, 0, 255, p, "capture buffer 0");
      read_items(TARGET_CAPTURE1, 0, 255, p, "capture buffer 1");
      read_items(TARGET_CAPTURE1, 200, 60, p, "capture entries 200 to 260");
      expect_equal(p.code, CODE_BAD_RANGE, "read of capture entry 256");
      write_register(REG_STATUS, 32'h1C, 1);
      read_register(REG_STATUS, value);
      expect_equal(value, 0, "STATUS after clearing the buffers");

      // counters
      write_register(REG_MISALIGNED, 32'h1234);
      read_register(REG_MISALIGNED, value);
      expect_equal(value, 0, "MISALIGNED after a write");
      write_register(REG_CAPTURE_DROPS, 32'hFFFF_FFFF);
      read_register(REG_CAPTURE_DROPS, value);
      expect_equal(value, 0, "CAPTURE_DROPS after a write");

      // mixed traffic
      hold_profile = 15;
      wait_cycles(12);
      for (int i = 0; i < 80; i++) random_packet(i);
      wait_idle();
      read_items(TARGET_PROFILES, 0, 15, p, "profiles at the end");
      read_items(TARGET_TABLE, 0, 255, p, "table at the end");
      read_items(TARGET_HISTORY, 0, 255, p, "history at the end");
      read_items(TARGET_REGISTERS, 0, 5, p, "registers at the end");
    endtask

    // RAMP RESET
    task automatic restore_ramp_settings();
      write_profile(1, 8.2, 8.7, 6, 1);
      write_profile(2, 8.4, 8.8, 6, 0);
      set_control(1, 0);
    endtask

    task automatic test_reset_ramp();
      real widths [8] = '{1.0, 2.0, 3.5, 7.0, 12.5, 40.0, 150.0, 1000.0};
      cfg_packet w;
      cfg_packet r;
      cfg_packet first;
      bit [95:0] items [$];
      int n;
      int segment;
      int x;

      bring_up();
      oscillator.kind = 1;
      oscillator.amplitude = 6000.0;
      idle_junk = 1;
      for (int it = 0; it < 12; it++) begin
        restore_ramp_settings();
        hold_profile = 1;
        wait_cycles(20);
        start_chirp(1, n);
        segment = it % 10 + 1;
        x = n + 8 + 64 * segment - 1 + 3;
        if (it % 2 == 0) begin
          // a configuration write that waits behind the update of the same entry
          wait_edge(x + 8 + (it % 4) * 3);
          w = packet(OP_WRITE, TARGET_TABLE, 0, 16 + segment - 1, "entry under update");
          w.items.push_back(table_item(1000 + it, -500, 250, 0));
          w.track = 1;
          send(w);
          r = packet(OP_READ, TARGET_HISTORY, 7, 16, "history in flight");
          send(r);
          wait_words(w, 3);
          wait_cycles(it / 2 * 2 + 1);
          reset_pulse(1, widths[it % 8]);
        end else begin
          // around the update's table write
          wait_edge(x + 48 + (it / 2) % 4);
          #(ramp_half * (0.25 + 0.125 * (it % 5)));
          reset_pulse(1, widths[(it + 3) % 8]);
        end

        // the first cycles the ports accept
        if (it % 3 == 0) start_plan[redge + 2] = 2;
        start_plan[redge + 3] = 2;
        first = packet(OP_READ, TARGET_TABLE, 0, 32, "first access after the reset");
        send(first);
        wait_cycles(16 * 64 + 150);
        wait_idle();
        read_table(1);
        read_table(2);
        read_items(TARGET_HISTORY, 16, 15, r, "history after the reset");
        read_items(TARGET_REGISTERS, 0, 5, r, "registers after the reset");
        merge_candidates();
        if (outcomes.size() > 1) fail($sformatf("reset %0d left %0d possible outcomes after read-back", it, outcomes.size()));
      end
      restore_ramp_settings();
      hold_profile = 1;
      run_chirp(1);
      wait_idle();
      read_table(1);
    endtask

    // FABRIC RESET
    bit sequencer_on = 0;

    task automatic sequencer_loop(int profile);
      while (sequencer_on) begin
        run_chirp(profile, 140 + $urandom_range(0, 40));
      end
    endtask

    task automatic test_reset_fabric();
      real widths [8] = '{1.0, 2.0, 3.5, 7.0, 12.5, 40.0, 150.0, 1000.0};
      cfg_packet w;
      cfg_packet r;
      cfg_packet next;
      int entry;

      bring_up();
      write_profile(1, 8.2, 8.7, 6, 1);
      set_control(1, 0);
      oscillator.kind = 1;
      oscillator.amplitude = 6000.0;
      idle_junk = 1;
      hold_profile = 1;
      sequencer_on = 1;
      fork
        sequencer_loop(1);
      join_none

      for (int it = 0; it < 16; it++) begin
        case (it % 4)
          0, 1: begin
            // single entry, the reset swept across its commit; every other one waits behind an update
            if (it % 4 == 1) begin
              wait (seq_update_busy === 1'b1);
              entry = 16 + (redge % 16);
            end else
              entry = 14 * 16 + it;
            w = packet(OP_WRITE, TARGET_TABLE, 0, entry, "entry across a fabric reset");
            w.items.push_back(table_item(it * 10, -it, it, 0));
            w.track = 1;
            send(w);
            wait_words(w, 3);
            wait_cycles(it / 2);
            #(ramp_half * 0.5 * (it % 3));
          end
          2: begin
            // three entries, interrupted after the fourth data word
            entry = 14 * 16 + it;
            w = packet(OP_WRITE, TARGET_TABLE, 2, entry, "three entries across a fabric reset");
            for (int i = 0; i < 3; i++) w.items.push_back(random_item());
            send(w);
            wait_words(w, 4);
          end
          default: begin
            // a long answer
            entry = 14 * 16;
            w = packet(OP_READ, TARGET_HISTORY, 23, 16, "history across a fabric reset");
            send(w);
            wait_answer_words(w, 10);
          end
        endcase

        // the next packet is offered while the domain is in reset and taken at the first chance
        reset_assert(0);
        next = packet(OP_READ, TARGET_TABLE, 2, entry, "first access after a fabric reset");
        send(next);
        #(widths[it % 8]);
        reset_release(0);
        await(next);
        if (next.lost) fail("the first packet after a fabric reset got no answer");
        r = packet(OP_READ, TARGET_TABLE, 15, 14 * 16, "spare entries");
        transact(r);
        r = packet(OP_READ, TARGET_TABLE, 15, 16, "entries under update");
        transact(r);
        wait_cycles($urandom_range(50, 400));
      end
      sequencer_on = 0;
      wait_edge(redge + 1500);
      wait_idle();
      read_table(1);
      read_table(14);
      read_table(15);
      read_items(TARGET_HISTORY, 16, 15, r, "history");
      if (outcomes.size() > 1) fail($sformatf("%0d possible outcomes left after read-back", outcomes.size()));
    endtask

    // SEQUENCER
    task automatic sequencer_profiles();
      write_profile(4, 8.2, 8.7, 6, 1);
      write_profile(6, 8.3, 8.8, 7, 0);
      set_control(1, 0);
    endtask

    task automatic test_sequencer();
      int n;
      int n2;
      int last;
      int x;
      cfg_packet p;
      bit [31:0] value;

      bring_up();
      oscillator.kind = 1;
      oscillator.amplitude = 4000.0;
      sequencer_profiles();
      hold_profile = 6;
      wait_cycles(20);

      // first accepted cycle after a ramp reset, with a profile change on the same edge
      reset_pulse(1, 20.0);
      start_plan[redge + 3] = 4;
      wait_cycles(16 * 64 + 100);
      wait_idle();

      // starts sampled inside the reset are ignored
      reset_assert(1);
      start_plan[redge + 2] = 4;
      wait_cycles(5);
      reset_release(1);
      start_plan[redge + 2] = 4;
      wait_cycles(200);
      sequencer_profiles();
      wait_idle();

      // restart mid-chirp
      hold_profile = 4;
      start_chirp(4, n);
      wait_edge(n + 8 + 300);
      hold_profile = 6;
      run_chirp(6);
      wait_idle();

      // a second start inside the first one's latency, then a start held for three cycles
      hold_profile = 4;
      n = redge + 2;
      start_plan[n] = 4;
      start_plan[n + 3] = 6;
      wait_edge(n + 3 + 8 + 16 * 128 + 150);
      n = redge + 2;
      start_plan[n] = 6;
      start_plan[n + 1] = 6;
      start_plan[n + 2] = 4;
      wait_edge(n + 2 + 8 + 16 * 64 + 150);
      wait_idle();

      // a start while the last update runs
      write_register(REG_STATUS, 32'h02, 1);
      hold_profile = 4;
      start_chirp(4, n);
      last = chirp_end(n, 4);
      wait_edge(last + 20);
      hold_profile = 6;
      start_chirp(6, n2);
      wait_edge(n2 + 8);
      expect_equal(alarm_update_rise, n2 + 5, "edge at which alarm_update rises after a start at n during an update");
      wait_edge(chirp_end(n2, 6) + 150);
      wait_idle();
      write_register(REG_STATUS, 32'h02, 1);
      wait_cycles(4);
      expect_equal(alarm_update, 0, "alarm_update after its clear");

      // back-to-back chirps 138 cycles apart
      hold_profile = 4;
      start_chirp(4, n);
      last = chirp_end(n, 4);
      start_plan[last + 138] = 4;
      wait_edge(chirp_end(last + 138, 4) + 150);
      expect_equal(alarm_update, 0, "alarm_update after chirps 138 cycles apart");
      expect_equal(deadline_at[last + 3], 51, "deadline of the last segment before a start 138 cycles later");
      wait_idle();

      // the segment-0 read of the next chirp meets the last table write, and a configuration
      // write to the same entry waits behind it
      start_chirp(4, n);
      last = chirp_end(n, 4);
      x = last + 3;
      start_plan[x + 46] = 4;
      wait_edge(x + 20);
      p = packet(OP_WRITE, TARGET_TABLE, 0, 4 * 16 + 15, "entry under its last update");
      p.items.push_back(table_item(77, -77, 7, 0));
      p.track = 1;
      transact(p);
      wait_edge(x + 60);
      expect_equal(deadline_at.exists(x) ? deadline_at[x] : -1, 52, "deadline when the segment-0 read meets the write");
      wait_edge(chirp_end(x + 46, 4) + 150);
      wait_idle();
      read_table(4);
      write_register(REG_STATUS, 32'h02, 1);

      // a restart whose segment-1 read meets an update write
      start_chirp(4, n);
      x = n + 8 + 3 * 64 - 1 + 3;
      hold_profile = 6;
      start_plan[x + 41] = 6;
      wait_edge(x + 60);
      expect_equal(deadline_at.exists(x) ? deadline_at[x] : -1, 52, "deadline when the segment-1 read meets the write");
      wait_edge(chirp_end(x + 41, 6) + 150);
      wait_idle();

      // a restart whose old segment ends in the new chirp's latency
      hold_profile = 4;
      start_chirp(4, n);
      x = n + 8 + 5 * 64 - 1;
      start_plan[x - 7] = 4;
      wait_edge(chirp_end(x - 7, 4) + 150);
      wait_idle();

      // the idle word follows seq_profile
      for (int i = 0; i < 6; i++) begin
        hold_profile = i % 2 ? 4 : 6;
        wait_cycles(5 + 3 * i);
      end
      wait_cycles(20);
      read_table(4);
      read_table(6);
      read_items(TARGET_HISTORY, 4 * 16, 15, p, "history of profile 4");
      read_items(TARGET_REGISTERS, 0, 5, p, "registers");
      read_items(TARGET_REGISTERS, REG_GAIN, 15, p, "gains");
    endtask

    // LIMITS
    task automatic check_history(cfg_packet p, int segment, int minimum, int maximum, int exceedances, int chirps, string what);
      bit [95:0] item = p.answer_item(segment);
      expect_equal(signed16(item[15:0]), minimum, $sformatf("%s: minimum of segment %0d", what, segment));
      expect_equal(signed16(item[31:16]), maximum, $sformatf("%s: maximum of segment %0d", what, segment));
      expect_equal(item[47:32], exceedances, $sformatf("%s: exceedances of segment %0d", what, segment));
      expect_equal(item[63:48], chirps, $sformatf("%s: chirps of segment %0d", what, segment));
    endtask

    task automatic test_limits();
      chirp_record first;
      chirp_record ch;
      cfg_packet h;
      bit [95:0] items [$];
      int peaks [16];
      int minimum [16];
      int maximum [16];
      int exceed [16];
      int limit;
      bit any;

      bring_up();
      write_profile(7, 8.2, 8.7, 6, 0);
      set_control(0, 0);
      oscillator.kind = 1;
      oscillator.amplitude = 3000.0;
      hold_profile = 7;
      wait_cycles(10);

      // first chirp against a limit nobody reaches
      run_chirp(7);
      first = last_chirp();
      read_history(7, h);
      for (int k = 0; k < 16; k++) begin
        minimum[k] = first.segment_min[k];
        maximum[k] = first.segment_max[k];
        peaks[k] = -minimum[k] > maximum[k] ? -minimum[k] : maximum[k];
        exceed[k] = 0;
        expect_equal(first.segment_count[k], 512, $sformatf("valid samples of segment %0d", k));
        check_history(h, k, minimum[k], maximum[k], 0, 1, "first chirp");
      end
      expect_equal(alarm_limit, 0, "alarm_limit after a chirp inside its limits");

      // the limit at one segment's own peak: that segment passes, larger peaks fail
      limit = peaks[5];
      write_profile(7, 8.2, 8.7, 6, 0, limit);
      run_chirp(7);
      ch = last_chirp();
      read_history(7, h);
      any = 0;
      for (int k = 0; k < 16; k++) begin
        if (peaks[k] > limit) begin
          if (!any) expect_equal(alarm_limit_rise, ch.first_edge + 64 * (k + 1) - 1 + 3 + 9,
                                 $sformatf("edge at which alarm_limit rises after segment %0d, X + 9", k));
          exceed[k]++;
          any = 1;
        end
        check_history(h, k, minimum[k], maximum[k], exceed[k], 2, "limit at the peak of segment 5");
      end
      expect_equal(alarm_limit, any, "alarm_limit after the limit chirp");
      write_register(REG_STATUS, 32'h01, 1);
      wait_cycles(4);
      expect_equal(alarm_limit, 0, "alarm_limit after its clear");

      // a segment with no valid edge against MIN_VALID
      write_profile(7, 8.2, 8.7, 6, 0);
      write_register(REG_MIN_VALID, 512);
      invalid_segment = 3;
      run_chirp(7);
      invalid_segment = -1;
      ch = last_chirp();
      expect_equal(ch.segment_count[3], 0, "valid samples of the stopped segment");
      exceed[3]++;
      read_history(7, h);
      for (int k = 0; k < 16; k++) check_history(h, k, minimum[k], maximum[k], exceed[k], 3, "segment 3 stopped");
      expect_equal(alarm_limit, 1, "alarm_limit after a segment without valid edges");
      write_register(REG_STATUS, 32'h01, 1);

      // one valid edge short in every segment
      write_register(REG_MIN_VALID, 513);
      run_chirp(7);
      read_history(7, h);
      for (int k = 0; k < 16; k++) begin
        exceed[k]++;
        check_history(h, k, minimum[k], maximum[k], exceed[k], 4, "MIN_VALID one above the count");
      end

      // the counts stop at 65,535
      items.delete();
      for (int k = 0; k < 16; k++)
        items.push_back(history_item(minimum[k], maximum[k], k % 2 ? 65535 : 65534, k % 2 ? 65535 : 65533));
      write_items(TARGET_HISTORY, 7 * 16, items, 0, "history near saturation");
      run_chirp(7);
      run_chirp(7);
      read_history(7, h);
      for (int k = 0; k < 16; k++) check_history(h, k, minimum[k], maximum[k], 65535, 65535, "saturated counts");

      // alarm cleared and not raised again by a clean chirp
      write_register(REG_STATUS, 32'h01, 1);
      write_register(REG_MIN_VALID, 0);
      run_chirp(7);
      expect_equal(alarm_limit, 0, "alarm_limit after a clean chirp");

      // a different error pattern moves the extremes
      oscillator.amplitude = 5000.0;
      run_chirp(7);
      oscillator.amplitude = 1500.0;
      run_chirp(7);
      read_history(7, h);
      wait_idle();
      read_items(TARGET_REGISTERS, 0, 5, h, "registers");
    endtask

    // LANES
    task automatic test_lanes();
      chirp_record ch;
      cfg_packet h;
      bit [95:0] items [$];
      bit [31:0] value;

      bring_up();
      write_profile_words(8, 28'h800_0000, 0, 6, 0);
      write_profile_words(10, 28'h800_0000, 0, 9, 0);
      set_control(0, 0);
      ts_source = SOURCE_PATTERN;
      foreach (pattern_mode[k]) pattern_mode[k] = 1;
      hold_profile = 8;
      wait_cycles(10);

      // lane 7 invalid in alternate cycles, every valid error +512
      lane7_alternate = 1;
      run_chirp(8);
      lane7_alternate = 0;
      ch = last_chirp();
      read_history(8, h);
      for (int k = 0; k < 16; k++) begin
        expect_equal(ch.segment_min[k], 512, "bench: expected error of the pattern");
        expect_equal(ch.segment_count[k], 480, "bench: valid samples with lane 7 alternating");
        check_history(h, k, 512, 512, 0, 1, "lane 7 invalid in alternate cycles");
      end

      // misaligned, late and early timestamps
      write_register(REG_MISALIGNED, 0);
      misaligned_lanes = 8'h08;
      late_lane = 2;
      future_lane = 1;
      run_chirp(8);
      ch = last_chirp();
      misaligned_lanes = 0;
      late_lane = -1;
      future_lane = -1;
      read_register(REG_MISALIGNED, value);
      expect_equal(value, ch.misaligned_edges, "MISALIGNED against misaligned edges driven");
      read_history(8, h);
      for (int k = 0; k < 16; k++) check_history(h, k, 512, 512, 0, 2, "with misaligned and late lanes");

      // MISALIGNED stops at 65,535
      write_register(REG_MISALIGNED, 0);
      all_misaligned = 1;
      hold_profile = 10;
      run_chirp(10);
      all_misaligned = 0;
      ch = last_chirp();
      read_register(REG_MISALIGNED, value);
      expect_equal(ch.misaligned_edges, 65536, "bench: misaligned edges of the long chirp");
      expect_equal(value, 65535, "MISALIGNED after 65,536 misaligned edges");
      write_register(REG_MISALIGNED, 32'h8000);
      read_register(REG_MISALIGNED, value);
      expect_equal(value, 0, "MISALIGNED after a write");

      // coefficients driven past the 24-bit limits, gains near their limits
      ts_source = SOURCE_OSCILLATOR;
      oscillator.kind = 3;
      oscillator.center = 8.5;
      oscillator.offset = (longint'(1) << 23) + 3000;
      write_profile(11, 8.2, 8.3, 6, 0);
      write_profile(13, 8.7, 8.8, 6, 0);
      items.delete();
      for (int k = 0; k < 16; k++)
        items.push_back(k < 14 ? table_item((1 << 23) - 100, 0, 0, 0) : table_item((1 << 23) - 100, (1 << 23) - 1, -(1 << 23), 0));
      write_items(TARGET_TABLE, 11 * 16, items, 0, "profile 11 near the upper limit");
      items.delete();
      for (int k = 0; k < 16; k++)
        items.push_back(k < 14 ? table_item(-(1 << 23) + 100, 0, 0, 0) : table_item(-(1 << 23) + 100, -(1 << 23), (1 << 23) - 1, 0));
      write_items(TARGET_TABLE, 13 * 16, items, 0, "profile 13 near the lower limit");
      write_register(REG_GAIN + 11, 32'h7FFE);
      write_register(REG_GAIN + 13, 32'h8001);
      set_control(1, 0);
      for (int i = 0; i < 4; i++) begin
        hold_profile = i % 2 ? 13 : 11;
        run_chirp(hold_profile);
      end
      read_items(TARGET_TABLE, 11 * 16, 15, h, "profile 11 after learning");
      for (int k = 0; k < 14; k++) expect_equal(signed24(h.answer_item(k)[23:0]), (1 << 23) - 1, $sformatf("a0 of profile 11 segment %0d", k));
      read_items(TARGET_TABLE, 13 * 16, 15, h, "profile 13 after learning");
      for (int k = 0; k < 14; k++) expect_equal(signed24(h.answer_item(k)[23:0]), -(1 << 23), $sformatf("a0 of profile 13 segment %0d", k));
      read_items(TARGET_REGISTERS, REG_GAIN, 15, h, "gains");

      // the word wraps past 16 cycles per ramp cycle
      oscillator.kind = 0;
      write_profile_words(15, 28'hFE0_0000, (1 << 24) / 4 / 1024, 6, 0);
      hold_profile = 15;
      run_chirp(15);
      run_chirp(15);
      read_table(15);
      wait_idle();
    endtask

    // MOMENT CASCADE
    task automatic test_cascade();
      chirp_record held;
      chirp_record ch;
      cfg_packet p;
      longint lane_power [4] = '{8, 28, 140, 784};
      int n;

      bring_up();
      write_profile_words(2, 28'h800_0000, 0, 6, 0);
      set_control(1, 0);
      ts_source = SOURCE_PATTERN;
      foreach (pattern_mode[k]) pattern_mode[k] = 2;
      pattern_mode[4] = 1;
      pattern_mode[5] = 0;
      pattern_mode[10] = 3;
      pattern_mode[11] = 0;
      hold_profile = 2;
      wait_cycles(10);

      // error in segment 4 and none in segment 5
      pattern_seed = 1;
      run_chirp(2);
      held = last_chirp();
      for (int q = 0; q < SUM_COUNT; q++) begin
        longint binomial = sum_m(q) == 0 ? 64 : sum_m(q) == 1 ? 2016 : sum_m(q) == 2 ? 41664 : 635376;
        expect_equal(held.sums[4][q], 512 * binomial * lane_power[sum_j(q)], $sformatf("bench: closed form of sum %0d", q));
        expect_equal(held.sums[5][q], 0, "bench: sums of the quiet segment");
      end
      check_moments(held, "first chirp");

      // the buffer is held
      pattern_seed = 2;
      run_chirp(2);
      check_moments(held, "second chirp, buffer held");

      // a clear in mid-chirp arms the buffer at the next chirp
      pattern_seed = 3;
      start_chirp(2, n);
      wait_edge(n + 8 + 6 * 64 + 20);
      write_register(REG_STATUS, 32'h10);
      wait_edge(chirp_end(n, 2) + 150);
      check_moments(held, "chirp after a clear in mid-chirp");
      pattern_seed = 4;
      run_chirp(2);
      check_moments(last_chirp(), "next whole chirp");

      // a ramp reset arms the buffer
      wait_idle();
      reset_pulse(1, 30.0);
      wait_cycles(10);
      write_profile_words(2, 28'h800_0000, 0, 6, 0);
      set_control(1, 0);
      pattern_seed = 5;
      run_chirp(2);
      check_moments(last_chirp(), "chirp after a ramp reset");
      read_table(2);
    endtask

    // CONSTANT OFFSET
    task automatic test_offset();
      cfg_packet p;
      real mean_a0 [$];
      real sum;
      int chirps = 6;

      bring_up();
      write_profile(6, 8.283591, 8.283591, 8, 0);
      set_control(1, 0);
      oscillator.kind = 2;
      oscillator.offset = 16;
      hold_profile = 6;
      wait_cycles(10);
      for (int i = 0; i < chirps; i++) begin
        run_chirp(6);
        read_items(TARGET_TABLE, 6 * 16, 15, p, "table of profile 6");
        sum = 0.0;
        for (int k = 0; k < 16; k++) sum += real'(signed24(p.answer_item(k)[23:0]));
        mean_a0.push_back(sum / 16.0);
        $display("offset chirp %0d: frequency error %0.2f LSB, mean a0 %0.2f LSB", i, chirp_errors[6][i], mean_a0[i]);
      end
      if (chirp_errors[6].size() != chirps) fail("offset: chirps measured");
      else begin
        if (chirp_errors[6][0] != 16.0) fail($sformatf("offset: first chirp error %0.2f, expected 16", chirp_errors[6][0]));
        for (int i = 1; i < chirps; i++) begin
          if (chirp_errors[6][i] > 8.0) fail($sformatf("offset: chirp %0d error %0.2f above 8 LSB", i, chirp_errors[6][i]));
          if (mean_a0[i] < -28.0 || mean_a0[i] > -4.0) fail($sformatf("offset: chirp %0d mean a0 %0.2f outside -16 +/- 12", i, mean_a0[i]));
        end
        if (mean_a0[chirps - 1] - mean_a0[2] > 10.0 || mean_a0[2] - mean_a0[chirps - 1] > 10.0)
          fail($sformatf("offset: mean a0 moved from %0.2f to %0.2f over the last chirps", mean_a0[2], mean_a0[chirps - 1]));
      end
    endtask

    // CAPTURE
    task automatic check_capture(cfg_packet p, int decimation, string what);
      int step = 1 << decimation;
      int first_cycle = -1;
      for (int i = 0; i < 256; i++) begin
        bit [31:0] word = p.answer[i];
        int c;
        if (i == 0) begin
          first_cycle = int'(word[23:16]);
          continue;
        end
        c = first_cycle + i * step;
        expect_equal(word[23:16], c % 256, $sformatf("%s: cycle bits of word %0d", what, i));
        expect_equal(word[27:24], 8, $sformatf("%s: valid lanes of word %0d", what, i));
      end
    endtask

    task automatic test_capture();
      cfg_packet p;
      cfg_packet held;
      cfg_packet again;
      bit [31:0] value;
      int n;

      bring_up();
      write_profile(3, 8.2, 8.7, 6, 0);
      set_control(0, 1, 0, 3);
      oscillator.kind = 1;
      oscillator.amplitude = 3000.0;
      need_eight_edges = 1;
      hold_profile = 3;
      wait_cycles(10);

      // decimation 0: both buffers fill and hold, the rest is dropped
      run_chirp(3);
      read_register(REG_STATUS, value);
      expect_equal(value[3:2], 3, "capture full flags");
      read_register(REG_CAPTURE_DROPS, value);
      expect_equal(value, 512, "CAPTURE_DROPS after 1,024 samples");
      read_items(TARGET_CAPTURE0, 0, 255, held, "capture buffer 0");
      check_capture(held, 0, "buffer 0 at decimation 0");
      for (int i = 0; i < 256; i++) expect_equal(held.answer[i][31:28], i >> 6, "segment of a capture word in buffer 0");
      read_items(TARGET_CAPTURE1, 0, 255, p, "capture buffer 1");
      check_capture(p, 0, "buffer 1 at decimation 0");

      // held while the next chirp runs, then buffer 0 released in mid-chirp
      start_chirp(3, n);
      wait_edge(n + 100);
      read_items(TARGET_CAPTURE0, 0, 255, again, "capture buffer 0 during a chirp");
      for (int i = 0; i < 256; i++) expect_equal(again.answer[i], held.answer[i], $sformatf("held capture word %0d", i));
      wait_edge(n + 8 + 512);
      write_register(REG_STATUS, 32'h04, 1);
      wait_edge(chirp_end(n, 3) + 150);
      wait_idle();
      read_items(TARGET_CAPTURE0, 0, 255, p, "capture buffer 0 after its release");
      read_register(REG_CAPTURE_DROPS, value);

      // decimation 1 and 2 on other lanes
      for (int d = 1; d <= 2; d++) begin
        write_register(REG_STATUS, 32'h0C);
        set_control(0, 1, d, d == 1 ? 7 : 0);
        run_chirp(3);
        read_register(REG_STATUS, value);
        read_items(TARGET_CAPTURE0, 0, 255, p, "capture buffer 0");
        if (value[2]) check_capture(p, d, $sformatf("buffer 0 at decimation %0d", d));
        read_items(TARGET_CAPTURE1, 0, 255, p, "capture buffer 1");
        if (value[3]) check_capture(p, d, $sformatf("buffer 1 at decimation %0d", d));
      end
      read_register(REG_CAPTURE_DROPS, value);
      write_register(REG_CAPTURE_DROPS, 0);
      read_register(REG_CAPTURE_DROPS, value);
      expect_equal(value, 0, "CAPTURE_DROPS after a write");
    endtask

    // TEARING
    task automatic test_tearing();
      cfg_packet p;
      int n;
      int read_edge;
      bit use_b;

      bring_up();
      set_control(0, 0);
      oscillator.kind = 0;
      check_first_word = 0;
      write_profile(2, 8.5, 8.5, 6, 0);
      write_profile(1, 8.2, 8.6, 6, 0);
      hold_profile = 2;
      wait_cycles(20);

      // chirp starts swept across a profile write
      for (int o = 0; o < 24; o++) begin
        use_b = o % 2;
        p = packet(OP_WRITE, TARGET_PROFILES, 0, 1, "profile 1 across a start");
        p.items.push_back(use_b ? profile_item(28'h89A_0000, 900, 6, 0, 16'hFFFF) : profile_item(28'h833_0000, -700, 6, 0, 16'hFFFF));
        p.track = 1;
        send(p);
        wait_words(p, 3);
        wait_cycles(o / 2);
        if (o % 2) #(ramp_half);
        start_chirp(1, n);
        await(p);
        wait_edge(n + 150);
      end
      wait_edge(n + 8 + 16 * 64 + 150);
      wait_idle();
      if (outcomes.size() > 1) fail("tearing: profile outcomes left open");

      // ramp reads swept across entry writes
      write_profile(1, 8.2, 8.6, 6, 0);
      for (int chirp = 0; chirp < 4; chirp++) begin
        hold_profile = 1;
        start_chirp(1, n);
        for (int k = 1 + chirp % 3; k < 16; k += 3) begin
          read_edge = n + 8 + 64 * (k - 1) + 1;
          wait_edge(read_edge - 34 + 3 * chirp + k / 3);
          p = packet(OP_WRITE, TARGET_TABLE, 0, 16 + k, "entry across its read");
          p.items.push_back(table_item((k % 2 ? 2000 : -2000) + 300 * chirp, 500 - 40 * k, -300, 20 * chirp));
          p.track = 1;
          send(p);
          await(p);
        end
        wait_edge(chirp_end(n, 1) + 150);
        wait_idle();
        if (outcomes.size() > 1) fail("tearing: entry outcomes left open");
      end

      // the idle word follows a write from its commit
      hold_profile = 1;
      for (int i = 0; i < 6; i++) begin
        p = packet(OP_WRITE, TARGET_PROFILES, 0, 1, "idle profile");
        p.items.push_back(profile_item(28'(28'h840_0000 + i * 28'h01_0000), 0, 6, 0, 16'hFFFF));
        p.track = 1;
        transact(p);
        wait_cycles(12);
        if (outcomes.size() > 1) fail("tearing: idle word did not fix the commit edge");
      end
      read_table(1);
    endtask
  endclass

  // RUN
  bench_program program_run;

  initial begin
    real watchdog_ns;
    watchdog_ns = 30.0e6;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("print_limit=%d", print_limit));
    trace_outcomes = $test$plusargs("trace");
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, watchdog_ns / 1000.0));
        finish_run();
      end
    join_none
    // Power-up: both resets start released and fall after a few clock edges, so that
    // a two-state simulator sees each synchronized reset fall and every register with an
    // asynchronous reset, clock-gated ones included, takes its reset value.
    #1;
    #(45.0);
    rst_ramp_n = 0;
    rst_fabric_n = 0;
    #1;
    program_run = new();
    case (test_name)
      "workload": program_run.test_workload();
      "config": program_run.test_config();
      "reset_ramp": program_run.test_reset_ramp();
      "reset_fabric": program_run.test_reset_fabric();
      "sequencer": program_run.test_sequencer();
      "limits": program_run.test_limits();
      "lanes": program_run.test_lanes();
      "cascade": program_run.test_cascade();
      "offset": program_run.test_offset();
      "capture": program_run.test_capture();
      "tearing": program_run.test_tearing();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  task automatic finish_run();
    program_run.cfg_sync();
    if (outcomes[0].model.unknown_uses != 0)
      fail($sformatf("bench: %0d uses of unwritten entries", outcomes[0].model.unknown_uses));
    $display("test %s: %0d ramp edges, %0d packets answered, %0d updates timed, worst deadline %0d cycles",
             test_name, redge, answers_seen, deadline_count, deadline_worst);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d mismatches)", errors);
    $finish;
  endtask

endmodule
