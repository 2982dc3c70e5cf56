// Ramp generator and update engine behind the ramp domain's reset synchronizer, as the scope of a mutant proof.
module ramp_scope
  import clm_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_in_n,
  input  logic                           start_east,
  input  logic [3:0]                     profile_east,
  input  logic [15:0][27:0]              profile_start,
  input  logic [15:0][23:0]              profile_slope,
  input  logic [15:0][3:0]               profile_shift,
  input  logic [15:0][3:0]               profile_step,
  input  logic [15:0][15:0]              profile_limit,
  output logic [27:0]                    pll_fcw,
  output cycle_info_t                    cycle_info,
  output logic [27:0]                    cycle_word,
  output logic [23:0]                    cycle_phase,
  output logic                           chirp_active,
  input  logic                           shadow_event_in,
  input  update_job_t                    shadow_job_in,
  input  logic [SUM_BITS-1:0]            sum_selected,
  output logic [3:0]                     sum_select,
  input  logic                           learn_in,
  input  logic                           moment_release_in,
  output logic                           update_busy,
  output logic                           moment_full,
  output logic                           alarm_update_event,
  input  logic                           item_valid_in,
  input  item_request_t                  item,
  output logic                           item_ack,
  output logic                           item_taken,
  output logic [ITEM_BITS-1:0]           item_read_data
);

  logic        rst_n;
  logic        start_q;
  logic [3:0]  profile_q;
  logic [27:0] prof_start [16];
  logic [23:0] prof_slope [16];
  logic [3:0]  prof_shift [16];
  logic [3:0]  prof_step [16];
  logic [15:0] prof_limit [16];
  logic        corr_read_request;
  logic [7:0]  corr_read_address;
  logic [95:0] corr_read_data;
  logic        chirp_start_event;
  logic        shadow_event;
  update_job_t shadow_job;
  logic        learn;
  logic        moment_release;
  logic        item_valid;

  // NEIGHBOURS IN RESET
  // The registers that drive these inputs in the block share the domain's reset, so each
  // input shows its reset value while the reset is low and is free otherwise.
  for (genvar profile = 0; profile < 16; profile++) begin : g_profile
    assign prof_start[profile] = rst_n ? profile_start[profile] : 28'd0;
    assign prof_slope[profile] = rst_n ? profile_slope[profile] : 24'd0;
    assign prof_shift[profile] = rst_n ? profile_shift[profile] : 4'(SHIFT_MIN);
    assign prof_step[profile] = rst_n ? profile_step[profile] : 4'd0;
    assign prof_limit[profile] = rst_n ? profile_limit[profile] : 16'hffff;
  end

  assign shadow_event = rst_n & shadow_event_in;
  assign shadow_job = rst_n ? shadow_job_in : '0;
  assign learn = rst_n & learn_in;
  assign moment_release = rst_n & moment_release_in;
  assign item_valid = rst_n & item_valid_in;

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

  assign start_q = rst_n & start_east;
  assign profile_q = rst_n ? profile_east : 4'd0;

  clm_ramp u_ramp (
    .scan_en(1'b0),
    .*
  );

  clm_update u_update (
    .scan_en(1'b0),
    .*
  );

endmodule
