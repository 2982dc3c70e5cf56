// Configuration packet engine on the fabric clock.
module clm_cfg_engine
  import clm_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [31:0]          in_data,
  input  logic                 in_valid,
  output logic                 in_ready,
  output logic [31:0]          out_data,
  output logic                 out_valid,
  input  logic                 out_ready,
  output logic                 item_valid,
  output item_request_t        item,
  input  logic                 item_done,
  input  logic [ITEM_BITS-1:0] item_answer,
  input  logic                 bridge_up,
  output logic                 bridge_seen_up
);

  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ = 4'd2;
  localparam logic [3:0] OP_FILL = 4'd3;

  localparam logic [2:0] CODE_DONE = 3'd0;
  localparam logic [2:0] CODE_BAD_OP = 3'd1;
  localparam logic [2:0] CODE_BAD_TARGET = 3'd2;
  localparam logic [2:0] CODE_BAD_RANGE = 3'd3;
  localparam logic [2:0] CODE_READ_ONLY = 3'd4;
  localparam logic [2:0] CODE_BAD_VALUE = 3'd5;
  localparam logic [2:0] CODE_RAMP_RESET = 3'd6;

  typedef enum logic [2:0] {
    HEADER,
    CHECK,
    COLLECT,
    ISSUE,
    WAIT,
    SEND,
    NEXT,
    STATUS
  } state_t;

  state_t state_q;
  state_t state_next;

  // INPUT PORT REGISTERS
  // The ready is a register, so one more word can arrive after the engine stops
  // wanting words. The skid register keeps it.
  logic [31:0] in_data_q;
  logic        in_valid_q;
  logic        in_ready_q;
  logic        ready_seen_q;   // in_ready as the last edge saw it
  logic        skid_valid_q;
  logic [31:0] skid_data_q;
  logic        arrival;
  logic        word_valid;
  logic [31:0] word;
  logic        want;
  logic        consume;
  logic        skid_load;
  logic        skid_valid_next;
  logic        ready_next;

  assign arrival = in_valid_q & ready_seen_q;
  assign word_valid = skid_valid_q | arrival;
  assign word = skid_valid_q ? skid_data_q : in_data_q;
  assign want = state_q == HEADER || state_q == COLLECT;
  assign consume = want & word_valid;
  assign skid_load = arrival & (skid_valid_q | ~consume);
  assign skid_valid_next = skid_valid_q ? (~consume | arrival) : (arrival & ~consume);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_data_q <= '0;
      in_valid_q <= 1'b0;
      in_ready_q <= 1'b0;
      ready_seen_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      in_data_q <= in_data;
      in_valid_q <= in_valid;
      in_ready_q <= ready_next;
      ready_seen_q <= in_ready_q;
      skid_valid_q <= skid_valid_next;
    end
  end

  assign in_ready = in_ready_q;

  logic skid_clk;

  clm_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .scan_en(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_data_q <= '0;
    end else begin
      skid_data_q <= in_data_q;
    end
  end

  // HEADER
  logic [3:0]  op_q;
  logic [3:0]  target_q;
  logic [7:0]  count_q;
  logic [15:0] address_q;
  logic        header_load;
  logic        header_clk;

  assign header_load = state_q == HEADER && consume;

  clm_clock_gate u_header_gate (
    .clk(clk),
    .enable(header_load),
    .scan_en(scan_en),
    .gated_clk(header_clk)
  );

  always_ff @(posedge header_clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= '0;
      address_q <= '0;
    end else begin
      count_q <= word[23:16];
      address_q <= word[15:0];
    end
  end

  // Operation and target travel to the ramp half with the item, so a reset of this domain
  // must not change them while a request may still be seen there.
  always_ff @(posedge header_clk) begin
    op_q <= word[31:28];
    target_q <= word[27:24];
  end

  // HEADER CHECKS
  // Checked in the order bad operation, bad target, read-only target, bad range.
  logic        op_known;
  logic        target_known;
  logic        read_only;
  logic [16:0] last_address;
  logic        in_range;
  logic [2:0]  header_code;
  logic        header_error;
  logic [1:0]  item_size;
  logic [8:0]  item_count;
  logic [9:0]  packet_words;

  assign op_known = op_q == OP_WRITE || op_q == OP_READ || op_q == OP_FILL;
  assign target_known = target_q <= TARGET_CAPTURE1;
  assign read_only = (target_q == TARGET_MOMENTS || target_q == TARGET_CAPTURE0 || target_q == TARGET_CAPTURE1)
                     && op_q != OP_READ;
  assign last_address = {1'b0, address_q} + {9'b0, count_q};

  always_comb begin
    case (target_q)
      TARGET_REGISTERS: in_range = last_address <= 17'h5 || (address_q >= 16'h10 && last_address <= 17'h1f);
      TARGET_PROFILES: in_range = last_address <= 17'hf;
      default: in_range = last_address <= 17'hff;
    endcase
  end

  always_comb begin
    if (!op_known) begin
      header_code = CODE_BAD_OP;
    end else if (!target_known) begin
      header_code = CODE_BAD_TARGET;
    end else if (read_only) begin
      header_code = CODE_READ_ONLY;
    end else if (!in_range) begin
      header_code = CODE_BAD_RANGE;
    end else begin
      header_code = CODE_DONE;
    end
  end

  assign header_error = header_code != CODE_DONE;

  always_comb begin
    case (target_q)
      TARGET_PROFILES, TARGET_CORRECTION: item_size = 2'd3;
      TARGET_MOMENTS, TARGET_HISTORY: item_size = 2'd2;
      default: item_size = 2'd1;
    endcase
  end

  // Data words that follow the header. A packet whose operation or target is
  // unknown has no defined size, so it is taken to carry none.
  assign item_count = {1'b0, count_q} + 9'd1;

  always_comb begin
    if (!op_known || !target_known || op_q == OP_READ) begin
      packet_words = '0;
    end else if (op_q == OP_FILL) begin
      packet_words = {8'b0, item_size};
    end else if (item_size == 2'd3) begin
      packet_words = {1'b0, item_count} + {item_count, 1'b0};
    end else if (item_size == 2'd2) begin
      packet_words = {item_count, 1'b0};
    end else begin
      packet_words = {1'b0, item_count};
    end
  end

  // STREAM WORD COUNT
  // Words of the packet that have not yet crossed the port. The ready is raised
  // only while the next two words are sure to belong to the packet, so no header
  // of the next packet is taken before this one is answered.
  logic [9:0] words_left_q;
  logic [9:0] words_left_next;
  logic       status_load;

  always_comb begin
    if (state_q == CHECK) begin
      words_left_next = packet_words;
    end else if (arrival && words_left_q != '0) begin
      words_left_next = words_left_q - 10'd1;
    end else begin
      words_left_next = words_left_q;
    end
  end

  // A header is awaited with the ready high every other cycle: the engine must
  // see whether a header came before it may take another word.
  assign ready_next = ~skid_valid_next
                      & ((state_next == COLLECT && words_left_next > {9'b0, in_ready_q})
                         | (state_next == HEADER && !out_valid && !status_load && !in_ready_q));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words_left_q <= '0;
    end else begin
      words_left_q <= words_left_next;
    end
  end

  // BRIDGE STATUS
  // The bridge half has its own reset, which the ramp domain's reset asserts at
  // any time. Its status is synchronized and its done pulse is taken through one
  // register, so an asynchronous clear there never reaches the engine's state
  // directly.
  logic up_synced;
  logic up_previous_q;
  logic bridge_fall;
  logic done_seen_q;

  clm_sync u_bridge_up_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(bridge_up),
    .q(up_synced)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      up_previous_q <= 1'b0;
      done_seen_q <= 1'b0;
    end else begin
      up_previous_q <= up_synced;
      done_seen_q <= item_done;
    end
  end

  assign bridge_fall = up_previous_q & ~up_synced;
  assign bridge_seen_up = up_synced;

  // ITEM
  logic [7:0]  item_address_q;
  logic [1:0]  word_index_q;
  logic [95:0] item_data_q;
  logic        item_valid_q;
  logic        item_ok_q;       // the current item was done
  logic [2:0]  late_code_q;
  logic [2:0]  late_code_next;
  logic        last_word;
  logic        last_item;
  logic        bad_value;
  logic        packet_open;
  logic        issue_skip;
  logic        issue;
  logic        abort;
  logic        send_load;
  logic        out_free;

  assign last_word = word_index_q == item_size - 2'd1;
  assign last_item = item_address_q == address_q[7:0] + count_q;
  assign bad_value = target_q == TARGET_PROFILES && op_q != OP_READ
                     && (item_data_q[67:64] < 4'(SHIFT_MIN) || item_data_q[67:64] > 4'(SHIFT_MAX));
  assign packet_open = state_q != HEADER;
  assign issue_skip = header_error || late_code_q != CODE_DONE || bad_value || !up_synced;
  assign issue = state_q == ISSUE && !issue_skip;
  assign abort = bridge_fall & ~done_seen_q;

  // Later codes: the first of bad value and ramp reset stays.
  always_comb begin
    late_code_next = late_code_q;
    if (state_q == HEADER) begin
      late_code_next = CODE_DONE;
    end
    if (late_code_next == CODE_DONE && !header_error) begin
      if (packet_open && bridge_fall) begin
        late_code_next = CODE_RAMP_RESET;
      end else if (state_q == ISSUE && bad_value) begin
        late_code_next = CODE_BAD_VALUE;
      end else if (state_q == ISSUE && !up_synced) begin
        late_code_next = CODE_RAMP_RESET;
      end
    end
  end

  // STATE
  always_comb begin
    state_next = state_q;
    case (state_q)
      HEADER: begin
        if (consume) begin
          state_next = CHECK;
        end
      end
      CHECK: begin
        if (packet_words == '0 && header_error) begin
          state_next = STATUS;
        end else if (op_q == OP_READ) begin
          state_next = ISSUE;
        end else begin
          state_next = COLLECT;
        end
      end
      COLLECT: begin
        if (consume && last_word) begin
          state_next = ISSUE;
        end
      end
      ISSUE: begin
        if (issue_skip) begin
          state_next = op_q == OP_READ ? SEND : NEXT;
        end else begin
          state_next = WAIT;
        end
      end
      WAIT: begin
        if (done_seen_q || abort) begin
          state_next = op_q == OP_READ ? SEND : NEXT;
        end
      end
      SEND: begin
        if (send_load && last_word) begin
          state_next = NEXT;
        end
      end
      NEXT: begin
        if (last_item) begin
          state_next = STATUS;
        end else begin
          state_next = op_q == OP_WRITE ? COLLECT : ISSUE;
        end
      end
      STATUS: begin
        if (status_load) begin
          state_next = HEADER;
        end
      end
      default: begin
        state_next = HEADER;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= HEADER;
      late_code_q <= CODE_DONE;
      item_valid_q <= 1'b0;
      item_ok_q <= 1'b0;
      word_index_q <= '0;
    end else begin
      state_q <= state_next;
      late_code_q <= late_code_next;

      if (issue) begin
        item_valid_q <= 1'b1;
      end else if (state_q == WAIT && (done_seen_q || abort)) begin
        item_valid_q <= 1'b0;
      end

      if (state_q == ISSUE && issue_skip) begin
        item_ok_q <= 1'b0;
      end else if (state_q == WAIT) begin
        item_ok_q <= done_seen_q;
      end

      if ((state_q == COLLECT && consume) || send_load) begin
        word_index_q <= last_word ? 2'd0 : word_index_q + 2'd1;
      end
    end
  end

  // ITEM ADDRESS
  // No reset, as for the operation and target above.
  always_ff @(posedge clk) begin
    if (state_q == CHECK) begin
      item_address_q <= address_q[7:0];
    end else if (state_q == NEXT) begin
      item_address_q <= item_address_q + 8'd1;
    end
  end

  // ITEM DATA
  // One gated bank per word of the item.
  for (genvar index = 0; index < 3; index++) begin : g_item_word
    logic        word_load;
    logic        word_clk;
    logic [31:0] word_q;

    assign word_load = state_q == COLLECT && consume && word_index_q == 2'(index);

    clm_clock_gate u_word_gate (
      .clk(clk),
      .enable(word_load),
      .scan_en(scan_en),
      .gated_clk(word_clk)
    );

    // No reset, as for the operation and target above.
    always_ff @(posedge word_clk) begin
      word_q <= word;
    end

    assign item_data_q[32*index+:32] = word_q;
  end

  // The payload stays stable from the request until the item is done or has
  // been dropped after a bridge reset, so the ramp half may sample it.
  assign item_valid = item_valid_q;
  assign item.write = op_q != OP_READ;
  assign item.target = target_q;
  assign item.address = item_address_q;
  assign item.data = item_data_q;

  // OUTPUT PORT REGISTERS
  logic [31:0] answer_word;
  logic [2:0]  status_code;
  logic        out_load;
  logic        out_clk;
  logic [31:0] out_next;

  assign out_free = ~out_valid | out_ready;
  assign send_load = state_q == SEND && out_free;
  assign status_load = state_q == STATUS && out_free;
  assign out_load = send_load | status_load;

  always_comb begin
    case (word_index_q)
      2'd0: answer_word = item_answer[31:0];
      2'd1: answer_word = item_answer[63:32];
      default: answer_word = item_answer[95:64];
    endcase
    if (!item_ok_q) begin
      answer_word = '0;
    end
  end

  assign status_code = header_error ? header_code : late_code_q;
  assign out_next = send_load ? answer_word : {op_q, target_q, count_q, address_q[7:0], 5'b0, status_code};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= out_load | (out_valid & ~out_ready);
    end
  end

  clm_clock_gate u_out_gate (
    .clk(clk),
    .enable(out_load),
    .scan_en(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
    end else begin
      out_data <= out_next;
    end
  end

endmodule
