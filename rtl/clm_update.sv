// Update engine, which turns the shadow sums into new correction coefficients.
module clm_update
  import clm_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          shadow_event,
  input  update_job_t                   shadow_job,
  input  logic [SUM_BITS-1:0]           sum_selected,
  output logic [3:0]                    sum_select,
  input  logic                          corr_read_request,
  input  logic [7:0]                    corr_read_address,
  output logic [NUM_COEFS*COEF_BITS-1:0] corr_read_data,
  input  logic                          learn,
  input  logic                          moment_release,
  input  logic                          chirp_start_event,
  output logic                          update_busy,
  output logic                          moment_full,
  output logic                          alarm_update_event,
  input  logic                          item_valid,
  input  item_request_t                 item,
  output logic                          item_ack,
  output logic                          item_taken,   // an item is taken and not yet acknowledged
  output logic [ITEM_BITS-1:0]          item_read_data
);

  localparam int MOMENTS = FIT_ORDER + 1;                        // V_n and U_n, n = 0 .. FIT_ORDER
  localparam int LEARNED = NUM_LEARNED;
  localparam int SUM_PRODUCTS = NUM_WEIGHTS;                     // products into V_n
  localparam int MAC_BITS = 76;
  localparam int NORMAL_BITS = 40;                               // |U_n| < 2^39
  localparam int NORMAL_LEFT = 24 - 3 - SHIFT_MIN;               // largest left shift, U_0 at the shortest segment
  localparam int SLOTS = 64;
  localparam int WRITE_SLOT = WRITE_OFFSET - SHADOW_OFFSET - 3;  // table write enters the wrapper after this slot
  localparam int LATE_SLOT = UPDATE_DEADLINE - SHADOW_OFFSET;
  localparam int GAINS = 16;
  localparam int GAIN_BITS = 16;

  // FIXED TABLES
  function automatic int weight_entry(int moment, int sum);
    if (FIT_ORDER == 3) begin
      return int'(clm_update_const_pkg::WEIGHT_ORDER3[moment*NUM_SUMS+sum]);
    end
    if (FIT_ORDER == 2) begin
      return int'(clm_update_const_pkg::WEIGHT_ORDER2[moment*NUM_SUMS+sum]);
    end
    return 0;
  endfunction

  function automatic int increment_entry(int coefficient, int moment);
    if (FIT_ORDER == 3) begin
      return int'(clm_update_const_pkg::INCREMENT_ORDER3[coefficient*MOMENTS+moment]);
    end
    if (FIT_ORDER == 2) begin
      return int'(clm_update_const_pkg::INCREMENT_ORDER2[coefficient*MOMENTS+moment]);
    end
    return 0;
  endfunction

  // First product of the moment V_n: the nonzero W(n', q) of the rows n' < n.
  function automatic int group_start(int moment);
    int count;
    count = 0;
    for (int row = 0; row < moment; row++) begin
      for (int sum = 0; sum < NUM_SUMS; sum++) begin
        if (weight_entry(row, sum) != 0) begin
          count = count + 1;
        end
      end
    end
    return count;
  endfunction

  // SCHEDULE
  // The sum of product p is selected in slot p, where slot s is the cycle that follows
  // edge X + 6 + s. Its operands reach the multiplier one slot later, its carry-save pair
  // two slots later and its sum three. V_n takes its products in order of n and q, then
  // each acc_k takes its own in order of n, so one accumulator serves all sums.
  localparam int OPERAND_DELAY = 1;
  localparam int PRODUCT_DELAY = 2;
  localparam int ACCUMULATE_DELAY = 3;

  // V_n is whole in the slot after its last product is added.
  function automatic int normalize_slot(int moment);
    return group_start(moment + 1) + ACCUMULATE_DELAY;
  endfunction

  // Increment products start once U_n is in place for the first of them: U_n is taken
  // by product `start + n` in the slot of its operands.
  function automatic int increment_start();
    int start;
    start = SUM_PRODUCTS;
    for (int moment = 0; moment < MOMENTS; moment++) begin
      if (normalize_slot(moment) >= start + moment + OPERAND_DELAY) begin
        start = normalize_slot(moment) - moment - OPERAND_DELAY + 1;
      end
    end
    return start;
  endfunction

  localparam int INCREMENT_START = increment_start();
  localparam int PRODUCT_END = INCREMENT_START + LEARNED * MOMENTS;   // one past the last product

  function automatic int increment_product(int coefficient, int moment);
    return INCREMENT_START + coefficient * MOMENTS + moment;
  endfunction

  // acc_k is whole one slot after its last product is added, rounded in that slot and
  // added to a_k in the next.
  function automatic int increment_slot(int coefficient);
    return increment_product(coefficient, FIT_ORDER) + ACCUMULATE_DELAY + 2;
  endfunction

  function automatic logic [SLOTS*4-1:0] sum_rom();
    logic [SLOTS*4-1:0] rom;
    int slot;
    rom = '0;
    slot = 0;
    for (int moment = 0; moment < MOMENTS; moment++) begin
      for (int sum = 0; sum < NUM_SUMS; sum++) begin
        if (weight_entry(moment, sum) != 0) begin
          rom[slot*4+:4] = 4'(sum);
          slot = slot + 1;
        end
      end
    end
    return rom;
  endfunction

  function automatic logic [SLOTS*18-1:0] weight_rom();
    logic [SLOTS*18-1:0] rom;
    int slot;
    rom = '0;
    slot = OPERAND_DELAY;
    for (int moment = 0; moment < MOMENTS; moment++) begin
      for (int sum = 0; sum < NUM_SUMS; sum++) begin
        if (weight_entry(moment, sum) != 0) begin
          rom[slot*18+:18] = 18'(weight_entry(moment, sum));
          slot = slot + 1;
        end
      end
    end
    for (int coefficient = 0; coefficient < LEARNED; coefficient++) begin
      for (int moment = 0; moment < MOMENTS; moment++) begin
        slot = increment_product(coefficient, moment) + OPERAND_DELAY;
        rom[slot*18+:18] = 18'(increment_entry(coefficient, moment));
      end
    end
    return rom;
  endfunction

  // U_n that an increment product takes, in the slot of its operands.
  function automatic logic [SLOTS*2-1:0] source_rom();
    logic [SLOTS*2-1:0] rom;
    rom = '0;
    for (int coefficient = 0; coefficient < LEARNED; coefficient++) begin
      for (int moment = 0; moment < MOMENTS; moment++) begin
        rom[(increment_product(coefficient, moment)+OPERAND_DELAY)*2+:2] = 2'(moment);
      end
    end
    return rom;
  endfunction

  function automatic logic [SLOTS-1:0] slot_range(int first, int last);
    logic [SLOTS-1:0] mask;
    mask = '0;
    for (int slot = first; slot <= last; slot++) begin
      mask[slot] = 1'b1;
    end
    return mask;
  endfunction

  // Accumulate slots that start a sum: the first product of each V_n and of each acc_k.
  function automatic logic [SLOTS-1:0] clear_slots();
    logic [SLOTS-1:0] mask;
    mask = '0;
    for (int moment = 0; moment < MOMENTS; moment++) begin
      mask[group_start(moment)+ACCUMULATE_DELAY] = 1'b1;
    end
    for (int coefficient = 0; coefficient < LEARNED; coefficient++) begin
      mask[increment_product(coefficient, 0)+ACCUMULATE_DELAY] = 1'b1;
    end
    return mask;
  endfunction

  function automatic logic [SLOTS-1:0] normalize_slots();
    logic [SLOTS-1:0] mask;
    mask = '0;
    for (int moment = 0; moment < MOMENTS; moment++) begin
      mask[normalize_slot(moment)] = 1'b1;
    end
    return mask;
  endfunction

  function automatic logic [SLOTS*2-1:0] normalize_rom();
    logic [SLOTS*2-1:0] rom;
    rom = '0;
    for (int moment = 0; moment < MOMENTS; moment++) begin
      rom[normalize_slot(moment)*2+:2] = 2'(moment);
    end
    return rom;
  endfunction

  function automatic logic [SLOTS-1:0] increment_slots();
    logic [SLOTS-1:0] mask;
    mask = '0;
    for (int coefficient = 0; coefficient < LEARNED; coefficient++) begin
      mask[increment_slot(coefficient)] = 1'b1;
    end
    return mask;
  endfunction

  function automatic logic [SLOTS*2-1:0] increment_rom();
    logic [SLOTS*2-1:0] rom;
    rom = '0;
    for (int coefficient = 0; coefficient < LEARNED; coefficient++) begin
      rom[increment_slot(coefficient)*2+:2] = 2'(coefficient);
    end
    return rom;
  endfunction

  localparam logic [SLOTS*4-1:0] SUM_ROM = sum_rom();
  localparam logic [SLOTS*18-1:0] WEIGHT_ROM = weight_rom();
  localparam logic [SLOTS*2-1:0] SOURCE_ROM = source_rom();
  localparam logic [SLOTS-1:0] SOURCE_NORMAL = slot_range(INCREMENT_START + OPERAND_DELAY, PRODUCT_END - 1 + OPERAND_DELAY);
  localparam logic [SLOTS-1:0] PRODUCT_SLOTS = slot_range(PRODUCT_DELAY, PRODUCT_END - 1 + PRODUCT_DELAY);
  localparam logic [SLOTS-1:0] ACCUMULATE_SLOTS = slot_range(ACCUMULATE_DELAY, PRODUCT_END - 1 + ACCUMULATE_DELAY);
  localparam logic [SLOTS-1:0] CLEAR_SLOTS = clear_slots();
  localparam logic [SLOTS-1:0] NORMALIZE_SLOTS = normalize_slots();
  localparam logic [SLOTS*2-1:0] NORMALIZE_ROM = normalize_rom();
  localparam logic [SLOTS-1:0] INCREMENT_SLOTS = increment_slots();
  localparam logic [SLOTS*2-1:0] INCREMENT_ROM = increment_rom();
  localparam logic [SLOTS-1:0] STORE_SLOTS = slot_range(group_start(FIT_ORDER), SUM_PRODUCTS - 1);
  localparam int GAIN_SLOT = increment_slot(1);
  localparam int LAST_STORE_SLOT = SUM_PRODUCTS - 1;

  // ELABORATION CHECKS
  // Order 4 needs a second multiplier and a new floorplan. The schedule must leave the
  // entry final before the write slot, the write within the deadline, and the update
  // shorter than the shortest segment.
  if (FIT_ORDER != 2 && FIT_ORDER != 3) begin : g_order_check
    $error("FIT_ORDER must be 2 or 3");
  end
  if (increment_slot(LEARNED - 1) > WRITE_SLOT || WRITE_OFFSET > UPDATE_DEADLINE
      || WRITE_OFFSET - SHADOW_OFFSET >= (1 << SHIFT_MIN) || LATE_SLOT >= SLOTS) begin : g_schedule_check
    $error("update schedule does not fit the deadline or the shortest segment");
  end
  if (SUM_PRODUCTS - group_start(FIT_ORDER) != NUM_SUMS) begin : g_order_table_check
    $error("update tables do not fit the schedule");
  end

  // SLOT COUNTER
  logic busy_q;
  logic write_done_q;
  logic write_done;
  logic [5:0] slot_q;
  logic [5:0] slot_next;
  logic job_learn_q;
  logic [3:0] job_profile_q;
  logic job_slope_negative_q;
  logic job_slope_zero_q;

  assign update_busy = shadow_event | busy_q;

  always_comb begin
    slot_next = 6'd0;
    if (update_busy && !write_done_q) begin
      slot_next = (slot_q == 6'(SLOTS - 1)) ? slot_q : slot_q + 6'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      slot_q <= '0;
      write_done_q <= 1'b0;
      job_learn_q <= 1'b0;
      job_profile_q <= '0;
      job_slope_negative_q <= 1'b0;
      job_slope_zero_q <= 1'b0;
    end else begin
      busy_q <= shadow_event | (busy_q & ~write_done_q);
      slot_q <= slot_next;
      write_done_q <= write_done;
      if (shadow_event) begin
        job_learn_q <= learn;
        job_profile_q <= shadow_job.profile;
        job_slope_negative_q <= shadow_job.slope_negative;
        job_slope_zero_q <= shadow_job.slope_zero;
      end
    end
  end

  // OPERANDS
  // The operands are registered beside the multiplier, so the selected sum has a cycle
  // of its own to cross from the shadow register.
  logic [3:0] sum_select_q;
  logic [NORMAL_BITS-1:0] normal_q [MOMENTS];
  logic [SUM_BITS-1:0] multiplicand_q;
  logic [17:0] weight_q;
  logic [1:0] source_moment;

  assign source_moment = SOURCE_ROM[slot_q*2+:2];

  // Slots that take a sum carry no moment number, so only listed moments are selected.
  logic [NORMAL_BITS-1:0] normal_source;

  always_comb begin
    normal_source = '0;
    for (int moment = 0; moment < MOMENTS; moment++) begin
      if (source_moment == 2'(moment)) begin
        normal_source = normal_q[moment];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_select_q <= '0;
      multiplicand_q <= '0;
      weight_q <= '0;
    end else begin
      sum_select_q <= SUM_ROM[slot_next*4+:4];
      if (SOURCE_NORMAL[slot_q]) begin
        multiplicand_q <= SUM_BITS'(signed'(normal_source));
      end else begin
        multiplicand_q <= sum_selected;
      end
      weight_q <= WEIGHT_ROM[slot_q*18+:18];
    end
  end

  assign sum_select = sum_select_q;

  // MULTIPLIER
  logic product_clk;
  logic [MAC_BITS-1:0] product_sum;
  logic [MAC_BITS-1:0] product_carry;

  clm_clock_gate u_product_gate (
    .clk(clk),
    .enable(PRODUCT_SLOTS[slot_q]),
    .scan_en(scan_en),
    .gated_clk(product_clk)
  );

  clm_update_product #(
    .BITS(MAC_BITS)
  ) u_product (
    .clk(product_clk),
    .rst_n(rst_n),
    .multiplicand(multiplicand_q),
    .multiplier(weight_q),
    .product_sum(product_sum),
    .product_carry(product_carry)
  );

  // ACCUMULATOR
  // The second multiplier stage adds the carry-save pair into V_n, or into acc_k.
  logic accumulate_clk;
  logic accumulate_clear_q;
  logic [MAC_BITS-1:0] mac_q;

  clm_clock_gate u_accumulate_gate (
    .clk(clk),
    .enable(ACCUMULATE_SLOTS[slot_q]),
    .scan_en(scan_en),
    .gated_clk(accumulate_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulate_clear_q <= 1'b0;
    end else begin
      accumulate_clear_q <= CLEAR_SLOTS[slot_next];
    end
  end

  always_ff @(posedge accumulate_clk or negedge rst_n) begin
    if (!rst_n) begin
      mac_q <= '0;
    end else begin
      mac_q <= (accumulate_clear_q ? '0 : mac_q) + product_sum + product_carry;
    end
  end

  // NORMALIZING SHIFTS
  // U_n = floor(V_n * 2^24 / 2^(4n + 3 + s(n + 1))), as a right shift of V_n placed
  // NORMAL_LEFT bits up. The shift is found a slot ahead.
  logic [1:0] normalize_moment;
  logic [1:0] normalize_next;
  logic [5:0] normalize_amount_q;
  logic [NORMAL_BITS-1:0] normalized;

  assign normalize_moment = NORMALIZE_ROM[slot_q*2+:2];
  assign normalize_next = NORMALIZE_ROM[slot_next*2+:2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      normalize_amount_q <= '0;
    end else begin
      normalize_amount_q <= 6'(4 * int'(normalize_next) + int'(shadow_job.shift) * (int'(normalize_next) + 1)
                               - (24 - 3 - NORMAL_LEFT));
    end
  end

  assign normalized = NORMAL_BITS'(signed'({mac_q, NORMAL_LEFT'(0)}) >>> normalize_amount_q);

  for (genvar moment = 0; moment < MOMENTS; moment++) begin : g_normal
    logic normal_clk;
    logic [NORMAL_BITS-1:0] value_q;

    clm_clock_gate u_normal_gate (
      .clk(clk),
      .enable(NORMALIZE_SLOTS[slot_q] && normalize_moment == 2'(moment)),
      .scan_en(scan_en),
      .gated_clk(normal_clk)
    );

    always_ff @(posedge normal_clk or negedge rst_n) begin
      if (!rst_n) begin
        value_q <= '0;
      end else begin
        value_q <= normalized;
      end
    end

    assign normal_q[moment] = value_q;
  end

  // ROUNDING
  logic [4:0] round_scale_q;                                      // r - 16 - SHIFT_MIN
  logic [COEF_BITS-1:0] rounded;
  logic [COEF_BITS-1:0] increment_q;
  logic increment_negative_q;
  logic increment_zero_q;

  clm_update_round u_round (
    .value(mac_q[SUM_BITS-1:0]),
    .scale(round_scale_q),
    .increment(rounded)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_scale_q <= '0;
      increment_q <= '0;
      increment_negative_q <= 1'b0;
      increment_zero_q <= 1'b0;
    end else begin
      round_scale_q <= 5'(shadow_job.shift) + 5'(shadow_job.step) - 5'(SHIFT_MIN);
      increment_q <= rounded;
      if (busy_q && slot_q == 6'(GAIN_SLOT)) begin
        increment_negative_q <= increment_q[COEF_BITS-1];
        increment_zero_q <= increment_q == '0;
      end
    end
  end

  // CORRECTION TABLE REQUESTS
  // Ramp reads pass straight to the wrappers and come first. Update and configuration
  // requests wait in these registers until the ramp leaves a cycle free. None of the
  // registers on the way to the wrappers has an asynchronous reset.
  logic table_valid_q;
  logic table_write_q;
  logic table_update_q;                                           // request of the update, not of configuration
  logic [7:0] table_address_q;
  logic table_accept;
  logic table_free;

  assign table_accept = table_valid_q & ~corr_read_request;
  assign table_free = ~table_valid_q | table_accept;

  logic read_wanted_q;
  logic write_wanted_q;
  logic read_wanted;
  logic write_wanted;
  logic post_read;
  logic post_write;
  logic post_config;
  logic config_busy_q;
  logic config_table;
  logic config_moment;
  logic config_gain;

  assign config_table = item.target == TARGET_CORRECTION;
  assign config_moment = item.target == TARGET_MOMENTS;
  assign config_gain = ~config_table & ~config_moment;

  assign read_wanted = shadow_event | read_wanted_q;
  assign write_wanted = (busy_q & job_learn_q & slot_q == 6'(WRITE_SLOT)) | write_wanted_q;
  assign post_read = read_wanted & table_free;
  assign post_write = write_wanted & ~read_wanted & table_free;
  assign post_config = item_valid & ~config_busy_q & config_table & ~update_busy & table_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_wanted_q <= 1'b0;
      write_wanted_q <= 1'b0;
    end else begin
      read_wanted_q <= read_wanted & ~post_read;
      write_wanted_q <= write_wanted & ~post_write;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_valid_q <= 1'b0;
    end else if (post_read || post_write || post_config) begin
      table_valid_q <= 1'b1;
    end else if (table_accept) begin
      table_valid_q <= 1'b0;
    end
    if (post_read || post_write) begin
      table_write_q <= post_write;
      table_update_q <= 1'b1;
      table_address_q <= {shadow_job.profile, shadow_job.segment};
    end else if (post_config) begin
      table_write_q <= item.write;
      table_update_q <= 1'b0;
      table_address_q <= item.address;
    end
  end

  assign write_done = (table_accept & table_update_q & table_write_q)
                    | (busy_q & ~job_learn_q & slot_q == 6'(WRITE_SLOT + 1));

  // Read returns: the word is in the wrapper's read register in the third cycle after
  // the request was taken.
  logic [1:0] table_return_q;
  logic [1:0] table_return_update_q;
  logic entry_capture_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_return_q <= '0;
      table_return_update_q <= '0;
      entry_capture_q <= 1'b0;
    end else begin
      table_return_q <= {table_return_q[0], table_accept & ~table_write_q};
      table_return_update_q <= {table_return_update_q[0], table_update_q};
      entry_capture_q <= table_return_q[1] & table_return_update_q[1];
    end
  end

  // ENTRY
  // The entry is read at the start of an update, takes the increments in place and is
  // written back whole. Configuration writes pass through it too.
  logic [COEF_BITS-1:0] entry_q [NUM_COEFS];
  logic increment_now_q;
  logic [1:0] increment_index_q;
  logic [COEF_BITS:0] entry_sum;
  logic [COEF_BITS-1:0] entry_next;
  logic config_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      increment_now_q <= 1'b0;
      increment_index_q <= '0;
    end else begin
      increment_now_q <= INCREMENT_SLOTS[slot_next];
      increment_index_q <= INCREMENT_ROM[slot_next*2+:2];
    end
  end

  assign config_entry = post_config & item.write;
  assign entry_sum = {entry_q[increment_index_q][COEF_BITS-1], entry_q[increment_index_q]}
                   + {increment_q[COEF_BITS-1], increment_q};

  always_comb begin
    entry_next = entry_sum[COEF_BITS-1:0];
    if (entry_sum[COEF_BITS] != entry_sum[COEF_BITS-1]) begin
      entry_next = {entry_sum[COEF_BITS], {(COEF_BITS - 1){~entry_sum[COEF_BITS]}}};
    end
  end

  for (genvar coefficient = 0; coefficient < NUM_COEFS; coefficient++) begin : g_entry
    logic entry_clk;
    logic entry_increment;
    logic [COEF_BITS-1:0] value_q;

    if (coefficient < LEARNED) begin : g_learned
      assign entry_increment = increment_now_q & increment_index_q == 2'(coefficient);
    end else begin : g_kept
      assign entry_increment = 1'b0;
    end

    clm_clock_gate u_entry_gate (
      .clk(clk),
      .enable(entry_capture_q | config_entry | entry_increment),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    if (coefficient < LEARNED) begin : g_learned_value
      always_ff @(posedge entry_clk) begin
        if (entry_capture_q) begin
          value_q <= corr_read_data[COEF_BITS*coefficient+:COEF_BITS];
        end else if (config_entry) begin
          value_q <= item.data[COEF_BITS*coefficient+:COEF_BITS];
        end else begin
          value_q <= entry_next;
        end
      end
    end else begin : g_kept_value
      always_ff @(posedge entry_clk) begin
        if (entry_capture_q) begin
          value_q <= corr_read_data[COEF_BITS*coefficient+:COEF_BITS];
        end else begin
          value_q <= item.data[COEF_BITS*coefficient+:COEF_BITS];
        end
      end
    end

    assign entry_q[coefficient] = value_q;
  end

  // CORRECTION BANKS
  logic bank_request;
  logic bank_write;
  logic [7:0] bank_address;

  assign bank_request = corr_read_request | table_valid_q;
  assign bank_write = ~corr_read_request & table_write_q;
  assign bank_address = corr_read_request ? corr_read_address : table_address_q;

  clm_sram #(
    .BITS(2 * COEF_BITS)
  ) u_corr_bank0 (
    .clk(clk),
    .rst_n(rst_n),
    .request(bank_request),
    .write(bank_write),
    .address(bank_address),
    .write_data({entry_q[1], entry_q[0]}),
    .read_data(corr_read_data[2*COEF_BITS-1:0])
  );

  clm_sram #(
    .BITS(2 * COEF_BITS)
  ) u_corr_bank1 (
    .clk(clk),
    .rst_n(rst_n),
    .request(bank_request),
    .write(bank_write),
    .address(bank_address),
    .write_data({entry_q[3], entry_q[2]}),
    .read_data(corr_read_data[4*COEF_BITS-1:2*COEF_BITS])
  );

  // MOMENT BUFFER
  // Armed at a segment 0, it takes the sums of every segment until segment 15 has been
  // written, and then holds them until MOMENT_FULL is cleared.
  logic moment_armed_q;
  logic moment_full_q;
  logic store;
  logic store_full;

  assign store = busy_q & moment_armed_q & STORE_SLOTS[slot_q];
  assign store_full = store & slot_q == 6'(LAST_STORE_SLOT) & shadow_job.segment == 4'd15;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      moment_armed_q <= 1'b0;
      moment_full_q <= 1'b0;
    end else begin
      if (shadow_event && !moment_armed_q && !moment_full_q && shadow_job.segment == 4'd0) begin
        moment_armed_q <= 1'b1;
      end else if (store_full) begin
        moment_armed_q <= 1'b0;
      end
      moment_full_q <= store_full | (moment_full_q & ~moment_release);
    end
  end

  assign moment_full = moment_full_q;

  logic buffer_valid_q;
  logic buffer_write_q;
  logic [7:0] buffer_address_q;
  logic post_buffer;
  logic [63:0] buffer_read_data;

  assign post_buffer = item_valid & ~config_busy_q & config_moment & ~store;

  always_ff @(posedge clk) begin
    buffer_valid_q <= rst_n & (store | post_buffer);
    buffer_write_q <= store;
    if (store) begin
      buffer_address_q <= {shadow_job.segment, SUM_ROM[slot_q*4+:4]};
    end else if (post_buffer) begin
      buffer_address_q <= item.address;
    end
  end

  clm_sram #(
    .BITS(64)
  ) u_moment_buf (
    .clk(clk),
    .rst_n(rst_n),
    .request(buffer_valid_q),
    .write(buffer_write_q),
    .address(buffer_address_q),
    .write_data(64'(signed'(sum_selected))),
    .read_data(buffer_read_data)
  );

  logic [1:0] buffer_return_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_return_q <= '0;
    end else begin
      buffer_return_q <= {buffer_return_q[0], buffer_valid_q & ~buffer_write_q};
    end
  end

  // GAIN ESTIMATES
  // A gain access waits while an update steps a gain, so the two never meet at one edge
  // and one read port serves both. A configuration write after the step leaves its own
  // value, as it would have won at the same edge. The read port's index is registered a
  // cycle ahead, so no path runs from the item address through the step.
  logic [GAIN_BITS-1:0] gain_q [GAINS];
  logic gain_step;
  logic [3:0] gain_index_q;
  logic [GAIN_BITS-1:0] gain_selected;
  logic [GAIN_BITS-1:0] gain_stepped;
  logic [GAIN_BITS-1:0] gain_data;
  logic post_gain;
  logic gain_write;

  assign gain_step = write_done_q & job_learn_q & ~increment_zero_q & ~job_slope_zero_q;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_index_q <= '0;
    end else begin
      gain_index_q <= write_done ? job_profile_q : item.address[3:0];
    end
  end

  assign gain_selected = gain_q[gain_index_q];
  assign post_gain = item_valid & ~config_busy_q & config_gain & ~write_done & ~write_done_q;
  assign gain_write = post_gain & item.write;

  // G - sign(delta_1) * sign(slope): down when the signs agree, up when they differ.
  always_comb begin
    gain_stepped = gain_selected;
    if (increment_negative_q ^ job_slope_negative_q) begin
      if (gain_selected != {1'b0, {(GAIN_BITS - 1){1'b1}}}) begin
        gain_stepped = gain_selected + 1'b1;
      end
    end else begin
      if (gain_selected != {1'b1, {(GAIN_BITS - 1){1'b0}}}) begin
        gain_stepped = gain_selected - 1'b1;
      end
    end
  end

  assign gain_data = gain_write ? item.data[GAIN_BITS-1:0] : gain_stepped;

  for (genvar profile = 0; profile < GAINS; profile++) begin : g_gain
    logic gain_clk;
    logic [GAIN_BITS-1:0] value_q;

    clm_clock_gate u_gain_gate (
      .clk(clk),
      .enable((gain_write && item.address[3:0] == 4'(profile))
              || (gain_step && job_profile_q == 4'(profile))),
      .scan_en(scan_en),
      .gated_clk(gain_clk)
    );

    always_ff @(posedge gain_clk or negedge rst_n) begin
      if (!rst_n) begin
        value_q <= '0;
      end else begin
        value_q <= gain_data;
      end
    end

    assign gain_q[profile] = value_q;
  end

  // CONFIGURATION ITEMS
  logic ack_next;

  assign ack_next = post_gain
                  | (table_accept & ~table_update_q & table_write_q)
                  | (table_return_q[1] & ~table_return_update_q[1])
                  | buffer_return_q[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_busy_q <= 1'b0;
      item_ack <= 1'b0;
    end else begin
      config_busy_q <= (config_busy_q | post_gain | post_config | post_buffer) & ~item_ack;
      item_ack <= ack_next;
    end
  end

  assign item_taken = config_busy_q;

  always_comb begin
    if (config_table) begin
      item_read_data = corr_read_data;
    end else if (config_moment) begin
      item_read_data = ITEM_BITS'(buffer_read_data);
    end else begin
      item_read_data = ITEM_BITS'(gain_selected);
    end
  end

  // ALARM
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alarm_update_event <= 1'b0;
    end else begin
      alarm_update_event <= (chirp_start_event & update_busy)
                          | (write_done_q & job_learn_q & slot_q >= 6'(LATE_SLOT));
    end
  end

endmodule
