// Limit monitor behind the ramp domain's reset synchronizer, as the scope of a mutant proof.
module limit_scope
  import clm_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_in_n,
  input  logic [LANES*ERROR_BITS-1:0]  lane_error,
  input  logic [LANES-1:0]             lane_valid,
  input  cycle_info_t                  lane_info,
  input  logic [15:0]                  min_valid,
  input  logic                         capture_enable,
  input  logic [2:0]                   capture_decimation,
  input  logic [2:0]                   capture_lane,
  input  logic [1:0]                   capture_release,
  output logic                         alarm_limit_event,
  output logic [1:0]                   capture_full,
  output logic                         capture_drop,
  input  logic                         item_valid,
  input  item_request_t                item,
  output logic                         item_ack,
  output logic                         item_taken,
  output logic [ITEM_BITS-1:0]         item_read_data
);

  logic rst_n;

  logic caught;

  clm_reset_catch u_catch (
    .clk(clk),
    .rst_in_n(rst_in_n),
    .scan_mode(1'b0),
    .released(1'b0),
    .caught(caught),
    .held_n()
  );

  clm_reset_sync u_rst (
    .clk(clk),
    .caught(caught),
    .scan_rst_n(rst_in_n),
    .scan_mode(1'b0),
    .rst_out_n(rst_n),
    .released()
  );

  clm_limit u_limit (
    .scan_en(1'b0),
    .*
  );

endmodule
