// Two-flop synchronizer for one level signal from another clock domain.
module clm_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic stage1_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_q <= 1'b0;
      q <= 1'b0;
    end else begin
      stage1_q <= d;
      q <= stage1_q;
    end
  end

endmodule
