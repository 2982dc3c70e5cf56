--- a/rtl/clm_cfg_engine.sv
+++ b/rtl/clm_cfg_engine.sv
@@ -296,13 +296,17 @@
   logic        fell_q;
 
   // ITEM RECORD
-  // Each item raised gets the next parity, and the bridge's ramp half records the parity of
-  // every item that it does, also of one committed at the last ramp edge before a ramp reset,
-  // which that reset keeps from being acknowledged. So the item in flight was done exactly
-  // when the synchronized record equals the parity. After the fall of rst_ramp_n between
-  // ramp edges k - 1 and k the record is final at ramp edge k + 2, at most 21.8 ns later; the
-  // engine sees the bridge fall from the fifth fabric edge after it, so the value that it
-  // reads then entered the synchronizer at the third, at least 40 ns after the fall.
+  // Each item raised gets the complement of the synchronized record, and the bridge's ramp half
+  // records the parity of every item that it does, also of one committed at the last ramp edge
+  // before a ramp reset, which that reset keeps from being acknowledged. So the item in flight
+  // was done exactly when the synchronized record equals the parity, also after an item that the
+  // bridge's fall took away undone and that left the record as it was. The record is settled
+  // when an item is raised: it changes with the acknowledge of the item before, which reaches
+  // the engine through two more registers, and an item taken away is known not done only once
+  // the record is final. After the fall of rst_ramp_n between ramp edges k - 1 and k the record
+  // is final at ramp edge k + 2, at most 21.8 ns later; the engine sees the bridge fall from the
+  // fifth fabric edge after it, so the value that it reads then entered the synchronizer at the
+  // third, at least 40 ns after the fall.
   logic item_valid_next;
   logic parity_q;
   logic record_synced;
@@ -318,8 +322,8 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       parity_q <= 1'b0;
-    end else begin
-      parity_q <= parity_q ^ (item_valid_next & ~item_valid_q);
+    end else if (item_valid_next && !item_valid_q) begin
+      parity_q <= ~record_synced;
     end
   end
 
