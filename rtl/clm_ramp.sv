// Ramp generator that turns chirp starts and profiles into the PLL control word.
module clm_ramp
  import clm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start_q,              // east input register
  input  logic [3:0]  profile_q,            // east input register
  input  logic [27:0] prof_start [16],
  input  logic [23:0] prof_slope [16],
  input  logic [3:0]  prof_shift [16],
  input  logic [3:0]  prof_step [16],
  input  logic [15:0] prof_limit [16],
  output logic        corr_read_request,
  output logic [7:0]  corr_read_address,    // {profile, segment}
  input  logic [95:0] corr_read_data,       // {a3, a2, a1, a0}
  output logic [27:0] pll_fcw,
  output cycle_info_t cycle_info,
  output logic [27:0] cycle_word,
  output logic [23:0] cycle_phase,
  output logic        chirp_start_event,
  output logic        chirp_active
);

  typedef struct packed {
    logic [3:0]  profile;
    logic [23:0] slope;
    logic [3:0]  shift;
    logic [3:0]  step;
    logic [15:0] limit;
  } chirp_setup_t;

  localparam chirp_setup_t SETUP_RESET = '{profile: 4'd0, slope: 24'd0, shift: 4'(SHIFT_MIN), step: 4'd0, limit: 16'hFFFF};

  // START PIPELINE
  // The mid-die stage n+1 follows the east register at n, and the chirp latches at n+2.
  logic       live_east_q;                  // east register holds a sampled value
  logic       live_mid_q;
  logic       start_mid_q;
  logic [3:0] profile_mid_q;
  logic [6:2] start_stage_q;                // start seen at edge n+k

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_east_q <= 1'b0;
      live_mid_q <= 1'b0;
      start_mid_q <= 1'b0;
      profile_mid_q <= '0;
      start_stage_q <= '0;
    end else begin
      live_east_q <= 1'b1;
      live_mid_q <= live_east_q;
      start_mid_q <= start_q;
      profile_mid_q <= profile_q;
      start_stage_q <= {start_stage_q[5:2], start_mid_q};
    end
  end

  assign chirp_start_event = start_stage_q[2];

  // IDLE WORD LINE
  // The start word is read at n+2 for every sample. It is the idle word eight cycles after
  // the sample and the first word of a chirp started by it.
  logic [27:0] idle_word_q [2:7];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 2; k <= 7; k++) begin
        idle_word_q[k] <= '0;
      end
    end else begin
      idle_word_q[2] <= live_mid_q ? prof_start[profile_mid_q] : '0;
      for (int k = 3; k <= 7; k++) begin
        idle_word_q[k] <= idle_word_q[k-1];
      end
    end
  end

  // PROFILE LATCH
  // Each start carries its own copy of the profile from n+2 to n+7, so a later start in the
  // latency cannot change the setup of the chirp that it ends.
  chirp_setup_t profile_read;
  chirp_setup_t setup_stage_q [2:6];
  chirp_setup_t run_q;                      // setup of the chirp on pll_fcw
  logic         stage_load;
  logic         stage_clk;
  logic         run_clk;

  assign profile_read.profile = profile_mid_q;
  assign profile_read.slope = prof_slope[profile_mid_q];
  assign profile_read.shift = prof_shift[profile_mid_q];
  assign profile_read.step = prof_step[profile_mid_q];
  assign profile_read.limit = prof_limit[profile_mid_q];

  assign stage_load = start_mid_q | (|start_stage_q[5:2]);

  clm_clock_gate u_stage_gate (
    .clk(clk),
    .enable(stage_load),
    .scan_en(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 2; k <= 6; k++) begin
        setup_stage_q[k] <= SETUP_RESET;
      end
    end else begin
      setup_stage_q[2] <= profile_read;
      for (int k = 3; k <= 6; k++) begin
        setup_stage_q[k] <= setup_stage_q[k-1];
      end
    end
  end

  clm_clock_gate u_run_gate (
    .clk(clk),
    .enable(start_stage_q[6]),
    .scan_en(scan_en),
    .gated_clk(run_clk)
  );

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      run_q <= SETUP_RESET;
    end else begin
      run_q <= setup_stage_q[6];
    end
  end

  // SEGMENT COUNT
  // The count and difference registers hold chirp cycle c from edge E(c) - 1, one cycle ahead
  // of pll_fcw.
  logic        ahead_active_q;
  logic [13:0] ahead_count_q;
  logic [9:0]  segment_mask;                // N - 1
  logic [3:0]  segment_index;
  logic        segment_first;
  logic        segment_last;
  logic        chirp_last;
  logic        begin_chirp;
  logic        advance;
  logic        load_segment;

  always_comb begin
    case (run_q.shift)
      4'd7: begin
        segment_mask = 10'h07F;
        segment_index = ahead_count_q[10:7];
      end
      4'd8: begin
        segment_mask = 10'h0FF;
        segment_index = ahead_count_q[11:8];
      end
      4'd9: begin
        segment_mask = 10'h1FF;
        segment_index = ahead_count_q[12:9];
      end
      4'd10: begin
        segment_mask = 10'h3FF;
        segment_index = ahead_count_q[13:10];
      end
      default: begin
        segment_mask = 10'h03F;
        segment_index = ahead_count_q[9:6];
      end
    endcase
  end

  assign segment_first = (ahead_count_q[9:0] & segment_mask) == 10'd0;
  assign segment_last = (ahead_count_q[9:0] & segment_mask) == segment_mask;
  assign chirp_last = segment_last & (segment_index == 4'd15);
  assign begin_chirp = start_stage_q[6];
  assign advance = ahead_active_q & ~chirp_last;
  assign load_segment = begin_chirp | (advance & segment_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead_active_q <= 1'b0;
      ahead_count_q <= '0;
    end else if (begin_chirp) begin
      ahead_active_q <= 1'b1;
      ahead_count_q <= '0;
    end else if (advance) begin
      ahead_count_q <= ahead_count_q + 14'd1;
    end else begin
      ahead_active_q <= 1'b0;
    end
  end

  // CORRECTION READ
  // The table reads segment 0 of a new start at n+4 and segment k + 1 at E(kN) + 1. Where both
  // fall on one edge the new start wins, because the old chirp ends before the segment that it
  // would read.
  logic       read_request_next;
  logic [7:0] read_address_next;

  always_comb begin
    read_request_next = 1'b0;
    read_address_next = {run_q.profile, segment_index + 4'd2};
    if (start_mid_q) begin
      read_request_next = 1'b1;
      read_address_next = {profile_mid_q, 4'd0};
    end else if (begin_chirp) begin
      read_request_next = 1'b1;
      read_address_next = {setup_stage_q[6].profile, 4'd1};
    end else if (advance & segment_last) begin
      read_request_next = segment_index < 4'd14;
    end
  end

  // No asynchronous reset, because these registers drive the correction table's inputs. The
  // request clears at the first edge in reset, since every register behind it is reset.
  always_ff @(posedge clk) begin
    corr_read_request <= read_request_next;
    corr_read_address <= read_address_next;
  end

  logic [3:1] read_pending_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending_q <= '0;
    end else begin
      read_pending_q <= {read_pending_q[2:1], corr_read_request};
    end
  end

  // COEFFICIENT REGISTER
  logic        coef_clk;
  logic [23:0] coef_a0_q;
  logic [23:0] coef_a1_q;
  logic [23:0] coef_a2_q;
  logic [23:0] coef_a3;

  clm_clock_gate u_coef_gate (
    .clk(clk),
    .enable(read_pending_q[3]),
    .scan_en(scan_en),
    .gated_clk(coef_clk)
  );

  always_ff @(posedge coef_clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_a0_q <= '0;
      coef_a1_q <= '0;
      coef_a2_q <= '0;
    end else begin
      coef_a0_q <= corr_read_data[23:0];
      coef_a1_q <= corr_read_data[47:24];
      coef_a2_q <= corr_read_data[71:48];
    end
  end

  begin : g_cubic_coef
    logic [23:0] coef_a3_q;

    always_ff @(posedge coef_clk or negedge rst_n) begin
      if (!rst_n) begin
        coef_a3_q <= '0;
      end else begin
        coef_a3_q <= corr_read_data[95:72];
      end
    end

    assign coef_a3 = coef_a3_q;
  end

  // INITIAL DIFFERENCES
  // Shifts by 30 - s, 30 - 2s and 30 - 3s are exact because N^3 <= 2^30.
  logic [3:0]         init_shift;
  logic signed [55:0] a0_wide;
  logic signed [55:0] a1_wide;
  logic signed [55:0] a2_wide;
  logic signed [55:0] a3_wide;
  logic signed [55:0] a1_term;
  logic signed [55:0] a2_term;
  logic signed [55:0] a3_term;
  logic [55:0]        init_value;
  logic [55:0]        init_d1;
  logic [55:0]        init_d2;

  assign init_shift = begin_chirp ? setup_stage_q[6].shift : run_q.shift;
  assign a0_wide = 56'(signed'(coef_a0_q));
  assign a1_wide = 56'(signed'(coef_a1_q));
  assign a2_wide = 56'(signed'(coef_a2_q));
  assign a3_wide = 56'(signed'(coef_a3));

  always_comb begin
    case (init_shift)
      4'd7: begin
        a1_term = a1_wide <<< 23;
        a2_term = a2_wide <<< 16;
        a3_term = a3_wide <<< 9;
      end
      4'd8: begin
        a1_term = a1_wide <<< 22;
        a2_term = a2_wide <<< 14;
        a3_term = a3_wide <<< 6;
      end
      4'd9: begin
        a1_term = a1_wide <<< 21;
        a2_term = a2_wide <<< 12;
        a3_term = a3_wide <<< 3;
      end
      4'd10: begin
        a1_term = a1_wide <<< 20;
        a2_term = a2_wide <<< 10;
        a3_term = a3_wide;
      end
      default: begin
        a1_term = a1_wide <<< 24;
        a2_term = a2_wide <<< 18;
        a3_term = a3_wide <<< 12;
      end
    endcase
  end

  assign init_value = a0_wide <<< 30;
  assign init_d1 = a1_term + a2_term + a3_term;
  assign init_d2 = (a2_term <<< 1) + (a3_term <<< 2) + (a3_term <<< 1);

  // FORWARD DIFFERENCES
  logic [55:0] poly_q;
  logic [55:0] poly_d1_q;
  logic [55:0] poly_d2_q;
  logic [55:0] poly_d3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      poly_q <= '0;
      poly_d1_q <= '0;
      poly_d2_q <= '0;
    end else if (load_segment) begin
      poly_q <= init_value;
      poly_d1_q <= init_d1;
      poly_d2_q <= init_d2;
    end else if (advance) begin
      poly_q <= poly_q + poly_d1_q;
      poly_d1_q <= poly_d1_q + poly_d2_q;
      poly_d2_q <= poly_d2_q + poly_d3;
    end
  end

  begin : g_cubic_d3
    logic [38:0] init_d3;                   // 6 a3 2^(30-3s) fits 39 bits
    logic [38:0] poly_d3_q;

    assign init_d3 = {a3_term[36:0], 2'b00} + {a3_term[37:0], 1'b0};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        poly_d3_q <= '0;
      end else if (load_segment) begin
        poly_d3_q <= init_d3;
      end
    end

    assign poly_d3 = 56'(signed'(poly_d3_q));
  end

  // CONTROL WORD
  // W(c) and PHI(c) are registered beside pll_fcw and go to the lanes as they are.
  logic        chirp_first;
  logic [27:0] word_base;
  logic [27:0] word_step;
  logic [27:0] word_correction;
  logic [27:0] word_next;
  logic [27:0] fcw_next;

  assign chirp_first = ahead_count_q == 14'd0;
  assign word_base = chirp_first ? idle_word_q[7] : cycle_word;
  assign word_step = chirp_first ? 28'd0 : 28'(signed'(run_q.slope));
  assign word_correction = 28'(signed'(poly_q[55:30]));
  assign word_next = word_base + word_step;
  assign fcw_next = word_base + word_step + word_correction;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pll_fcw <= '0;
    end else if (ahead_active_q) begin
      pll_fcw <= fcw_next;
    end else begin
      pll_fcw <= idle_word_q[7];
    end
  end

  // CYCLE INFORMATION
  typedef struct packed {
    logic        first;
    logic        last;
    logic [13:0] count;
    logic [3:0]  segment;
    logic [3:0]  profile;
    logic [3:0]  shift;
    logic [3:0]  step;
    logic        slope_negative;
    logic        slope_zero;
    logic [15:0] limit;
  } cycle_fields_t;

  cycle_fields_t cycle_fields_q;
  logic          cycle_valid_q;
  logic          cycle_clk;

  clm_clock_gate u_cycle_gate (
    .clk(clk),
    .enable(ahead_active_q),
    .scan_en(scan_en),
    .gated_clk(cycle_clk)
  );

  always_ff @(posedge cycle_clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_word <= '0;
      cycle_phase <= '0;
      cycle_fields_q <= '0;
    end else begin
      cycle_word <= word_next;
      cycle_phase <= chirp_first ? 24'd0 : cycle_phase + cycle_word[23:0];
      cycle_fields_q.first <= segment_first;
      cycle_fields_q.last <= segment_last;
      cycle_fields_q.count <= ahead_count_q;
      cycle_fields_q.segment <= segment_index;
      cycle_fields_q.profile <= run_q.profile;
      cycle_fields_q.shift <= run_q.shift;
      cycle_fields_q.step <= run_q.step;
      cycle_fields_q.slope_negative <= run_q.slope[23];
      cycle_fields_q.slope_zero <= run_q.slope == 24'd0;
      cycle_fields_q.limit <= run_q.limit;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_valid_q <= 1'b0;
    end else begin
      cycle_valid_q <= ahead_active_q;
    end
  end

  assign cycle_info.valid = cycle_valid_q;
  assign cycle_info.first = cycle_fields_q.first;
  assign cycle_info.last = cycle_fields_q.last;
  assign cycle_info.count = cycle_fields_q.count;
  assign cycle_info.segment = cycle_fields_q.segment;
  assign cycle_info.profile = cycle_fields_q.profile;
  assign cycle_info.shift = cycle_fields_q.shift;
  assign cycle_info.step = cycle_fields_q.step;
  assign cycle_info.slope_negative = cycle_fields_q.slope_negative;
  assign cycle_info.slope_zero = cycle_fields_q.slope_zero;
  assign cycle_info.limit = cycle_fields_q.limit;

  assign chirp_active = cycle_valid_q;

endmodule
