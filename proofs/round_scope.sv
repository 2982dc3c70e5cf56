// Rounding stage at every scale but 31, as the scope of a mutant proof.
module round_scope
  import clm_pkg::*;
(
  input  logic [SUM_BITS-1:0]  value,
  input  logic [4:0]           scale_in,
  output logic [COEF_BITS-1:0] increment
);

  // Scale 31 is taken as 30, so that the proof covers the other 31 values.
  clm_update_round u_round (
    .value(value),
    .scale(scale_in == 5'd31 ? 5'd30 : scale_in),
    .increment(increment)
  );

endmodule
