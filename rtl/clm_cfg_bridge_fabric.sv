// Fabric half of the configuration bridge: request out, acknowledge and answer in.
module clm_cfg_bridge_fabric
  import clm_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 item_valid,
  output logic                 item_done,
  output logic [ITEM_BITS-1:0] item_answer,
  output logic                 up,
  input  logic                 seen_up,
  output logic                 request,
  input  logic                 acknowledge,
  input  logic [ITEM_BITS-1:0] answer
);

  logic acknowledge_synced;
  logic up_q;
  logic aware_q;      // the engine has seen this half down since its reset
  logic request_q;
  logic done_q;
  logic start;
  logic finish;

  clm_sync u_acknowledge_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(acknowledge),
    .q(acknowledge_synced)
  );

  // HANDSHAKE
  // The engine sees a reset of this half only through its synchronizer, so an
  // item it raises in those cycles was meant for the half before the reset.
  // After a reset the half therefore waits until the engine has seen it down.
  // The engine drops such an item in that same cycle, so it is never sent.
  assign start = aware_q & item_valid & ~request_q & ~acknowledge_synced;
  assign finish = request_q & acknowledge_synced;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      up_q <= 1'b0;
      aware_q <= 1'b0;
      request_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      up_q <= 1'b1;
      aware_q <= aware_q | ~seen_up;
      request_q <= start | (request_q & ~acknowledge_synced);
      done_q <= finish;
    end
  end

  assign up = up_q;
  assign request = request_q;
  assign item_done = done_q;

  // ANSWER
  // Captured when the synchronized acknowledge qualifies it. No reset: the
  // engine may still be sending these words when the bridge is reset.
  logic answer_clk;

  clm_clock_gate u_answer_gate (
    .clk(clk),
    .enable(finish),
    .scan_en(scan_en),
    .gated_clk(answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    item_answer <= answer;
  end

endmodule
