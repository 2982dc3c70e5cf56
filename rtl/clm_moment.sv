// Lane-moment trees, cascade accumulators and the shadow sums of the last segment.
module clm_moment
  import clm_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [LANES*ERROR_BITS-1:0] lane_error,
  input  logic [LANES-1:0]            lane_valid,
  input  cycle_info_t                 lane_info,
  output logic                        shadow_event,
  output update_job_t                 shadow_job,
  input  logic [3:0]                  sum_select,
  output logic [SUM_BITS-1:0]         sum_selected
);

  // SUM NUMBERING
  function automatic int sum_level(int q);
    if (q >= NUM_SUMS) begin
      return 0;
    end
    if (FIT_ORDER == 3) begin
      return int'(clm_update_const_pkg::SUM_M_ORDER3[q]);
    end
    if (FIT_ORDER == 2) begin
      return int'(clm_update_const_pkg::SUM_M_ORDER2[q]);
    end
    return 0;
  endfunction

  function automatic int sum_power(int q);
    if (q >= NUM_SUMS) begin
      return 0;
    end
    if (FIT_ORDER == 3) begin
      return int'(clm_update_const_pkg::SUM_J_ORDER3[q]);
    end
    if (FIT_ORDER == 2) begin
      return int'(clm_update_const_pkg::SUM_J_ORDER2[q]);
    end
    return 0;
  endfunction

  function automatic int sum_index(int level, int power);
    for (int q = 0; q < NUM_SUMS; q++) begin
      if (sum_level(q) == level && sum_power(q) == power) begin
        return q;
      end
    end
    return 0;
  endfunction

  // LANE WEIGHTS
  function automatic int lane_weight(int lane, int power);
    int weight;
    weight = 1;
    for (int k = 0; k < power; k++) begin
      weight = weight * lane;
    end
    return weight;
  endfunction

  // Bits of L_j: the error bits plus the bits of the summed weights.
  function automatic int level_bits(int power);
    int total;
    int bits;
    total = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      total = total + lane_weight(lane, power);
    end
    bits = 0;
    while ((1 << bits) < total) begin
      bits = bits + 1;
    end
    return ERROR_BITS + bits;
  endfunction

  // Canonical signed digit of a weight at one bit position: -1, 0 or +1.
  function automatic int weight_digit(int weight, int position);
    int rest;
    int digit;
    rest = weight;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      digit = 0;
      if (rest % 2 != 0) begin
        digit = 2 - rest % 4;
        rest = rest - digit;
      end
      if (bit_index == position) begin
        return digit;
      end
      rest = rest / 2;
    end
    return 0;
  endfunction

  // Partial products of one tree, counted lane by lane and bit by bit.
  function automatic int product_count(int power);
    int count;
    count = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int position = 0; position < 16; position++) begin
        if (weight_digit(lane_weight(lane, power), position) != 0) begin
          count = count + 1;
        end
      end
    end
    return count;
  endfunction

  // Lane, shift and sign of partial product number `row`: {negative, lane, shift}.
  function automatic int product_form(int power, int row);
    int count;
    int digit;
    count = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int position = 0; position < 16; position++) begin
        digit = weight_digit(lane_weight(lane, power), position);
        if (digit != 0) begin
          if (count == row) begin
            return (digit < 0 ? 256 : 0) + lane * 16 + position;
          end
          count = count + 1;
        end
      end
    end
    return 0;
  endfunction

  // A partial product takes the offset error u = e + 2^15 (or its complement), so its rows
  // need no sign extension; the offsets of all rows meet in one constant row.
  function automatic longint product_offset(int power);
    longint offset;
    int form;
    offset = 0;
    for (int row = 0; row < product_count(power); row++) begin
      form = product_form(power, row);
      if (form >= 256) begin
        offset = offset + ((longint'(1) - longint'(32768)) <<< (form % 16));
      end else begin
        offset = offset - (longint'(32768) <<< (form % 16));
      end
    end
    return offset;
  endfunction

  // LANE ERRORS
  logic [ERROR_BITS-1:0] lane_offset [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [ERROR_BITS-1:0] masked;
    assign masked = lane_valid[lane] ? lane_error[ERROR_BITS*lane +: ERROR_BITS] : '0;
    assign lane_offset[lane] = {~masked[ERROR_BITS-1], masked[ERROR_BITS-2:0]};
  end

  // CYCLE FLAGS
  logic tree_valid_q;
  logic tree_first_q;
  logic tree_last_q;
  logic level_valid_q;
  logic level_first_q;
  logic level_last_q;
  logic sums_last_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tree_valid_q <= 1'b0;
      tree_first_q <= 1'b0;
      tree_last_q <= 1'b0;
      level_valid_q <= 1'b0;
      level_first_q <= 1'b0;
      level_last_q <= 1'b0;
      sums_last_q <= 1'b0;
      shadow_event <= 1'b0;
    end else begin
      tree_valid_q <= lane_info.valid;
      tree_first_q <= lane_info.first;
      tree_last_q <= lane_info.last;
      level_valid_q <= tree_valid_q;
      level_first_q <= tree_first_q;
      level_last_q <= tree_last_q;
      sums_last_q <= level_valid_q & level_last_q;
      shadow_event <= sums_last_q;
    end
  end

  // LANE-MOMENT TREES
  logic [SUM_BITS-1:0] level_value [FIT_ORDER+1];

  for (genvar power = 0; power <= FIT_ORDER; power++) begin : g_tree
    localparam int BITS = level_bits(power);
    localparam int PRODUCTS = product_count(power);
    localparam int ROWS = PRODUCTS + 1;
    localparam longint OFFSET = product_offset(power);

    logic [BITS-1:0] rows [ROWS];

    for (genvar row = 0; row < PRODUCTS; row++) begin : g_row
      localparam int FORM = product_form(power, row);
      localparam int LANE = (FORM / 16) % 16;
      localparam int SHIFT = FORM % 16;
      logic [ERROR_BITS-1:0] operand;
      if (FORM >= 256) begin : g_negative
        assign operand = ~lane_offset[LANE];
      end else begin : g_positive
        assign operand = lane_offset[LANE];
      end
      assign rows[row] = BITS'(operand) << SHIFT;
    end
    assign rows[PRODUCTS] = OFFSET[BITS-1:0];

    // Carry-save reduction, three rows into two until two are left
    logic [BITS-1:0] reduced [ROWS];

    always_comb begin
      int count;
      int groups;
      logic [BITS-1:0] a;
      logic [BITS-1:0] b;
      logic [BITS-1:0] c;
      reduced = rows;
      count = ROWS;
      for (int level = 0; level < ROWS; level++) begin
        groups = count / 3;
        for (int group = 0; group < ROWS / 3; group++) begin
          if (group < groups) begin
            a = reduced[3*group];
            b = reduced[3*group+1];
            c = reduced[3*group+2];
            reduced[2*group] = a ^ b ^ c;
            reduced[2*group+1] = ((a & b) | (a & c) | (b & c)) << 1;
          end
        end
        for (int row = 0; row < ROWS; row++) begin
          if (row >= 3 * groups && row < count) begin
            reduced[row-groups] = reduced[row];
          end
        end
        count = count - groups;
      end
    end

    // Carry-save pair, then L_j
    logic [BITS-1:0] save_sum_q;
    logic [BITS-1:0] save_carry_q;
    logic [BITS-1:0] level_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        save_sum_q <= '0;
        save_carry_q <= '0;
        level_q <= '0;
      end else begin
        save_sum_q <= reduced[0];
        save_carry_q <= reduced[1];
        level_q <= save_sum_q + save_carry_q;
      end
    end

    assign level_value[power] = SUM_BITS'(signed'(level_q));
  end

  // CASCADE ACCUMULATORS
  // They hold between chirps, so only cycles of a chirp clock them.
  logic sums_clk;

  clm_clock_gate u_sums_gate (
    .clk(clk),
    .enable(level_valid_q),
    .scan_en(scan_en),
    .gated_clk(sums_clk)
  );

  // Each sum is held as a low half, a high half and the low half's carry, which the high
  // half takes in one cycle later. The 56-bit add then splits into two 28-bit adds per
  // cycle, and the value low + 2^28 * (high + carry) stays exact modulo 2^56.
  localparam int LOW_BITS = SUM_BITS / 2;
  localparam int HIGH_BITS = SUM_BITS - LOW_BITS;

  logic [LOW_BITS-1:0] low_q [NUM_SUMS];
  logic [HIGH_BITS-1:0] high_q [NUM_SUMS];
  logic [NUM_SUMS-1:0] carry_q;                   // packed, as shadow_carry_q

  for (genvar q = 0; q < NUM_SUMS; q++) begin : g_sum
    localparam int LEVEL = sum_level(q);
    localparam int POWER = sum_power(q);

    if (LEVEL == 0) begin : g_first
      logic [LOW_BITS:0] low_next;
      assign low_next = {1'b0, low_q[q]} + {1'b0, level_value[POWER][LOW_BITS-1:0]};

      always_ff @(posedge sums_clk or negedge rst_n) begin
        if (!rst_n) begin
          low_q[q] <= '0;
          high_q[q] <= '0;
          carry_q[q] <= 1'b0;
        end else if (level_first_q) begin
          low_q[q] <= level_value[POWER][LOW_BITS-1:0];
          high_q[q] <= level_value[POWER][SUM_BITS-1:LOW_BITS];
          carry_q[q] <= 1'b0;
        end else begin
          low_q[q] <= low_next[LOW_BITS-1:0];
          high_q[q] <= high_q[q] + level_value[POWER][SUM_BITS-1:LOW_BITS] + HIGH_BITS'(carry_q[q]);
          carry_q[q] <= low_next[LOW_BITS];
        end
      end
    end else begin : g_cascade
      localparam int PREVIOUS = sum_index(LEVEL - 1, POWER);
      logic [LOW_BITS:0] low_next;
      assign low_next = {1'b0, low_q[q]} + {1'b0, low_q[PREVIOUS]};

      always_ff @(posedge sums_clk or negedge rst_n) begin
        if (!rst_n) begin
          low_q[q] <= '0;
          high_q[q] <= '0;
          carry_q[q] <= 1'b0;
        end else if (level_first_q) begin
          low_q[q] <= '0;
          high_q[q] <= '0;
          carry_q[q] <= 1'b0;
        end else begin
          low_q[q] <= low_next[LOW_BITS-1:0];
          high_q[q] <= high_q[q] + high_q[PREVIOUS] + HIGH_BITS'(carry_q[PREVIOUS]) + HIGH_BITS'(carry_q[q]);
          carry_q[q] <= low_next[LOW_BITS];
        end
      end
    end
  end

  // JOB OF THE ENDING SEGMENT
  logic job_clk;
  update_job_t job_pending_q;

  clm_clock_gate u_job_gate (
    .clk(clk),
    .enable(lane_info.valid & lane_info.last),
    .scan_en(scan_en),
    .gated_clk(job_clk)
  );

  always_ff @(posedge job_clk or negedge rst_n) begin
    if (!rst_n) begin
      job_pending_q <= '0;
    end else begin
      job_pending_q.segment <= lane_info.segment;
      job_pending_q.profile <= lane_info.profile;
      job_pending_q.shift <= lane_info.shift;
      job_pending_q.step <= lane_info.step;
      job_pending_q.slope_negative <= lane_info.slope_negative;
      job_pending_q.slope_zero <= lane_info.slope_zero;
    end
  end

  // SHADOW TRANSFER
  logic shadow_clk;
  logic [LOW_BITS-1:0] shadow_low_q [NUM_SUMS];
  logic [HIGH_BITS-1:0] shadow_high_q [NUM_SUMS];
  logic [NUM_SUMS-1:0] shadow_carry_q;  // packed: tools name the bits of a 1-bit unpacked array differently

  clm_clock_gate u_shadow_gate (
    .clk(clk),
    .enable(sums_last_q),
    .scan_en(scan_en),
    .gated_clk(shadow_clk)
  );

  always_ff @(posedge shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int q = 0; q < NUM_SUMS; q++) begin
        shadow_low_q[q] <= '0;
        shadow_high_q[q] <= '0;
      end
      shadow_carry_q <= '0;
      shadow_job <= '0;
    end else begin
      shadow_low_q <= low_q;
      shadow_high_q <= high_q;
      for (int q = 0; q < NUM_SUMS; q++) begin
        shadow_carry_q[q] <= carry_q[q];
      end
      shadow_job <= job_pending_q;
    end
  end

  // SUM SELECT
  // The pending carry joins the high half here. No reset: the register writes the moment
  // buffer, and a reset in mid-write must not move its data. Selects past the last sum
  // give 0, so that every tool builds the same function.
  logic [LOW_BITS-1:0] select_low;
  logic [HIGH_BITS-1:0] select_high;
  logic select_carry;

  always_comb begin
    select_low = '0;
    select_high = '0;
    select_carry = 1'b0;
    for (int q = 0; q < NUM_SUMS; q++) begin
      if (sum_select == 4'(q)) begin
        select_low = shadow_low_q[q];
        select_high = shadow_high_q[q];
        select_carry = shadow_carry_q[q];
      end
    end
  end

  always_ff @(posedge clk) begin
    sum_selected <= {select_high + HIGH_BITS'(select_carry), select_low};
  end

endmodule
