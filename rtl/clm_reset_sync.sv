// Reset synchronizer that applies the caught reset inputs to its domain on clock edges.
module clm_reset_sync #(
  parameter int INPUTS = 1
) (
  input  logic              clk,
  input  logic [INPUTS-1:0] caught,      // catch stages of every input
  input  logic              scan_rst_n,  // every input, for the scan bypass
  input  logic              scan_mode,
  output logic              rst_out_n,
  output logic              released     // out of reset, and no input caught again
);

  // APPLY STAGES
  // No reset here: the domain's registers must see the reset change only just after a clock
  // edge, or a register downstream that keeps its state (an SRAM input register, or a ramp
  // register that the bridge writes) could capture a half-changed input. The catch stages'
  // fall is asynchronous, so it passes two flops before it drives the domain.
  logic apply1_q;
  logic apply2_q;

  always_ff @(posedge clk) begin
    apply1_q <= &caught;
    apply2_q <= apply1_q;
  end

  // Scan bypass: the tester drives every reset from the pins.
  assign rst_out_n = scan_mode ? scan_rst_n : apply2_q;
  assign released = (&caught) & apply2_q;

endmodule
