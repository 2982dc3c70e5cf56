// Configuration unit: packet engine, clock-domain bridge and ramp-side register map.
module clm_cfg
  import clm_pkg::*;
(
  input  logic                 clk_fabric,
  input  logic                 fabric_rst_n,
  input  logic                 bridge_fabric_rst_n,
  input  logic [31:0]          cfg_in_data,
  input  logic                 cfg_in_valid,
  output logic                 cfg_in_ready,
  output logic [31:0]          cfg_out_data,
  output logic                 cfg_out_valid,
  input  logic                 cfg_out_ready,
  input  logic                 clk_ramp,
  input  logic                 ramp_rst_n,
  input  logic                 bridge_ramp_rst_n,
  input  logic                 scan_en,
  output logic [27:0]          prof_start [16],
  output logic [23:0]          prof_slope [16],
  output logic [3:0]           prof_shift [16],
  output logic [3:0]           prof_step [16],
  output logic [15:0]          prof_limit [16],
  output logic                 learn,
  output logic                 capture_enable,
  output logic [2:0]           capture_decimation,
  output logic [2:0]           capture_lane,
  output logic [15:0]          min_valid,
  output logic [1:0]           capture_release,
  output logic                 moment_release,
  output logic                 alarm_limit,
  output logic                 alarm_update,
  input  logic                 update_busy,
  input  logic                 chirp_active,
  input  logic [1:0]           capture_full,
  input  logic                 moment_full,
  input  logic                 alarm_limit_event,
  input  logic                 alarm_update_event,
  input  logic                 capture_drop,
  input  logic [3:0]           misaligned_count,
  output logic                 update_item_valid,
  output item_request_t        update_item,
  input  logic                 update_item_ack,
  input  logic                 update_item_taken,
  input  logic [ITEM_BITS-1:0] update_item_read_data,
  output logic                 limit_item_valid,
  output item_request_t        limit_item,
  input  logic                 limit_item_ack,
  input  logic                 limit_item_taken,
  input  logic [ITEM_BITS-1:0] limit_item_read_data
);

  // FABRIC SIDE
  logic                 engine_item_valid;
  item_request_t        engine_item;
  logic                 engine_item_done;
  logic [ITEM_BITS-1:0] engine_item_answer;
  logic                 bridge_up;
  logic                 bridge_seen_up;
  logic                 request;
  logic                 acknowledge;
  logic [ITEM_BITS-1:0] answer;

  clm_cfg_engine u_engine (
    .clk(clk_fabric),
    .rst_n(fabric_rst_n),
    .scan_en(scan_en),
    .in_data(cfg_in_data),
    .in_valid(cfg_in_valid),
    .in_ready(cfg_in_ready),
    .out_data(cfg_out_data),
    .out_valid(cfg_out_valid),
    .out_ready(cfg_out_ready),
    .item_valid(engine_item_valid),
    .item(engine_item),
    .item_done(engine_item_done),
    .item_answer(engine_item_answer),
    .bridge_up(bridge_up),
    .bridge_seen_up(bridge_seen_up)
  );

  clm_cfg_bridge_fabric u_bridge_fabric (
    .clk(clk_fabric),
    .rst_n(bridge_fabric_rst_n),
    .scan_en(scan_en),
    .item_valid(engine_item_valid),
    .item_done(engine_item_done),
    .item_answer(engine_item_answer),
    .up(bridge_up),
    .seen_up(bridge_seen_up),
    .request(request),
    .acknowledge(acknowledge),
    .answer(answer)
  );

  // RAMP SIDE
  item_request_t        item;
  logic                 item_start;
  logic                 item_busy;
  logic                 item_done;
  logic [ITEM_BITS-1:0] item_read_data;

  clm_cfg_bridge_ramp u_bridge_ramp (
    .clk(clk_ramp),
    .rst_n(bridge_ramp_rst_n),
    .scan_en(scan_en),
    .request(request),
    .request_item(engine_item),
    .acknowledge(acknowledge),
    .answer(answer),
    .item(item),
    .item_start(item_start),
    .item_busy(item_busy),
    .item_done(item_done),
    .item_read_data(item_read_data)
  );

  clm_cfg_regs u_regs (
    .clk(clk_ramp),
    .rst_n(ramp_rst_n),
    .bridge_rst_n(bridge_ramp_rst_n),
    .scan_en(scan_en),
    .item_start(item_start),
    .item(item),
    .item_busy(item_busy),
    .item_done(item_done),
    .item_read_data(item_read_data),
    .prof_start(prof_start),
    .prof_slope(prof_slope),
    .prof_shift(prof_shift),
    .prof_step(prof_step),
    .prof_limit(prof_limit),
    .learn(learn),
    .capture_enable(capture_enable),
    .capture_decimation(capture_decimation),
    .capture_lane(capture_lane),
    .min_valid(min_valid),
    .capture_release(capture_release),
    .moment_release(moment_release),
    .alarm_limit(alarm_limit),
    .alarm_update(alarm_update),
    .update_busy(update_busy),
    .chirp_active(chirp_active),
    .capture_full(capture_full),
    .moment_full(moment_full),
    .alarm_limit_event(alarm_limit_event),
    .alarm_update_event(alarm_update_event),
    .capture_drop(capture_drop),
    .misaligned_count(misaligned_count),
    .update_item_valid(update_item_valid),
    .update_item(update_item),
    .update_item_ack(update_item_ack),
    .update_item_taken(update_item_taken),
    .update_item_read_data(update_item_read_data),
    .limit_item_valid(limit_item_valid),
    .limit_item(limit_item),
    .limit_item_ack(limit_item_ack),
    .limit_item_taken(limit_item_taken),
    .limit_item_read_data(limit_item_read_data)
  );

endmodule
