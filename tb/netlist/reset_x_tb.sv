`timescale 1ns/1ps

module reset_x_tb;
  localparam realtime RAMP_PERIOD = 7.272;
  localparam realtime FABRIC_PERIOD = 20.0;
  localparam realtime RELEASE_TIME = 401.3;  // 20 fabric cycles, 1.3 ns clear of both clocks' edges
  localparam int SETTLE_CYCLES = 10;
  localparam int CHECKED_CYCLES = 400;

  // PORTS
  logic         clk_ramp = 0;
  logic         clk_fabric = 0;
  logic         rst_ramp_n = 0;
  logic         rst_fabric_n = 0;
  wire  [27:0]  pll_fcw;
  wire          seq_update_busy;
  wire          alarm_limit;
  wire          alarm_update;
  wire          cfg_in_ready;
  wire  [31:0]  cfg_out_data;
  wire          cfg_out_valid;
  wire  [7:0]   scan_out;

  // The data buses stay unknown while their valid is low, so no control output may depend
  // on unqualified data.
`ifdef TOMATO_CLM_C3
  tomato_clm_c3 dut (
`else
  tomato_clm dut (
`endif
    .clk_ramp(clk_ramp),
    .rst_ramp_n(rst_ramp_n),
    .ts_time({192{1'bx}}),
    .ts_valid(8'd0),
    .pll_fcw(pll_fcw),
    .seq_chirp_start(1'b0),
    .seq_profile(4'd0),
    .seq_update_busy(seq_update_busy),
    .alarm_limit(alarm_limit),
    .alarm_update(alarm_update),
    .clk_fabric(clk_fabric),
    .rst_fabric_n(rst_fabric_n),
    .cfg_in_data({32{1'bx}}),
    .cfg_in_valid(1'b0),
    .cfg_in_ready(cfg_in_ready),
    .cfg_out_data(cfg_out_data),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_ready(1'b1),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // CLOCKS AND RESETS
  always #(RAMP_PERIOD / 2) clk_ramp = ~clk_ramp;
  always #(FABRIC_PERIOD / 2) clk_fabric = ~clk_fabric;

  initial begin
    #(RELEASE_TIME);
    rst_ramp_n = 1;
    rst_fabric_n = 1;
  end

  // CHECKS
  int ramp_cycles = 0;
  int fabric_cycles = 0;
  int ramp_edges = 0;
  int fabric_edges = 0;
  int unknown_fcw = 0;
  int unknown_limit = 0;
  int unknown_update = 0;
  int unknown_busy = 0;
  int unknown_in_ready = 0;
  int unknown_out_valid = 0;

  always @(posedge clk_ramp)
    if (rst_ramp_n)
      ramp_edges++;

  always @(posedge clk_fabric)
    if (rst_fabric_n)
      fabric_edges++;

  always @(negedge clk_ramp) begin
    if (ramp_edges >= SETTLE_CYCLES && ramp_cycles < CHECKED_CYCLES) begin
      ramp_cycles++;
      if ($isunknown(pll_fcw)) begin
        unknown_fcw++;
        if (unknown_fcw == 1)
          $display("pll_fcw is %h at %0.3f ns", pll_fcw, $realtime);
      end
      if ($isunknown(alarm_limit))
        unknown_limit++;
      if ($isunknown(alarm_update))
        unknown_update++;
      if ($isunknown(seq_update_busy))
        unknown_busy++;
    end
  end

  always @(negedge clk_fabric) begin
    if (fabric_edges >= SETTLE_CYCLES && fabric_cycles < CHECKED_CYCLES) begin
      fabric_cycles++;
      if ($isunknown(cfg_in_ready))
        unknown_in_ready++;
      if ($isunknown(cfg_out_valid))
        unknown_out_valid++;
    end
  end

  // RESULT
  function automatic int report(string name, string clock, int cycles, int unknown);
    bit passed = unknown == 0 && cycles == CHECKED_CYCLES;

    $display("%s  %s  cycles %0d  unknown in %0d  %s", name, clock, cycles, unknown, passed ? "pass" : "FAIL");
    return passed ? 0 : 1;
  endfunction

  initial begin
    int failed;

    wait (ramp_cycles == CHECKED_CYCLES && fabric_cycles == CHECKED_CYCLES);
    #(FABRIC_PERIOD);
    failed = 0;
    failed += report("pll_fcw", "clk_ramp", ramp_cycles, unknown_fcw);
    failed += report("alarm_limit", "clk_ramp", ramp_cycles, unknown_limit);
    failed += report("alarm_update", "clk_ramp", ramp_cycles, unknown_update);
    failed += report("seq_update_busy", "clk_ramp", ramp_cycles, unknown_busy);
    failed += report("cfg_in_ready", "clk_fabric", fabric_cycles, unknown_in_ready);
    failed += report("cfg_out_valid", "clk_fabric", fabric_cycles, unknown_out_valid);
    if (failed > 0) begin
      $error("%0d control outputs are unknown after reset", failed);
      $display("RESET X FAIL");
    end else begin
      $display("RESET X PASS");
    end
    $finish;
  end

  // A stalled clock or a run that never reaches its count ends here.
  initial begin
    #(RELEASE_TIME + 2 * (SETTLE_CYCLES + CHECKED_CYCLES) * FABRIC_PERIOD);
    $error("the checks did not finish: %0d ramp and %0d fabric cycles checked", ramp_cycles, fabric_cycles);
    $display("RESET X FAIL");
    $finish;
  end
endmodule
