`timescale 1ns/1ps

module tomato_clm_tb;
  import clm_model_pkg::*;
  import clm_bench_pkg::*;
  import clm_bench_pkg::FIT_ORDER;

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

`ifdef TOMATO_CLM_C3
  tomato_clm_c3 dut (
`else
  tomato_clm dut (
`endif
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

  // RMS spread over 16 segments of one chirp's a0 around the offset and of a1 around 0 that the
  // timestamp quantization leaves at 256-cycle segments and step 0, and at 1,024-cycle segments.
  localparam real OFFSET_A0_RMS = 12.0;
  localparam real OFFSET_A1_RMS = 24.0;
  localparam real LONG_A0_RMS = 8.0;
  localparam real LONG_A1_RMS = 16.0;

  // STATUS reads swept across the last segment's update
  localparam int FULL_SWEEP_STEPS = 16;
  localparam int FULL_SWEEP_LEAD = 32 - MOMENT_FULL_EDGE;   // first STATUS read queued this many edges before X

  // Truncation of a timestamp to 1/1024 cycle at a word below 9 moves e by less than 64 x 9 units.
  localparam int START_PHASE_ERROR = 600;
  localparam int START_PHASE_LIMIT = 1100;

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
  int ramp_count = 0;                    // edges accepted since the domain left reset
  bit [3:0] ramp_sync = 4'hF;            // the domain's reset synchronizer, stage 4 in bit 3
  bit ramp_in_reset = 1;                 // this edge's inputs are not accepted
  bit ramp_defined = 0;                  // the first reset has reached the registers
  realtime ramp_low_since = 0;
  realtime zone_start [$];               // spans in which a packet may get code 6
  realtime zone_end [$];
  bit [11:0] recent_profiles = 0;        // seq_profile sampled at this edge and the two before
  int last_unknown_uses = 0;

  // fabric domain
  int fedge = 0;
  bit [3:0] fabric_sync = 4'hF;
  bit fabric_defined = 0;
  bit stream_on = 0;                     // the stream partners drove the last cycle

  // chirps and lanes
  chirp_record chirps [$];
  chirp_record finished_chirps [$];
  deadline_watch watches [$];
  int chirp_number = 0;
  int start_plan [int];
  int hold_profile = 0;
  clm_oscillator oscillator = new();
  int ts_source = SOURCE_OSCILLATOR;
  bit need_eight_edges = 0;
  bit check_first_word = 1;

  // converter
  typedef struct {
    bit [7:0]    valid;
    bit [191:0]  times;
    chirp_record chirp;                  // null between chirps
    int          cycle;
  } lane_plan_t;
  lane_plan_t ts_plan [int];             // by the edge that samples it
  int converter_origin = 0;              // converter count at ramp edge 0
  bit idle_edges = 1;                    // the converter delivers edges between chirps
  bit idle_lane_subsets = 0;             // only a random subset of them flagged valid
  int idle_top_lane = -1;                // only lanes 0 to this one flagged valid between chirps
  bit [13:0] count_copy = 0;             // K, followed from the lanes driven
  real start_fraction = -1.0;            // oscillator phase forced at the next chirp's cycle 0
  real every_start_fraction = -1.0;      // the same at every chirp, for repeated identical chirps

  // lane pattern and its modifiers
  int pattern_mode [16] = '{default: 1};
  int pattern_seed = 1;
  int pattern_level = 0;                 // level of mode 4
  int pattern_scale [16] = '{default: 1};   // pattern_level times this in each segment
  int spike_position [16][2];            // modes 6, 7 and 12: sample positions 2p + 1 of the fit set apart
  int spike_level [16][2];
  bit lane7_alternate = 0;
  int invalid_segment = -1;
  bit [7:0] misaligned_lanes = 0;
  int late_lane = -1;
  int future_lane = -1;
  bit all_misaligned = 0;
  int early_misaligned_cycles = 0;       // chirp cycles from 0 whose early_misaligned_lanes are misaligned
  bit [7:0] early_misaligned_lanes = 0;
  bit [191:0] previous_times = 0;

  // figures
  longint driven_aligned = 0;
  longint driven_misaligned = 0;
  longint chirp_cycles_seen = 0;
  int deadline_worst = 0;
  int deadline_count = 0;
  int deadline_at [int];
  bit ramp_reads [int];                  // edges at which the ramp reads the correction table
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
      $error("[%0.3f ns, ramp edge %0d] %s", $realtime, redge, message);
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

  // Every register powers up arbitrary, the synchronizer's apply stages included, so a domain
  // is judged only from the edge at which its first reset reaches the registers. Until then the
  // apply stages are taken as released, which gives that edge as k + 1 after the first fall.

  always @(negedge rst_ramp_n) begin
    ramp_sync[1:0] = 0;
    ramp_reset_asserted();
  end
  always @(negedge rst_fabric_n) begin
    fabric_sync[1:0] = 0;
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
    ramp_reads[n + 4] = 1;
    record = new(chirp_number, n, profile, shadow_shift[profile], shadow_start[profile], shadow_slope[profile]);
    if (trace_outcomes) $display("[ramp edge %0d] chirp %0d starts on profile %0d, shift %0d", n, chirp_number, profile, record.shift);
    chirps.push_back(record);
  endfunction

  // At the word 8.0 a fraction of 128 i + 64 + level gives e_raw = 32768 + 512 level. The chirp's
  // first edge carries level 0, so the origin sits at half a cycle and every error is 512 level.
  function automatic void pattern_lanes(chirp_record ch, int c, bit [13:0] count, output bit [191:0] times,
                                        output bit [7:0] valid);
    int k = c >> ch.shift;
    int amplitude = pattern_level * pattern_scale[k];
    for (int i = 0; i < 8; i++) begin
      int level;
      case (pattern_mode[k])
        0: level = 0;
        1: level = 1;
        3: level = i == 0 ? 127 : -1;
        4: level = amplitude;
        5: level = amplitude * (8 * (c & ((1 << ch.shift) - 1)) + i) / (8 << ch.shift) - amplitude / 2;
        8: begin
          longint slot = 8 * (c & ((1 << ch.shift) - 1)) + i;
          level = int'(longint'(amplitude) * slot * slot / (longint'(64) << (2 * ch.shift))) - amplitude / 2;
        end
        9: begin
          longint slot = 8 * (c & ((1 << ch.shift) - 1)) + i;
          level = int'(longint'(amplitude) * slot * slot * slot / (longint'(512) << (3 * ch.shift))) - amplitude / 2;
        end
        // The sign of the least-squares weight of b3 (mode 10) or b2 (mode 11) in a cubic fit, which
        // gives the largest a2 or a1 increment that levels of one size can reach.
        10, 11: begin
          real u = (real'(8 * (c & ((1 << ch.shift) - 1)) + i) + 0.5) / real'(8 << ch.shift);
          real cubic = 20.0 * u * u * u - 30.0 * u * u + 12.0 * u - 1.0;
          real square = 6.0 * u * u - 6.0 * u + 1.0;
          real weight = pattern_mode[k] == 10 ? cubic : 30.0 * square - 210.0 * cubic;
          level = weight >= 0.0 ? amplitude : -amplitude;
        end
        6, 7, 12: begin
          longint slot = 8 * (c & ((1 << ch.shift) - 1)) + i;
          int position = 2 * (8 * ((1 << ch.shift) - 1 - (c & ((1 << ch.shift) - 1))) + 7 - i) + 1;
          level = pattern_mode[k] == 7 ? amplitude * (8 * (c & ((1 << ch.shift) - 1)) + i) / (8 << ch.shift) - amplitude / 2 : 0;
          if (pattern_mode[k] == 12)
            level = int'(longint'(amplitude) * slot * slot * slot / (longint'(512) << (3 * ch.shift))) - amplitude / 2;
          for (int j = 0; j < 2; j++) if (position == spike_position[k][j]) level = spike_level[k][j];
        end
        default: begin
          level = mix(pattern_seed, ch.number, c, i) % 121 - 60;
          if (i == 0 && level < 0) level = -level;
        end
      endcase
      if (c == 0 && i == 0) level = 0;
      times[24*i +: 24] = {count, 10'(128 * i + 64 + level)};
      valid[i] = 1;
    end
  endfunction

  function automatic bit [13:0] converter_count(int ramp_edge);
    return 14'(ramp_edge + converter_origin);
  endfunction

  // Chirp-specific lanes: timestamp patterns, lane faults and the frequency error figures.
  function automatic void chirp_cycle(chirp_record ch, int c, bit [13:0] count, ref bit [191:0] times,
                                      ref bit [7:0] valid, input int edges, input longint frequency);
    bit [191:0] raw;
    int k = c >> ch.shift;
    int n = 1 << ch.shift;
    real error;

    if (c == 0) begin
      previous_times = 0;
      if (check_first_word && ch.first_entry_known && outcomes.size() == 1) begin
        bit [27:0] expected = 28'(longint'(ch.start_word) + longint'(signed24(ch.first_entry[23:0])));
        if (pll_fcw !== expected)
          fail($sformatf("chirp %0d: pll_fcw 0x%07h at n + 8, expected start plus a0 of segment 0, 0x%07h",
                         ch.number, pll_fcw, expected));
      end
    end
    chirp_cycles_seen++;
    if ((c & (n - 1)) == 1 && k < 15) ramp_reads[redge] = 1;

    if (ts_source == SOURCE_OSCILLATOR) begin
      if (need_eight_edges && edges < 8)
        fail($sformatf("oscillator gave %0d edges in chirp cycle %0d (word 0x%07h)", edges, c, pll_fcw));
      error = real'(frequency > longint'(ch.ideal_word(c)) ? frequency - longint'(ch.ideal_word(c))
                                                          : longint'(ch.ideal_word(c)) - frequency);
      ch.error_sum += error;
      ch.error_cycles++;
      ch.segment_error_sum[k] += error;
      ch.segment_error_cycles[k]++;
    end else
      pattern_lanes(ch, c, count, times, valid);
    raw = times;

    // lane modifiers
    if (lane7_alternate && c[0]) valid[7] = 0;
    if (k == invalid_segment) valid = 0;
    for (int i = 0; i < 8; i++) begin
      if (misaligned_lanes[i]) times[24*i + 10 +: 14] = count - 14'd4;
      if (all_misaligned) times[24*i + 10 +: 14] = count + 14'd4;
      if (c < early_misaligned_cycles && early_misaligned_lanes[i]) times[24*i + 10 +: 14] = count + 14'd4;
    end
    if (late_lane >= 0) times[24*late_lane +: 24] = c == 0 ? {count - 14'd1, raw[9:0]} : previous_times[24*7 +: 24];
    if (future_lane >= 0) times[24*future_lane + 10 +: 14] = count + 14'd1;
    previous_times = raw;

    if ((c & (n - 1)) == n - 1) begin
      if (!(ch.truncated && redge == ch.last_edge)) begin
        deadline_watch w = new(redge + 3, ch.profile, k);
        if (trace_outcomes) $display("[ramp edge %0d] segment %0d of chirp %0d ends, X = %0d", redge, k, ch.number, redge + 3);
        ch.segment_complete[k] = 1;
        watches.push_back(w);
      end
    end
  endfunction

  // The converter delivers the edges of the cycle that begins at this edge for sampling three
  // edges later, with its own free-running count.
  function automatic void converter_cycle();
    chirp_record ch = null;
    int c = -1;
    bit [13:0] count = converter_count(redge);
    bit [191:0] times;
    bit [7:0] valid;
    int edges;
    longint frequency;
    foreach (chirps[i])
      if (!chirps[i].cancelled && redge >= chirps[i].first_edge && redge <= chirps[i].last_edge) begin
        ch = chirps[i];
        c = redge - ch.first_edge;
      end
    if (ch != null && c == 0 && start_fraction >= 0.0) begin
      oscillator.set_fraction(start_fraction);
      start_fraction = -1.0;
    end else if (ch != null && c == 0 && every_start_fraction >= 0.0)
      oscillator.set_fraction(every_start_fraction);
    // The oscillator holds its last nonzero word, so it is not given the word of an undefined domain.
    oscillator.cycle(count, ramp_defined ? pll_fcw : 28'd0, ch != null ? c >> ch.shift : -1,
                     ch != null ? real'(c & ((1 << ch.shift) - 1)) / real'(1 << ch.shift) : 0.0, times, valid, edges, frequency);
    if (ch != null) chirp_cycle(ch, c, count, times, valid, edges, frequency);
    else if (!idle_edges) valid = 0;
    else if (idle_lane_subsets) valid &= 8'($urandom);
    else if (idle_top_lane >= 0) valid &= 8'((1 << (idle_top_lane + 1)) - 1);
    for (int i = 0; i < 8; i++)
      if (!valid[i]) times[24*i +: 24] = 24'($urandom);
    ts_plan[redge + 3] = '{valid: valid, times: times, chirp: ch, cycle: c};
  endfunction

  // At the sampling edge: the count copy, then alignment and error of every valid lane.
  function automatic void sample_lanes(bit [191:0] times, bit [7:0] valid);
    lane_plan_t plan;
    chirp_record ch;
    int c;
    bit in_chirp = 0;
    if (ts_plan.exists(redge)) begin
      plan = ts_plan[redge];
      ts_plan.delete(redge);
      in_chirp = plan.chirp != null && !plan.chirp.cancelled;
    end
    if (!in_chirp) begin
      bit loaded = 0;
      for (int i = 7; i >= 0 && !loaded; i--)
        if (valid[i]) begin
          count_copy = times[24*i + 10 +: 14];
          loaded = 1;
        end
      if (!loaded) count_copy++;
      return;
    end
    count_copy++;
    ch = plan.chirp;
    c = plan.cycle;
    ch.advance(c, count_copy);
    for (int i = 0; i < 8; i++) begin
      int error;
      if (!valid[i]) continue;
      if (ch.lane_error(c, i, count_copy, times[24*i +: 24], error)) begin
        ch.aligned_edges++;
        driven_aligned++;
        ch.add_sample(c, i, error);
      end else begin
        ch.misaligned_edges++;
        driven_misaligned++;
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
      if (redge == ch.last_edge && !ch.truncated && ch.error_cycles > 0)
        chirp_errors[ch.profile].push_back(ch.error_sum / real'(ch.error_cycles));
      if (redge <= ch.last_edge + 200) monitor_quiet_from = ch.last_edge + 200;
      if (redge <= ch.last_edge + 4) keep.push_back(ch);
      else finished_chirps.push_back(ch);
    end
    chirps = keep;
    while (finished_chirps.size() > 64) void'(finished_chirps.pop_front());
  endfunction

  // 51 cycles, and one more for each ramp read that meets the table write when it is due. An
  // update that took LEARN at 0 writes nothing, so reads do not delay it.
  function automatic int expected_deadline(int x);
    int write_edge = x + 50;
    update_t last = outcomes[0].model.last_update;
    if (last.last_sample == longint'(x) && last.learn)
      while (ramp_reads.exists(write_edge)) write_edge++;
    return write_edge + 1 - x;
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
          if (deadline != expected_deadline(x))
            fail($sformatf("seq_update_busy fell %0d cycles after the last timestamps, not %0d", deadline, expected_deadline(x)));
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
    if (start_plan.exists(next)) begin
      seq_chirp_start = 1;
      seq_profile = 4'(start_plan[next]);
      start_plan.delete(next);
    end else begin
      seq_chirp_start = 0;
      seq_profile = 4'(hold_profile);
    end
    if (ts_plan.exists(next)) begin
      ts_valid = ts_plan[next].valid;
      ts_time = ts_plan[next].times;
    end else begin
      ts_valid = 0;
      ts_time = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    end
  endfunction

  // RAMP EDGE

  // The idle word and a chirp's latch read the profile on seq_profile two edges earlier.
  function automatic bit profile_recent(int address);
    for (int i = 0; i < 3; i++) if (int'(recent_profiles[4*i +: 4]) == address) return 1;
    return 0;
  endfunction

  // A reset input clears the synchronizer's first two stages at once and reaches the domain on
  // clock edges: the domain is in reset after the edge at which stage 4 is low.
  function automatic void ramp_step();
    bit start = seq_chirp_start;
    bit [3:0] profile = seq_profile;
    bit [191:0] times = ts_time;
    bit [7:0] valid = ts_valid;
    bit active_before = ramp_sync[3] && ramp_defined;
    redge++;
    redge_time = $realtime;
    ramp_sync = {ramp_sync[2:0], rst_ramp_n === 1'b1};
    if (rst_ramp_n !== 1'b1) ramp_sync[1:0] = 0;
    ramp_in_reset = !active_before;
    if (!active_before) ramp_count = 0;
    else if (ramp_count < 1000) ramp_count++;
    if (ramp_count == 1 && zone_end.size() > 0 && zone_end[zone_end.size() - 1] > 1.0e17)
      zone_end[zone_end.size() - 1] = $realtime + 300.0;
    recent_profiles = {recent_profiles[7:0], profile};
    foreach (outcomes[i])
      if (!active_before) outcomes[i].model.ramp_reset();
      else begin
        outcomes[i].model.ramp_edge(start, profile, times, valid);
        if (!ramp_sync[3]) outcomes[i].model.enter_reset();
      end
    if (active_before) begin
      sample_lanes(times, valid);
      if (start) note_start(redge, profile);
      if (!ramp_sync[3]) ramp_domain_reset();
    end else if (!ramp_defined && !ramp_sync[3]) begin
      ramp_defined = 1;
      ramp_domain_reset();
    end
  endfunction

  function automatic void ramp_check();
    if (ramp_defined) compare_outputs();
    if (ramp_defined && alarm_limit === 1'b1 && !alarm_limit_before) alarm_limit_rise = redge;
    if (ramp_defined && alarm_update === 1'b1 && !alarm_update_before) alarm_update_rise = redge;
    alarm_limit_before = ramp_defined && alarm_limit === 1'b1;
    alarm_update_before = ramp_defined && alarm_update === 1'b1;
    if (outcomes[0].model.unknown_uses != last_unknown_uses) begin
      last_unknown_uses = outcomes[0].model.unknown_uses;
      fail($sformatf("bench: the block used an unwritten entry (%s)", outcomes[0].model.unknown_note));
    end
    if (!ramp_in_reset) begin
      bit table_touched = 0;
      foreach (outcomes[i]) table_touched |= outcomes[i].model.ramp_read | outcomes[i].model.busy;
      foreach (track_windows[k]) begin
        write_window w = track_windows[k];
        if (!w.open || redge > w.last_commit || w.open_time >= redge_time) continue;
        // a profile or register committed at the edge that enters reset is reset with the domain
        if (!ramp_sync[3] && (w.packet.target == TARGET_PROFILES || w.packet.target == TARGET_REGISTERS)) continue;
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
      record_reads(redge_time, ramp_count == 1);
    end
    chirp_work();
    converter_cycle();
    deadline_work();
    drive_ramp_inputs();
    if (redge % 4096 == 0) foreach (ramp_reads[e]) if (e < redge - 200) ramp_reads.delete(e);
    if (track_windows.size() > 0) begin
      write_window kept [$];
      foreach (track_windows[k]) if (redge <= track_windows[k].last_commit) kept.push_back(track_windows[k]);
      track_windows = kept;
    end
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
  endfunction

  // Just after the edge at which the ramp domain enters reset.
  localparam int HISTORY_WINDOW = 8;     // edges around the monitor's write that a reset may meet

  function automatic void ramp_domain_reset();
    int n = outcomes.size();
    foreach (chirps[i]) chirps[i].cancelled = 1;
    watches.delete();
    reset_shadow();
    count_copy = 0;
    for (int i = 0; i < n; i++) begin
      clm_model model = outcomes[i].model;
      bench_candidate twin;
      if (model.dropped_checks.size() > 0) begin
        twin = outcomes[i].clone(redge);
        twin.model.finish_dropped_history();
        outcomes.push_back(twin);
      end
      if (model.recent_check_edge >= model.edge_count - HISTORY_WINDOW) begin
        twin = outcomes[i].clone(redge);
        twin.model.undo_recent_history();
        outcomes.push_back(twin);
      end
      model.dropped_checks.delete();
    end
    limit_candidates();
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
      p.header_edge = redge;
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
      p.data_edge = redge;
      p.data_time = $realtime;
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
      w.last_commit = redge + 2;
    end
    fork_prefixes(open_items);
    foreach (read_windows[i])
      if (read_windows[i].packet == p) begin
        read_windows[i].dead = 1;
        close_read(read_windows[i]);
      end
  endfunction

  // At the fall of either reset input between edges k - 1 and k, redge is k - 1. No item of the
  // lost packet commits after edge k + 1.
  function automatic void lose(cfg_packet p);
    write_window writes [$];
    read_window reads [$];
    write_window open_items [$];
    packet_windows(p, writes, reads);
    foreach (writes[i])
      if (writes[i].open && !writes[i].dead && !p.track) open_items.push_back(writes[i]);
    fork_prefixes(open_items);
    foreach (writes[i])
      if (writes[i].open && p.track && writes[i].last_commit > redge + 2) begin
        writes[i].last_commit = redge + 2;
        track_windows.push_back(writes[i]);
      end
    foreach (outcomes[i]) foreach (reads[k]) outcomes[i].seen.delete(reads[k].key);
    p.lost = 1;
    p.done = 1;
  endfunction

  // Both stream partners are reset with the fabric: the sender drops the packet it had begun
  // and the receiver stops taking words.
  function automatic void fabric_reset_asserted();
    foreach (open_packets[i]) lose(open_packets[i]);
    open_packets.delete();
    if (tx_packet != null && tx_packet.accepted) begin
      if (!tx_packet.done) lose(tx_packet);
      tx_packet = null;
    end
    in_valid = 0;
    cfg_in_valid = 0;
    cfg_out_ready = 0;
    out_holding = 0;
    stream_on = 0;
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
    bit header_error;
    int code = int'(status[7:0]);
    p.code = code;
    p.status_time = $realtime;
    p.status_edge = redge;
    answers_seen++;
    if (status[31:8] != p.status_word(0) >> 8)
      fail($sformatf("%s: status word 0x%08h does not repeat the header", p.describe(), status));
    // A header error keeps its own code in a ramp reset, so only a packet without one may get code 6.
    header_error = p.expected_code >= CODE_BAD_OP && p.expected_code <= CODE_READ_ONLY;
    hit = !header_error && (p.poisoned || ramp_zone_overlaps(p.header_time, $realtime));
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
    bit active_before = fabric_sync[3];
    fedge++;
    fabric_sync = {fabric_sync[2:0], rst_fabric_n === 1'b1};
    if (rst_fabric_n !== 1'b1) fabric_sync[1:0] = 0;
    if (!fabric_defined) begin
      fabric_defined = !fabric_sync[3];
      return;
    end
    if (!active_before) begin
      if (cfg_in_ready !== 1'b0) fail("cfg_in_ready high while the fabric domain is in reset");
      if (cfg_out_valid !== 1'b0) fail("cfg_out_valid high while the fabric domain is in reset");
      return;
    end
    if (!stream_on || rst_fabric_n !== 1'b1) return;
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

  // The stream partners stay in reset until the domain is out of it. Resumed any earlier, after
  // a short pulse, they would transfer words at edges k and k + 1, which the engine still takes
  // and then loses with the open packet.
  function automatic void fabric_drive();
    stream_on = rst_fabric_n === 1'b1 && fabric_sync == 4'hF;
    if (!stream_on) begin
      in_valid = 0;
      cfg_in_valid = 0;
      cfg_in_data = $urandom;
      cfg_out_ready = 0;
      return;
    end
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
    // The resets are released in either order, chosen at random. Both stay low until each
    // domain's first reset has reached its registers, which covers the two edges of each clock
    // that power-up needs.
    task automatic release_resets();
      bit ramp_first = $urandom_range(0, 1);
      wait (ramp_defined && fabric_defined);
      #(1.0);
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
      fill_items(TARGET_REGISTERS, REG_GAIN, 15, {64'd0, 32'h7FFF}, 0, "gains at the upper limit");
      oscillator.kind = 1;
      oscillator.amplitude = 10000.0;
      need_eight_edges = 1;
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
          if (i == 6) fill_items(TARGET_REGISTERS, REG_GAIN, 15, {64'd0, 32'h8000}, 0, "gains at the lower limit");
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

    // The words after a header error of code 3 or 4 are read headers, so that any the engine left
    // unconsumed would be answered as packets of their own.
    function automatic cfg_packet refused_packet(int op, int target, int count, int address, int data_words, string label);
      cfg_packet p = packet(op, target, count, address, label);
      for (int i = 0; i < data_words; i++) p.data_words.push_back({4'(OP_READ), 4'(TARGET_REGISTERS), 8'd0, 16'(REG_ID)});
      return p;
    endfunction

    // A packet with a header error, followed at once by a write of GAIN[2] and its read-back. A bad
    // operation or target carries no data words, so the next word the engine takes is that
    // write's header.
    task automatic refused_then_write(int op, int target, int count, int address, int data_words, int code, string label);
      cfg_packet refused = refused_packet(op, target, count, address, data_words, label);
      cfg_packet next = packet(OP_WRITE, TARGET_REGISTERS, 0, REG_GAIN + 2, {label, ", then GAIN[2]"});
      cfg_packet check;
      bit [15:0] value = 16'($urandom);
      next.items.push_back({80'd0, value});
      send(refused, 1);
      send(next);
      await(refused);
      await(next);
      expect_equal(refused.code, code, {label, " code"});
      expect_equal(next.code, CODE_DONE, {label, ": code of the write that follows"});
      read_items(TARGET_REGISTERS, REG_GAIN + 2, 0, check, "GAIN[2] after a refused packet");
      expect_equal(check.answer[0], value, {label, ": GAIN[2] written by the packet that follows"});
    endtask

    task automatic random_packet(int n);
      cfg_packet p;
      int kind = $urandom_range(0, 9);
      int target;
      int address;
      int count;
      case (kind)
        // sent without waiting, so that the next packet's header follows at once
        0: begin
          int ops [5] = '{0, 4, 7, 12, 15};
          p = packet(ops[$urandom_range(0, 4)], $urandom_range(0, 15), $urandom_range(0, 255), $urandom_range(0, 65535), "bad op");
          send(p, 1);
        end
        1: begin
          p = packet($urandom_range(OP_WRITE, OP_FILL), $urandom_range(7, 15), $urandom_range(0, 255), $urandom_range(0, 65535),
                     "bad target");
          send(p, 1);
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

    // Increments of a segment by the update arithmetic, from the sums of the errors the bench drove.
    function automatic void segment_increments(chirp_record ch, int segment, int step, output int delta [FIT_ORDER]);
      longint sums [SUM_COUNT];
      for (int q = 0; q < SUM_COUNT; q++) sums[q] = ch.sums[segment][q];
      clm_model::compute_increments(sums, ch.shift, step, delta);
    endfunction

    function automatic bit [95:0] entry_after(bit [95:0] entry, int delta [FIT_ORDER], bit learn);
      bit [95:0] result = entry;
      if (learn)
        for (int k = 0; k < FIT_ORDER; k++)
          result[24*k +: 24] = 24'(saturate(longint'(signed24(entry[24*k +: 24])) + longint'(delta[k]), 24));
      return result;
    endfunction

    function automatic int gain_after(int gain, int delta [FIT_ORDER], int slope, bit learn);
      return learn ? int'(saturate(longint'(gain - sign_of(delta[1]) * sign_of(slope)), 16)) : gain;
    endfunction

    function automatic string after_x(int offset);
      return offset < 0 ? $sformatf("X - %0d", -offset) : $sformatf("X + %0d", offset);
    endfunction

    // LEARN SWEEP
    // Start edge of a chirp on profile 7, and the time to queue a write, such that the write's data
    // word is taken just after edge X + offset of the chirp's segment 0. The header leads the data
    // word by as many fabric cycles as it did in the packet before. Each skip moves the chirp to the
    // next start that fits, which takes the header at another fabric cycle.
    task automatic aim_write(int offset, int spacing, int skip, output int n, output realtime queue_time);
      int tries = 12 * (skip + 1);
      for (int j = 0; j < tries; j++) begin
        int x = redge + 4 + j + 8 + 64 - 1 + 3;
        realtime edge_time = redge_time + real'(x + offset - redge) * 2.0 * ramp_half;
        realtime fabric = FABRIC_PHASE + FABRIC_PERIOD * $ceil((edge_time + 0.5 - FABRIC_PHASE) / FABRIC_PERIOD);
        if (fabric < edge_time + 2.0 * ramp_half - 0.5) begin
          if (skip > 0) begin
            skip--;
            continue;
          end
          n = redge + 4 + j;
          queue_time = fabric - FABRIC_PERIOD * real'(spacing) - 25.0;
          return;
        end
      end
      fail("bench: no chirp start puts a fabric edge just after the aimed ramp edge");
    endtask

    // One write of CONTROL.LEARN from old_learn to its inverse around the update of segment 0 of a
    // chirp on profile 7, with the data word aimed at X + aim. A start on profile 8 at X + 46 reads
    // the table at X + 50 where meet is set, or with meet_odd where the data word lands at an odd
    // offset. Otherwise one at X + 52 reads it after the write. Either start cuts the chirp before
    // segment 1 ends, and profile 8's first segment outlasts the read-back, so that one update alone
    // touches entry {7, 0} and GAIN[7] in each case.
    task automatic learn_case(bit old_learn, int aim, int skip, bit meet, bit meet_odd, ref bit [95:0] entry, ref int gain,
                              output int data_offset);
      bit new_learn = !old_learn;
      cfg_packet p;
      bit [31:0] value;
      int spacing;
      int n;
      int x;
      realtime queue_time;
      int first;
      int last;
      int delta [FIT_ORDER];
      bit [95:0] kept;
      bit [95:0] changed;
      bit applied;
      bit taken;
      string window;
      chirp_record ch;

      // The outcomes left open by earlier commits agree here, and no update is in flight.
      p = packet(OP_WRITE, TARGET_REGISTERS, 0, REG_CONTROL, "LEARN before the update");
      p.items.push_back({95'd0, old_learn});
      p.track = 1;
      transact(p);
      merge_candidates();
      spacing = $rtoi((p.data_time - p.header_time) / FABRIC_PERIOD + 0.5);

      aim_write(aim, spacing, skip, n, queue_time);
      x = n + 8 + 64 - 1 + 3;
      start_plan[n] = 7;
      if (!meet_odd) start_plan[x + (meet ? 46 : 52)] = 8;
      wait_edge(n + 1);
      ch = chirps[chirps.size() - 1];

      #(queue_time - $realtime);
      p = packet(OP_WRITE, TARGET_REGISTERS, 0, REG_CONTROL, "LEARN across the update");
      p.items.push_back({95'd0, new_learn});
      p.track = 1;
      send(p);
      wait_words(p, 1);
      data_offset = p.data_edge - x;
      if (meet_odd) begin
        meet = data_offset % 2 != 0;
        if (redge >= x + 44) fail("bench: the start after a LEARN case is planned too late");
        start_plan[x + (meet ? 46 : 52)] = 8;
      end
      await(p);
      first = p.data_edge + 1 - x;
      last = p.status_edge - x;

      wait_edge(x + 56);
      read_register(REG_GAIN + 7, value);
      read_items(TARGET_TABLE, 7 * 16, 0, p, "entry 0 of profile 7");

      segment_increments(ch, 0, 0, delta);
      kept = entry_after(entry, delta, old_learn);
      changed = entry_after(entry, delta, new_learn);
      if (kept == changed) fail("bench: a LEARN case without an increment decides nothing");
      applied = p.answer_item(0) == changed;
      taken = applied ? new_learn : old_learn;
      window = $sformatf("LEARN %0d to %0d, commit window %s to %s", old_learn, new_learn, after_x(first), after_x(last));
      if (meet) window = {window, ", ramp read at X + 50"};
      if (last <= 6 && !applied) fail($sformatf("%s: the update did not take the new value", window));
      if (first > 6 && applied) fail($sformatf("%s: the update took the new value", window));
      expect_equal(p.answer_item(0), applied ? changed : kept, {window, ": entry 0 of profile 7"});
      gain = gain_after(gain, delta, ch.slope, taken);
      expect_equal(signed16(value[15:0]), gain, {window, ": GAIN[7]"});
      expect_equal(deadline_at.exists(x) ? deadline_at[x] : -1, meet && taken ? 52 : 51, {window, ": deadline"});
      $display("%s: update took %0d, deadline %0d", window, taken, deadline_at.exists(x) ? deadline_at[x] : -1);
      entry = p.answer_item(0);
    endtask

    // The data word is aimed at every edge from X - 10 to X - 3, then at X + 0 to X + 39. The
    // outcomes put the commit 13 edges after the data word, so it runs from about X + 3 to X + 52.
    // Where the block holds a header back, the data word lands a fabric cycle late, and the missed
    // edges are aimed at again.
    task automatic learn_sweep();
      int coarse [8] = '{0, 8, 16, 24, 32, 36, 38, 39};
      bit coarse_meets [8] = '{0, 1, 0, 0, 0, 1, 1, 1};
      bit [95:0] entry = 0;
      int gain = 0;

      gap_percent = 0;
      ready_percent = 100;
      write_profile(7, 8.3, 8.6, 6, 0);
      write_profile(8, 8.2, 8.4, 8, 0);
      fill_items(TARGET_TABLE, 7 * 16, 31, 0, 0, "tables of profiles 7 and 8 cleared");
      write_register(REG_GAIN + 7, 0);
      hold_profile = 8;

      for (int direction = 0; direction < 2; direction++) begin
        int wanted [$] = '{-10, -9, -8, -7, -6, -5, -4, -3};
        int data_offset;
        int misses = 0;
        for (int attempt = 0; attempt < 24 && wanted.size() > 0; attempt++) begin
          learn_case(direction == 0, wanted[0], misses, 0, 1, entry, gain, data_offset);
          misses = data_offset == wanted[0] ? 0 : misses + 1;
          foreach (wanted[k])
            if (wanted[k] == data_offset) begin
              wanted.delete(k);
              break;
            end
        end
        foreach (wanted[k]) fail($sformatf("bench: no LEARN data word was taken at %s", after_x(wanted[k])));
        foreach (coarse[i]) learn_case(direction == 0, coarse[i], 0, coarse_meets[i], 0, entry, gain, data_offset);
      end

      wait_idle();
      write_register(REG_STATUS, 32'h02, 1);
      gap_percent = 40;
      ready_percent = 50;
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

      // packet sizes after a header error
      refused_then_write(OP_WRITE, 7, 0, 0, 0, CODE_BAD_TARGET, "write to target 7");
      refused_then_write(OP_WRITE, 12, 5, 16'h0010, 0, CODE_BAD_TARGET, "write of six items to target 12");
      refused_then_write(OP_FILL, 9, 255, 0, 0, CODE_BAD_TARGET, "fill of target 9");
      refused_then_write(OP_FILL, 15, 0, 16'hFFFF, 0, CODE_BAD_TARGET, "fill of target 15");
      refused_then_write(5, TARGET_TABLE, 2, 0, 0, CODE_BAD_OP, "operation 5 on the table");
      refused_then_write(9, TARGET_PROFILES, 0, 3, 0, CODE_BAD_OP, "operation 9 on a profile");
      refused_then_write(14, 11, 7, 0, 0, CODE_BAD_OP, "operation 14 on target 11");
      refused_then_write(OP_WRITE, TARGET_MOMENTS, 1, 16, 4, CODE_READ_ONLY, "write of two moment sums");
      refused_then_write(OP_FILL, TARGET_CAPTURE0, 5, 0, 1, CODE_READ_ONLY, "fill of capture 0");
      refused_then_write(OP_WRITE, TARGET_TABLE, 1, 255, 6, CODE_BAD_RANGE, "table write past entry 255");
      refused_then_write(OP_FILL, TARGET_REGISTERS, 0, 6, 1, CODE_BAD_RANGE, "fill of register 0x06");
      refused_then_write(OP_WRITE, TARGET_PROFILES, 1, 15, 6, CODE_BAD_RANGE, "write of profiles 15 and 16");

      // three refused headers in a row, then a read
      begin
        cfg_packet refused [3];
        refused[0] = refused_packet(OP_WRITE, 8, 2, 0, 0, "write to target 8");
        refused[1] = refused_packet(0, TARGET_HISTORY, 0, 0, 0, "operation 0 on the history");
        refused[2] = refused_packet(OP_FILL, 13, 0, 0, 0, "fill of target 13");
        foreach (refused[i]) send(refused[i], 1);
        read_items(TARGET_REGISTERS, REG_ID, 0, p, "ID after three refused headers");
        expect_equal(refused[0].code, CODE_BAD_TARGET, "write to target 8 code");
        expect_equal(refused[1].code, CODE_BAD_OP, "operation 0 code");
        expect_equal(refused[2].code, CODE_BAD_TARGET, "fill of target 13 code");
        expect_equal(p.answer[0], BLOCK_IDENTITY, "ID after three refused headers");
      end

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

      learn_sweep();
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

      // The fall swept over each edge around a table write at X + 50: with the fall between
      // edges k - 1 and k the write lands when it was registered by k + 1, so from k = X + 48.
      oscillator.kind = 2;
      oscillator.offset = 300;
      for (int j = 44; j <= 52; j++) begin
        cfg_packet earlier;
        cfg_packet later;
        bit landed;
        restore_ramp_settings();
        hold_profile = 1;
        read_items(TARGET_TABLE, 16, 15, earlier, "table of profile 1 before");
        wait_cycles(20);
        start_chirp(1, n);
        segment = 2 + j % 8;
        x = n + 8 + 64 * segment - 1 + 3;
        wait_edge(x + j - 1);
        #(ramp_half);
        reset_pulse(1, j % 2 ? 3.0 : 20.0);
        wait_cycles(20);
        read_items(TARGET_TABLE, 16, 15, later, "table of profile 1 after");
        landed = later.answer_item(segment - 1) != earlier.answer_item(segment - 1);
        expect_equal(landed, j >= 48, $sformatf("table write at X + 50 with rst_ramp_n falling between X + %0d and X + %0d", j - 1, j));
        for (int k = segment; k < 16; k++)
          expect_equal(later.answer_item(k), earlier.answer_item(k), $sformatf("entry of segment %0d after a reset in segment %0d", k, segment));
      end

      // The same over the monitor's read-modify-write of the history, whose edge the ports do not
      // show: the entry is whole old or whole new, later ones are untouched.
      for (int j = 1; j <= 12; j++) begin
        cfg_packet earlier;
        cfg_packet later;
        restore_ramp_settings();
        hold_profile = 1;
        read_items(TARGET_HISTORY, 16, 15, earlier, "history of profile 1 before");
        wait_cycles(20);
        start_chirp(1, n);
        segment = 1 + j % 9;
        x = n + 8 + 64 * segment - 1 + 3;
        wait_edge(x + j - 1);
        #(ramp_half);
        reset_pulse(1, j % 2 ? 20.0 : 3.0);
        wait_cycles(20);
        read_items(TARGET_HISTORY, 16, 15, later, "history of profile 1 after");
        for (int k = 0; k < 16; k++) begin
          bit [95:0] old_item = earlier.answer_item(k);
          bit [95:0] new_item = later.answer_item(k);
          int added = int'(new_item[63:48]) - int'(old_item[63:48]);
          if (k < segment - 1) expect_equal(added, 1, $sformatf("chirps counted in segment %0d before the reset", k));
          else if (k >= segment) expect_equal(new_item, old_item, $sformatf("history of segment %0d after the reset", k));
          else if (added != 0 && added != 1)
            fail($sformatf("history of segment %0d with the reset at X + %0d: chirp count moved by %0d", k, j, added));
          else if (added == 0) expect_equal(new_item, old_item, "history entry left whole old");
        end
      end
      read_items(TARGET_REGISTERS, 0, 5, r, "registers");

      // Header errors while rst_ramp_n holds the ramp domain in reset keep their own codes, and
      // only the packets without one get code 6.
      reset_assert(1);
      wait_cycles(30);
      begin
        cfg_packet held [10];
        int codes [10] = '{CODE_BAD_OP, CODE_BAD_OP, CODE_BAD_TARGET, CODE_BAD_TARGET, CODE_BAD_TARGET, CODE_READ_ONLY,
                           CODE_READ_ONLY, CODE_BAD_RANGE, CODE_BAD_RANGE, CODE_RAMP_RESET};
        held[0] = refused_packet(6, TARGET_TABLE, 0, 0, 0, "operation 6 in a ramp reset");
        held[1] = refused_packet(13, 9, 4, 0, 0, "operation 13 on target 9 in a ramp reset");
        held[2] = refused_packet(OP_WRITE, 10, 2, 0, 0, "write to target 10 in a ramp reset");
        held[3] = refused_packet(OP_FILL, 8, 0, 0, 0, "fill of target 8 in a ramp reset");
        held[4] = refused_packet(OP_READ, 14, 0, 0, 0, "read of target 14 in a ramp reset");
        held[5] = refused_packet(OP_WRITE, TARGET_CAPTURE1, 1, 0, 2, "write of capture 1 in a ramp reset");
        held[6] = refused_packet(OP_FILL, TARGET_MOMENTS, 3, 0, 2, "fill of the moment buffer in a ramp reset");
        held[7] = refused_packet(OP_READ, TARGET_PROFILES, 0, 16, 0, "read of profile 16 in a ramp reset");
        held[8] = refused_packet(OP_WRITE, TARGET_HISTORY, 0, 16'h0100, 2, "write of history 256 in a ramp reset");
        held[9] = refused_packet(OP_READ, TARGET_REGISTERS, 0, REG_ID, 0, "read of ID in a ramp reset");
        foreach (held[i]) send(held[i], 1);
        first = packet(OP_WRITE, TARGET_REGISTERS, 0, REG_MIN_VALID, "write of MIN_VALID in a ramp reset");
        first.items.push_back(96'd77);
        send(first);
        await(first);
        foreach (held[i]) expect_equal(held[i].code, codes[i], {held[i].label, ": code"});
        expect_equal(first.code, CODE_RAMP_RESET, "write of MIN_VALID in a ramp reset: code");
        expect_equal(rst_ramp_n, 0, "bench: rst_ramp_n held low while the packets were answered");
      end
      reset_release(1);
      wait_cycles(20);
      read_items(TARGET_REGISTERS, 0, 5, r, "registers after the refused packets");

      // READ AT THE FIRST FABRIC EDGE OF A RELEASE
      // The ramp domain leaves reset just after the fourth ramp edge of a release, at least
      // 21.8 ns after the rise, so a read whose header is taken at the first fabric edge after the
      // rise arrives while it is still in reset and must get code 6.
      for (int it = 0; it < 9; it++) begin
        real low_time [3] = '{40.0, 150.0, 1000.0};
        real lead [3] = '{1.0, 9.0, 16.0};
        realtime rise;
        int rise_edge;
        string what;
        cfg_packet p;
        reset_assert(1);
        #(low_time[it % 3]);
        do poll(); while (cfg_in_ready !== 1'b1 || tx_packet != null || tx_queue.size() != 0 || open_packets.size() != 0);
        gap_count = 0;
        p = packet(OP_READ, TARGET_REGISTERS, 0, REG_ID, "ID read at the first fabric edge after a ramp release");
        send(p);
        #(lead[it / 3]);
        reset_release(1);
        rise = $realtime;
        rise_edge = redge;
        await(p);
        what = $sformatf("ID read %0.2f ns after a ramp release (low %0.1f ns)", p.header_time - rise, rise - ramp_low_since);
        if (p.header_time <= rise || p.header_time > rise + FABRIC_PERIOD)
          fail({"bench: ", what, ", not at the first fabric edge"});
        if (p.header_edge > rise_edge + 3)
          fail({"bench: ", what, ", after the ramp domain left reset"});
        expect_equal(p.code, CODE_RAMP_RESET, {what, ": code"});
        expect_equal(p.answer.size() > 1 ? p.answer[0] : 32'hFFFF_FFFF, 0, {what, ": data word"});
        wait_cycles(20);
      end
      read_items(TARGET_REGISTERS, 0, 5, r, "registers after the reads at a release");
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

      // Profile registers written across a fabric reset, the fall swept over the commit. The idle
      // word shows the start word at every edge, and a read-back the rest: whole old or whole new.
      hold_profile = 7;
      write_profile_words(7, 28'h840_0000, 100, 7, 2, 1000);
      for (int it = 0; it < 16; it++) begin
        cfg_packet earlier;
        cfg_packet later;
        bit [95:0] item = profile_item(28'h830_0000 + 28'(it * 28'h01_1111), it * 37 - 200, 6 + it % 5, it % 16, 2000 + it);
        read_items(TARGET_PROFILES, 7, 0, earlier, "profile 7 before");
        w = packet(OP_WRITE, TARGET_PROFILES, 0, 7, "profile 7 across a fabric reset");
        w.items.push_back(item);
        w.track = 1;
        send(w);
        wait_words(w, 3);
        #(7.0 * it);
        reset_pulse(0, widths[it % 8]);
        wait_cycles(12);
        read_items(TARGET_PROFILES, 7, 0, later, "profile 7 after");
        if (later.answer_item(0) != earlier.answer_item(0) && later.answer_item(0) != item)
          fail($sformatf("profile 7 after a fabric reset reads 0x%024h, neither old 0x%024h nor new 0x%024h",
                         later.answer_item(0), earlier.answer_item(0), item));
      end

      // A fabric reset inside a write packet, the sender reset with it: no answer, the next packet
      // is answered, and nothing of the cut packet is written.
      for (int it = 0; it < 4; it++) begin
        cfg_packet earlier;
        cfg_packet later;
        int target = it % 2 ? TARGET_TABLE : TARGET_PROFILES;
        int address = it % 2 ? 14 * 16 + 4 : 8;
        read_items(target, address, 2, earlier, "entries before a cut packet");
        w = packet(OP_WRITE, target, 2, address, "packet cut by a fabric reset");
        for (int i = 0; i < 3; i++) w.items.push_back(target == TARGET_PROFILES ? profile_item(28'($urandom), 5 * i, 8, 1, 700) : random_item());
        send(w);
        wait_words(w, 1 + it / 2);
        reset_pulse(0, 50.0);
        if (!w.lost) fail("the packet cut by a fabric reset was answered");
        next = packet(OP_READ, TARGET_REGISTERS, 0, REG_ID, "first packet after the cut");
        transact(next);
        if (next.lost || next.code != CODE_DONE || next.answer[0] != BLOCK_IDENTITY)
          fail($sformatf("first packet after a cut packet: lost %0b code %0d", next.lost, next.code));
        read_items(target, address, 2, later, "entries after a cut packet");
        for (int i = 0; i < 3; i++)
          expect_equal(later.answer_item(i), earlier.answer_item(i), $sformatf("item %0d of a packet cut in its first item", i));
      end
    endtask

    // SEQUENCER
    task automatic sequencer_profiles();
      write_profile(4, 8.2, 8.7, 6, 1);
      write_profile(6, 8.3, 8.8, 7, 0);
      set_control(1, 0);
    endtask

    // One chirp of profile 11 (8.3 to 8.6 edges a cycle, 1,024-cycle segments, step 0) from a
    // zero table against a 60 LSB offset. Where the edge period passes a whole number of
    // timestamp steps (segments 1, 4, 8 and 12) every edge is truncated alike for some 30
    // cycles, and the fit takes that as slope. Over the start phases the exact fit puts a
    // segment's a0 within 41.4 LSB of -60 and the chirp's mean within 5.3. The bounds add one LSB
    // for the engine and half an LSB for phases between those swept. That sweep used the quadratic
    // fit, and the cubic fit's a0 spreads further, so at FIT_ORDER 3 the band is not applied and
    // only the exact fit holds the learned values.
    task automatic check_offset_learning(chirp_record ch, string what);
      int expected = -60;
      int spread = 43;
      real mean_spread = 7.0;
      int a [16][4];
      real sum = 0.0;
      real worst = 0.0;
      int lowest = expected;
      int highest = expected;

      read_entries(ch.profile, a);
      for (int k = 0; k < 16; k++) begin
        if (fit_gap(ch, k, 0, a[k]) > worst) worst = fit_gap(ch, k, 0, a[k]);
        if (fit_outside(ch, k, 0, a[k], 0))
          fail($sformatf("%s: segment %0d learned%s", what, k, fit_text(ch, k, 0, a[k])));
        if (FIT_ORDER == 2 && (a[k][0] < expected - spread || a[k][0] > expected + spread))
          fail($sformatf("%s: a0 of segment %0d learned %0d against a +60 offset, allowed %0d +/- %0d", what, k, a[k][0],
                         expected, spread));
        if (a[k][0] < lowest) lowest = a[k][0];
        if (a[k][0] > highest) highest = a[k][0];
        sum += real'(a[k][0]);
      end
      if (FIT_ORDER == 2 && distance(sum / 16.0, real'(expected)) > mean_spread)
        fail($sformatf("%s: mean a0 %0.2f against a +60 offset, allowed %0d +/- %0.1f", what, sum / 16.0, expected,
                       mean_spread));
      $display("%s: a0 from %0d to %0d, mean %0.2f, worst distance from the exact fit %0.2f LSB", what, lowest, highest,
               sum / 16.0, worst);
    endtask

    // HELD START DURING AN UPDATE
    // A start is held high for eight edges from X + offset while the update of segment 0 of a chirp
    // on profile 4 runs. Every held start reads the table, and the update must still add its whole
    // increment to entry {4, 0} and step GAIN[4] once. A start held on profile 4 is followed by one
    // on profile 6 inside the new chirp's first segment, so that nothing else writes either of them
    // before they are read back.
    task automatic held_start_sweep();
      int offsets [9] = '{1, 5, 9, 16, 24, 34, 35, 40, 46};
      int held_profiles [9] = '{6, 4, 6, 4, 6, 4, 6, 4, 6};
      cfg_packet p;
      bit [31:0] value;

      oscillator.kind = 1;
      oscillator.amplitude = 4000.0;
      sequencer_profiles();
      wait_idle();

      foreach (offsets[i]) begin
        int held = held_profiles[i];
        int n;
        int x;
        int last_start;
        int write_edge;
        bit reads [int];
        int delta [FIT_ORDER];
        bit [95:0] entry;
        int gain;
        string what;
        chirp_record ch;

        write_register(REG_STATUS, 32'h02, 1);
        read_items(TARGET_TABLE, 4 * 16, 0, p, "entry 0 of profile 4");
        entry = p.answer_item(0);
        read_register(REG_GAIN + 4, value);
        gain = signed16(value[15:0]);

        hold_profile = 4;
        start_chirp(4, n);
        x = n + 8 + 64 - 1 + 3;
        last_start = x + offsets[i] + 7;
        for (int e = x + offsets[i]; e <= last_start; e++) start_plan[e] = held;
        if (held == 4) start_plan[last_start + 48] = 6;
        wait_edge(n + 1);
        ch = chirps[chirps.size() - 1];

        // table reads: each held start at n + 4 and n + 9, whether restarted or not, and the start on 6
        for (int e = x + offsets[i]; e <= last_start; e++) begin
          reads[e + 4] = 1;
          reads[e + 9] = 1;
        end
        if (held == 4) reads[last_start + 52] = 1;
        write_edge = x + 50;
        while (reads.exists(write_edge)) write_edge++;

        // The bench's own read list follows only chirps that run, so the reads at n + 9 of the
        // restarted chirps are added to it here for the deadline check of every update.
        for (int e = x + offsets[i]; e < last_start; e++) ramp_reads[e + 9] = 1;

        what = $sformatf("start held for eight edges from X + %0d on profile %0d", offsets[i], held);
        wait_edge(write_edge + 2 > x + 64 ? write_edge + 2 : x + 64);
        expect_equal(deadline_at.exists(x) ? deadline_at[x] : -1, write_edge + 1 - x, {what, ": deadline"});
        expect_equal(alarm_update, 1, {what, ": alarm_update"});
        segment_increments(ch, 0, shadow_step[4], delta);
        if (delta[0] == 0 && delta[1] == 0) fail($sformatf("bench: %s has no increment, so it decides nothing", what));
        read_items(TARGET_TABLE, 4 * 16, 0, p, "entry 0 of profile 4");
        expect_equal(p.answer_item(0), entry_after(entry, delta, 1), {what, ": entry 0 of profile 4"});
        read_register(REG_GAIN + 4, value);
        expect_equal(signed16(value[15:0]), gain_after(gain, delta, ch.slope, 1), {what, ": GAIN[4]"});
        $display("%s: a0 %0d to %0d, a1 %0d to %0d, deadline %0d", what, signed24(entry[23:0]),
                 signed24(p.answer_item(0)[23:0]), signed24(entry[47:24]), signed24(p.answer_item(0)[47:24]),
                 deadline_at.exists(x) ? deadline_at[x] : -1);
      end

      wait_idle();
      write_register(REG_STATUS, 32'h02, 1);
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

      // a start held for three cycles: three segment-0 reads in a row meet the last table write
      start_chirp(4, n);
      x = chirp_end(n, 4) + 3;
      start_plan[x + 46] = 4;
      start_plan[x + 47] = 4;
      start_plan[x + 48] = 4;
      wait_edge(x + 70);
      expect_equal(deadline_at.exists(x) ? deadline_at[x] : -1, 54, "deadline when three segment-0 reads meet the write");
      wait_edge(chirp_end(x + 48, 4) + 150);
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

      // The converter's count stands anywhere when the ramp domain alone leaves reset. The block
      // learns it from the edges between chirps, so no edge of the next chirp is misaligned.
      oscillator.kind = 2;
      oscillator.offset = 60;
      for (int o = 0; o < 3; o++) begin
        int counts [3] = '{9000, 16384 - 200, 4000};
        chirp_record ch;
        reset_assert(1);
        wait_cycles(3);
        converter_origin = counts[o] - redge - 4;
        reset_release(1);
        wait_cycles(20);
        sequencer_profiles();
        write_profile(11, 8.3, 8.6, 10, 0);
        wait_idle();
        fill_items(TARGET_TABLE, 11 * 16, 15, 0, 0, "table of profile 11 cleared");
        hold_profile = 11;
        run_chirp(11);
        ch = last_chirp();
        read_register(REG_MISALIGNED, value);
        expect_equal(value, 0, $sformatf("MISALIGNED after a release at converter count %0d", counts[o]));
        expect_equal(ch.misaligned_edges, 0, "bench: misaligned edges driven");
        check_offset_learning(ch, $sformatf("after a release at converter count %0d", counts[o]));
      end

      // the start phases that move a0 the most: segment 4 highest and lowest, segment 12 lowest
      for (int i = 0; i < 3; i++) begin
        int phases [3] = '{6013910, 14369770, 2417564};
        wait_idle();
        fill_items(TARGET_TABLE, 11 * 16, 15, 0, 0, "table of profile 11 cleared");
        start_fraction = real'(phases[i]) / 16777216.0;
        run_chirp(11);
        check_offset_learning(last_chirp(), $sformatf("start phase %0d / 2^24", phases[i]));
      end

      // a ramp reset alone in mid-chirp while the converter counts on
      hold_profile = 4;
      start_chirp(4, n);
      wait_edge(n + 8 + 500);
      reset_pulse(1, 30.0);
      wait_cycles(20);
      sequencer_profiles();
      wait_idle();
      run_chirp(4);
      read_register(REG_MISALIGNED, value);
      expect_equal(value, 0, "MISALIGNED after a ramp reset in mid-chirp");

      // no valid edge between the release and the chirp: its edges are misaligned and counted
      idle_edges = 0;
      reset_pulse(1, 30.0);
      converter_origin = 9000 - redge;
      wait_cycles(20);
      sequencer_profiles();
      wait_idle();
      hold_profile = 4;
      run_chirp(4);
      idle_edges = 1;
      expect_equal(last_chirp().aligned_edges, 0, "bench: aligned edges of a chirp with no count learned");
      read_register(REG_MISALIGNED, value);
      expect_equal(value, last_chirp().misaligned_edges, "MISALIGNED after a chirp with no count learned");
      expect_equal(value, 8 * 1024, "MISALIGNED after eight edges in each of 1,024 cycles");
      read_table(4);
      read_items(TARGET_HISTORY, 4 * 16, 15, p, "history of profile 4");

      // Without a valid edge since the release, the count copy is 0 at edge k + 3 of a rise between
      // k - 1 and k and one more at every later edge. A converter count equal to it aligns every edge
      // of the chirp. One cycle or four cycles ahead of it, no edge aligns.
      idle_edges = 0;
      for (int n = 0; n < 3; n++) begin
        int aheads [3] = '{0, 1, 4};
        int ahead = aheads[n];
        chirp_record ch;
        bit [95:0] item;
        reset_assert(1);
        wait_cycles(4);
        reset_release(1);
        converter_origin = ahead - (redge + 1);
        wait_cycles(20);
        sequencer_profiles();
        clear_history(4 * 16, 16);
        wait_idle();
        hold_profile = 4;
        run_chirp(4);
        ch = last_chirp();
        read_register(REG_MISALIGNED, value);
        read_items(TARGET_HISTORY, 4 * 16, 15, p, "history of profile 4");
        expect_equal(ch.aligned_edges, ahead == 0 ? 8 * 1024 : 0, $sformatf("bench: aligned edges with the count %0d ahead", ahead));
        expect_equal(value, ahead == 0 ? 0 : 8 * 1024, $sformatf("MISALIGNED with the converter's count %0d ahead of the copy", ahead));
        for (int k = 0; k < 16; k++) begin
          item = p.answer_item(k);
          expect_equal(signed16(item[15:0]), ahead == 0 ? ch.segment_min[k] : 32767,
                       $sformatf("count %0d ahead of the copy: minimum of segment %0d", ahead, k));
          expect_equal(signed16(item[31:16]), ahead == 0 ? ch.segment_max[k] : -32768,
                       $sformatf("count %0d ahead of the copy: maximum of segment %0d", ahead, k));
          expect_equal(item[63:48], 1, $sformatf("count %0d ahead of the copy: chirps of segment %0d", ahead, k));
        end
      end
      idle_edges = 1;

      // One start pulse at edge k + 1 to k + 4 of a release between k - 1 and k, after a long
      // reset and after a 1 ns pulse. Of the pulses at k + 2 to k + 4 only the last starts a chirp.
      for (int width = 0; width < 2; width++)
        for (int offset = 1; offset <= 4; offset++) begin
          int chirps_before = chirp_number;
          if (width == 0) begin
            reset_assert(1);
            wait_cycles(6);
            reset_release(1);
          end else begin
            // The pulse starts 1 ns after a ramp edge, so that its fall and its release lie
            // between the same two edges. One that holds an edge is reset one edge earlier.
            wait_cycles(1);
            #(1.0);
            reset_pulse(1, 1.0);
          end
          start_plan[redge + 1 + offset] = 4;
          wait_cycles(8 + 16 * 64 + 100);
          // the 1 ns pulse still takes a start at k + 1, which its reset then cancels
          expect_equal(chirp_number - chirps_before, offset == 4 || (width == 1 && offset == 1) ? 1 : 0,
                       "bench: chirps counted after the release");
          sequencer_profiles();
          wait_idle();
        end

      held_start_sweep();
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
      every_start_fraction = 0.25;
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

      // The oscillator's phase at a chirp's start is free: errors are referred to the first edge.
      // With an ideal oscillator only the timestamp truncation is left, less than 64 W units.
      write_profile(9, 8.3, 8.8, 6, 0, START_PHASE_LIMIT);
      fill_items(TARGET_TABLE, 9 * 16, 15, 0, 0, "table of profile 9");
      write_register(REG_STATUS, 32'h01, 1);
      oscillator.kind = 0;
      every_start_fraction = -1.0;
      hold_profile = 9;
      wait_cycles(10);
      for (int i = 0; i < 5; i++) begin
        real fractions [4] = '{0.3, 0.5, 0.495, 0.505};
        int n;
        if (i < 4) begin
          start_fraction = fractions[i];
          run_chirp(9);
        end else begin
          // one ramp cycle later than a start would otherwise come
          n = redge + 3;
          start_plan[n] = 9;
          wait_edge(chirp_end(n, 9) + 150);
        end
        ch = last_chirp();
        expect_equal(ch.origin_cycle, 0, "bench: phase origin taken in chirp cycle 0");
        for (int k = 0; k < 16; k++)
          if (ch.segment_min[k] < -START_PHASE_ERROR || ch.segment_max[k] > START_PHASE_ERROR)
            fail($sformatf("bench: start phase case %0d, segment %0d errors %0d to %0d", i, k, ch.segment_min[k], ch.segment_max[k]));
      end
      read_history(9, h);
      for (int k = 0; k < 16; k++) begin
        bit [95:0] item = h.answer_item(k);
        if (signed16(item[15:0]) < -START_PHASE_ERROR || signed16(item[31:16]) > START_PHASE_ERROR)
          fail($sformatf("start phase: history of segment %0d holds errors %0d to %0d", k, signed16(item[15:0]), signed16(item[31:16])));
        expect_equal(item[47:32], 0, $sformatf("start phase: exceedances of segment %0d", k));
        expect_equal(item[63:48], 5, $sformatf("start phase: chirps of segment %0d", k));
      end
      expect_equal(alarm_limit, 0, "alarm_limit after chirps of free start phase");

      // The stored extremes widen and are never replaced. Timestamp patterns give known errors on
      // profile 10: a wide range, a narrower one, one that reaches only further up, one that
      // reaches only further down, and one higher again with segment 6 left without valid
      // samples. After each chirp every entry must hold the running extremes kept here.
      write_profile_words(10, 28'h800_0000, 0, 6, 0);
      clear_history(10 * 16, 16);
      ts_source = SOURCE_PATTERN;
      hold_profile = 10;
      wait_cycles(10);
      for (int k = 0; k < 16; k++) begin
        minimum[k] = 32767;
        maximum[k] = -32768;
      end
      for (int i = 0; i < 5; i++) begin
        int modes [5] = '{5, 5, 4, 4, 4};
        int levels [5] = '{100, 40, 60, -60, 63};
        foreach (pattern_mode[k]) pattern_mode[k] = modes[i];
        pattern_level = levels[i];
        invalid_segment = i == 4 ? 6 : -1;
        run_chirp(10);
        invalid_segment = -1;
        ch = last_chirp();
        for (int k = 0; k < 16; k++) begin
          bit narrower = ch.segment_min[k] > minimum[k] && ch.segment_max[k] < maximum[k];
          bit higher = ch.segment_min[k] > minimum[k] && ch.segment_max[k] > maximum[k];
          bit lower = ch.segment_min[k] < minimum[k] && ch.segment_max[k] < maximum[k];
          if ((i == 1 && !narrower) || (i == 2 && !higher) || (i == 3 && !lower) || (i == 4 && k != 6 && !higher)
              || (i == 4 && k == 6 && ch.segment_count[k] != 0))
            fail($sformatf("bench: extremes case %0d, segment %0d gives %0d to %0d against %0d to %0d stored", i, k,
                           ch.segment_min[k], ch.segment_max[k], minimum[k], maximum[k]));
          if (ch.segment_count[k] > 0 && ch.segment_min[k] < minimum[k]) minimum[k] = ch.segment_min[k];
          if (ch.segment_count[k] > 0 && ch.segment_max[k] > maximum[k]) maximum[k] = ch.segment_max[k];
        end
        read_history(10, h);
        for (int k = 0; k < 16; k++) check_history(h, k, minimum[k], maximum[k], 0, i + 1, $sformatf("extremes case %0d", i));
      end
      ts_source = SOURCE_OSCILLATOR;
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
      // the chirp's first edge is the phase origin, so segment 0 also holds a zero error
      for (int k = 0; k < 16; k++) begin
        expect_equal(ch.segment_min[k], k == 0 ? 0 : 512, "bench: expected error of the pattern");
        expect_equal(ch.segment_count[k], 480, "bench: valid samples with lane 7 alternating");
        check_history(h, k, k == 0 ? 0 : 512, 512, 0, 1, "lane 7 invalid in alternate cycles");
      end

      // MIN_VALID one above and at the 480 valid samples of each segment
      write_register(REG_MIN_VALID, 481);
      lane7_alternate = 1;
      run_chirp(8);
      read_history(8, h);
      for (int k = 0; k < 16; k++) check_history(h, k, k == 0 ? 0 : 512, 512, 1, 2, "MIN_VALID 481 against 480 samples");
      expect_equal(alarm_limit, 1, "alarm_limit with MIN_VALID one above the count");
      write_register(REG_STATUS, 32'h01, 1);
      write_register(REG_MIN_VALID, 480);
      run_chirp(8);
      lane7_alternate = 0;
      read_history(8, h);
      for (int k = 0; k < 16; k++) check_history(h, k, k == 0 ? 0 : 512, 512, 1, 3, "MIN_VALID equal to the count");
      expect_equal(alarm_limit, 0, "alarm_limit with MIN_VALID equal to the count");
      write_register(REG_MIN_VALID, 0);
      fill_items(TARGET_HISTORY, 8 * 16, 15, history_item(16'h7FFF, 16'h8000, 0, 1), 0, "history of profile 8 back to one chirp");

      // The count copy follows the highest valid lane between chirps, whichever lanes are valid,
      // at converter counts with every high bit set in turn.
      write_register(REG_MISALIGNED, 0);
      idle_lane_subsets = 1;
      for (int o = 0; o < 6; o++) begin
        int counts [6] = '{16'h0400, 16'h0C00, 16'h1800, 16'h2400, 16'h3F00, 16'h2BFF};
        converter_origin = counts[o] - redge - 12;
        start_plan[redge + 30] = 8;
        wait_edge(redge + 30 + 8 + 1024 + 20);
      end
      idle_lane_subsets = 0;
      read_register(REG_MISALIGNED, value);
      expect_equal(value, 0, "MISALIGNED with idle edges on varying lanes");
      read_history(8, h);
      for (int k = 0; k < 16; k++) check_history(h, k, k == 0 ? 0 : 512, 512, 0, 7, "chirps after idle edges on varying lanes");
      fill_items(TARGET_HISTORY, 8 * 16, 15, history_item(16'h7FFF, 16'h8000, 0, 1), 0, "history of profile 8 back to one chirp");

      // Each lane in turn is the highest valid lane between chirps, at converter counts with bit
      // 10 set (1,024 to 2,047 modulo 2,048) when the copy is last loaded.
      write_register(REG_MISALIGNED, 0);
      for (int top = 0; top < 8; top++) begin
        int count = 1100 + 2048 * top;
        idle_top_lane = top;
        converter_origin = count - redge - 12;
        start_plan[redge + 30] = 8;
        wait_edge(redge + 30 + 8 + 1024 + 20);
        ch = last_chirp();
        expect_equal(ch.misaligned_edges, 0, "bench: misaligned edges after idle edges up to one lane");
        expect_equal(ch.aligned_edges, 8192, "bench: aligned edges after idle edges up to one lane");
        read_register(REG_MISALIGNED, value);
        expect_equal(value, 0, $sformatf("MISALIGNED after idle edges on lanes 0 to %0d at count %0d", top, count + 25));
      end
      idle_top_lane = -1;
      read_history(8, h);
      for (int k = 0; k < 16; k++) check_history(h, k, k == 0 ? 0 : 512, 512, 0, 9, "chirps after idle edges up to one lane");
      fill_items(TARGET_HISTORY, 8 * 16, 15, history_item(16'h7FFF, 16'h8000, 0, 1), 0, "history of profile 8 back to one chirp");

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
      for (int k = 0; k < 16; k++) check_history(h, k, k == 0 ? 0 : 512, 512, 0, 2, "with misaligned and late lanes");

      // The phase origin comes from the first aligned edge. In the first case every edge of cycles
      // 0 to 2 is misaligned, in the second lanes 0 and 1 of cycle 0, and the origin must be lane 0
      // of cycle 3 (level -19) or lane 2 of cycle 0 (level -20). Referred to the misaligned lane 0
      // of cycle 0 instead, every error would be 512 x level, from -10,240 to 9,728.
      foreach (pattern_mode[k]) pattern_mode[k] = 5;
      pattern_level = 40;
      for (int o = 0; o < 2; o++) begin
        int origin_level = o == 0 ? -19 : -20;
        fill_items(TARGET_HISTORY, 8 * 16, 15, history_item(16'h7FFF, 16'h8000, 0, 0), 0, "history of profile 8 cleared");
        write_register(REG_MISALIGNED, 0);
        early_misaligned_cycles = o == 0 ? 3 : 1;
        early_misaligned_lanes = o == 0 ? 8'hFF : 8'h03;
        run_chirp(8);
        early_misaligned_cycles = 0;
        ch = last_chirp();
        expect_equal(ch.origin_cycle, o == 0 ? 3 : 0, "bench: cycle of the phase origin");
        expect_equal(ch.origin_lane, o == 0 ? 0 : 2, "bench: lane of the phase origin");
        read_register(REG_MISALIGNED, value);
        expect_equal(value, o == 0 ? 24 : 2, "MISALIGNED with misaligned edges ahead of the phase origin");
        read_history(8, h);
        for (int k = 0; k < 16; k++) begin
          expect_equal(ch.segment_min[k], 512 * ((k == 0 ? origin_level : -20) - origin_level), "bench: least error of a segment");
          expect_equal(ch.segment_max[k], 512 * (19 - origin_level), "bench: largest error of a segment");
          check_history(h, k, ch.segment_min[k], ch.segment_max[k], 0, 1, "phase origin after misaligned edges");
        end
      end
      foreach (pattern_mode[k]) pattern_mode[k] = 1;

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
      // The oscillator's error aliases, and only the quadratic fit takes every a0 past the limit.
      // At FIT_ORDER 3 the model alone holds these entries, and the fit run drives every learned
      // coefficient to both limits with known errors.
      read_items(TARGET_TABLE, 11 * 16, 15, h, "profile 11 after learning");
      if (FIT_ORDER == 2)
        for (int k = 0; k < 14; k++) expect_equal(signed24(h.answer_item(k)[23:0]), (1 << 23) - 1, $sformatf("a0 of profile 11 segment %0d", k));
      read_items(TARGET_TABLE, 13 * 16, 15, h, "profile 13 after learning");
      if (FIT_ORDER == 2)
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
    // One STATUS read per chirp, queued one edge later each chirp, across segment 15's update.
    // The commit edge is not seen, but UPDATE_BUSY rises at X + 7 and MOMENT_FULL later (X + 16,
    // or X + 26 at FIT_ORDER 3), so busy without MOMENT_FULL shows a commit before the flag,
    // where a flag set at the shadow transfer would already read 1.
    task automatic full_sweep();
      int seen [2][2] = '{default: '{default: 0}};
      int n;
      int x;
      cfg_packet p;
      bit [31:0] value;
      int gaps = gap_percent;
      int readiness = ready_percent;
      gap_percent = 0;
      ready_percent = 100;
      for (int step = 0; step < FULL_SWEEP_STEPS; step++) begin
        write_register(REG_STATUS, 32'h10);
        pattern_seed = 10 + step;
        start_chirp(2, n);
        x = chirp_end(n, 2) + 3;
        wait_edge(x - FULL_SWEEP_LEAD + step);
        read_items(TARGET_REGISTERS, REG_STATUS, 0, p, "STATUS in the last update");
        value = p.answer.size() > 1 ? p.answer[0] : 0;
        seen[value[5]][value[4]]++;
        if (trace_outcomes) $display("[ramp edge %0d] STATUS 0x%02h, header at X + %0d", redge, value, p.header_edge - x);
        wait_idle();
      end
      gap_percent = gaps;
      ready_percent = readiness;
      check_moments(last_chirp(), "chirp after the MOMENT_FULL sweep");
      $display("MOMENT_FULL sweep: %0d reads before X + 7, %0d from X + 7 to X + %0d, %0d from X + %0d", seen[0][0],
               seen[1][0], MOMENT_FULL_EDGE - 1, seen[1][1], MOMENT_FULL_EDGE);
      if (seen[0][1] != 0) fail($sformatf("MOMENT_FULL sweep: %0d reads with MOMENT_FULL set before UPDATE_BUSY", seen[0][1]));
      if (seen[1][0] < 2 || seen[1][1] < 2)
        fail($sformatf("MOMENT_FULL sweep: %0d reads from X + 7 to X + %0d and %0d from X + %0d, at least 2 of each needed",
                       seen[1][0], MOMENT_FULL_EDGE - 1, seen[1][1], MOMENT_FULL_EDGE));
    endtask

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

      // MOMENT_FULL and the last segment's writes
      full_sweep();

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
    task automatic read_entries(int profile, output int a [16][4]);
      cfg_packet p;
      read_items(TARGET_TABLE, profile * 16, 15, p, $sformatf("table of profile %0d", profile));
      for (int k = 0; k < 16; k++)
        for (int j = 0; j < 4; j++) a[k][j] = signed24(p.answer_item(k)[24*j +: 24]);
    endtask

    task automatic read_coefficients(int profile, output int a0 [16], output int a1 [16]);
      int a [16][4];
      read_entries(profile, a);
      for (int k = 0; k < 16; k++) begin
        a0[k] = a[k][0];
        a1[k] = a[k][1];
      end
    endtask

    function automatic string coefficient_line(string what, int values [16]);
      string line = what;
      foreach (values[k]) line = {line, $sformatf(" %0d", values[k])};
      return line;
    endfunction

    function automatic real rms(int values [16], int centre, int first = 0);
      real sum = 0.0;
      for (int k = first; k < 16; k++) sum += real'(values[k] - centre) ** 2;
      return (sum / real'(16 - first)) ** 0.5;
    endfunction

    task automatic test_offset();
      int a0 [16];
      int a1 [16];
      real mean_a0 [$];
      real sum;
      real a1_sum = 0.0;
      real residual [$];
      real expected;
      int chirps = 6;
      int offset = 40;
      chirp_record ch;

      bring_up();
      write_profile(6, 8.283591, 8.283591, 8, 0);
      write_profile(4, 8.2, 8.6, 10, 1);
      set_control(1, 0);
      hold_profile = 6;
      wait_cycles(10);

      // the same offset in every segment: a0 goes to -16 and a1 stays near 0
      oscillator.kind = 2;
      oscillator.offset = 16;
      for (int i = 0; i < chirps; i++) begin
        run_chirp(6);
        read_coefficients(6, a0, a1);
        sum = 0.0;
        foreach (a0[k]) sum += real'(a0[k]);
        mean_a0.push_back(sum / 16.0);
        if (i >= 1) foreach (a1[k]) a1_sum += real'(a1[k]);
        $display("offset chirp %0d: frequency error %0.2f LSB, mean a0 %0.2f LSB, rms a0 + 16 %0.1f, rms a1 %0.1f", i,
                 chirp_errors[6][i], mean_a0[i], rms(a0, -16), rms(a1, 0));
        if (i >= 1 && rms(a0, -16) > OFFSET_A0_RMS)
          fail($sformatf("offset: chirp %0d a0 spread %0.1f LSB rms around -16", i, rms(a0, -16)));
        if (rms(a1, 0) > OFFSET_A1_RMS) fail($sformatf("offset: chirp %0d a1 grew to %0.1f LSB rms", i, rms(a1, 0)));
      end
      if (a1_sum / 80.0 > 6.0 || a1_sum / 80.0 < -6.0)
        fail($sformatf("offset: mean a1 %0.2f LSB over the last five chirps", a1_sum / 80.0));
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

      // An offset in segment 0 alone at 1,024-cycle segments and step 1: a0 of segment 0 halves
      // its distance to -40 every chirp, and nothing else moves.
      oscillator.kind = 4;
      oscillator.offset = offset;
      hold_profile = 4;
      for (int i = 0; i < 5; i++) begin
        run_chirp(4);
        ch = last_chirp();
        residual.push_back(ch.segment_error_sum[0] / real'(ch.segment_error_cycles[0]));
        read_coefficients(4, a0, a1);
        expected = -real'(offset) * (1.0 - 0.5 ** (i + 1));
        $display("segment-0 offset chirp %0d: segment 0 frequency error %0.2f LSB, a0 %0d a1 %0d, rms a0 %0.1f a1 %0.1f elsewhere",
                 i, residual[i], a0[0], a1[0], rms(a0, 0, 1), rms(a1, 0, 1));
        if (distance(real'(a0[0]), expected) > LONG_A0_RMS)
          fail($sformatf("segment-0 offset: chirp %0d a0 of segment 0 is %0d, not %0.1f +/- %0.0f", i, a0[0], expected, LONG_A0_RMS));
        if (a1[0] > LONG_A1_RMS || a1[0] < -LONG_A1_RMS) fail($sformatf("segment-0 offset: chirp %0d a1 of segment 0 is %0d", i, a1[0]));
        if (rms(a0, 0, 1) > LONG_A0_RMS) fail($sformatf("segment-0 offset: chirp %0d a0 of segments 1 to 15 moved, %0.1f LSB rms", i, rms(a0, 0, 1)));
        if (rms(a1, 0, 1) > LONG_A1_RMS) fail($sformatf("segment-0 offset: chirp %0d a1 of segments 1 to 15 grew, %0.1f LSB rms", i, rms(a1, 0, 1)));
      end
      if (residual[0] != real'(offset)) fail($sformatf("segment-0 offset: first chirp error %0.2f, expected %0d", residual[0], offset));
      if (residual[4] > real'(offset) / 8.0)
        fail($sformatf("segment-0 offset: segment 0 frequency error still %0.2f LSB after five chirps", residual[4]));
    endtask

    // EXACT FIT
    // Least squares in forward segment time y over the samples taken, then the increments of the
    // learning law. Compared with the table entries that the chirp's updates wrote from zero.
    function automatic void exact_increments(chirp_record ch, int segment, int step, output real delta [FIT_ORDER]);
      int n = 1 << ch.shift;
      int size = FIT_ORDER + 1;
      real gram [4][4];
      real right [4];
      real solution [4];
      real power [7];
      for (int r = 0; r < size; r++) begin
        right[r] = 0.0;
        for (int c = 0; c < size; c++) gram[r][c] = 0.0;
      end
      foreach (ch.sample_error[segment][j]) begin
        int p = 8 * (n - 1 - ch.sample_cycle[segment][j]) + 7 - ch.sample_lane[segment][j];
        real y = 1.0 - real'(2 * p + 1) / real'(16 * n);
        power[0] = 1.0;
        for (int m = 1; m < 2 * size - 1; m++) power[m] = power[m - 1] * y;
        for (int r = 0; r < size; r++) begin
          right[r] += real'(ch.sample_error[segment][j]) * power[r];
          for (int c = 0; c < size; c++) gram[r][c] += power[r + c];
        end
      end

      // Gaussian elimination, the Gram matrix being positive definite
      for (int pivot = 0; pivot < size; pivot++)
        for (int r = pivot + 1; r < size; r++) begin
          real factor = gram[r][pivot] / gram[pivot][pivot];
          for (int c = pivot; c < size; c++) gram[r][c] -= factor * gram[pivot][c];
          right[r] -= factor * right[pivot];
        end
      for (int r = size - 1; r >= 0; r--) begin
        solution[r] = right[r];
        for (int c = r + 1; c < size; c++) solution[r] -= gram[r][c] * solution[c];
        solution[r] /= gram[r][r];
      end
      for (int k = 0; k < FIT_ORDER; k++) delta[k] = real'(k + 1) * solution[k + 1] * (2.0 ** (8 - ch.shift - step));
    endfunction

    function automatic real distance(real a, real b);
      return a > b ? a - b : b - a;
    endfunction

    // Stated accuracy against an exact fit: within one LSB from 256-cycle segments on. Shorter
    // segments keep a residue that grows with the error's size, 7 and 14 LSB (a0, a1) for a
    // constant 30,000 at 64 cycles and 1 and 2 LSB at 128, on top of the rounding. Those residues
    // are stated for the quadratic fit only, so at FIT_ORDER 3 a short segment has no bound (-1)
    // and is held to the model alone.
    function automatic real fit_tolerance(int shift, int coefficient, int peak);
      real residue [2][2] = '{'{7.0, 14.0}, '{1.0, 2.0}};
      if (shift >= 8) return 1.0;
      if (FIT_ORDER > 2) return -1.0;
      return 0.5 + residue[shift - 6][coefficient] * real'(peak) / 30000.0;
    endfunction

    // Worst distance of a segment's learned coefficients from the exact fit of its samples.
    function automatic real fit_gap(chirp_record ch, int segment, int step, int entry [4]);
      real delta [FIT_ORDER];
      real worst = 0.0;
      exact_increments(ch, segment, step, delta);
      for (int j = 0; j < FIT_ORDER; j++)
        if (distance(real'(entry[j]), delta[j]) > worst) worst = distance(real'(entry[j]), delta[j]);
      return worst;
    endfunction

    function automatic bit fit_outside(chirp_record ch, int segment, int step, int entry [4], int peak);
      real delta [FIT_ORDER];
      exact_increments(ch, segment, step, delta);
      for (int j = 0; j < FIT_ORDER; j++)
        if (fit_tolerance(ch.shift, j, peak) >= 0.0 && distance(real'(entry[j]), delta[j]) > fit_tolerance(ch.shift, j, peak))
          return 1;
      return 0;
    endfunction

    function automatic string fit_text(chirp_record ch, int segment, int step, int entry [4], int peak = -1);
      real delta [FIT_ORDER];
      string learned = "";
      string exact = "";
      string allowed = "";
      exact_increments(ch, segment, step, delta);
      for (int j = 0; j < FIT_ORDER; j++) begin
        learned = {learned, $sformatf(" a%0d %0d", j, entry[j])};
        exact = {exact, $sformatf(" %0.4f", delta[j])};
        allowed = {allowed, $sformatf(" %0.2f", fit_tolerance(ch.shift, j, peak < 0 ? 0 : peak))};
      end
      return {learned, ", exact least squares", exact, peak < 0 ? "" : {", allowed", allowed}};
    endfunction

    task automatic fit_case(int profile, string what);
      chirp_record ch;
      int a [16][4];
      real worst = 0.0;
      fill_items(TARGET_TABLE, profile * 16, 15, 0, 0, "table cleared");
      hold_profile = profile;
      run_chirp(profile);
      ch = last_chirp();
      read_entries(profile, a);
      for (int k = 0; k < 16; k++)
        if (fit_gap(ch, k, 0, a[k]) > worst) worst = fit_gap(ch, k, 0, a[k]);
      $display("fit %s: worst distance from the exact least-squares increments %0.4f LSB", what, worst);
      for (int k = 0; k < 16; k++) begin
        int peak = -ch.segment_min[k] > ch.segment_max[k] ? -ch.segment_min[k] : ch.segment_max[k];
        if (fit_outside(ch, k, 0, a[k], peak))
          fail($sformatf("fit %s: segment %0d increments%s", what, k, fit_text(ch, k, 0, a[k], peak)));
      end
    endtask

    // Two errors in a segment placed so that acc is an exact tie, in a0 (segment 2) and in a1
    // (segment 3), at every r from 22 to 33 (step 0 to 11 at 64-cycle segments). Each tie must
    // go to the even quotient.
    task automatic quadratic_ties();
      int a0 [16];
      int a1 [16];

      foreach (pattern_mode[k]) pattern_mode[k] = 0;
      pattern_mode[2] = 6;
      pattern_mode[3] = 6;
      for (int step = 0; step < 12; step++) begin
        int tie_position [12][2][2] = '{'{'{1, 775}, '{1, 155}}, '{'{1, 181}, '{1, 269}}, '{'{1, 183}, '{1, 167}},
          '{'{1, 647}, '{1, 37}}, '{'{3, 625}, '{1, 301}}, '{'{1, 791}, '{3, 107}}, '{'{5, 933}, '{1, 277}},
          '{'{1, 415}, '{1, 293}}, '{'{3, 355}, '{1, 439}}, '{'{39, 607}, '{5, 343}}, '{'{31, 1001}, '{25, 99}},
          '{'{179, 1001}, '{0, 0}}};
        int tie_level [12][2][2] = '{'{'{-54, 22}, '{-63, -41}}, '{'{-56, -8}, '{-60, -36}}, '{'{-62, -34}, '{-57, -55}},
          '{'{44, 20}, '{-44, 12}}, '{'{-38, 22}, '{-63, -25}}, '{'{55, 57}, '{-55, -25}}, '{'{57, 7}, '{41, 15}},
          '{'{-43, -21}, '{-9, 49}}, '{'{25, 39}, '{1, -49}}, '{'{-6, 38}, '{-4, 36}}, '{'{49, 31}, '{-44, 12}},
          '{'{40, 24}, '{0, 0}}};
        int tie_result [12][2] = '{'{5152, -17288}, '{2668, -6458}, '{1468, -3998}, '{-422, -1028}, '{286, -848},
          '{-176, -488}, '{-92, 142}, '{22, -38}, '{-2, 22}, '{4, -8}, '{-8, -8}, '{-2, 0}};
        for (int k = 0; k < 2; k++)
          for (int j = 0; j < 2; j++) begin
            spike_position[2 + k][j] = tie_position[step][k][j];
            spike_level[2 + k][j] = tie_level[step][k][j];
          end
        write_profile_words(3, 28'h800_0000, 0, 6, step);
        fill_items(TARGET_TABLE, 3 * 16, 15, 0, 0, "table cleared");
        hold_profile = 3;
        run_chirp(3);
        read_coefficients(3, a0, a1);
        expect_equal(a0[2], tie_result[step][0], $sformatf("a0 of an exact tie with r = %0d", 22 + step));
        expect_equal(a1[3], tie_result[step][1], $sformatf("a1 of an exact tie with r = %0d", 22 + step));
      end

      // From r = 34 on the tie needs a larger acc: the two errors sit on a linear error of G
      // levels per segment in segment 2. Each a0 is 4.5 before rounding.
      pattern_mode[2] = 7;
      pattern_mode[3] = 0;
      for (int step = 12; step < 16; step++) begin
        int tie_slope [4] = '{8, 16, 36, 72};
        int tie_position [4][2] = '{'{755, 411}, '{821, 437}, '{867, 333}, '{779, 789}};
        int tie_level [4][2] = '{'{26, 36}, '{-58, 54}, '{-22, -1}, '{27, -34}};
        pattern_level = tie_slope[step - 12];
        for (int j = 0; j < 2; j++) begin
          spike_position[2][j] = tie_position[step - 12][j];
          spike_level[2][j] = tie_level[step - 12][j];
        end
        write_profile_words(3, 28'h800_0000, 0, 6, step);
        fill_items(TARGET_TABLE, 3 * 16, 15, 0, 0, "table cleared");
        hold_profile = 3;
        run_chirp(3);
        read_coefficients(3, a0, a1);
        expect_equal(a0[2], 4, $sformatf("a0 of an exact tie at 4.5 with r = %0d", 22 + step));
      end
    endtask

    // The same at FIT_ORDER 3. Each chirp holds a tie in a0 (segment 2), in a1 (segment 3) and two
    // in a2 whose quotient below the tie is even (segment 4, rounded down) and odd (segment 5,
    // rounded up). Steps 0 to 15 give r from 22 to 37. A few ties need a linear (mode 7) or cubic
    // (mode 12) error under the two spikes. A row holds the step, segment, mode, scale, both spike
    // positions and levels, and the increment from a zero table.
    task automatic cubic_ties();
      int ties [58][9] = '{
        '{0, 2, 6, 1, 499, -63, 459, 61, -2438}, '{0, 3, 6, 1, 499, -53, 897, -61, 4522},
        '{0, 4, 6, 1, 499, -52, 329, -57, 43732}, '{0, 5, 6, 1, 499, -59, 169, 8, 368},
        '{1, 2, 6, 1, 499, -56, 167, -40, 428}, '{1, 3, 6, 1, 499, -56, 169, 41, 11138},
        '{1, 4, 6, 1, 499, -58, 211, -17, 7192}, '{1, 5, 6, 1, 499, -58, 423, -8, 3518},
        '{2, 2, 6, 1, 499, -57, 671, 32, 652}, '{2, 3, 6, 1, 499, -42, 929, 43, 4192},
        '{2, 4, 6, 1, 499, -13, 201, -36, 5512}, '{2, 5, 6, 1, 231, 56, 71, 24, -6562},
        '{3, 2, 6, 1, 499, -43, 317, 59, -1012}, '{3, 3, 6, 1, 499, 27, 717, 19, -2092},
        '{3, 4, 6, 1, 499, -52, 309, 29, -2258}, '{3, 5, 6, 1, 231, -19, 391, 53, -1942},
        '{4, 2, 6, 1, 499, -31, 193, -31, 112}, '{4, 3, 6, 1, 499, 56, 545, 39, -878},
        '{4, 4, 6, 1, 499, 63, 9, 1, -158}, '{4, 5, 6, 1, 231, 63, 471, -28, -2362},
        '{5, 2, 6, 1, 231, 5, 939, 45, -232}, '{5, 3, 6, 1, 499, -26, 655, -16, 398},
        '{5, 4, 6, 1, 679, 59, 63, -29, 682}, '{5, 5, 6, 1, 737, -12, 293, 53, -1522},
        '{6, 2, 6, 1, 231, -47, 963, -7, 112}, '{6, 3, 6, 1, 303, 22, 747, 63, -548},
        '{6, 4, 6, 1, 73, 31, 309, -57, 892}, '{6, 5, 6, 1, 637, -5, 201, 1, -52},
        '{7, 2, 6, 1, 499, -61, 103, -3, -22}, '{7, 3, 6, 1, 243, -50, 533, -5, -262},
        '{7, 4, 6, 1, 455, 61, 255, -32, 52}, '{7, 5, 6, 1, 755, 41, 235, -62, 578},
        '{8, 2, 6, 1, 499, -39, 937, 53, -38}, '{8, 3, 6, 1, 243, 46, 617, -34, 202},
        '{8, 4, 7, 3, 971, -26, 709, 49, 52}, '{8, 5, 6, 1, 143, 14, 305, -59, 158},
        '{9, 2, 6, 1, 373, -26, 1011, -5, 8}, '{9, 3, 6, 1, 243, 19, 239, 31, 68},
        '{9, 4, 6, 1, 243, -22, 167, -27, 52}, '{9, 5, 6, 1, 865, -46, 467, 47, -52},
        '{10, 2, 6, 1, 381, 13, 749, -43, -8}, '{10, 3, 6, 1, 925, -55, 947, 14, -8},
        '{10, 4, 6, 1, 243, -44, 167, -54, 52}, '{10, 5, 6, 1, 983, 34, 189, 40, -52},
        '{11, 2, 7, 2, 847, 18, 673, -54, -8}, '{11, 3, 6, 1, 453, 49, 33, -8, 8},
        '{11, 4, 12, 8, 323, -59, 149, -60, 52}, '{11, 5, 7, 4, 989, 47, 741, -31, -52},
        '{12, 2, 7, 40, 951, -19, 683, 58, 22}, '{12, 3, 12, 20, 691, 47, 193, -9, -8},
        '{12, 4, 12, 28, 795, 55, 687, 3, 52}, '{12, 5, 12, 96, 745, 59, 655, -51, 158},
        '{13, 2, 7, 28, 977, -6, 765, 40, 8}, '{13, 3, 12, 40, 675, -48, 145, 57, 8},
        '{13, 4, 12, 64, 1023, -42, 793, 24, 52},
        '{14, 2, 7, 56, 869, 25, 319, -64, 8}, '{14, 3, 12, 40, 1023, 33, 193, 0, 8},
        '{15, 2, 7, 126, 991, -38, 675, -53, 8}};
      int a [16][4];

      pattern_level = 1;
      for (int step = 0; step < 16; step++) begin
        foreach (pattern_mode[k]) begin
          pattern_mode[k] = 0;
          pattern_scale[k] = 1;
        end
        foreach (ties[row])
          if (ties[row][0] == step) begin
            int segment = ties[row][1];
            pattern_mode[segment] = ties[row][2];
            pattern_scale[segment] = ties[row][3];
            spike_position[segment] = '{ties[row][4], ties[row][6]};
            spike_level[segment] = '{ties[row][5], ties[row][7]};
          end
        write_profile_words(3, 28'h800_0000, 0, 6, step);
        fill_items(TARGET_TABLE, 3 * 16, 15, 0, 0, "table cleared");
        hold_profile = 3;
        run_chirp(3);
        read_entries(3, a);
        foreach (ties[row])
          if (ties[row][0] == step) begin
            int segment = ties[row][1];
            int coefficient = segment < 4 ? segment - 2 : 2;
            expect_equal(a[segment][coefficient], ties[row][8],
                         $sformatf("a%0d of an exact tie with r = %0d in segment %0d", coefficient, 22 + step, segment));
          end
      end
      foreach (pattern_scale[k]) pattern_scale[k] = 1;
    endtask

    // Each segment of one chirp (64-cycle segments, step 0) starts one coefficient near a limit and
    // moves it far past. Modes 10 and 11 give a2 and a1 increments beyond 24 bits, so from the
    // opposite limit only a saturated increment lands at -1. The rows hold segment, mode, scale,
    // coefficient, start value and the value expected. Every a3 is written back as read.
    task automatic cubic_limits();
      int cases [10][6] = '{
        '{1, 5, 40, 0, 8388507, 8388607}, '{2, 5, -40, 0, -8388508, -8388608},
        '{3, 8, 40, 1, 8388507, 8388607}, '{4, 8, -40, 1, -8388508, -8388608},
        '{5, 9, 100, 2, 8388507, 8388607}, '{6, 9, -100, 2, -8388508, -8388608},
        '{7, 10, 63, 2, -8388608, -1}, '{8, 10, -63, 2, 8388607, -1},
        '{9, 11, 63, 1, -8388608, -1}, '{10, 11, -63, 1, 8388607, -1}};
      bit [95:0] items [$];
      int start [16][4];
      int a [16][4];
      real delta [FIT_ORDER];
      chirp_record ch;

      foreach (pattern_mode[k]) pattern_mode[k] = 0;
      for (int k = 0; k < 16; k++) start[k] = '{0, 0, 0, 1000 * k - 7000};
      foreach (cases[row]) begin
        pattern_mode[cases[row][0]] = cases[row][1];
        pattern_scale[cases[row][0]] = cases[row][2];
        start[cases[row][0]][cases[row][3]] = cases[row][4];
      end
      for (int k = 0; k < 16; k++) items.push_back(table_item(start[k][0], start[k][1], start[k][2], start[k][3]));
      write_items(TARGET_TABLE, 3 * 16, items, 0, "profile 3 near the limits");
      write_profile_words(3, 28'h800_0000, 0, 6, 0);
      pattern_level = 1;
      hold_profile = 3;
      run_chirp(3);
      ch = last_chirp();
      read_entries(3, a);
      foreach (cases[row]) begin
        int segment = cases[row][0];
        int coefficient = cases[row][3];
        bit across = cases[row][5] == -1;           // from one limit past the other
        real direction = (across ? cases[row][4] < 0 : cases[row][5] > 0) ? 1.0 : -1.0;
        exact_increments(ch, segment, 0, delta);
        if (direction * delta[coefficient] < (across ? 8388608.0 : 1000.0))
          fail($sformatf("bench: exact increment of a%0d in segment %0d is %0.1f", coefficient, segment, delta[coefficient]));
        expect_equal(a[segment][coefficient], cases[row][5], $sformatf("a%0d of segment %0d started at %0d", coefficient,
                     segment, cases[row][4]));
      end
      for (int k = 0; k < 16; k++) expect_equal(a[k][3], start[k][3], $sformatf("a3 of segment %0d written back", k));
      foreach (pattern_scale[k]) pattern_scale[k] = 1;
    endtask

    task automatic test_fit();
      int a0 [16];
      int a1 [16];

      bring_up();
      write_profile_words(2, 28'h800_0000, 0, 10, 0);
      write_profile_words(3, 28'h800_0000, 0, 6, 0);
      set_control(1, 0);
      ts_source = SOURCE_PATTERN;
      hold_profile = 2;
      wait_cycles(10);

      // a linear phase error restarting in every segment, then a constant step from segment 5 on
      foreach (pattern_mode[k]) pattern_mode[k] = 5;
      pattern_level = 8;
      fit_case(2, "linear, 1024-cycle segments");
      fit_case(3, "linear, 64-cycle segments");
      foreach (pattern_mode[k]) pattern_mode[k] = k < 5 ? 0 : 4;
      pattern_level = 40;
      fit_case(2, "constant, 1024-cycle segments");
      fit_case(3, "constant, 64-cycle segments");

      // Every step from 0 to 15 against a strong tuning error, so that the rounding runs at every
      // shift from 22 to 41. The model holds every entry and every word to the bit.
      ts_source = SOURCE_OSCILLATOR;
      oscillator.kind = 1;
      oscillator.amplitude = 20000.0;
      oscillator.amplitude = 8000.0;
      for (int i = 0; i < 20; i++) begin
        int shift = i < 16 ? 6 : i < 19 ? 9 : 10;
        int step = i < 16 ? i : i < 19 ? i - 3 : 15;
        write_profile(4, 8.2, 8.8, shift, step);
        hold_profile = 4;
        run_chirp(4);
      end
      read_table(4);

      // exact ties of the rounding
      ts_source = SOURCE_PATTERN;
      if (FIT_ORDER == 3) cubic_ties();
      else quadratic_ties();
      if (FIT_ORDER == 3) cubic_limits();

      // Gain estimates stepped down. A phase error that curves upward in every segment of a
      // rising ramp gives a positive a1 increment, so every update moves G down by one.
      foreach (pattern_mode[k]) pattern_mode[k] = 8;
      pattern_level = 40;
      write_profile_words(5, 28'h800_0000, 1, 6, 0);
      hold_profile = 5;
      for (int g = 0; g < 4; g++) begin
        int start_gain [4] = '{100, 101, -32758, -32759};
        int expected;
        int moves = 0;
        bit [31:0] value;
        fill_items(TARGET_TABLE, 5 * 16, 15, 0, 0, "table cleared");
        write_register(REG_GAIN + 5, 32'(start_gain[g]));
        run_chirp(5);
        read_coefficients(5, a0, a1);
        for (int k = 0; k < 16; k++) moves += a1[k] > 0 ? 1 : a1[k] < 0 ? -1 : 0;
        if (moves != 16) fail($sformatf("bench: %0d net steps down of the gain estimate, not 16", moves));
        expected = start_gain[g] - moves < -32768 ? -32768 : start_gain[g] - moves;
        read_register(REG_GAIN + 5, value);
        expect_equal(signed16(value[15:0]), expected, $sformatf("GAIN[5] stepped down %0d times from %0d", moves, start_gain[g]));
      end
    endtask

    // CUBIC TERM
    function automatic string spread_line(int a [16][4], int coefficient);
      int lowest = a[0][coefficient];
      int highest = a[0][coefficient];
      real sum = 0.0;
      for (int k = 0; k < 16; k++) begin
        if (a[k][coefficient] < lowest) lowest = a[k][coefficient];
        if (a[k][coefficient] > highest) highest = a[k][coefficient];
        sum += real'(a[k][coefficient]);
      end
      return $sformatf("a%0d %0d to %0d (mean %0.1f)", coefficient, lowest, highest, sum / 16.0);
    endfunction

    task automatic test_cubic();
      int square = 2000;
      int offset = 30;
      int a [16][4];
      int gain_moves;
      chirp_record ch;
      cfg_packet p;
      bit [31:0] value;
      bit [31:0] gain_before;
      cfg_packet later;
      longint stored [16][10];
      int n;
      int n2;
      int x;

      bring_up();
      if (FIT_ORDER < 3) begin
        fail("cubic: a2 is learned only at FIT_ORDER 3");
        return;
      end

      // An oscillator whose frequency error is offset + square (y^2 - 1/3) at segment time y gives a
      // cubic phase error in every segment. At step 0 one chirp learns all of it, a0 = square / 3 -
      // offset, a1 = 0 and a2 = -square, and the next chirps keep it.
      write_profile(6, 8.27, 8.31, 10, 0);
      set_control(1, 0);
      oscillator.kind = 5;
      oscillator.offset = offset;
      oscillator.amplitude = real'(square);
      hold_profile = 6;
      wait_cycles(10);
      for (int i = 0; i < 3; i++) begin
        run_chirp(6);
        ch = last_chirp();
        read_entries(6, a);
        $display("cubic chirp %0d: frequency error %0.2f LSB, %s, %s, %s", i, chirp_errors[6][i], spread_line(a, 0),
                 spread_line(a, 1), spread_line(a, 2));
        if (i == 0)
          for (int k = 0; k < 16; k++) begin
            if (fit_outside(ch, k, 0, a[k], 0)) fail($sformatf("cubic: segment %0d learned%s", k, fit_text(ch, k, 0, a[k], 0)));
            if (a[k][2] < -square - square / 10 || a[k][2] > -square + square / 10)
              fail($sformatf("cubic: a2 of segment %0d learned %0d, not within a tenth of %0d", k, a[k][2], -square));
          end
        else if (chirp_errors[6][i] > chirp_errors[6][0] / 16.0)
          fail($sformatf("cubic: chirp %0d frequency error %0.2f LSB, more than a sixteenth of the first chirp's %0.2f", i,
                         chirp_errors[6][i], chirp_errors[6][0]));
      end

      // PROFILE CHANGE DURING AN UPDATE
      // While the last segment's update runs, profile 7 is rewritten with another shift, step and
      // slope sign, and a chirp starts on it. The update keeps the values latched at its shadow
      // transfer, so every entry is the exact fit at step 0 and the gain follows the rising slope.
      // The new chirp's first update comes some 500 cycles later, after the read-back.
      write_profile(7, 8.27, 8.31, 8, 0);
      fill_items(TARGET_TABLE, 7 * 16, 15, 0, 0, "table of profile 7 cleared");
      write_register(REG_STATUS, 32'h02);
      hold_profile = 7;
      start_chirp(7, n);
      x = chirp_end(n, 7) + 3;

      // The engine answers a write some 33 ramp cycles after its last word, which leaves little of
      // the 44 cycles between the shadow transfer and the table write. The packet therefore goes
      // out early with no gaps, and its last word is held back until edge X + 4. Offered from the
      // next fabric edge, it is taken a fabric cycle later, after edge X + 6.
      gap_percent = 0;
      ready_percent = 100;
      wait_edge(x - 60);
      p = packet(OP_WRITE, TARGET_PROFILES, 0, 7, "profile 7 during its last update");
      p.items.push_back(profile_item(28'(longint'(8.31 * 16777216.0)), -int'(0.04 * 16777216.0 / 8192.0), 9, 3, 16'hFFFF));
      p.track = 1;
      gap_count = 0;
      send(p);
      wait_words(p, 2);
      gap_count = 1000;
      wait_edge(x + 4);
      gap_count = 0;
      wait_words(p, 3);
      if (redge < x + 6) fail($sformatf("bench: last word of the profile write at X + %0d, before the update", redge - x));
      start_chirp(7, n2);
      await(p);
      if (redge > x + 50) fail($sformatf("bench: profile write answered at X + %0d, after the update", redge - x));
      gap_percent = 30;
      ready_percent = 70;
      wait_edge(x + 56);
      expect_equal(alarm_update_rise, n2 + 5, "alarm_update after a start during the update");
      ch = last_chirp();
      read_register(REG_GAIN + 7, value);
      read_entries(7, a);
      gain_moves = 0;
      for (int k = 0; k < 16; k++) begin
        if (fit_outside(ch, k, 0, a[k], 0))
          fail($sformatf("profile change during an update: segment %0d learned%s", k, fit_text(ch, k, 0, a[k], 0)));
        gain_moves -= a[k][1] > 0 ? 1 : a[k][1] < 0 ? -1 : 0;
      end
      expect_equal(signed16(value[15:0]), gain_moves, "GAIN[7] after sixteen updates on a rising slope");
      wait_idle();

      // A start on another profile during the update: entry 15 and the gain of profile 9 stay, and
      // profile 7 takes the update at step 3 on its falling slope.
      write_profile(9, 8.31, 8.27, 8, 1);
      fill_items(TARGET_TABLE, 9 * 16, 15, 0, 0, "table of profile 9 cleared");
      write_register(REG_STATUS, 32'h02);
      read_items(TARGET_TABLE, 7 * 16 + 15, 0, p, "entry 15 of profile 7 before");
      start_chirp(7, n);
      x = chirp_end(n, 7) + 3;

      // A register read can take over 80 ramp cycles under back-pressure, so GAIN[7] is read well
      // after segment 14's update (X - 462) and well before the start at X + 9.
      wait_edge(x - 300);
      read_register(REG_GAIN + 7, gain_before);
      if (redge > x + 7) fail($sformatf("bench: GAIN[7] read answered at X + %0d, after the start was due", redge - x));
      wait_edge(x + 7);
      hold_profile = 9;
      start_chirp(9, n2);
      wait_edge(x + 56);
      expect_equal(alarm_update_rise, n2 + 5, "alarm_update after a start on another profile during the update");
      read_register(REG_GAIN + 7, value);
      read_items(TARGET_TABLE, 7 * 16 + 15, 0, later, "entry 15 of profile 7 after");
      if (later.answer_item(0)[71:0] == p.answer_item(0)[71:0])
        fail("profile change during an update: entry 15 of profile 7 did not move");
      expect_equal(later.answer_item(0)[95:72], p.answer_item(0)[95:72], "a3 of profile 7 segment 15 written back");
      gain_moves = signed24(later.answer_item(0)[47:24]) - signed24(p.answer_item(0)[47:24]);
      gain_moves = gain_moves > 0 ? 1 : gain_moves < 0 ? -1 : 0;
      expect_equal(signed16(value[15:0]), signed16(gain_before[15:0]) + gain_moves, "GAIN[7] after an update on a falling slope");
      read_register(REG_GAIN + 9, value);
      expect_equal(value, 0, "GAIN[9] during its first segment");
      read_items(TARGET_TABLE, 9 * 16 + 15, 0, later, "entry 15 of profile 9");
      expect_equal(later.answer_item(0), 0, "entry 15 of profile 9 during its first segment");
      wait_idle();

      // RAMP RESET DURING AN UPDATE
      // With rst_ramp_n falling between X + j - 1 and X + j the macros carry out what their wrappers
      // registered by X + j + 1. Sum q reaches the moment buffer at X + 19 + q, so sums 0 to j - 17
      // of the segment land, and the table entry, due at X + 50, changes whole from j = 48 on.
      ts_source = SOURCE_PATTERN;
      foreach (pattern_mode[k]) pattern_mode[k] = 2;
      write_profile_words(2, 28'h800_0000, 0, 6, 0);
      hold_profile = 2;
      write_register(REG_STATUS, 32'h10);
      pattern_seed = 200;
      run_chirp(2);
      ch = last_chirp();
      stored = ch.sums;
      write_register(REG_STATUS, 32'h10);
      for (int i = 0; i < 14; i++) begin
        int j = i < 12 ? 16 + i : 35 + i;
        int segment = 1 + i;
        bit landed;
        cfg_packet earlier;
        cfg_packet h;
        read_items(TARGET_TABLE, 2 * 16 + segment, 0, earlier, "entry before a ramp reset in its update");
        pattern_seed = 201 + i;
        start_chirp(2, n);
        wait_edge(n + 1);
        ch = chirps[chirps.size() - 1];
        x = n + 8 + 64 * segment + 63 + 3;
        wait_edge(x + j - 1);
        #(ramp_half);
        reset_pulse(1, i % 2 ? 3.0 : 20.0);
        wait_cycles(20);
        write_profile_words(2, 28'h800_0000, 0, 6, 0);
        set_control(1, 0);
        read_moments(segment, p);
        for (int q = 0; q < SUM_COUNT; q++) begin
          longint expected = q <= j - 17 ? ch.sums[segment][q] : stored[segment][q];
          expect_equal(longint'(p.answer_item(q)[63:0]), expected, $sformatf("sum %0d of segment %0d with the reset at X + %0d", q,
                       segment, j));
        end
        for (int k = 0; k < segment; k++) stored[k] = ch.sums[k];
        for (int q = 0; q <= j - 17 && q < SUM_COUNT; q++) stored[segment][q] = ch.sums[segment][q];
        read_items(TARGET_TABLE, 2 * 16 + segment, 0, later, "entry after a ramp reset in its update");
        landed = later.answer_item(0) != earlier.answer_item(0);
        expect_equal(landed, j >= 48, $sformatf("table write with the reset at X + %0d", j));
        if (landed)
          for (int c = 0; c < 3; c++)
            if (later.answer_item(0)[24*c +: 24] == earlier.answer_item(0)[24*c +: 24])
              fail($sformatf("reset at X + %0d: a%0d of the entry did not move with the others", j, c));
        expect_equal(later.answer_item(0)[95:72], earlier.answer_item(0)[95:72], "a3 after a ramp reset in the update");
        read_items(TARGET_HISTORY, 2 * 16, 15, h, "history after a ramp reset in an update");
      end
      read_table(2);
      read_items(TARGET_REGISTERS, 0, 5, p, "registers");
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

    // Buffer of 256 words taken at decimation 0 from chirp cycle first_cycle on, at 64-cycle segments.
    task automatic check_capture_cycles(cfg_packet p, int first_cycle, string what);
      for (int i = 0; i < 256; i++) begin
        int c = first_cycle + i;
        expect_equal(p.answer[i][23:16], c % 256, $sformatf("%s: cycle bits of word %0d", what, i));
        expect_equal(p.answer[i][31:28], c >> 6, $sformatf("%s: segment of word %0d", what, i));
        expect_equal(p.answer[i][27:24], 8, $sformatf("%s: valid lanes of word %0d", what, i));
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

      // buffer 1 read back while the monitor goes on writing it
      set_control(0, 1, 0, 4);
      write_register(REG_STATUS, 32'h0C);
      start_chirp(3, n);
      wait_edge(n + 8 + 256 + 40);
      read_items(TARGET_CAPTURE1, 0, 15, p, "capture buffer 1 while it is written");
      read_items(TARGET_CAPTURE1, 16, 15, p, "capture buffer 1 while it is written");
      wait_edge(chirp_end(n, 3) + 150);
      wait_idle();
      read_items(TARGET_CAPTURE1, 0, 255, p, "capture buffer 1 after it filled");

      // At decimation 1 and 2 the reads of buffer 1 fall between the monitor's writes to it
      write_profile(3, 8.2, 8.7, 7, 0);
      for (int d = 1; d <= 2; d++) begin
        set_control(0, 1, d, 5);
        write_register(REG_STATUS, 32'h0C);
        start_chirp(3, n);
        wait_edge(n + 8 + (256 << d) + 20);
        for (int a = 0; a < 64; a += 16)
          read_items(TARGET_CAPTURE1, a, 15, p, $sformatf("capture buffer 1 at decimation %0d while it is written", d));
        wait_edge(chirp_end(n, 3) + 150);
        wait_idle();
      end
      write_profile(3, 8.2, 8.7, 6, 0);

      // a ramp reset in mid-chirp: the next capture starts in buffer 0 again
      write_register(REG_STATUS, 32'h0C);
      set_control(0, 1, 1, 6);
      start_chirp(3, n);
      wait_edge(n + 8 + 2 * 256 + 100);
      reset_pulse(1, 12.5);
      wait_cycles(20);
      write_profile(3, 8.2, 8.7, 6, 0);
      set_control(0, 1, 0, 2);
      run_chirp(3);
      read_items(TARGET_CAPTURE0, 0, 255, p, "capture buffer 0 after a ramp reset");
      check_capture_cycles(p, 0, "buffer 0 after a ramp reset");
      read_items(TARGET_CAPTURE1, 0, 255, p, "capture buffer 1 after a ramp reset");
      check_capture_cycles(p, 256, "buffer 1 after a ramp reset");
      read_register(REG_STATUS, value);
      expect_equal(value[3:2], 3, "capture full flags after a ramp reset and a whole chirp");

      // A ramp reset at cycle 400, while buffer 1 takes the words. The chirp before
      // filled both buffers from buffer 0, so this one starts there too, and after the
      // reset the next chirp's first word must go to buffer 0 rather than on to buffer 1.
      write_register(REG_STATUS, 32'h0C);
      start_chirp(3, n);
      wait_edge(n + 8 + 400);
      reset_pulse(1, 12.5);
      wait_cycles(20);
      write_profile(3, 8.2, 8.7, 6, 0);
      set_control(0, 1, 0, 2);
      run_chirp(3);
      read_items(TARGET_CAPTURE0, 0, 255, p, "capture buffer 0 after a reset in buffer 1");
      check_capture_cycles(p, 0, "buffer 0 after a reset in buffer 1");
      read_items(TARGET_CAPTURE1, 0, 255, p, "capture buffer 1 after a reset in buffer 1");
      check_capture_cycles(p, 256, "buffer 1 after a reset in buffer 1");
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
    int seed;
    // A seed restarts the random stream, whose first draw is the oscillator's phase. Under the
    // open simulator +seed=N then gives the same stream as its own +verilator+seed+N.
    if ($value$plusargs("seed=%d", seed))
      oscillator.phase = longint'($urandom(seed)) & ((longint'(1) << 24) - 1);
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
      "fit": program_run.test_fit();
      "cubic": program_run.test_cubic();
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
