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

  // HISTORY
  // Entry c mod 4 is written at E(c) + 3, so the lanes see cycles c - 3 to c with the
  // timestamps of cycle c. The first cycle of a chirp invalidates the other entries.
  logic [27:0] history_word [4];
  logic [23:0] history_phase [4];
  logic [11:0] history_count [4];
  logic [3:0]  history_valid;
  logic [1:0]  write_slot;
  logic        chirp_begin;

  assign write_slot = info_q[2].count[1:0];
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
        count_q <= info_q[2].count[13:2];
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
      history_valid <= 4'b0001;
    end else if (info_q[2].valid) begin
      history_valid[write_slot] <= 1'b1;
    end
  end

  // LANES
  logic [7:0] lane_misaligned;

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
      .error(lane_error[16*i +: 16]),
      .valid(lane_valid[i]),
      .misaligned(lane_misaligned[i])
    );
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
