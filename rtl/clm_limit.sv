// Limit monitor: segment statistics, history, limit alarm and decimated error capture.
module clm_limit
  import clm_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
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
  output logic                         item_taken,    // an item is taken and not yet acknowledged
  output logic [ITEM_BITS-1:0]         item_read_data
);

  function automatic logic signed [15:0] lower(input logic signed [15:0] a, input logic signed [15:0] b);
    return a < b ? a : b;
  endfunction

  function automatic logic signed [15:0] higher(input logic signed [15:0] a, input logic signed [15:0] b);
    return a > b ? a : b;
  endfunction

  // LANE PAIRS
  // An invalid lane takes the neutral value of each tree, so it never becomes
  // the minimum or the maximum.
  logic signed [15:0] pair_low [4];
  logic signed [15:0] pair_high [4];
  logic signed [15:0] pair_low_q [4];
  logic signed [15:0] pair_high_q [4];
  logic [3:0]         valid_count;

  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    logic signed [15:0] error_a;
    logic signed [15:0] error_b;
    logic               valid_a;
    logic               valid_b;
    logic               a_below;

    assign error_a = lane_error[2*ERROR_BITS*pair+:ERROR_BITS];
    assign error_b = lane_error[2*ERROR_BITS*pair+ERROR_BITS+:ERROR_BITS];
    assign valid_a = lane_valid[2*pair];
    assign valid_b = lane_valid[2*pair+1];
    assign a_below = error_a < error_b;
    assign pair_low[pair] = (valid_a && (!valid_b || a_below)) ? error_a : (valid_b ? error_b : 16'sh7fff);
    assign pair_high[pair] = (valid_a && (!valid_b || !a_below)) ? error_a : (valid_b ? error_b : -16'sh8000);
  end

  always_comb begin
    valid_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      valid_count = valid_count + 4'(lane_valid[lane]);
    end
  end

  // CYCLE EXTREMES
  // One comparison level per stage: pairs to halves, halves to the cycle.
  logic               first_q1;
  logic               last_q1;
  logic [3:0]         count_q1;
  logic signed [15:0] half_low_q [2];
  logic signed [15:0] half_high_q [2];
  logic               first_q2;
  logic               last_q2;
  logic [3:0]         count_q2;
  logic signed [15:0] cycle_low_q;
  logic signed [15:0] cycle_high_q;
  logic               first_q3;
  logic               last_q3;
  logic [3:0]         count_q3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int pair = 0; pair < 4; pair++) begin
        pair_low_q[pair] <= '0;
        pair_high_q[pair] <= '0;
      end
      for (int half = 0; half < 2; half++) begin
        half_low_q[half] <= '0;
        half_high_q[half] <= '0;
      end
      first_q1 <= 1'b0;
      last_q1 <= 1'b0;
      count_q1 <= '0;
      first_q2 <= 1'b0;
      last_q2 <= 1'b0;
      count_q2 <= '0;
      cycle_low_q <= '0;
      cycle_high_q <= '0;
      first_q3 <= 1'b0;
      last_q3 <= 1'b0;
      count_q3 <= '0;
    end else begin
      pair_low_q <= pair_low;
      pair_high_q <= pair_high;
      first_q1 <= lane_info.valid & lane_info.first;
      last_q1 <= lane_info.valid & lane_info.last;
      count_q1 <= valid_count;
      for (int half = 0; half < 2; half++) begin
        half_low_q[half] <= lower(pair_low_q[2*half], pair_low_q[2*half+1]);
        half_high_q[half] <= higher(pair_high_q[2*half], pair_high_q[2*half+1]);
      end
      first_q2 <= first_q1;
      last_q2 <= last_q1;
      count_q2 <= count_q1;
      cycle_low_q <= lower(half_low_q[0], half_low_q[1]);
      cycle_high_q <= higher(half_high_q[0], half_high_q[1]);
      first_q3 <= first_q2;
      last_q3 <= last_q2;
      count_q3 <= count_q2;
    end
  end

  // SEGMENT ACCUMULATORS
  logic signed [15:0] segment_low_q;
  logic signed [15:0] segment_high_q;
  logic [13:0]        segment_count_q;
  logic signed [15:0] segment_low_next;
  logic signed [15:0] segment_high_next;
  logic [13:0]        segment_count_next;
  logic               last_q4;

  assign segment_low_next = first_q3 ? cycle_low_q : lower(segment_low_q, cycle_low_q);
  assign segment_high_next = first_q3 ? cycle_high_q : higher(segment_high_q, cycle_high_q);
  assign segment_count_next = (first_q3 ? 14'd0 : segment_count_q) + {10'b0, count_q3};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_low_q <= '0;
      segment_high_q <= '0;
      segment_count_q <= '0;
      last_q4 <= 1'b0;
    end else begin
      segment_low_q <= segment_low_next;
      segment_high_q <= segment_high_next;
      segment_count_q <= segment_count_next;
      last_q4 <= last_q3;
    end
  end

  // SEGMENT RESULT
  // The next segment may begin in the cycle after the last one, so the result
  // is copied out for the history update. The copies feed the history SRAM and
  // carry no reset.
  logic               snapshot_clk;
  logic signed [15:0] snapshot_low_q;
  logic signed [15:0] snapshot_high_q;
  logic [13:0]        snapshot_count_q;

  clm_clock_gate u_snapshot_gate (
    .clk(clk),
    .enable(last_q3),
    .scan_en(scan_en),
    .gated_clk(snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot_low_q <= segment_low_next;
    snapshot_high_q <= segment_high_next;
    snapshot_count_q <= segment_count_next;
  end

  // Profile, segment and limit of the segment, taken at its last cycle.
  logic        segment_info_load;
  logic        segment_info_clk;
  logic [7:0]  segment_address_q;
  logic [15:0] segment_limit_q;

  assign segment_info_load = lane_info.valid & lane_info.last;

  clm_clock_gate u_segment_info_gate (
    .clk(clk),
    .enable(segment_info_load),
    .scan_en(scan_en),
    .gated_clk(segment_info_clk)
  );

  always_ff @(posedge segment_info_clk) begin
    segment_address_q <= {lane_info.profile, lane_info.segment};
    segment_limit_q <= lane_info.limit;
  end

  // EXCEEDANCE
  // The peak magnitude exceeds the limit when the maximum does or the negated
  // minimum does, so no magnitude tree is needed.
  logic signed [16:0] limit_wide;
  logic signed [16:0] negated_low;
  logic               exceed;
  logic               exceed_q;
  logic               alarm_limit_event_q;

  assign limit_wide = {1'b0, segment_limit_q};
  assign negated_low = -17'(snapshot_low_q);
  assign exceed = 17'(snapshot_high_q) > limit_wide || negated_low > limit_wide || {2'b0, snapshot_count_q} < min_valid;

  always_ff @(posedge clk) begin
    if (last_q4) begin
      exceed_q <= exceed;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alarm_limit_event_q <= 1'b0;
    end else begin
      alarm_limit_event_q <= last_q4 & exceed;
    end
  end

  assign alarm_limit_event = alarm_limit_event_q;

  // HISTORY READ-MODIFY-WRITE
  // Read at the first stage, written with the merged entry three cycles later,
  // when the read word is there. Configuration waits for the whole sequence. A
  // segment without valid samples keeps the neutral extremes, which leave the
  // stored ones as they are.
  logic [3:0]  rmw_q;
  logic        rmw_busy;
  logic [63:0] history_read_data;
  logic [15:0] old_low;
  logic [15:0] old_high;
  logic [15:0] old_exceedances;
  logic [15:0] old_chirps;
  logic [15:0] new_low;
  logic [15:0] new_high;
  logic [15:0] new_exceedances;
  logic [15:0] new_chirps;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rmw_q <= '0;
    end else begin
      rmw_q <= {rmw_q[2:0], last_q4};
    end
  end

  assign rmw_busy = rmw_q != '0;
  assign old_low = history_read_data[15:0];
  assign old_high = history_read_data[31:16];
  assign old_exceedances = history_read_data[47:32];
  assign old_chirps = history_read_data[63:48];
  assign new_low = snapshot_low_q < $signed(old_low) ? snapshot_low_q : old_low;
  assign new_high = snapshot_high_q > $signed(old_high) ? snapshot_high_q : old_high;
  assign new_exceedances = (exceed_q && !(&old_exceedances)) ? old_exceedances + 16'd1 : old_exceedances;
  assign new_chirps = (&old_chirps) ? old_chirps : old_chirps + 16'd1;

  // CAPTURE SAMPLE
  logic [6:0]  decimation_mask;
  logic        sample;
  logic [15:0] selected_error;
  logic        sample_q;
  logic [31:0] capture_word_q;

  always_comb begin
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      decimation_mask[bit_index] = bit_index < int'(capture_decimation);
    end
  end

  assign sample = capture_enable & lane_info.valid & ~|(lane_info.count[6:0] & decimation_mask);
  assign selected_error = lane_valid[capture_lane] ? lane_error[ERROR_BITS*capture_lane+:ERROR_BITS] : 16'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_q <= 1'b0;
    end else begin
      sample_q <= sample;
    end
    capture_word_q <= {lane_info.segment, valid_count, lane_info.count[7:0], selected_error};
  end

  // CAPTURE BUFFERS
  // Buffer 0 fills from address 0 to 255, then buffer 1. A filled buffer is held
  // until its release, and a sample whose buffer is held is dropped. This state
  // decides the SRAM writes, so it clears synchronously.
  logic       select_q;
  logic [7:0] pointer_q;
  logic [1:0] full_q;
  logic       hold;
  logic       store;
  logic [1:0] capture_write;
  logic [1:0] full_set;
  logic       capture_drop_q;

  assign hold = full_q[select_q];
  assign store = sample_q & ~hold;
  assign capture_write = {store & select_q, store & ~select_q};
  assign full_set = (&pointer_q) ? capture_write : 2'b00;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_q <= 1'b0;
      pointer_q <= '0;
      full_q <= '0;
    end else begin
      if (store) begin
        pointer_q <= pointer_q + 8'd1;
        select_q <= select_q ^ (&pointer_q);
      end
      full_q <= full_set | (full_q & ~capture_release);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_drop_q <= 1'b0;
    end else begin
      capture_drop_q <= sample_q & hold;
    end
  end

  assign capture_full = full_q;
  assign capture_drop = capture_drop_q;

  // CONFIGURATION ACCESS
  // One item at a time. The monitor's own accesses come first: a history access
  // waits for the read-modify-write, a capture read for the cycle without a
  // monitor write to that buffer.
  logic       issued_q;
  logic [1:0] read_pipe_q;
  logic       item_ack_q;
  logic       history_go;
  logic [1:0] capture_go;
  logic       go;

  assign history_go = item_valid && !issued_q && item.target == TARGET_HISTORY && !rmw_busy;
  assign capture_go[0] = item_valid && !issued_q && item.target == TARGET_CAPTURE0 && !capture_write[0];
  assign capture_go[1] = item_valid && !issued_q && item.target == TARGET_CAPTURE1 && !capture_write[1];
  assign go = history_go | (|capture_go);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_q <= 1'b0;
      read_pipe_q <= '0;
      item_ack_q <= 1'b0;
    end else begin
      issued_q <= go | (issued_q & ~item_ack_q);
      read_pipe_q <= {read_pipe_q[0], go & ~item.write};
      item_ack_q <= (go & item.write) | read_pipe_q[1];
    end
  end

  assign item_ack = item_ack_q;
  assign item_taken = issued_q;

  // SRAMS
  logic        history_request;
  logic        history_write;
  logic [7:0]  history_address;
  logic [63:0] history_write_data;
  logic [31:0] capture_read_data [2];

  assign history_request = rmw_q[0] | rmw_q[3] | history_go;
  assign history_write = rmw_q[3] | (history_go & item.write);
  assign history_address = (rmw_q[0] | rmw_q[3]) ? segment_address_q : item.address;
  assign history_write_data = rmw_q[3] ? {new_chirps, new_exceedances, new_high, new_low} : item.data[63:0];

  clm_sram #(
    .BITS(64)
  ) u_history (
    .clk(clk),
    .rst_n(rst_n),
    .request(history_request),
    .write(history_write),
    .address(history_address),
    .write_data(history_write_data),
    .read_data(history_read_data)
  );

  clm_sram #(
    .BITS(32)
  ) u_capture0 (
    .clk(clk),
    .rst_n(rst_n),
    .request(capture_write[0] | capture_go[0]),
    .write(capture_write[0]),
    .address(capture_write[0] ? pointer_q : item.address),
    .write_data(capture_word_q),
    .read_data(capture_read_data[0])
  );

  clm_sram #(
    .BITS(32)
  ) u_capture1 (
    .clk(clk),
    .rst_n(rst_n),
    .request(capture_write[1] | capture_go[1]),
    .write(capture_write[1]),
    .address(capture_write[1] ? pointer_q : item.address),
    .write_data(capture_word_q),
    .read_data(capture_read_data[1])
  );

  always_comb begin
    case (item.target)
      TARGET_HISTORY: item_read_data = {32'b0, history_read_data};
      TARGET_CAPTURE0: item_read_data = {64'b0, capture_read_data[0]};
      default: item_read_data = {64'b0, capture_read_data[1]};
    endcase
  end

endmodule
