// Ramp half of the configuration bridge: request and item in, acknowledge and answer out.
module clm_cfg_bridge_ramp
  import clm_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 request,
  input  item_request_t        request_item,
  output logic                 acknowledge,
  output logic [ITEM_BITS-1:0] answer,
  output item_request_t        item,
  output logic                 item_start,
  input  logic                 item_busy,
  input  logic                 item_done,
  input  logic [ITEM_BITS-1:0] item_read_data
);

  logic request_synced;
  logic busy_q;
  logic acknowledge_q;
  logic start_q;
  logic capture;
  logic complete;

  clm_sync u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(request),
    .q(request_synced)
  );

  // HANDSHAKE
  // The register map may still be finishing an item from before a reset of this
  // half, so a new item is captured only once it is free.
  assign capture = request_synced & ~busy_q & ~acknowledge_q & ~item_busy;
  assign complete = busy_q & item_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      acknowledge_q <= 1'b0;
      start_q <= 1'b0;
    end else begin
      busy_q <= capture | (busy_q & ~item_done);
      acknowledge_q <= complete | (acknowledge_q & request_synced);
      start_q <= capture;
    end
  end

  assign acknowledge = acknowledge_q;
  assign item_start = start_q;

  // ITEM
  // Captured when the synchronized request qualifies it. No reset, because the
  // item reaches SRAM inputs through the units.
  logic item_clk;

  clm_clock_gate u_item_gate (
    .clk(clk),
    .enable(capture),
    .scan_en(scan_en),
    .gated_clk(item_clk)
  );

  always_ff @(posedge item_clk) begin
    item <= request_item;
  end

  // ANSWER
  logic answer_clk;

  clm_clock_gate u_answer_gate (
    .clk(clk),
    .enable(complete),
    .scan_en(scan_en),
    .gated_clk(answer_clk)
  );

  // No reset: the fabric half may still qualify the answer with an acknowledge that it
  // synchronized before this half was reset.
  always_ff @(posedge answer_clk) begin
    answer <= item_read_data;
  end

endmodule
