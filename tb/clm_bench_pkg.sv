package clm_bench_pkg;
  import clm_model_pkg::*;

  // PACKET FIELDS
  localparam int OP_WRITE = 1;
  localparam int OP_READ = 2;
  localparam int OP_FILL = 3;

  localparam int TARGET_REGISTERS = 0;
  localparam int TARGET_PROFILES = 1;
  localparam int TARGET_TABLE = 2;
  localparam int TARGET_MOMENTS = 3;
  localparam int TARGET_HISTORY = 4;
  localparam int TARGET_CAPTURE0 = 5;
  localparam int TARGET_CAPTURE1 = 6;

  localparam int CODE_DONE = 0;
  localparam int CODE_BAD_OP = 1;
  localparam int CODE_BAD_TARGET = 2;
  localparam int CODE_BAD_RANGE = 3;
  localparam int CODE_READ_ONLY = 4;
  localparam int CODE_BAD_VALUE = 5;
  localparam int CODE_RAMP_RESET = 6;

  localparam int REG_ID = 8'h00;
  localparam int REG_CONTROL = 8'h01;
  localparam int REG_STATUS = 8'h02;
  localparam int REG_MIN_VALID = 8'h03;
  localparam int REG_CAPTURE_DROPS = 8'h04;
  localparam int REG_MISALIGNED = 8'h05;
  localparam int REG_GAIN = 8'h10;

  // tomato_clm_c3 is built at FIT_ORDER 3, tomato_clm at 2. The sums are numbered by m, then j,
  // with m + j <= FIT_ORDER.
`ifdef TOMATO_CLM_C3
  localparam int FIT_ORDER = 3;
`else
  localparam int FIT_ORDER = 2;
