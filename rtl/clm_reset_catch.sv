// Catch stages of a reset input, cleared at once by the input and set again on clock edges.
module clm_reset_catch #(
  parameter bit HELD = 1'b0  // build the held_n output
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  input  logic released,     // the synchronizer that this input feeds is out of reset
  output logic caught,
  output logic held_n        // low from the input's fall until that synchronizer is out of reset
);

  // CATCH STAGES
  // The clear is the reset input itself, never a signal derived from it by logic, because a
  // simulator was seen to take such a clear only at the next clock edge.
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

  assign caught = catch2_q;

  // RESET HELD
  // Low at once when the input falls, and high again two edges after the synchronizer has
  // released its domain, with no glitch in between. Another domain's synchronizer waits on it.
  // The tester drives every reset from the pins, so scan mode bypasses it.
  if (HELD) begin : g_held
    logic hold_q;
    logic held_q;

    always_ff @(posedge clk or negedge rst_in_n) begin
      if (!rst_in_n) begin
        hold_q <= 1'b0;
        held_q <= 1'b0;
      end else begin
        hold_q <= released;
        held_q <= hold_q;
      end
    end

    assign held_n = scan_mode ? rst_in_n : held_q;
  end else begin : g_no_held
    assign held_n = 1'b1;
  end

endmodule
