package clm_model_pkg;

  // SIZES AND LATENCIES
`ifdef TOMATO_CLM_C3
  localparam int FIT_ORDER = 3;
`else
  localparam int FIT_ORDER = 2;
`endif
  localparam int SUMS = (FIT_ORDER + 1) * (FIT_ORDER + 2) / 2;
  localparam int LEARNED = FIT_ORDER;        // a0 to a(F-1), the others kept as configured
  localparam int PROFILES = 16;
  localparam int SEGMENTS = 16;
  localparam int LANES = 8;
  localparam int START_LATENCY = 8;
  localparam int LATCH_STAGE = 2;
  localparam int FIRST_READ_STAGE = 4;
  localparam int SECOND_READ_STAGE = 9;
  localparam int TS_LATENCY = 3;
  localparam int SHADOW_DELAY = 6;
  localparam int WRITE_DELAY = 50;
  localparam int DEADLINE = 64;
  localparam bit [31:0] BLOCK_ID = {28'h434_C4D0, 4'(FIT_ORDER)};

  // Sum 0 reaches the moment buffer at X + MOMENT_WRITE_DELAY, one sum per edge after it.
  // MOMENT_FULL is set where the last write is registered, two edges before it reaches the macro.
`ifdef TOMATO_CLM_C3
  localparam int MOMENT_WRITE_DELAY = 19;
  localparam int MOMENT_FULL_DELAY = 26;
`else
  localparam int MOMENT_WRITE_DELAY = 13;
  localparam int MOMENT_FULL_DELAY = 16;
`endif

  // Segment-end decision of the limit monitor, counted from the last timestamps X.
  // STATUS.ALARM_LIMIT is set at X + 8 and alarm_limit follows one edge later.
  localparam int LIMIT_DELAY = 8;

  // SUM ORDER AND CONSTANTS
`ifdef TOMATO_CLM_C3
  localparam int SUM_M [SUMS] = '{0, 0, 0, 0, 1, 1, 1, 2, 2, 3};
  localparam int SUM_J [SUMS] = '{0, 1, 2, 3, 0, 1, 2, 0, 1, 0};
  localparam int SUM_PREVIOUS [SUMS] = '{-1, -1, -1, -1, 0, 1, 2, 4, 5, 7};

  localparam int MOMENT_WEIGHT [FIT_ORDER+1][SUMS] = '{
    '{   1,     0,   0,  0,     0,     0,   0,     0,     0,     0},
    '{  15,    -2,   0,  0,    16,     0,   0,     0,     0,     0},
    '{ 225,   -60,   4,  0,   736,   -64,   0,   512,     0,     0},
    '{3375, -1350, 180, -8, 26416, -4416, 192, 47616, -3072, 24576}
  };

  localparam int FIT_WEIGHT [LEARNED][FIT_ORDER+1] = '{
    '{  60,  -840,   2340, -1680},
    '{-360,  4680, -12240,  8400},
    '{ 420, -5040,  12600, -8400}
  };
`else
  localparam int SUM_M [SUMS] = '{0, 0, 0, 1, 1, 2};
  localparam int SUM_J [SUMS] = '{0, 1, 2, 0, 1, 0};
  localparam int SUM_PREVIOUS [SUMS] = '{-1, -1, -1, 0, 1, 3};

  localparam int MOMENT_WEIGHT [FIT_ORDER+1][SUMS] = '{
    '{   1,     0,   0,     0,     0,     0},
    '{  15,    -2,   0,    16,     0,     0},
    '{ 225,   -60,   4,   736,   -64,   512}
  };

  localparam int FIT_WEIGHT [LEARNED][FIT_ORDER+1] = '{
    '{ -24,   168,  -180},
    '{  60,  -360,   360}
  };
