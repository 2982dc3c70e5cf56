// Ramp-side register map, profile registers and item dispatch of the configuration unit.
module clm_cfg_regs
  import clm_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 bridge_rst_n,        // the bridge's ramp half, out of reset
  input  logic                 scan_en,
  input  logic                 item_start,
  input  item_request_t        item,
  output logic                 item_busy,
  output logic                 item_done,
  output logic [ITEM_BITS-1:0] item_read_data,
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

  localparam logic [31:0] IDENTITY = {28'h434c4d0, 4'(FIT_ORDER)};

  // ITEM DECODE
  // The start comes from the bridge half, whose reset is asynchronous to this
  // domain's, so it passes one register before it fans out.
  logic request_q;
  logic to_update;
  logic to_limit;
  logic to_local;
  logic register_item;
  logic profile_item;
  logic register_write;
  logic profile_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_q <= 1'b0;
    end else begin
      request_q <= item_start;
    end
  end

  assign register_item = item.target == TARGET_REGISTERS && item.address[7:4] == 4'h0;
  assign profile_item = item.target == TARGET_PROFILES;
  assign to_update = item.target == TARGET_CORRECTION || item.target == TARGET_MOMENTS
                     || (item.target == TARGET_REGISTERS && item.address[7:4] != 4'h0);
  assign to_limit = item.target == TARGET_HISTORY || item.target == TARGET_CAPTURE0
                    || item.target == TARGET_CAPTURE1;
  assign to_local = register_item | profile_item;
  // An item commits by the edge at which the bridge's ramp half enters reset, or never. A
  // write still in this register, or waiting for a unit that has not taken it, is dropped.
  assign register_write = request_q & register_item & item.write & bridge_rst_n;
  assign profile_write = request_q & profile_item & item.write & bridge_rst_n;

  // UNIT ITEM PORTS
  // The valid flags reach SRAM inputs inside the units, so they clear
  // synchronously.
  logic update_valid_q;
  logic limit_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid_q <= 1'b0;
      limit_valid_q <= 1'b0;
    end else begin
      update_valid_q <= (request_q & to_update & bridge_rst_n)
                        | (update_valid_q & ~update_item_ack & (bridge_rst_n | update_item_taken));
      limit_valid_q <= (request_q & to_limit & bridge_rst_n)
                       | (limit_valid_q & ~limit_item_ack & (bridge_rst_n | limit_item_taken));
    end
  end

  assign update_item_valid = update_valid_q & bridge_rst_n;
  assign update_item = item;
  assign limit_item_valid = limit_valid_q & bridge_rst_n;
  assign limit_item = item;

  assign item_busy = request_q | update_valid_q | limit_valid_q;
  assign item_done = (request_q & to_local) | (update_valid_q & update_item_ack) | (limit_valid_q & limit_item_ack);

  // PROFILE REGISTERS
  for (genvar profile = 0; profile < 16; profile++) begin : g_profile
    logic        profile_load;
    logic        profile_clk;
    logic [27:0] start_q;
    logic [23:0] slope_q;
    logic [3:0]  shift_q;
    logic [3:0]  step_q;
    logic [15:0] limit_q;

    assign profile_load = profile_write && item.address[3:0] == 4'(profile);

    clm_clock_gate u_profile_gate (
      .clk(clk),
      .enable(profile_load),
      .scan_en(scan_en),
      .gated_clk(profile_clk)
    );

    always_ff @(posedge profile_clk or negedge rst_n) begin
      if (!rst_n) begin
        start_q <= '0;
        slope_q <= '0;
        shift_q <= 4'(SHIFT_MIN);
        step_q <= '0;
        limit_q <= 16'hffff;
      end else begin
        start_q <= item.data[27:0];
        slope_q <= item.data[55:32];
        shift_q <= item.data[67:64];
        step_q <= item.data[71:68];
        limit_q <= item.data[95:80];
      end
    end

    assign prof_start[profile] = start_q;
    assign prof_slope[profile] = slope_q;
    assign prof_shift[profile] = shift_q;
    assign prof_step[profile] = step_q;
    assign prof_limit[profile] = limit_q;
  end

  // CONTROL AND MINIMUM VALID COUNT
  logic [7:0] control_q;
  logic       control_load;
  logic       control_clk;
  logic       min_valid_load;
  logic       min_valid_clk;

  assign control_load = register_write && item.address[3:0] == 4'h1;
  assign min_valid_load = register_write && item.address[3:0] == 4'h3;

  clm_clock_gate u_control_gate (
    .clk(clk),
    .enable(control_load),
    .scan_en(scan_en),
    .gated_clk(control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      control_q <= '0;
    end else begin
      control_q <= item.data[7:0];
    end
  end

  clm_clock_gate u_min_valid_gate (
    .clk(clk),
    .enable(min_valid_load),
    .scan_en(scan_en),
    .gated_clk(min_valid_clk)
  );

  always_ff @(posedge min_valid_clk or negedge rst_n) begin
    if (!rst_n) begin
      min_valid <= '0;
    end else begin
      min_valid <= item.data[15:0];
    end
  end

  assign learn = control_q[0];
  assign capture_enable = control_q[1];
  assign capture_decimation = control_q[4:2];
  assign capture_lane = control_q[7:5];

  // STATUS
  // A flag that is set at the edge of a clearing write stays set.
  logic status_write;
  logic alarm_limit_q;
  logic alarm_update_q;

  assign status_write = register_write && item.address[3:0] == 4'h2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alarm_limit_q <= 1'b0;
      alarm_update_q <= 1'b0;
    end else begin
      alarm_limit_q <= alarm_limit_event | (alarm_limit_q & ~(status_write & item.data[0]));
      alarm_update_q <= alarm_update_event | (alarm_update_q & ~(status_write & item.data[1]));
    end
  end

  assign alarm_limit = alarm_limit_q;
  assign alarm_update = alarm_update_q;

  // The full flags live in the units, which take these pulses as their clear.
  // The pulses may reach SRAM enables there, so they clear synchronously.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_release <= '0;
      moment_release <= 1'b0;
    end else begin
      capture_release <= {2{status_write}} & item.data[3:2];
      moment_release <= status_write & item.data[4];
    end
  end

  // EVENT COUNTERS
  // Both saturate at 65,535, and a write clears them even if an event comes at
  // the same edge.
  logic [15:0] drops_q;
  logic        drops_clear;
  logic        drops_load;
  logic        drops_clk;
  logic [15:0] misaligned_q;
  logic [16:0] misaligned_sum;
  logic        misaligned_clear;
  logic        misaligned_load;
  logic        misaligned_clk;

  assign drops_clear = register_write && item.address[3:0] == 4'h4;
  assign drops_load = drops_clear | (capture_drop & ~&drops_q);
  assign misaligned_clear = register_write && item.address[3:0] == 4'h5;
  assign misaligned_sum = {1'b0, misaligned_q} + {13'b0, misaligned_count};
  assign misaligned_load = misaligned_clear | (misaligned_count != 4'h0 && !(&misaligned_q));

  clm_clock_gate u_drops_gate (
    .clk(clk),
    .enable(drops_load),
    .scan_en(scan_en),
    .gated_clk(drops_clk)
  );

  always_ff @(posedge drops_clk or negedge rst_n) begin
    if (!rst_n) begin
      drops_q <= '0;
    end else if (drops_clear) begin
      drops_q <= '0;
    end else begin
      drops_q <= drops_q + 16'd1;
    end
  end

  clm_clock_gate u_misaligned_gate (
    .clk(clk),
    .enable(misaligned_load),
    .scan_en(scan_en),
    .gated_clk(misaligned_clk)
  );

  always_ff @(posedge misaligned_clk or negedge rst_n) begin
    if (!rst_n) begin
      misaligned_q <= '0;
    end else if (misaligned_clear) begin
      misaligned_q <= '0;
    end else if (misaligned_sum[16]) begin
      misaligned_q <= 16'hffff;
    end else begin
      misaligned_q <= misaligned_sum[15:0];
    end
  end

  // READ DATA
  logic [31:0]          register_read;
  logic [ITEM_BITS-1:0] local_read;
  logic [3:0]           read_profile;

  always_comb begin
    case (item.address[2:0])
      3'd0: register_read = IDENTITY;
      3'd1: register_read = {24'b0, control_q};
      3'd2: register_read = {25'b0, chirp_active, update_busy, moment_full, capture_full, alarm_update_q, alarm_limit_q};
      3'd3: register_read = {16'b0, min_valid};
      3'd4: register_read = {16'b0, drops_q};
      3'd5: register_read = {16'b0, misaligned_q};
      default: register_read = '0;
    endcase
  end

  assign read_profile = item.address[3:0];

  always_comb begin
    if (profile_item) begin
      local_read = {prof_limit[read_profile], 8'b0, prof_step[read_profile], prof_shift[read_profile],
                    8'b0, prof_slope[read_profile],
                    4'b0, prof_start[read_profile]};
    end else begin
      local_read = {64'b0, register_read};
    end
  end

  always_comb begin
    if (update_valid_q) begin
      item_read_data = update_item_read_data;
    end else if (limit_valid_q) begin
      item_read_data = limit_item_read_data;
    end else begin
      item_read_data = local_read;
    end
  end

endmodule