`endif
  localparam int SUM_COUNT = (FIT_ORDER + 1) * (FIT_ORDER + 2) / 2;
  localparam int MOMENT_FULL_EDGE = FIT_ORDER == 3 ? 26 : 16;    // X + this in segment 15
  localparam bit [31:0] BLOCK_IDENTITY = {28'h434_C4D0, 4'(FIT_ORDER)};

  function automatic int sum_m(int q);
    int n = 0;
    for (int m = 0; m <= FIT_ORDER; m++)
      for (int j = 0; j <= FIT_ORDER - m; j++) begin
        if (n == q) return m;
        n++;
      end
    return -1;
  endfunction

  function automatic int sum_j(int q);
    int n = 0;
    for (int m = 0; m <= FIT_ORDER; m++)
      for (int j = 0; j <= FIT_ORDER - m; j++) begin
        if (n == q) return j;
        n++;
      end
    return -1;
  endfunction

  function automatic int item_size(int target);
    case (target)
      TARGET_REGISTERS: return 1;
      TARGET_PROFILES: return 3;
      TARGET_TABLE: return 3;
      TARGET_MOMENTS: return 2;
      TARGET_HISTORY: return 2;
      TARGET_CAPTURE0, TARGET_CAPTURE1: return 1;
      default: return 0;
    endcase
  endfunction

  function automatic bit register_listed(longint address);
    return (address >= 0 && address <= 5) || (address >= 16 && address <= 31);
  endfunction

  function automatic bit item_in_range(int target, longint address);
    case (target)
      TARGET_REGISTERS: return register_listed(address);
      TARGET_PROFILES: return address >= 0 && address <= 15;
      default: return address >= 0 && address <= 255;
    endcase
  endfunction

  // ITEM LAYOUTS
  function automatic bit [95:0] table_item(int a0, int a1, int a2, int a3);
    return {24'(a3), 24'(a2), 24'(a1), 24'(a0)};
  endfunction

  function automatic bit [95:0] profile_item(bit [27:0] start, int slope, int shift, int step, int limit);
    bit [95:0] item = 0;
    item[27:0] = start;
    item[55:32] = 24'(slope);
    item[67:64] = 4'(shift);
    item[71:68] = 4'(step);
    item[95:80] = 16'(limit);
    return item;
  endfunction

  function automatic bit [95:0] history_item(int minimum, int maximum, int exceedances, int chirps);
    bit [95:0] item = 0;
    item[15:0] = 16'(minimum);
    item[31:16] = 16'(maximum);
    item[47:32] = 16'(exceedances);
    item[63:48] = 16'(chirps);
    return item;
  endfunction

  function automatic int signed24(bit [23:0] value);
    return int'(signed'(value));
  endfunction

  function automatic int signed16(bit [15:0] value);
    return int'(signed'(value));
  endfunction

  // MODEL CANDIDATE
  // One possible state of the block. Several stand side by side while the commit edge
  // of a configuration item is not yet known from the ports.
  class bench_candidate;
    clm_model model;
    int applied [int];                 // write item key -> commit stamp
    bit [95:0] seen [int][$];          // read item key -> values the item could return
    int group;
    int born;                          // ramp edge at which this outcome split off

    function new(clm_model model = null);
      this.model = model;
      group = 0;
      born = 0;
    endfunction

    function bench_candidate clone(int now);
      bench_candidate twin = new(model.copy());
      twin.applied = applied;
      twin.seen = seen;
      twin.group = group;
      twin.born = now;
      return twin;
    endfunction

    // Only a change is kept, so a value can appear twice when it comes back.
    function void note_read(int key, bit [95:0] value);
      if (seen.exists(key) && seen[key].size() > 0 && seen[key][seen[key].size() - 1] == value) return;
      seen[key].push_back(value);
    endfunction

    function bit could_read(int key, bit [95:0] value);
      bit [95:0] values [$];
      if (!seen.exists(key)) return 0;
      values = seen[key];
      foreach (values[i])
        if (values[i] == value) return 1;
      return 0;
    endfunction
  endclass

  // CONFIGURATION PACKET
  class cfg_packet;
    int id;
    bit [3:0] op;
    bit [3:0] target;
    bit [7:0] count;
    bit [15:0] address;
    bit [31:0] data_words [$];
    bit [95:0] items [$];              // items the packet writes, one for a fill
    bit track;                         // follow every possible commit edge
    string label;

    // prediction
    int expected_code;
    int good_items;                    // items written when the packet is done
    int answer_data_words;

    // progress
    bit accepted;
    bit done;
    bit lost;
    bit poisoned;                      // a ramp reset met the packet in flight
    realtime header_time;
    realtime status_time;
    int header_edge;                   // last ramp edge before the header was taken
    int data_edge;                     // the same for the last data word
    realtime data_time;
    int status_edge;                   // the same for the status word
    int words_sent;
    bit [31:0] answer [$];
    int code;

    function new(int op, int target, int count, int address);
      this.op = 4'(op);
      this.target = 4'(target);
      this.count = 8'(count);
      this.address = 16'(address);
      track = 0;
      label = "";
      accepted = 0;
      done = 0;
      lost = 0;
      poisoned = 0;
      words_sent = 0;
      code = -1;
    endfunction

    function bit [31:0] header();
      return {op, target, count, address};
    endfunction

    function int item_count();
      return int'(count) + 1;
    endfunction

    function bit [7:0] item_address(int index);
      return 8'(int'(address) + index);
    endfunction

    function bit is_read();
      return op == OP_READ;
    endfunction

    function bit writes_items();
      return op == OP_WRITE || op == OP_FILL;
    endfunction

    function bit [95:0] item_data(int index);
      return op == OP_FILL ? items[0] : items[index];
    endfunction

    // Header errors in the order 1, 2, 4, 3, then the value of each item.
    function void predict(clm_model model);
      bit [7:0] item_code;
      expected_code = CODE_DONE;
      good_items = 0;
      if (op != OP_WRITE && op != OP_READ && op != OP_FILL) expected_code = CODE_BAD_OP;
      else if (target > TARGET_CAPTURE1) expected_code = CODE_BAD_TARGET;
      else if (writes_items() && (target == TARGET_MOMENTS || target == TARGET_CAPTURE0 || target == TARGET_CAPTURE1))
        expected_code = CODE_READ_ONLY;
      else begin
        for (int i = 0; i < item_count(); i++)
          if (!item_in_range(target, longint'(address) + i)) expected_code = CODE_BAD_RANGE;
      end
      if (expected_code == CODE_DONE) begin
        good_items = item_count();
        if (writes_items()) begin
          for (int i = 0; i < item_count(); i++) begin
            void'(model.item_valid(target, item_address(i), item_data(i), item_code));
            if (item_code != 0) begin
              expected_code = item_code;
              good_items = op == OP_FILL ? 0 : i;
              break;
            end
          end
        end
      end
      answer_data_words = (is_read() && expected_code == CODE_DONE) ? item_count() * item_size(target) : 0;
    endfunction

    function bit [31:0] status_word(int code);
      return {op, target, count, address[7:0], 8'(code)};
    endfunction

    function bit [95:0] answer_item(int index);
      bit [95:0] value = 0;
      int size = item_size(target);
      for (int w = 0; w < size; w++) value[32*w +: 32] = answer[index * size + w];
      return value;
    endfunction

    function string describe();
      return $sformatf("packet %0d (%s op %0d target %0d count %0d address 0x%04x)",
                       id, label, op, target, count, address);
    endfunction
  endclass

  // COMMIT WINDOWS
  class write_window;
    cfg_packet packet;
    int index;
    int key;
    bit open;
    bit dead;
    bit forked;
    realtime open_time;
    int last_commit;                   // last ramp edge at which a reset still lets it commit

    function new(cfg_packet packet, int index);
      this.packet = packet;
      this.index = index;
      key = packet.id * 512 + index;
      open = 0;
      dead = 0;
      forked = 0;
      last_commit = 32'h7FFF_FFFF;
    endfunction
  endclass

  class read_window;
    cfg_packet packet;
    int index;
    int key;
    bit open;
    bit dead;
    realtime open_time;

    function new(cfg_packet packet, int index);
      this.packet = packet;
      this.index = index;
      key = packet.id * 512 + index;
      open = 0;
      dead = 0;
    endfunction
  endclass

  // CHIRPS SEEN AT THE PORTS
  class chirp_record;
    int number;
    int start_edge;                    // edge n that sampled the start pulse
    int profile;
    int shift;
    int first_edge;                    // E(0) = n + 8
    int last_edge;                     // E(16 N - 1), or n' + 7 after a restart
    bit truncated;
    bit cancelled;
    bit [27:0] start_word;
    int slope;
    real error_sum;
    int error_cycles;
    longint aligned_edges;
    longint misaligned_edges;
    bit [95:0] first_entry;
    bit first_entry_known;

    // ideal word, phase and count copy of the last four cycles, indexed by K mod 4
    bit [27:0] recent_word [4];
    bit [23:0] recent_phase [4];
    bit [11:0] recent_high [4];
    bit [23:0] next_phase;
    bit origin_set;
    bit [15:0] origin;
    int origin_cycle;
    int origin_lane;

    // samples kept for the bench's own fit, per segment
    int sample_cycle [16][$];
    int sample_lane [16][$];
    int sample_error [16][$];
    real segment_error_sum [16];
    int segment_error_cycles [16];

    // expected monitor and moment figures per segment, from the errors the spec gives
    longint sums [16][10];
    int segment_min [16];
    int segment_max [16];
    int segment_count [16];
    bit segment_complete [16];

    function new(int number, int start_edge, int profile, int shift, bit [27:0] start_word, int slope);
      this.number = number;
      this.start_edge = start_edge;
      this.profile = profile;
      this.shift = shift;
      this.start_word = start_word;
      this.slope = slope;
      first_edge = start_edge + 8;
      last_edge = first_edge + (16 << shift) - 1;
      truncated = 0;
      cancelled = 0;
      error_sum = 0.0;
      error_cycles = 0;
      aligned_edges = 0;
      misaligned_edges = 0;
      first_entry_known = 0;
      next_phase = 0;
      origin_set = 0;
      origin = 0;
      origin_cycle = -1;
      origin_lane = -1;
      for (int k = 0; k < 16; k++) begin
        for (int q = 0; q < 10; q++) sums[k][q] = 0;
        segment_min[k] = 32767;
        segment_max[k] = -32768;
        segment_count[k] = 0;
        segment_complete[k] = 0;
        segment_error_sum[k] = 0.0;
        segment_error_cycles[k] = 0;
      end
    endfunction

    // Called once per chirp cycle at its sampling edge, with the count copy K of that edge,
    // before the lanes are judged.
    function void advance(int c, bit [13:0] count);
      recent_word[count % 4] = ideal_word(c);
      recent_phase[count % 4] = next_phase;
      recent_high[count % 4] = count[13:2];
      next_phase = 24'(longint'(next_phase) + longint'(ideal_word(c)));
    endfunction

    // Alignment and phase error of one timestamp sampled for cycle c. The first aligned
    // sample of the chirp sets the phase origin.
    function bit lane_error(int c, int lane, bit [13:0] count, bit [23:0] timestamp, output int error);
      bit [13:0] whole = timestamp[23:10];
      int back = int'(2'(count - whole));
      bit [33:0] reference;
      error = 0;
      if (c - back < 0) return 0;
      if (whole[13:2] != recent_high[whole % 4]) return 0;
      reference = 34'({recent_phase[whole % 4], 10'd0}) + 34'(longint'(recent_word[whole % 4]) * longint'(timestamp[9:0]));
      if (!origin_set) begin
        origin = reference[33:18];
        origin_set = 1;
        origin_cycle = c;
        origin_lane = lane;
      end
      error = int'(signed'(16'(reference[33:18] - origin)));
      return 1;
    endfunction

    function void add_sample(int c, int lane, int error);
      int n = 1 << shift;
      int k = c >> shift;
      longint r = longint'(n - 1 - (c & (n - 1)));
      longint weight [4];
      longint power [4];
      weight[0] = 1;
      weight[1] = r;
      weight[2] = r * (r - 1) / 2;
      weight[3] = r * (r - 1) * (r - 2) / 6;
      power[0] = 1;
      power[1] = lane;
      power[2] = lane * lane;
      power[3] = lane * lane * lane;
      for (int q = 0; q < SUM_COUNT; q++) sums[k][q] += error * weight[sum_m(q)] * power[sum_j(q)];
      sample_cycle[k].push_back(c & (n - 1));
      sample_lane[k].push_back(lane);
      sample_error[k].push_back(error);
      if (error < segment_min[k]) segment_min[k] = error;
      if (error > segment_max[k]) segment_max[k] = error;
      segment_count[k]++;
    endfunction

    function int cycles();
      return 16 << shift;
    endfunction

    function bit [27:0] ideal_word(int c);
      return 28'(longint'(start_word) + longint'(c) * longint'(slope));
    endfunction
  endclass

  class deadline_watch;
    int last_sample;                   // X, the edge that samples the segment's last timestamps
    int profile;
    int segment;
    bit seen_high;

    function new(int last_sample, int profile, int segment);
      this.last_sample = last_sample;
      this.profile = profile;
      this.segment = segment;
      seen_high = 0;
    endfunction
  endclass

  // OSCILLATOR AND TIME-TO-DIGITAL CONVERTER
  // Frequency in 2^-24 divided cycles per ramp cycle. The phase is kept in the same unit and
  // the edges of a cycle are the integer crossings inside it. The phase runs on between chirps.
  // While pll_fcw is 0 (ramp reset) the loop holds its last word, so the converter goes on
  // delivering edges.
  class clm_oscillator;
    localparam longint ONE = 64'd1 << 24;
    int kind;                          // 0 ideal, 1 tuning curve, 2 constant offset, 3 step down at center,
                                       // 4 offset in segment 0 only, 5 offset and a square in segment time
    real amplitude;
    real center;
    real span;
    longint offset;
    longint phase;
    bit [27:0] held_word;

    function new();
      kind = 0;
      amplitude = 0.0;
      center = 8.5;
      span = 0.5;
      offset = 0;
      phase = longint'($urandom) & (ONE - 1);
      held_word = 28'h800_0000;
    endfunction

    // Moves the phase inside the current divided cycle to the given fraction.
    function void set_fraction(real fraction);
      phase = ((phase >>> 24) <<< 24) + longint'(fraction * real'(ONE));
    endfunction

    // Kind 5 adds amplitude (y^2 - 1/3) at segment time y. That part has no mean over a segment,
    // so the phase error returns to its level at the segment's start and cannot wrap over a chirp.
    function longint deviation(bit [27:0] word, int segment, real segment_time);
      real u;
      case (kind)
        1: begin
          u = (real'(word) / real'(ONE) - center) / span;
          return longint'($floor(amplitude * (0.8 * u * u - 0.5 * u * u * u + 0.2 * u - 0.25)));
        end
        2: return offset;
        3: return (real'(word) / real'(ONE) < center) ? offset : -offset;
        4: return segment == 0 ? offset : 0;
        5: return segment < 0 ? 0 : offset + longint'($floor(amplitude * (segment_time * segment_time - 1.0 / 3.0)));
        default: return 0;
      endcase
    endfunction

    function void cycle(bit [13:0] count, bit [27:0] word, int segment, real segment_time, output bit [191:0] times,
                        output bit [7:0] valid, output int edges, output longint frequency);
      longint crossing;
      longint position;
      if (word != 0) held_word = word;
      frequency = longint'(held_word) + deviation(held_word, segment, segment_time);
      if (frequency < 1) frequency = 1;
      crossing = (phase + ONE - 1) >>> 24;
      times = 0;
      valid = 0;
      edges = 0;
      position = (crossing <<< 24) - phase;
      while (position < frequency && edges < 64) begin
        if (edges < 8) begin
          times[24*edges +: 24] = {count, 10'((position * 1024) / frequency)};
          valid[edges] = 1;
        end
        edges++;
        crossing++;
        position = (crossing <<< 24) - phase;
      end
      phase += frequency;
    endfunction
  endclass

endpackage
