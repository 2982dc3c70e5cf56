// Reset synchronizer that catches the reset input at once and applies it on clock edges.
module clm_reset_sync #(
  parameter bit HELD = 1'b0  // build the held_n output
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n,
  output logic held_n        // low from the input's fall until the domain is out of reset
);

  // CATCH STAGES
  // Cleared by the input itself, so a pulse shorter than a cycle is still seen.
  logic catch1_q;
  logic catch2_q;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      catch1_q <= 1'b0;
      catch2_q <= 1'b0;
    end else begin
      catch1_q <= 1'b1;
      catch2_q <= catch1_q;
    end
  end

  // APPLY STAGES
  // No reset here: the domain's registers must see the reset change only just after a clock
  // edge, or a register downstream that keeps its state (an SRAM input register, or a ramp
  // register that the bridge writes) could capture a half-changed input. The catch stages'
  // fall is asynchronous, so it passes two flops before it drives the domain.
  logic apply1_q;
  logic apply2_q;

  always_ff @(posedge clk) begin
    apply1_q <= catch2_q;
    apply2_q <= apply1_q;
  end

  // Scan bypass: the tester drives every reset from the pin.
  assign rst_out_n = scan_mode ? rst_in_n : apply2_q;

  // RESET HELD
  // Low at once when the input falls, and high again one edge after the apply stages have
  // released the domain, with no glitch in between. Another domain's synchronizer waits on it.
  if (HELD) begin : g_held
    logic held_q;

    always_ff @(posedge clk or negedge rst_in_n) begin
      if (!rst_in_n) begin
        held_q <= 1'b0;
      end else begin
        held_q <= catch2_q & apply2_q;
      end
    end

    assign held_n = scan_mode ? rst_in_n : held_q;
  end else begin : g_no_held
    assign held_n = rst_out_n;
  end

endmodule