`endif

  // RECORDS
  typedef struct {
    bit [27:0] start;
    int        slope;
    int        shift;
    int        step;
    int        limit;
  } profile_t;

  typedef struct {
    bit        valid;
    bit        start;
    bit [3:0]  profile;
    bit [27:0] idle_word;
    profile_t  latched;
    int        coef [4];
  } stage_t;

  typedef struct {
    bit        valid;
    int        cycle;
    bit [27:0] word;
    bit [23:0] phase;
    int        profile;
    int        shift;
    int        step;
    int        slope;
    int        limit;
  } shown_t;

  typedef struct {
    longint last_sample;
    longint shadow_edge;
    longint write_edge;
    int     profile;
    int     segment;
    int     shift;
    int     step;
    int     slope;
    longint sums [SUMS];
    int     delta [LEARNED];
    bit     store;                           // the moment buffer takes these sums
    bit     learn;                           // CONTROL.LEARN as it stood after the shadow transfer
  } update_t;

  typedef struct {
    longint due;
    int     profile;
    int     segment;
    int     limit;
    int     minimum;
    int     maximum;
    int     peak;
    int     count;
    int     verdict;                         // exceedance fixed at a reset, -1 before
  } segment_check_t;

  typedef enum int {MOMENT_WAIT, MOMENT_ARMED, MOMENT_HELD} moment_state_t;

  // ARITHMETIC HELPERS
  function automatic longint saturate(longint value, int bits);
    longint high = (longint'(1) <<< (bits - 1)) - 1;
    longint low = -(longint'(1) <<< (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic longint wrap56(longint value);
    return (value <<< 8) >>> 8;
  endfunction

  function automatic int sign_of(int value);
    if (value > 0) return 1;
    if (value < 0) return -1;
    return 0;
  endfunction

  function automatic longint round_half_even(longint value, int r);
    longint quotient = value >>> r;
    longint remainder = value - (quotient <<< r);
    longint half = longint'(1) <<< (r - 1);
    if (remainder > half || (remainder == half && quotient[0]))
      quotient = quotient + 1;
    return quotient;
  endfunction

  function automatic int sext24(bit [23:0] value);
    return int'(signed'(value));
  endfunction

  class clm_model;

    // PORTS AFTER THE LAST EDGE
    bit [27:0] fcw;
    bit        busy;
    bit        alarm_limit;
    bit        alarm_update;

    // UNKNOWN SRAM ENTRIES
    bit        item_unknown;                 // last item_read touched an unwritten entry
    int        unknown_uses;                 // ramp reads and read-modify-writes of unwritten entries
    string     unknown_note;

    // REGISTERS
    bit [7:0]  control;
    bit [4:0]  status;
    bit [15:0] min_valid;
    bit [15:0] capture_drops;
    bit [15:0] misaligned;
    bit [15:0] gain [PROFILES];
    profile_t  profiles [PROFILES];

    // MEMORIES
    int        table_coef [256][4];
    bit        table_known [256];
    longint    moment [256];
    bit        moment_known [256];
    bit [63:0] history [256];
    bit        history_known [256];
    bit [31:0] capture [2][256];
    bit        capture_known [2][256];

    // RAMP GENERATOR
    longint    edge_count;
    stage_t    stages [SECOND_READ_STAGE+1];
    bit        chirp_active;
    profile_t  chirp;
    int        chirp_profile;
    int        cycle;
    bit [27:0] word;
    bit [23:0] phase;
    longint    q_value;
    longint    d1;
    longint    d2;
    longint    d3;
    int        next_coef [4];
    bit        ramp_read;

    // EDGE MEASUREMENT AND MOMENTS
    shown_t    shown [TS_LATENCY+1];
    bit [27:0] lane_word [4];
    bit [23:0] lane_phase [4];
    bit [13:0] count_copy;                   // K, the copy of the converter's count
    bit [11:0] lane_high [4];                // K[13:2] of the last four chirp cycles
    bit        origin_set;
    bit [15:0] origin;                       // e_raw of the chirp's first valid sample
    longint    accumulator [SUMS];
    longint    taken;
    int        lane_error [LANES];           // errors of the last sampled cycle, 0 when not valid
    bit [7:0]  lane_valid;

    // UPDATE ENGINE
    update_t   updates [$];
    bit        update_flag;                  // shadow transfer done, table write pending
    int        deadline;
    update_t   last_update;
    longint    updates_finished;
    moment_state_t moment_state;

    // LIMIT MONITOR
    int        segment_min;
    int        segment_max;
    int        segment_peak;
    int        segment_count;
    segment_check_t checks [$];
    segment_check_t dropped_checks [$];      // read-modify-writes that a ramp reset cut off
    segment_check_t recent_check;            // last history read-modify-write
    bit [63:0] recent_history;               // its entry before the write
    longint    recent_check_edge;
    int        capture_buffer;
    int        capture_address;
    bit [4:0]  status_set;                   // STATUS flags set at the last edge
    longint    alarm_update_due [$];         // edges at which a start's alarm reaches STATUS

    function new();
      foreach (table_known[i]) table_known[i] = 0;
      foreach (moment_known[i]) moment_known[i] = 0;
      foreach (history_known[i]) history_known[i] = 0;
      foreach (capture_known[b, i]) capture_known[b][i] = 0;
      foreach (table_coef[i, k]) table_coef[i][k] = 0;
      foreach (moment[i]) moment[i] = 0;
      foreach (history[i]) history[i] = 0;
      foreach (capture[b, i]) capture[b][i] = 0;
      unknown_uses = 0;
      unknown_note = "";
      item_unknown = 0;
      edge_count = 0;
      recent_check_edge = -1000;
      taken = 0;
      updates_finished = 0;
      deadline = -1;
      reset_state();
    endfunction

    function clm_model copy();
      clm_model twin;
      twin = new this;
      return twin;
    endfunction

    // RESET
    local function void reset_state();
      control = 0;
      status = 0;
      alarm_update_due.delete();
      min_valid = 0;
      capture_drops = 0;
      misaligned = 0;
      foreach (gain[p]) gain[p] = 0;
      foreach (profiles[p]) profiles[p] = '{start: 0, slope: 0, shift: 6, step: 0, limit: 65535};
      foreach (stages[k]) stages[k].valid = 0;
      chirp_active = 0;
      cycle = -1;
      foreach (shown[k]) shown[k].valid = 0;
      foreach (accumulator[q]) accumulator[q] = 0;
      count_copy = 0;
      origin_set = 0;
      origin = 0;
      segment_min = 32767;
      segment_max = -32768;
      segment_peak = 0;
      segment_count = 0;
      foreach (lane_error[i]) lane_error[i] = 0;
      lane_valid = 0;
      updates.delete();
      checks.delete();
      update_flag = 0;
      moment_state = MOMENT_WAIT;
      capture_buffer = 0;
      capture_address = 0;
      status_set = 0;
      ramp_read = 0;

      fcw = 0;
      busy = 0;
      alarm_limit = 0;
      alarm_update = 0;
    endfunction

    function void ramp_reset();
      edge_count++;
      reset_state();
    endfunction

    // The domain enters reset just after this edge. SRAM accesses that the wrappers registered
    // here are still carried out at the next edge, so the memories are taken from a copy run one
    // edge further.
    function void enter_reset();
      clm_model ahead = copy();
      ahead.ramp_edge(0, 0, 0, 0);
      table_coef = ahead.table_coef;
      table_known = ahead.table_known;
      moment = ahead.moment;
      moment_known = ahead.moment_known;
      history = ahead.history;
      history_known = ahead.history_known;
      if (ahead.recent_check_edge == ahead.edge_count) begin
        recent_check = ahead.recent_check;
        recent_history = ahead.recent_history;
        recent_check_edge = ahead.recent_check_edge;
      end
      dropped_checks.delete();
      foreach (ahead.checks[i])
        if (ahead.checks[i].due - longint'(LIMIT_DELAY) <= edge_count) begin
          segment_check_t check = ahead.checks[i];
          check.verdict = check.peak > check.limit || check.count < int'(min_valid);
          dropped_checks.push_back(check);
        end
      reset_state();
    endfunction

    local function void note_unknown(string what);
      unknown_uses++;
      unknown_note = what;
    endfunction

    local function void set_status(int bit_index);
      status[bit_index] = 1;
      status_set[bit_index] = 1;
    endfunction

    // CORRECTION TABLE READ BY THE RAMP
    local function void table_read(bit [7:0] entry, output int coef [4]);
      ramp_read = 1;
      if (!table_known[entry]) begin
        note_unknown($sformatf("ramp read of correction entry 0x%02x at edge %0d", entry, edge_count));
        foreach (coef[k]) coef[k] = 0;
      end else begin
        foreach (coef[k]) coef[k] = table_coef[entry][k];
      end
    endfunction

    local function void load_segment(int coef [4]);
      int s = chirp.shift;
      q_value = longint'(coef[0]) <<< 30;
      d1 = (longint'(coef[1]) <<< (30 - s)) + (longint'(coef[2]) <<< (30 - 2*s))
         + (longint'(coef[3]) <<< (30 - 3*s));
      d2 = (longint'(coef[2]) <<< (31 - 2*s)) + ((6 * longint'(coef[3])) <<< (30 - 3*s));
      d3 = (6 * longint'(coef[3])) <<< (30 - 3*s);
      q_value = wrap56(q_value);
      d1 = wrap56(d1);
      d2 = wrap56(d2);
      d3 = wrap56(d3);
    endfunction

    local function void step_segment();
      q_value = wrap56(q_value + d1);
      d1 = wrap56(d1 + d2);
      d2 = wrap56(d2 + d3);
    endfunction

    // ONE CLK_RAMP EDGE
    function void ramp_edge(bit start, bit [3:0] profile, bit [191:0] ts_time, bit [7:0] ts_valid);
      bit busy_before;
      bit [4:0] status_before;
      shown_t now;

      edge_count++;
      busy_before = update_flag;
      status_before = status;
      status_set = 0;
      ramp_read = 0;

      // alarm_update from a start that met an update: STATUS two edges after the latch
      while (alarm_update_due.size() != 0 && alarm_update_due[0] <= edge_count) begin
        void'(alarm_update_due.pop_front());
        set_status(1);
      end

      // sequencer pipeline
      for (int k = SECOND_READ_STAGE; k > 0; k--) stages[k] = stages[k-1];
      stages[0].valid = 1;
      stages[0].start = start;
      stages[0].profile = profile;

      if (stages[LATCH_STAGE].valid) begin
        stages[LATCH_STAGE].idle_word = profiles[stages[LATCH_STAGE].profile].start;
        if (stages[LATCH_STAGE].start) begin
          stages[LATCH_STAGE].latched = profiles[stages[LATCH_STAGE].profile];
          if (update_in_progress()) alarm_update_due.push_back(edge_count + 2);
        end
      end

      if (stages[FIRST_READ_STAGE].valid && stages[FIRST_READ_STAGE].start)
        table_read({stages[FIRST_READ_STAGE].profile, 4'd0}, stages[FIRST_READ_STAGE].coef);

      advance_ramp();

      // Every start reads segment 1 at n + 9, also when a later start has already restarted its
      // chirp. That read only counts against the update's table write, since its data is never used.
      if (stages[SECOND_READ_STAGE].valid && stages[SECOND_READ_STAGE].start) begin
        if (chirp_active && cycle == 1)
          table_read({stages[SECOND_READ_STAGE].profile, 4'd1}, next_coef);
        else
          ramp_read = 1;
      end

      now.valid = chirp_active;
      now.cycle = cycle;
      now.word = word;
      now.phase = phase;
      now.profile = chirp_profile;
      now.shift = chirp.shift;
      now.step = chirp.step;
      now.slope = chirp.slope;
      now.limit = chirp.limit;
      for (int k = TS_LATENCY; k > 0; k--) shown[k] = shown[k-1];
      shown[0] = now;

      run_updates();
      run_checks();
      sample(ts_time, ts_valid);

      update_flag = 0;
      foreach (updates[u]) if (updates[u].shadow_edge <= edge_count) update_flag = 1;

      // output registers
      busy = busy_before;
      alarm_limit = status_before[0];
      alarm_update = status_before[1];
    endfunction

    // An update is in progress at edge m from its shadow transfer (X + 6) to the edge before
    // its table write.
    local function bit update_in_progress();
      foreach (updates[u])
        if (updates[u].shadow_edge <= edge_count && updates[u].write_edge > edge_count) return 1;
      return 0;
    endfunction

    // RAMP GENERATOR
    local function void advance_ramp();
      stage_t head = stages[START_LATENCY];
      int length;

      if (head.valid && head.start) begin
        chirp_active = 1;
        chirp = head.latched;
        chirp_profile = {28'd0, head.profile};
        cycle = 0;
        word = chirp.start;
        phase = 0;
        load_segment(head.coef);
      end else if (chirp_active && cycle + 1 < SEGMENTS << chirp.shift) begin
        length = 1 << chirp.shift;
        phase = phase + 24'(word);
        word = word + 28'(chirp.slope);
        cycle++;
        if (cycle % length == 0)
          load_segment(next_coef);
        else
          step_segment();
        if (cycle % length == 1 && cycle > length && (cycle >> chirp.shift) < SEGMENTS - 1)
          table_read({4'(chirp_profile), 4'((cycle >> chirp.shift) + 1)}, next_coef);
      end else begin
        chirp_active = 0;
        cycle = -1;
      end

      if (chirp_active)
        fcw = word + 28'(q_value >>> 30);
      else
        fcw = head.valid ? head.idle_word : 28'd0;
    endfunction

    // EDGE MEASUREMENT, MOMENTS, MONITOR STATISTICS, CAPTURE
    local function void sample(bit [191:0] ts_time, bit [7:0] ts_valid);
      shown_t sc = shown[TS_LATENCY];
      int c;
      int t;
      int length;
      longint moments [FIT_ORDER+1];
      longint previous [SUMS];
      int valid_lanes;
      int decimation;

      lane_valid = 0;
      foreach (lane_error[i]) lane_error[i] = 0;

      // converter count copy, loaded from the highest valid lane between chirps
      if (!sc.valid) begin
        bit loaded = 0;
        for (int i = LANES - 1; i >= 0 && !loaded; i--)
          if (ts_valid[i]) begin
            count_copy = ts_time[24*i + 10 +: 14];
            loaded = 1;
          end
        if (!loaded) count_copy++;
        return;
      end
      count_copy++;

      c = sc.cycle;
      length = 1 << sc.shift;
      t = c % length;
      lane_word[count_copy % 4] = sc.word;
      lane_phase[count_copy % 4] = sc.phase;
      lane_high[count_copy % 4] = count_copy[13:2];
      if (c == 0) origin_set = 0;

      // lanes
      if (t == 0) begin
        segment_min = 32767;
        segment_max = -32768;
        segment_peak = 0;
        segment_count = 0;
      end
      foreach (moments[j]) moments[j] = 0;
      valid_lanes = 0;
      for (int i = 0; i < LANES; i++) begin
        bit [23:0] stamp = ts_time[24*i +: 24];
        bit [13:0] whole = stamp[23:10];
        int fraction = {22'd0, stamp[9:0]};
        int aligned_cycle = c - int'(2'(count_copy - whole));
        bit [33:0] reference;
        int e;
        longint weight;
        if (!ts_valid[i]) continue;
        if (aligned_cycle < 0 || whole[13:2] != lane_high[whole % 4]) begin
          if (misaligned != 16'hFFFF) misaligned++;
          continue;
        end
        reference = {lane_phase[whole % 4], 10'd0} + 34'(lane_word[whole % 4]) * 34'(fraction);
        if (!origin_set) begin
          origin = reference[33:18];
          origin_set = 1;
        end
        e = int'(signed'(16'(reference[33:18] - origin)));
        lane_valid[i] = 1;
        lane_error[i] = e;
        valid_lanes++;
        taken++;
        weight = 1;
        for (int j = 0; j <= FIT_ORDER; j++) begin
          moments[j] += longint'(e) * weight;
          weight *= longint'(i);
        end
        if (e < segment_min) segment_min = e;
        if (e > segment_max) segment_max = e;
        if ((e < 0 ? -e : e) > segment_peak) segment_peak = (e < 0 ? -e : e);
        segment_count++;
      end

      // accumulator cascade
      previous = accumulator;
      for (int q = 0; q < SUMS; q++) begin
        if (t == 0)
          accumulator[q] = SUM_M[q] == 0 ? moments[SUM_J[q]] : 0;
        else if (SUM_M[q] == 0)
          accumulator[q] = wrap56(previous[q] + moments[SUM_J[q]]);
        else
          accumulator[q] = wrap56(previous[q] + previous[SUM_PREVIOUS[q]]);
      end

      // capture
      decimation = {29'd0, control[4:2]};
      if (control[1] && c % (1 << decimation) == 0) begin
        bit [31:0] capture_word;
        capture_word = {4'(c >> sc.shift), 4'(valid_lanes), 8'(c), 16'(lane_error[control[7:5]])};
        if (status[2 + capture_buffer]) begin
          if (capture_drops != 16'hFFFF) capture_drops++;
        end else begin
          capture[capture_buffer][capture_address] = capture_word;
          capture_known[capture_buffer][capture_address] = 1;
          capture_address++;
          if (capture_address == 256) begin
            set_status(2 + capture_buffer);
            capture_address = 0;
            capture_buffer = 1 - capture_buffer;
          end
        end
      end

      // segment end
      if (t == length - 1) begin
        update_t u;
        segment_check_t check;
        u.last_sample = edge_count;
        u.shadow_edge = edge_count + longint'(SHADOW_DELAY);
        u.write_edge = edge_count + longint'(WRITE_DELAY);
        u.profile = sc.profile;
        u.segment = c >> sc.shift;
        u.shift = sc.shift;
        u.step = sc.step;
        u.slope = sc.slope;
        u.sums = accumulator;
        compute_increments(u.sums, u.shift, u.step, u.delta);
        updates.push_back(u);
        check.due = edge_count + longint'(LIMIT_DELAY);
        check.profile = sc.profile;
        check.segment = u.segment;
        check.limit = sc.limit;
        check.minimum = segment_min;
        check.maximum = segment_max;
        check.peak = segment_peak;
        check.count = segment_count;
        check.verdict = -1;
        checks.push_back(check);
      end
    endfunction

    // UPDATE ARITHMETIC
    static function void compute_increments(longint sums [SUMS], int s, int step,
                                            output int delta [LEARNED]);
      logic signed [127:0] v;
      logic signed [127:0] term;
      longint u [FIT_ORDER+1];
      longint acc;
      int shift;
      for (int n = 0; n <= FIT_ORDER; n++) begin
        v = 0;
        for (int q = 0; q < SUMS; q++) begin
          term = {{64{sums[q][63]}}, sums[q]};
          term = term * MOMENT_WEIGHT[n][q];
          v = v + term;
        end
        shift = 4*n + 3 + s*(n + 1) - 24;
        if (shift >= 0)
          v = v >>> shift;
        else
          v = v <<< -shift;
        u[n] = longint'(v);
      end
      for (int k = 0; k < LEARNED; k++) begin
        acc = 0;
        for (int n = 0; n <= FIT_ORDER; n++) acc += longint'(FIT_WEIGHT[k][n]) * u[n];
        delta[k] = int'(saturate(round_half_even(acc, 16 + s + step), 24));
      end
    endfunction

    // UPDATE ENGINE EVENTS
    local function void run_updates();
      for (int n = 0; n < updates.size(); n++) begin
        if (updates[n].shadow_edge == edge_count) updates[n].store = moment_arm(updates[n].segment);
        if (updates[n].store) moment_store(updates[n]);
      end

      // LEARN is taken at the edge after the shadow transfer, before that edge's commits, so that
      // a write committed at X + 6 still applies to the update.
      for (int n = 0; n < updates.size(); n++)
        if (updates[n].shadow_edge == edge_count - 1) updates[n].learn = control[0];

      for (int n = 0; n < updates.size(); n++) begin
        if (updates[n].write_edge != edge_count) continue;
        if (ramp_read && updates[n].learn) begin
          updates[n].write_edge++;
          continue;
        end
        table_write(updates[n]);
        updates.delete(n);
        n--;
      end
    endfunction

    // MOMENT BUFFER
    local function bit moment_arm(int segment);
      if (moment_state == MOMENT_WAIT && segment == 0) moment_state = MOMENT_ARMED;
      return moment_state == MOMENT_ARMED;
    endfunction

    // MOMENT_FULL rises in segment 15 with the last two writes still on their way, and those land
    // even if the flag is cleared meanwhile.
    local function void moment_store(update_t u);
      longint step = edge_count - u.last_sample;
      int entry;
      if (step >= longint'(MOMENT_WRITE_DELAY) && step < longint'(MOMENT_WRITE_DELAY + SUMS)) begin
        entry = u.segment * 16 + int'(step) - MOMENT_WRITE_DELAY;
        moment[entry] = u.sums[int'(step) - MOMENT_WRITE_DELAY];
        moment_known[entry] = 1;
      end
      if (u.segment == SEGMENTS - 1 && step == longint'(MOMENT_FULL_DELAY)) begin
        moment_state = MOMENT_HELD;
        set_status(4);
      end
    endfunction

    local function void table_write(update_t u);
      int entry = u.profile * 16 + u.segment;
      if (u.learn) begin
        if (!table_known[entry]) begin
          note_unknown($sformatf("update of unwritten correction entry 0x%02x at edge %0d", entry, edge_count));
        end else begin
          for (int k = 0; k < LEARNED; k++)
            table_coef[entry][k] = int'(saturate(longint'(table_coef[entry][k]) + longint'(u.delta[k]), 24));
        end
        gain[u.profile] = 16'(saturate(longint'(signed'(gain[u.profile])) - sign_of(u.delta[1]) * sign_of(u.slope), 16));
        if (edge_count - u.last_sample > longint'(DEADLINE)) set_status(1);
      end
      deadline = int'(edge_count + 1 - u.last_sample);
      last_update = u;
      updates_finished++;
    endfunction

    // LIMIT MONITOR AT SEGMENT END
    local function void run_checks();
      while (checks.size() > 0 && checks[0].due == edge_count) begin
        segment_check_t check = checks.pop_front();
        if (check.peak > check.limit || check.count < int'(min_valid)) set_status(0);
        history_update(check);
      end
    endfunction

    function void history_update(segment_check_t check);
      int entry = check.profile * 16 + check.segment;
      bit exceeded = check.verdict >= 0 ? check.verdict != 0 : check.peak > check.limit || check.count < int'(min_valid);
      bit [15:0] low;
      bit [15:0] high;
      bit [15:0] exceedances;
      bit [15:0] chirps;
      if (!history_known[entry]) begin
        note_unknown($sformatf("history update of unwritten entry 0x%02x at edge %0d", entry, edge_count));
        return;
      end
      recent_check = check;
      recent_history = history[entry];
      recent_check_edge = edge_count;
      {chirps, exceedances, high, low} = history[entry];
      if (chirps != 16'hFFFF) chirps++;
      if (exceeded && exceedances != 16'hFFFF) exceedances++;
      if (check.count > 0) begin
        if (check.minimum < int'(signed'(low))) low = 16'(check.minimum);
        if (check.maximum > int'(signed'(high))) high = 16'(check.maximum);
      end
      history[entry] = {chirps, exceedances, high, low};
    endfunction

    // The monitor's read-modify-write edge is not seen at the ports, so a reset near it may
    // leave the entry old or new. These give the other outcome.
    function void undo_recent_history();
      history[recent_check.profile * 16 + recent_check.segment] = recent_history;
      recent_check_edge = -1000;
    endfunction

    function void finish_dropped_history();
      foreach (dropped_checks[i]) history_update(dropped_checks[i]);
      dropped_checks.delete();
    endfunction

    // CONFIGURATION ITEMS
    function bit item_valid(bit [3:0] target, bit [7:0] address, bit [95:0] data, output bit [7:0] code);
      code = 0;
      case (target)
        0: if (!(address <= 8'h05 || (address >= 8'h10 && address <= 8'h1F))) code = 3;
        1: begin
          if (address >= 8'(PROFILES)) code = 3;
          else if (data[67:64] < 6 || data[67:64] > 10) code = 5;
        end
        2, 3, 4, 5, 6: code = 0;
        default: code = 2;
      endcase
      return code == 0;
    endfunction

    function bit [95:0] item_read(bit [3:0] target, bit [7:0] address);
      bit [95:0] data = 0;
      int entry = {24'd0, address};
      item_unknown = 0;
      case (target)
        0: data[31:0] = register_read(address);
        1: if (address < 8'(PROFILES)) begin
          data[27:0] = profiles[address[3:0]].start;
          data[55:32] = 24'(profiles[address[3:0]].slope);
          data[67:64] = 4'(profiles[address[3:0]].shift);
          data[71:68] = 4'(profiles[address[3:0]].step);
          data[95:80] = 16'(profiles[address[3:0]].limit);
        end
        2: begin
          item_unknown = !table_known[entry];
          for (int k = 0; k < 4; k++) data[24*k +: 24] = 24'(table_coef[entry][k]);
        end
        3: begin
          item_unknown = !moment_known[entry];
          data[63:0] = moment[entry];
        end
        4: begin
          item_unknown = !history_known[entry];
          data[63:0] = history[entry];
        end
        5, 6: begin
          item_unknown = !capture_known[target - 5][entry];
          data[31:0] = capture[target - 5][entry];
        end
        default: ;
      endcase
      return data;
    endfunction

    local function bit [31:0] register_read(bit [7:0] address);
      case (address)
        8'h00: return BLOCK_ID;
        8'h01: return {24'd0, control};
        8'h02: return {25'd0, chirp_active, busy, status};
        8'h03: return {16'd0, min_valid};
        8'h04: return {16'd0, capture_drops};
        8'h05: return {16'd0, misaligned};
        default:
          if (address >= 8'h10 && address <= 8'h1F) return {16'd0, gain[address[3:0]]};
      endcase
      return 0;
    endfunction

    function void item_write(bit [3:0] target, bit [7:0] address, bit [95:0] data);
      bit [7:0] code;
      int entry = {24'd0, address};
      if (!item_valid(target, address, data, code)) return;
      case (target)
        0: register_write(address, data[31:0]);
        1: profiles[address[3:0]] = '{start: data[27:0], slope: sext24(data[55:32]), shift: int'(data[67:64]),
                                 step: int'(data[71:68]), limit: int'(data[95:80])};
        2: begin
          for (int k = 0; k < 4; k++) table_coef[entry][k] = sext24(data[24*k +: 24]);
          table_known[entry] = 1;
        end
        4: begin
          history[entry] = data[63:0];
          history_known[entry] = 1;
        end
        default: ;
      endcase
    endfunction

    local function void register_write(bit [7:0] address, bit [31:0] value);
      bit [4:0] cleared;
      case (address)
        8'h01: control = value[7:0];
        8'h02: begin
          // A flag set at this edge stays set.
          cleared = value[4:0] & status & ~status_set;
          status = status & ~cleared;
          if (cleared[4] && moment_state == MOMENT_HELD) moment_state = MOMENT_WAIT;
        end
        8'h03: min_valid = value[15:0];
        8'h04: capture_drops = 0;
        8'h05: misaligned = 0;
        default:
          if (address >= 8'h10 && address <= 8'h1F) gain[address[3:0]] = value[15:0];
      endcase
    endfunction

    // INTROSPECTION
    function int chirp_cycle();
      return chirp_active ? cycle : -1;
    endfunction

    function int segment_shift_active();
      return chirp_active ? chirp.shift : -1;
    endfunction

    function bit [27:0] ideal_word();
      return chirp_active ? word : fcw;
    endfunction

    function bit [95:0] coefficients(int profile, int segment);
      bit [95:0] data;
      for (int k = 0; k < 4; k++) data[24*k +: 24] = 24'(table_coef[profile * 16 + segment][k]);
      return data;
    endfunction

    function longint edges_taken();
      return taken;
    endfunction

    function int last_deadline();
      return deadline;
    endfunction

  endclass

endpackage
