// Ramp generator, edge measurement, moment network and update engine behind the ramp domain's
// reset synchronizer, as the scope of a mutant proof.
module fit_scope
  import clm_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_in_n,
  input  logic [191:0]                   ts_time,
  input  logic [7:0]                     ts_valid,
  input  logic                           start_east,
  input  logic [3:0]                     profile_east,
  input  logic [15:0][27:0]              profile_start,
  input  logic [15:0][23:0]              profile_slope,
  input  logic [15:0][3:0]               profile_shift,
  input  logic [15:0][3:0]               profile_step,
  input  logic [15:0][15:0]              profile_limit,
  output logic [27:0]                    pll_fcw,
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

  logic         rst_n;
  logic         start_q;
  logic [3:0]   profile_q;
  logic [27:0]  prof_start [16];
  logic [23:0]  prof_slope [16];
  logic [3:0]   prof_shift [16];
  logic [3:0]   prof_step [16];
  logic [15:0]  prof_limit [16];
  logic         corr_read_request;
  logic [7:0]   corr_read_address;
  logic [95:0]  corr_read_data;
  cycle_info_t  cycle_info;
  logic [27:0]  cycle_word;
  logic [23:0]  cycle_phase;
  logic         chirp_start_event;
  logic         chirp_active;
  logic [127:0] lane_error;
  logic [7:0]   lane_valid;
  cycle_info_t  lane_info;
  logic [3:0]   misaligned_count;
  logic         shadow_event;
  update_job_t  shadow_job;
  logic [3:0]   sum_select;
  logic [55:0]  sum_selected;
  logic         learn;
  logic         moment_release;
  logic         item_valid;

  // NEIGHBOURS IN RESET
  // The registers that drive these inputs in the block share the domain's reset, so each
  // input shows its reset value while the reset is low and is free otherwise. A profile
  // register holds a shift of 6 to 10: its reset value is 6, and the packet engine answers
  // any other value with BAD_VALUE and writes nothing.
  for (genvar profile = 0; profile < 16; profile++) begin : g_profile
    logic [3:0] shift;

    assign shift = profile_shift[profile] < 4'(SHIFT_MIN) || profile_shift[profile] > 4'(SHIFT_MAX)
                 ? 4'(SHIFT_MIN) : profile_shift[profile];
    assign prof_start[profile] = rst_n ? profile_start[profile] : 28'd0;
    assign prof_slope[profile] = rst_n ? profile_slope[profile] : 24'd0;
    assign prof_shift[profile] = rst_n ? shift : 4'(SHIFT_MIN);
    assign prof_step[profile] = rst_n ? profile_step[profile] : 4'd0;
    assign prof_limit[profile] = rst_n ? profile_limit[profile] : 16'hffff;
  end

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

  clm_edge u_edge (
    .scan_en(1'b0),
    .*
  );

  clm_moment u_moment (
    .scan_en(1'b0),
    .*
  );

  clm_update u_update (
    .scan_en(1'b0),
    .*
  );

endmodule
