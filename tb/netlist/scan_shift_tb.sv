`timescale 1ns/1ps

module scan_shift_tb;
  localparam int CHAINS = 8;
  localparam int CHECKED_BITS = 1024;        // past the end of the longest chain
  localparam realtime SHIFT_PERIOD = 40.0;   // 25 MHz on both clocks
  localparam int RUN_START = 300;            // a run of ones, then zeros, from this bit
  localparam int RUN_LENGTH = 24;
  localparam int ORDER_SNAPSHOTS = 16;
  localparam int REPORTED_MISMATCHES = 4;

  // PORTS
  logic         clk_ramp = 0;
  logic         clk_fabric = 0;
  logic         rst_ramp_n = 1;
  logic         rst_fabric_n = 1;
  logic         scan_en = 1;
  logic         scan_mode = 1;
  logic [7:0]   scan_in = 0;
  wire  [7:0]   scan_out;
  wire  [27:0]  pll_fcw;
  wire          seq_update_busy;
  wire          alarm_limit;
  wire          alarm_update;
  wire          cfg_in_ready;
  wire  [31:0]  cfg_out_data;
  wire          cfg_out_valid;

`ifdef TOMATO_CLM_C3
  tomato_clm_c3 dut (
`else
  tomato_clm dut (
`endif
    .clk_ramp(clk_ramp),
    .rst_ramp_n(rst_ramp_n),
    .ts_time(192'd0),
    .ts_valid(8'd0),
    .pll_fcw(pll_fcw),
    .seq_chirp_start(1'b0),
    .seq_profile(4'd0),
    .seq_update_busy(seq_update_busy),
    .alarm_limit(alarm_limit),
    .alarm_update(alarm_update),
    .clk_fabric(clk_fabric),
    .rst_fabric_n(rst_fabric_n),
    .cfg_in_data(32'd0),
    .cfg_in_valid(1'b0),
    .cfg_in_ready(cfg_in_ready),
    .cfg_out_data(cfg_out_data),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_ready(1'b0),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CHAIN LIST
  string chain_clock [CHAINS];
  int    chain_length [CHAINS];
  int    chain_flops [CHAINS];
  bit    chain_listed [CHAINS];
  int    file_errors = 0;

  task automatic read_chains(input string path);
    int    file;
    string line;
    int    current = -1;
    int    line_number = 0;

    file = $fopen(path, "r");
    if (file == 0) begin
      $error("cannot open the chain list %s", path);
      file_errors++;
      return;
    end
    while ($fgets(line, file)) begin
      int    index;
      int    length;
      string clock;
      string input_port;
      string output_port;
      string flop;

      line_number++;
      if (line.len() > 0 && line[line.len() - 1] == "\n")
        line = line.substr(0, line.len() - 2);
      if (line.len() == 0 || line[0] == "#")
        continue;
      if (line.substr(0, 1) == "  " && current >= 0 && $sscanf(line, "%s", flop) == 1) begin
        chain_flops[current]++;
        continue;
      end
      if ($sscanf(line, "chain %d %s %s %s %d", index, clock, input_port, output_port, length) == 5
          && index >= 0 && index < CHAINS && !chain_listed[index]
          && (clock == "clk_ramp" || clock == "clk_fabric")
          && input_port == $sformatf("scan_in[%0d]", index)
          && output_port == $sformatf("scan_out[%0d]", index)
          && length > 0) begin
        current = index;
        chain_listed[index] = 1;
        chain_clock[index] = clock;
        chain_length[index] = length;
        continue;
      end
      $error("%s line %0d not understood: %s", path, line_number, line);
      file_errors++;
    end
    $fclose(file);

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!chain_listed[chain]) begin
        $error("chain %0d is missing from %s", chain, path);
        file_errors++;
      end else if (chain_flops[chain] != chain_length[chain]) begin
        $error("chain %0d is given as %0d long but lists %0d flops", chain, chain_length[chain], chain_flops[chain]);
        file_errors++;
      end
    end
  endtask

  // PATTERN
  // Every chain gets its own seed, so a tail that reaches another chain's scan_out fails
  // even where both chains have the same length.
  bit [15:0] lfsr [CHAINS];
  bit        driven [CHAINS][$];
  logic      seen [CHAINS][$];

  function automatic bit next_bit(int chain);
    int position = driven[chain].size();
    bit value;

    if (position >= RUN_START && position < RUN_START + RUN_LENGTH)
      return 1'b1;
    if (position >= RUN_START + RUN_LENGTH && position < RUN_START + 2 * RUN_LENGTH)
      return 1'b0;
    value = lfsr[chain][0];
    lfsr[chain] = {1'b0, lfsr[chain][15:1]} ^ (value ? 16'hb400 : 16'h0000);
    return value;
  endfunction

  // FLOP ORDER
  // Every listed flop must hold the bit driven as many edges ago as its position.
  // scan_flops.svh is written from the chain list and calls check_flop on each flop by its
  // instance name. One snapshot would miss two swapped neighbours that hold equal bits, so
  // the last ORDER_SNAPSHOTS states of each shift are checked.
  string order_clock;
  int    order_edge;
  int    order_checked [CHAINS];
  int    order_mismatches [CHAINS];

  function automatic void check_flop(int chain, int position, logic q);
    int driven_at = order_edge - 1 - position;

    if (chain_clock[chain] != order_clock)
      return;
    order_checked[chain]++;
    if (driven_at < 0 || q !== driven[chain][driven_at]) begin
      order_mismatches[chain]++;
      if (order_mismatches[chain] <= REPORTED_MISMATCHES)
        $display("chain %0d: flop %0d holds %b before %s edge %0d, expected %b", chain, position, q,
                 order_clock, order_edge, driven_at < 0 ? 1'bx : driven[chain][driven_at]);
    end
  endfunction

  task automatic check_flops(input string clock, input int edge_index);
    order_clock = clock;
    order_edge = edge_index;
    `include "scan_flops.svh"
  endtask

  // SHIFT
  // One clock shifts at a time, with the other held low, so a flop on the wrong clock
  // stops its chain.
  int checked [CHAINS];
  int mismatches [CHAINS];

  task automatic shift_chains(input string clock);
    int edges = 0;

    for (int chain = 0; chain < CHAINS; chain++)
      if (chain_clock[chain] == clock && chain_length[chain] + CHECKED_BITS > edges)
        edges = chain_length[chain] + CHECKED_BITS;

    for (int edge_index = 0; edge_index <= edges; edge_index++) begin
      if (edge_index > edges - ORDER_SNAPSHOTS)
        check_flops(clock, edge_index);
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit value;

        if (chain_clock[chain] != clock)
          continue;
        seen[chain].push_back(scan_out[chain]);
        if (edge_index >= chain_length[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== driven[chain][edge_index - chain_length[chain]]) begin
            mismatches[chain]++;
            if (mismatches[chain] <= REPORTED_MISMATCHES)
              $display("chain %0d: scan_out is %b before %s edge %0d, expected bit %0d of scan_in, %b",
                       chain, scan_out[chain], clock, edge_index, edge_index - chain_length[chain],
                       driven[chain][edge_index - chain_length[chain]]);
          end
        end
        value = next_bit(chain);
        driven[chain].push_back(value);
        scan_in[chain] = value;
      end
      if (edge_index == edges)
        break;

      #(SHIFT_PERIOD / 4);
      if (clock == "clk_ramp")
        clk_ramp = 1;
      else
        clk_fabric = 1;
      #(SHIFT_PERIOD / 2);
      clk_ramp = 0;
      clk_fabric = 0;
      #(SHIFT_PERIOD / 4);
    end
  endtask

  // FAILURE MESSAGE
  function automatic string explain(int chain);
    for (int source = 0; source < CHAINS; source++) begin
      if (chain_clock[source] != chain_clock[chain])
        continue;
      for (int delay = 1; delay < seen[chain].size(); delay++) begin
        bit follows = 1;
        for (int sample = delay; sample < seen[chain].size() && follows; sample++)
          if (seen[chain][sample] !== driven[source][sample - delay])
            follows = 0;
        if (follows && seen[chain].size() - delay >= 64)
          return $sformatf("scan_out follows scan_in[%0d] delayed by %0d", source, delay);
      end
    end
    return "scan_out follows no scan_in at any delay";
  endfunction

  // RUN
  initial begin
    string path;
    int    failed;

    if (!$value$plusargs("chains=%s", path)) begin
      $error("no chain list given (+chains=FILE)");
      $finish;
    end
    read_chains(path);
    if (file_errors > 0) begin
      $display("SCAN SHIFT FAIL: the chain list has %0d errors", file_errors);
      $finish;
    end

    for (int chain = 0; chain < CHAINS; chain++)
      lfsr[chain] = 16'hace1 ^ 16'(chain * 16'h3b17 + 1);

    #(SHIFT_PERIOD);
    shift_chains("clk_ramp");
    shift_chains("clk_fabric");

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string result;

      result = "pass";
      if (checked[chain] == 0 || mismatches[chain] > 0) begin
        result = $sformatf("FAIL, %0d bits differ, %s", mismatches[chain], explain(chain));
        failed++;
      end else if (order_checked[chain] != chain_length[chain] * ORDER_SNAPSHOTS || order_mismatches[chain] > 0) begin
        result = $sformatf("FAIL, %0d of %0d flop states differ from the list's order", order_mismatches[chain], order_checked[chain]);
        failed++;
      end
      $display("chain %0d  %s  length %0d  bits checked %0d  flops checked %0d x %0d  %s",
               chain, chain_clock[chain], chain_length[chain], checked[chain],
               order_checked[chain] / ORDER_SNAPSHOTS, ORDER_SNAPSHOTS, result);
    end
    if (failed > 0) begin
      $error("%0d of %0d chains fail", failed, CHAINS);
      $display("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end
endmodule
