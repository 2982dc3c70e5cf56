// Edge measurement of the eight timestamp lanes against the ideal ramp.
module clm_edge
  import clm_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [191:0] ts_time,
  input  logic [7:0]   ts_valid,
  input  cycle_info_t  cycle_info,
  input  logic [27:0]  cycle_word,
  input  logic [23:0]  cycle_phase,
  output logic [127:0] lane_error,
  output logic [7:0]   lane_valid,
  output cycle_info_t  lane_info,
  output logic [3:0]   misaligned_count
);

  // TIMESTAMP REGISTERS
  logic [191:0] stamp_time_q;
  logic [7:0]   stamp_valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stamp_time_q <= '0;
      stamp_valid_q <= '0;
    end else begin
      stamp_time_q <= ts_time;
      stamp_valid_q <= ts_valid;
    end
  end

  // RAMP DELAY
  // Stage k holds the ramp's cycle from edge E(c) + k. Stage 3 lines up with the timestamp
  // registers and stage 5 with the lane errors.
  cycle_info_t info_q [1:5];
  logic [27:0] delay_word_q [1:2];
  logic [23:0] delay_phase_q [1:2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 1; k <= 5; k++) begin
        info_q[k] <= '0;
      end
      for (int k = 1; k <= 2; k++) begin
        delay_word_q[k] <= '0;
        delay_phase_q[k] <= '0;
      end
    end else begin
      info_q[1] <= cycle_info;
      delay_word_q[1] <= cycle_word;
      delay_phase_q[1] <= cycle_phase;
      for (int k = 2; k <= 5; k++) begin
        info_q[k] <= info_q[k-1];
      end
      delay_word_q[2] <= delay_word_q[1];
      delay_phase_q[2] <= delay_phase_q[1];
    end
  end

  assign lane_info = info_q[5];

  // CONVERTER COUNT
  // The converter's cycle count runs free, with an origin of its own. Between chirps the copy
  // follows the highest valid lane, and in a chirp it runs on by one per edge. The register
  // holds the count of the timestamps in the input registers, and the history entry of a
  // cycle is written with it at the same edge.
  logic [13:0] stamp_count_q;
  logic [13:0] stamp_count_next;
  logic [13:0] latest_integer;
  logic        count_follow;

  always_comb begin
    latest_integer = stamp_count_q;
    for (int i = 0; i < LANES; i++) begin
      if (stamp_valid_q[i]) begin
        latest_integer = stamp_time_q[24*i + 10 +: 14];
      end
    end
  end

  assign count_follow = ~info_q[3].valid & (|stamp_valid_q);
  assign stamp_count_next = (count_follow ? latest_integer : stamp_count_q) + 14'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stamp_count_q <= '0;
    end else begin
      stamp_count_q <= stamp_count_next;
    end
  end

  // HISTORY
  // Entry K mod 4 is written at E(c) + 3, so the lanes see cycles c - 3 to c with the
  // timestamps of cycle c. The first cycle of a chirp invalidates the other entries.
  logic [27:0] history_word [4];
  logic [23:0] history_phase [4];
  logic [11:0] history_count [4];
  logic [3:0]  history_valid;
  logic [1:0]  write_slot;
  logic        chirp_begin;

  assign write_slot = stamp_count_next[1:0];
  assign chirp_begin = info_q[2].valid & (info_q[2].count == 14'd0);

  for (genvar s = 0; s < 4; s++) begin : g_history
    logic        entry_clk;
    logic [27:0] word_q;
    logic [23:0] phase_q;
    logic [11:0] count_q;

    clm_clock_gate u_entry_gate (
      .clk(clk),
      .enable(info_q[2].valid & (write_slot == 2'(s))),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        word_q <= '0;
        phase_q <= '0;
        count_q <= '0;
      end else begin
        word_q <= delay_word_q[2];
        phase_q <= delay_phase_q[2];
        count_q <= stamp_count_next[13:2];
      end
    end

    assign history_word[s] = word_q;
    assign history_phase[s] = phase_q;
    assign history_count[s] = count_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_valid <= '0;
    end else if (chirp_begin) begin
      history_valid <= 4'b0001 << write_slot;
    end else if (info_q[2].valid) begin
      history_valid[write_slot] <= 1'b1;
    end
  end

  // LANES
  logic [7:0]  lane_misaligned;
  logic [15:0] raw_error [LANES];
  logic [7:0]  raw_valid;
  logic [15:0] origin;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    clm_edge_lane u_lane (
      .clk(clk),
      .rst_n(rst_n),
      .stamp_time(stamp_time_q[24*i +: 24]),
      .stamp_valid(stamp_valid_q[i]),
      .chirp_valid(info_q[3].valid),
      .history_word(history_word),
      .history_phase(history_phase),
      .history_count(history_count),
      .history_valid(history_valid),
      .origin(origin),
      .raw_error(raw_error[i]),
      .raw_valid(raw_valid[i]),
      .error(lane_error[16*i +: 16]),
      .valid(lane_valid[i]),
      .misaligned(lane_misaligned[i])
    );
  end

  // PHASE ORIGIN
  // The oscillator's phase at a chirp's start is arbitrary, so the first valid sample of the
  // chirp becomes the origin of all its errors, the samples of its own cycle included.
  logic [15:0] first_error;
  logic [15:0] origin_q;
  logic        origin_known_q;
  logic        chirp_first;
  logic        origin_held;

  always_comb begin
    first_error = '0;
    for (int i = LANES - 1; i >= 0; i--) begin
      if (raw_valid[i]) begin
        first_error = raw_error[i];
      end
    end
  end

  assign chirp_first = info_q[4].valid & (info_q[4].count == 14'd0);
  assign origin_held = origin_known_q & ~chirp_first;
  assign origin = origin_held ? origin_q : first_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      origin_q <= '0;
      origin_known_q <= 1'b0;
    end else if (!origin_held) begin
      origin_q <= first_error;
      origin_known_q <= |raw_valid;
    end
  end

  // MISALIGNED COUNT
  logic [3:0] misaligned_sum;

  always_comb begin
    misaligned_sum = '0;
    for (int i = 0; i < LANES; i++) begin
      misaligned_sum = misaligned_sum + 4'(lane_misaligned[i]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      misaligned_count <= '0;
    end else begin
      misaligned_count <= misaligned_sum;
    end
  end

endmodule
