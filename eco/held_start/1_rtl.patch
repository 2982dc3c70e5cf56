--- a/rtl/clm_update.sv
+++ b/rtl/clm_update.sv
@@ -260,6 +260,8 @@
   logic [3:0] job_profile_q;
   logic job_slope_negative_q;
   logic job_slope_zero_q;
+  logic entry_ready_q;                                            // this update's entry has been read
+  logic entry_late;
 
   assign update_busy = shadow_event | busy_q;
 
@@ -288,6 +290,8 @@
         job_profile_q <= shadow_job.profile;
         job_slope_negative_q <= shadow_job.slope_negative;
         job_slope_zero_q <= shadow_job.slope_zero;
+      end else if (entry_late) begin
+        job_learn_q <= 1'b0;
       end
     end
   end
@@ -540,10 +544,26 @@
     end else begin
       table_return_q <= {table_return_q[0], table_accept & ~table_write_q};
       table_return_update_q <= {table_return_update_q[0], table_update_q};
-      entry_capture_q <= table_return_q[1] & table_return_update_q[1];
+      entry_capture_q <= table_return_q[1] & table_return_update_q[1] & busy_q;
     end
   end
 
+  // LATE ENTRY
+  // Held starts can keep the update's read off the table until its first increment is due.
+  // The update then drops its increments and ends as with LEARN 0, so that neither the table
+  // nor the gain estimate takes a part of them. Increments go into the entry registers only
+  // once the entry is in them, because a configuration write queued ahead of the update
+  // waits there for the table, and a late word is not captured.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      entry_ready_q <= 1'b0;
+    end else begin
+      entry_ready_q <= ~shadow_event & (entry_ready_q | entry_capture_q);
+    end
+  end
+
+  assign entry_late = increment_now_q & ~entry_ready_q;
+
   // ENTRY
   // The entry is read at the start of an update, takes the increments in place and is
   // written back whole. Configuration writes pass through it too.
@@ -581,7 +601,7 @@
     logic [COEF_BITS-1:0] value_q;
 
     if (coefficient < LEARNED) begin : g_learned
-      assign entry_increment = increment_now_q & increment_index_q == 2'(coefficient);
+      assign entry_increment = increment_now_q & entry_ready_q & increment_index_q == 2'(coefficient);
     end else begin : g_kept
       assign entry_increment = 1'b0;
     end
