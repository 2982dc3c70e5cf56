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
@@ -488,7 +492,7 @@
   assign config_moment = item.target == TARGET_MOMENTS;
   assign config_gain = ~config_table & ~config_moment;
 
-  assign read_wanted = shadow_event | read_wanted_q;
+  assign read_wanted = shadow_event | (read_wanted_q & busy_q);
   assign write_wanted = (busy_q & job_learn_q & slot_q == 6'(WRITE_SLOT)) | write_wanted_q;
   assign post_read = read_wanted & table_free;
   assign post_write = write_wanted & ~read_wanted & table_free;
@@ -540,10 +544,25 @@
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
+  // nor the gain estimate takes a part of them. A read still waiting when the update ends is
+  // withdrawn, and a late word is not captured.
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
