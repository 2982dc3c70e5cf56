--- a/rtl/clm_cfg.sv
+++ b/rtl/clm_cfg.sv
@@ -14,6 +14,7 @@ module clm_cfg
   input  logic                 clk_ramp,
   input  logic                 ramp_rst_n,
   input  logic                 bridge_ramp_rst_n,
+  input  logic                 record_rst_n,        // rst_fabric_n caught on the ramp clock
   input  logic                 scan_en,
   output logic [27:0]          prof_start [16],
   output logic [23:0]          prof_slope [16],
@@ -59,6 +60,9 @@ module clm_cfg
   logic                 request;
   logic                 acknowledge;
   logic [ITEM_BITS-1:0] answer;
+  logic                 item_parity;
+  logic                 item_record;
+  logic                 answer_capture;
 
   clm_cfg_engine u_engine (
     .clk(clk_fabric),
@@ -75,7 +79,10 @@ module clm_cfg
     .item_done(engine_item_done),
     .item_answer(engine_item_answer),
     .bridge_up(bridge_up),
-    .bridge_seen_up(bridge_seen_up)
+    .bridge_seen_up(bridge_seen_up),
+    .item_parity(item_parity),
+    .item_record(item_record),
+    .answer_capture(answer_capture)
   );
 
   clm_cfg_bridge_fabric u_bridge_fabric (
@@ -89,7 +96,8 @@ module clm_cfg
     .seen_up(bridge_seen_up),
     .request(request),
     .acknowledge(acknowledge),
-    .answer(answer)
+    .answer(answer),
+    .answer_capture(answer_capture)
   );
 
   // RAMP SIDE
@@ -102,9 +110,12 @@ module clm_cfg
   clm_cfg_bridge_ramp u_bridge_ramp (
     .clk(clk_ramp),
     .rst_n(bridge_ramp_rst_n),
+    .record_rst_n(record_rst_n),
     .scan_en(scan_en),
     .request(request),
     .request_item(engine_item),
+    .request_parity(item_parity),
+    .record(item_record),
     .acknowledge(acknowledge),
     .answer(answer),
     .item(item),
--- a/rtl/clm_cfg_bridge_fabric.sv
+++ b/rtl/clm_cfg_bridge_fabric.sv
@@ -12,7 +12,8 @@ module clm_cfg_bridge_fabric
   input  logic                 seen_up,
   output logic                 request,
   input  logic                 acknowledge,
-  input  logic [ITEM_BITS-1:0] answer
+  input  logic [ITEM_BITS-1:0] answer,
+  input  logic                 answer_capture  // the engine knows from the record that the item was done
 );
 
   logic acknowledge_synced;
@@ -57,13 +58,15 @@ module clm_cfg_bridge_fabric
   assign item_done = done_q;
 
   // ANSWER
-  // Captured when the synchronized acknowledge qualifies it. No reset: the
-  // engine may still be sending these words when the bridge is reset.
+  // Captured when the synchronized acknowledge qualifies it, or when the engine learns from
+  // the ramp half's record that the item was done, which also holds after a reset of this
+  // half has cleared the acknowledge. No reset: the engine may still be sending these words
+  // when the bridge is reset.
   logic answer_clk;
 
   clm_clock_gate u_answer_gate (
     .clk(clk),
-    .enable(finish),
+    .enable(finish | answer_capture),
     .scan_en(scan_en),
     .gated_clk(answer_clk)
   );
--- a/rtl/clm_cfg_bridge_ramp.sv
+++ b/rtl/clm_cfg_bridge_ramp.sv
@@ -4,9 +4,12 @@ module clm_cfg_bridge_ramp
 (
   input  logic                 clk,
   input  logic                 rst_n,
+  input  logic                 record_rst_n,    // rst_fabric_n alone, caught on this clock
   input  logic                 scan_en,
   input  logic                 request,
   input  item_request_t        request_item,
+  input  logic                 request_parity,  // the engine's parity of the requested item
+  output logic                 record,          // the parity of the last item done here
   output logic                 acknowledge,
   output logic [ITEM_BITS-1:0] answer,
   output item_request_t        item,
@@ -38,16 +41,35 @@ module clm_cfg_bridge_ramp
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      busy_q <= 1'b0;
       acknowledge_q <= 1'b0;
       start_q <= 1'b0;
     end else begin
-      busy_q <= capture | (busy_q & ~item_done);
       acknowledge_q <= complete | (acknowledge_q & request_synced);
       start_q <= capture;
     end
   end
 
+  // An item that commits at the last edge before this half enters reset is done in the
+  // register map one edge later, so the busy flag clears synchronously and still qualifies
+  // that done.
+  always_ff @(posedge clk) begin
+    busy_q <= rst_n & (capture | (busy_q & ~item_done));
+  end
+
+  // RECORD
+  // The parity of every item done here, one committed at the last edge before a reset
+  // included. The engine reads it through a synchronizer when the bridge goes down with an
+  // item in flight, whose acknowledge the reset may have cleared. The engine's parity is
+  // stable from the request until the item's answer is taken, like the item. The record
+  // clears with the engine, so only rst_fabric_n clears it.
+  logic record_q;
+
+  always_ff @(posedge clk) begin
+    record_q <= record_rst_n & (complete ? request_parity : record_q);
+  end
+
+  assign record = record_q;
+
   assign acknowledge = acknowledge_q;
   assign item_start = start_q;
 
--- a/rtl/clm_cfg_engine.sv
+++ b/rtl/clm_cfg_engine.sv
@@ -16,7 +16,10 @@ module clm_cfg_engine
   input  logic                 item_done,
   input  logic [ITEM_BITS-1:0] item_answer,
   input  logic                 bridge_up,
-  output logic                 bridge_seen_up
+  output logic                 bridge_seen_up,
+  output logic                 item_parity,
+  input  logic                 item_record,
+  output logic                 answer_capture
 );
 
   localparam logic [3:0] OP_WRITE = 4'd1;
