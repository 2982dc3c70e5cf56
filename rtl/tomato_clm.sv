// Chirp linearization and monitor block of the radar transceiver.
`ifdef TOMATO_CLM_C3
module tomato_clm_c3
`else
module tomato_clm
`endif
  import clm_pkg::*;
(
  input  logic         clk_ramp,
  input  logic         rst_ramp_n,
  input  logic [191:0] ts_time,
  input  logic [7:0]   ts_valid,
  output logic [27:0]  pll_fcw,
  input  logic         seq_chirp_start,
  input  logic [3:0]   seq_profile,
  output logic         seq_update_busy,
  output logic         alarm_limit,
  output logic         alarm_update,
  input  logic         clk_fabric,
  input  logic         rst_fabric_n,
  input  logic [31:0]  cfg_in_data,
  input  logic         cfg_in_valid,
  output logic         cfg_in_ready,
  output logic [31:0]  cfg_out_data,
  output logic         cfg_out_valid,
  input  logic         cfg_out_ready,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // RESETS
  // Each reset input passes catch stages on every clock that it reaches, and a synchronizer
  // applies the caught inputs to its domain. Each bridge half is held in reset while either
  // domain is. After a short pulse the ramp half would leave reset before the fabric half has
  // entered it, and could then take a request that the fabric half raised before the reset,
  // so the ramp half also waits until the fabric half is out of reset.
  logic       ramp_caught;
  logic       fabric_caught;
  logic       ramp_caught_fabric;
  logic       fabric_caught_ramp;
  logic [1:0] held_caught_ramp;
  logic [1:0] bridge_fabric_held_n;
  logic       bridge_fabric_released;
  logic       ramp_rst_n;
  logic       fabric_rst_n;
  logic       bridge_ramp_rst_n;
  logic       bridge_fabric_rst_n;

  // RAMP CLOCK CATCH STAGES
  clm_reset_catch u_catch_ramp (
    .clk(clk_ramp),
    .rst_in_n(rst_ramp_n),
    .scan_mode(scan_mode),
    .released(1'b0),
    .caught(ramp_caught),
    .held_n()
  );

  clm_reset_catch u_catch_fabric_on_ramp (
    .clk(clk_ramp),
    .rst_in_n(rst_fabric_n),
    .scan_mode(scan_mode),
    .released(1'b0),
    .caught(fabric_caught_ramp),
    .held_n()
  );

  for (genvar index = 0; index < 2; index++) begin : g_held_catch
    clm_reset_catch u_catch_held (
      .clk(clk_ramp),
      .rst_in_n(bridge_fabric_held_n[index]),
      .scan_mode(scan_mode),
      .released(1'b0),
      .caught(held_caught_ramp[index]),
      .held_n()
    );
  end

  // FABRIC CLOCK CATCH STAGES
  clm_reset_catch #(
    .HELD(1'b1)
  ) u_catch_fabric (
    .clk(clk_fabric),
    .rst_in_n(rst_fabric_n),
    .scan_mode(scan_mode),
    .released(bridge_fabric_released),
    .caught(fabric_caught),
    .held_n(bridge_fabric_held_n[0])
  );

  clm_reset_catch #(
    .HELD(1'b1)
  ) u_catch_ramp_on_fabric (
    .clk(clk_fabric),
    .rst_in_n(rst_ramp_n),
    .scan_mode(scan_mode),
    .released(bridge_fabric_released),
    .caught(ramp_caught_fabric),
    .held_n(bridge_fabric_held_n[1])
  );

  // SYNCHRONIZERS
  clm_reset_sync u_rst_ramp (
    .clk(clk_ramp),
    .caught(ramp_caught),
    .scan_rst_n(rst_ramp_n),
    .scan_mode(scan_mode),
    .rst_out_n(ramp_rst_n),
    .released()
  );

  clm_reset_sync u_rst_fabric (
    .clk(clk_fabric),
    .caught(fabric_caught),
    .scan_rst_n(rst_fabric_n),
    .scan_mode(scan_mode),
    .rst_out_n(fabric_rst_n),
    .released()
  );

  clm_reset_sync #(
    .INPUTS(4)
  ) u_rst_bridge_ramp (
    .clk(clk_ramp),
    .caught({held_caught_ramp, fabric_caught_ramp, ramp_caught}),
    .scan_rst_n(rst_ramp_n & rst_fabric_n),
    .scan_mode(scan_mode),
    .rst_out_n(bridge_ramp_rst_n),
    .released()
  );

  clm_reset_sync #(
    .INPUTS(2)
  ) u_rst_bridge_fabric (
    .clk(clk_fabric),
    .caught({ramp_caught_fabric, fabric_caught}),
    .scan_rst_n(rst_ramp_n & rst_fabric_n),
    .scan_mode(scan_mode),
    .rst_out_n(bridge_fabric_rst_n),
    .released(bridge_fabric_released)
  );

  // SCAN
  // The chains are stitched in the layout, which connects scan_in and drives scan_out.
  assign scan_out = '0;

  // EAST PORT REGISTERS
  logic start_q;
  logic [3:0] profile_q;
  logic update_busy;
  logic status_alarm_limit;
  logic status_alarm_update;

  always_ff @(posedge clk_ramp or negedge ramp_rst_n) begin
    if (!ramp_rst_n) begin
      start_q <= 1'b0;
      profile_q <= '0;
      seq_update_busy <= 1'b0;
      alarm_limit <= 1'b0;
      alarm_update <= 1'b0;
    end else begin
      start_q <= seq_chirp_start;
      profile_q <= seq_profile;
      seq_update_busy <= update_busy;
      alarm_limit <= status_alarm_limit;
      alarm_update <= status_alarm_update;
    end
  end

  // PROFILE REGISTERS AND CONTROL
  logic [27:0] prof_start [16];
  logic [23:0] prof_slope [16];
  logic [3:0]  prof_shift [16];
  logic [3:0]  prof_step [16];
  logic [15:0] prof_limit [16];
  logic        learn;
  logic        capture_enable;
  logic [2:0]  capture_decimation;
  logic [2:0]  capture_lane;
  logic [15:0] min_valid;
  logic [1:0]  capture_release;
  logic        moment_release;

  // RAMP GENERATOR
  logic             corr_read_request;
  logic [7:0]       corr_read_address;
  logic [95:0]      corr_read_data;
  cycle_info_t      cycle_info;
  logic [27:0]      cycle_word;
  logic [23:0]      cycle_phase;
  logic             chirp_start_event;
  logic             chirp_active;

  clm_ramp u_ramp (
    .clk(clk_ramp),
    .rst_n(ramp_rst_n),
    .scan_en(scan_en),
    .start_q(start_q),
    .profile_q(profile_q),
    .prof_start(prof_start),
    .prof_slope(prof_slope),
    .prof_shift(prof_shift),
    .prof_step(prof_step),
    .prof_limit(prof_limit),
    .corr_read_request(corr_read_request),
    .corr_read_address(corr_read_address),
    .corr_read_data(corr_read_data),
    .pll_fcw(pll_fcw),
    .cycle_info(cycle_info),
    .cycle_word(cycle_word),
    .cycle_phase(cycle_phase),
    .chirp_start_event(chirp_start_event),
    .chirp_active(chirp_active)
  );

  // EDGE MEASUREMENT
  logic [127:0] lane_error;
  logic [7:0]   lane_valid;
  cycle_info_t  lane_info;
  logic [3:0]   misaligned_count;

  clm_edge u_edge (
    .clk(clk_ramp),
    .rst_n(ramp_rst_n),
    .scan_en(scan_en),
    .ts_time(ts_time),
    .ts_valid(ts_valid),
    .cycle_info(cycle_info),
    .cycle_word(cycle_word),
    .cycle_phase(cycle_phase),
    .lane_error(lane_error),
    .lane_valid(lane_valid),
    .lane_info(lane_info),
    .misaligned_count(misaligned_count)
  );

  // MOMENT NETWORK
  logic        shadow_event;
  update_job_t shadow_job;
  logic [3:0]  sum_select;
  logic [55:0] sum_selected;

  clm_moment u_moment (
    .clk(clk_ramp),
    .rst_n(ramp_rst_n),
    .scan_en(scan_en),
    .lane_error(lane_error),
    .lane_valid(lane_valid),
    .lane_info(lane_info),
    .shadow_event(shadow_event),
    .shadow_job(shadow_job),
    .sum_select(sum_select),
    .sum_selected(sum_selected)
  );

  // UPDATE ENGINE
  logic          moment_full;
  logic          alarm_update_event;
  logic          update_item_valid;
  item_request_t update_item;
  logic          update_item_ack;
  logic          update_item_taken;
  logic [95:0]   update_item_read_data;

  clm_update u_update (
    .clk(clk_ramp),
    .rst_n(ramp_rst_n),
    .scan_en(scan_en),
    .shadow_event(shadow_event),
    .shadow_job(shadow_job),
    .sum_selected(sum_selected),
    .sum_select(sum_select),
    .corr_read_request(corr_read_request),
    .corr_read_address(corr_read_address),
    .corr_read_data(corr_read_data),
    .learn(learn),
    .moment_release(moment_release),
    .chirp_start_event(chirp_start_event),
    .update_busy(update_busy),
    .moment_full(moment_full),
    .alarm_update_event(alarm_update_event),
    .item_valid(update_item_valid),
    .item(update_item),
    .item_ack(update_item_ack),
    .item_taken(update_item_taken),
    .item_read_data(update_item_read_data)
  );

  // LIMIT MONITOR
  logic          alarm_limit_event;
  logic [1:0]    capture_full;
  logic          capture_drop;
  logic          limit_item_valid;
  item_request_t limit_item;
  logic          limit_item_ack;
  logic          limit_item_taken;
  logic [95:0]   limit_item_read_data;

  clm_limit u_limit (
    .clk(clk_ramp),
    .rst_n(ramp_rst_n),
    .scan_en(scan_en),
    .lane_error(lane_error),
    .lane_valid(lane_valid),
    .lane_info(lane_info),
    .min_valid(min_valid),
    .capture_enable(capture_enable),
    .capture_decimation(capture_decimation),
    .capture_lane(capture_lane),
    .capture_release(capture_release),
    .alarm_limit_event(alarm_limit_event),
    .capture_full(capture_full),
    .capture_drop(capture_drop),
    .item_valid(limit_item_valid),
    .item(limit_item),
    .item_ack(limit_item_ack),
    .item_taken(limit_item_taken),
    .item_read_data(limit_item_read_data)
  );

  // CONFIGURATION
  clm_cfg u_cfg (
    .clk_fabric(clk_fabric),
    .fabric_rst_n(fabric_rst_n),
    .bridge_fabric_rst_n(bridge_fabric_rst_n),
    .cfg_in_data(cfg_in_data),
    .cfg_in_valid(cfg_in_valid),
    .cfg_in_ready(cfg_in_ready),
    .cfg_out_data(cfg_out_data),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_ready(cfg_out_ready),
    .clk_ramp(clk_ramp),
    .ramp_rst_n(ramp_rst_n),
    .bridge_ramp_rst_n(bridge_ramp_rst_n),
    .scan_en(scan_en),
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
    .alarm_limit(status_alarm_limit),
    .alarm_update(status_alarm_update),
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
