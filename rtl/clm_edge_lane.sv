// Phase error of one timestamp lane against the ideal ramp.
module clm_edge_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [23:0] stamp_time,           // west input register
  input  logic        stamp_valid,          // west input register
  input  logic        chirp_valid,          // sampling edge lies inside a chirp
  input  logic [27:0] history_word [4],
  input  logic [23:0] history_phase [4],
  input  logic [11:0] history_count [4],    // chirp cycle bits 13:2
  input  logic [3:0]  history_valid,        // entry belongs to the chirp in progress
  input  logic [15:0] origin,               // phase origin of the chirp, for the raw error
  output logic [15:0] raw_error,
  output logic        raw_valid,
  output logic [15:0] error,
  output logic        valid,
  output logic        misaligned
);

  // ENTRY SELECT
  logic [1:0]  slot;
  logic [9:0]  fraction;
  logic [27:0] word;
  logic [23:0] phase;
  logic        aligned;
  logic        accepted;

  assign slot = stamp_time[11:10];
  assign fraction = stamp_time[9:0];
  assign word = history_word[slot];
  assign phase = history_phase[slot];
  assign aligned = history_valid[slot] & (stamp_time[23:12] == history_count[slot]);
  assign accepted = stamp_valid & chirp_valid;

  // REFERENCE PHASE
  // Only bits 33:18 of R = PHI * 2^10 + W * f leave the lane, but every lower bit carries into them.
  logic [15:0] reference_high;
  logic [15:0] phase_error_q;
  logic        valid_q;

  assign reference_high = 16'(({phase, 10'd0} + 34'(word) * 34'(fraction)) >> 18);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_error_q <= '0;
      valid_q <= 1'b0;
      misaligned <= 1'b0;
    end else begin
      phase_error_q <= reference_high;
      valid_q <= accepted & aligned;
      misaligned <= accepted & ~aligned;
    end
  end

  assign raw_error = phase_error_q;
  assign raw_valid = valid_q;

  // OUTPUT REGISTER
  // A lane that is not valid shows an error of 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error <= '0;
      valid <= 1'b0;
    end else begin
      error <= valid_q ? phase_error_q - origin : 16'd0;
      valid <= valid_q;
    end
  end

endmodule
