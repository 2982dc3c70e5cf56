// Behavioral clock gate for simulation: the enable is latched while CLK is low.
module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);
  reg enable_latch;

  always @(CLK or GATE or SCE)
    if (!CLK) enable_latch <= GATE | SCE;

  assign GCLK = CLK & enable_latch;
endmodule