@@ -288,6 +291,40 @@ module clm_cfg_engine
   logic        abort;
   logic        send_load;
   logic        out_free;
+  logic        waiting;
+  logic        finished;
+  logic        fell_q;
+
+  // ITEM RECORD
+  // Each item raised gets the next parity, and the bridge's ramp half records the parity of
+  // every item that it does, also of one committed at the last ramp edge before a ramp reset,
+  // which that reset keeps from being acknowledged. So the item in flight was done exactly
+  // when the synchronized record equals the parity. After the fall of rst_ramp_n between
+  // ramp edges k - 1 and k the record is final at ramp edge k + 2, at most 21.8 ns later; the
+  // engine sees the bridge fall from the fifth fabric edge after it, so the value that it
+  // reads then entered the synchronizer at the third, at least 40 ns after the fall.
+  logic item_valid_next;
+  logic parity_q;
+  logic record_synced;
+  logic committed;
+
+  clm_sync u_record_sync (
+    .clk(clk),
+    .rst_n(rst_n),
+    .d(item_record),
+    .q(record_synced)
+  );
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      parity_q <= 1'b0;
+    end else begin
+      parity_q <= parity_q ^ (item_valid_next & ~item_valid_q);
+    end
+  end
+
+  assign item_parity = parity_q;
+  assign committed = record_synced == parity_q;
 
   assign last_word = word_index_q == item_size - 2'd1;
   assign last_item = item_address_q == address_q[7:0] + count_q;
@@ -297,8 +334,26 @@ module clm_cfg_engine
   assign issue_skip = header_error || late_code_q != CODE_DONE || bad_value || !up_synced;
   assign issue = state_q == ISSUE && !issue_skip;
   assign abort = bridge_fall & ~done_seen_q;
+  assign waiting = state_q == WAIT;
+  assign answer_capture = waiting & committed;
+
+  // The current item was done, or the packet has no item left. A fall of the bridge then
+  // takes no item of the packet away unless one is left, which is known at NEXT, so the fall
+  // is kept until then.
+  assign finished = state_q == SEND || state_q == NEXT || state_q == STATUS
+                    || (waiting && (done_seen_q || committed));
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      fell_q <= 1'b0;
+    end else begin
+      fell_q <= packet_open & (fell_q | bridge_fall);
+    end
+  end
 
-  // Later codes: the first of bad value and ramp reset stays.
+  // Later codes: the first of bad value and ramp reset stays. A ramp reset gives its code
+  // when the bridge falls while an item of the packet is not done, or at NEXT after a fall
+  // if the packet has items left, which are then not done. Bit 2 is set in both later codes.
   always_comb begin
     late_code_next = late_code_q;
     if (state_q == HEADER) begin
@@ -313,6 +368,21 @@ module clm_cfg_engine
         late_code_next = CODE_RAMP_RESET;
       end
     end
+    if (bridge_fall && finished) begin
+      late_code_next = late_code_q;
+    end
+    if (state_q == NEXT && (fell_q || bridge_fall) && !last_item && !late_code_q[2]) begin
+      late_code_next = CODE_RAMP_RESET;
+    end
+  end
+
+  always_comb begin
+    item_valid_next = item_valid_q;
+    if (issue) begin
+      item_valid_next = 1'b1;
+    end else if (state_q == WAIT && (done_seen_q || abort)) begin
+      item_valid_next = 1'b0;
+    end
   end
 
   // STATE
@@ -384,16 +454,12 @@ module clm_cfg_engine
       state_q <= state_next;
       late_code_q <= late_code_next;
 
-      if (issue) begin
-        item_valid_q <= 1'b1;
-      end else if (state_q == WAIT && (done_seen_q || abort)) begin
-        item_valid_q <= 1'b0;
-      end
+      item_valid_q <= item_valid_next;
 
       if (state_q == ISSUE && issue_skip) begin
         item_ok_q <= 1'b0;
       end else if (state_q == WAIT) begin
-        item_ok_q <= done_seen_q;
+        item_ok_q <= done_seen_q | committed;
       end
 
       if ((state_q == COLLECT && consume) || send_load) begin
--- a/rtl/clm_update.sv
+++ b/rtl/clm_update.sv
@@ -813,13 +813,18 @@ module clm_update
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       config_busy_q <= 1'b0;
-      item_ack <= 1'b0;
     end else begin
       config_busy_q <= (config_busy_q | post_gain | post_config | post_buffer) & ~item_ack;
-      item_ack <= ack_next;
     end
   end
 
+  // The acknowledge of an item that commits at the last edge before a reset of this domain
+  // must still stand at the next edge, at which the bridge's ramp half records the item, so
+  // it clears synchronously.
+  always_ff @(posedge clk) begin
+    item_ack <= rst_n & ack_next;
+  end
+
   assign item_taken = config_busy_q;
 
   always_comb begin
--- a/rtl/tomato_clm.sv
+++ b/rtl/tomato_clm.sv
@@ -334,6 +334,7 @@ module tomato_clm
     .clk_ramp(clk_ramp),
     .ramp_rst_n(ramp_rst_n),
     .bridge_ramp_rst_n(bridge_ramp_rst_n),
+    .record_rst_n(fabric_caught_ramp),
     .scan_en(scan_en),
     .prof_start(prof_start),
     .prof_slope(prof_slope),
