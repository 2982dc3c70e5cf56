// Scales a sum by 2^-r, rounds it half to even and saturates it to a coefficient increment.
module clm_update_round
  import clm_pkg::*;
(
  input  logic [SUM_BITS-1:0]  value,
  input  logic [4:0]           scale,      // r - SCALE_MIN
  output logic [COEF_BITS-1:0] increment
);

  localparam int SCALE_MIN = 16 + SHIFT_MIN;
  localparam int HIGH_BITS = SUM_BITS - SCALE_MIN + 1;
  localparam logic signed [HIGH_BITS-1:0] MOST = HIGH_BITS'((longint'(1) <<< (COEF_BITS - 1)) - 1);
  localparam logic signed [HIGH_BITS-1:0] LEAST = -HIGH_BITS'(longint'(1) <<< (COEF_BITS - 1));

  // FLOOR, HALF AND REST
  // The fixed part of the shift is wiring: only bits from SCALE_MIN - 1 up move.
  logic signed [HIGH_BITS-1:0] halves;
  logic signed [HIGH_BITS-1:0] whole;
  logic [HIGH_BITS-2:0] moved_out;
  logic half;
  logic rest;
  logic up;

  assign halves = signed'(value[SUM_BITS-1:SCALE_MIN-1]) >>> scale;
  assign whole = halves >>> 1;
  assign half = halves[0];
  assign moved_out = value[SUM_BITS-2:SCALE_MIN-1] & ((HIGH_BITS - 1)'(1) << scale) - (HIGH_BITS - 1)'(1);
  assign rest = |value[SCALE_MIN-2:0] | |moved_out;
  assign up = half & (rest | whole[0]);

  // SATURATION
  // The clamp is taken before the rounding step: only the largest value could pass the
  // top limit by that step, and it is already clamped.
  always_comb begin
    if (whole >= MOST) begin
      increment = MOST[COEF_BITS-1:0];
    end else if (whole < LEAST) begin
      increment = LEAST[COEF_BITS-1:0];
    end else begin
      increment = whole[COEF_BITS-1:0] + COEF_BITS'(up);
    end
  end

endmodule
