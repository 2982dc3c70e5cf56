--- a/tb/README.rst
+++ b/tb/README.rst
@@ -149,9 +149,12 @@
        to 1.04 us, with the header 3.5 to 18.5 ns after the rise. Last, a
        one-item write of history and table entry 0xAA swept by the fall from
        ``t0 - 1`` to ``t0 + 30``, and 16 one-item reads held on
-       ``cfg_out_ready`` across a pulse (section Commits across a ramp reset)
+       ``cfg_out_ready`` across a pulse (section Commits across a ramp reset),
+       then two cut packets in a row on entry 0xD5, the second swept by the
+       fall from ``t0`` to ``t0 + 30`` (section Two cut packets in a row)
      - DR-4, DR-5, start after reset, reset on clock edges, codes in reset,
-       code 6 at a release, code 6 only for an item not committed
+       code 6 at a release, code 6 only for an item not committed, a cut item
+       after a cut item
    * - ``reset_fabric``
      - ``rst_fabric_n`` alone while chirps and learning go on, swept across a
        commit (one waiting behind an update), in mid-packet and mid-answer,
@@ -1232,6 +1235,86 @@
 963 us instead of 770 us (991 us and 2.2 s of wall time in Verilator, against
 776 us and 1.7 s).
 
+Two cut packets in a row
+------------------------
+
+The code of an item in flight at a ramp reset must follow its own commit,
+whatever happened to the item before it (interface specification, section
+Resets). Release 1.4 broke this when two packets in a row were each cut by a
+ramp reset. The second was answered with code 0 although its write was never
+carried out, and as a read with data that was neither the entry nor zeros. The
+sweeps above never cut two packets in a row, so they passed.
+
+``reset_ramp`` now ends with such pairs on entry 0xD5 (profile 13, segment 5) of
+the correction table and of the limit history. No chirp runs and
+``cfg_out_ready`` stays high. Each case has four steps:
+
+- A plain write sets the entry.
+- Packet A, a one-item write of new data, is cut by ``rst_ramp_n`` falling
+  0.5 ns to 6 ramp cycles after its last data word, before its commit.
+- Packet B follows with no packet between, its header taken 8 to 40 fabric
+  edges after the rise. B is a one-item write of other data or a one-item
+  read. With ``t0`` the first ramp edge after B's last data word (its header
+  for a read), ``rst_ramp_n`` falls between edges ``t0 + d - 1`` and
+  ``t0 + d``, for every ``d`` from 0 to 30.
+- Once the ramp domain is out of reset, the entry is read back. This single
+  read-back judges both answers.
+
+Both pulses are 2 to 10 ramp cycles long. The cut of A, the pulse widths, the
+gap and the phase of B's fall are drawn from the run's random stream. A fall
+that the reset driver moves off its interval is made again with a new pair.
+
+The entry that B meets holds A's data if A was answered with code 0, and the
+earlier data if A got code 6. A write B answered with code 0 must leave its
+own data, and one answered with code 6 must leave the entry that it met. A
+read B must return that entry with code 0, or zero data words with code 6, and
+the read-back must equal it. B must also get code 0 when its status word came
+before its own fall, because its header was taken with the bridge up. Any other
+code fails. Each sweep prints one line with B's code at each ``d`` (``x`` where
+an answer and the read-back disagree) and the number of A packets answered with
+code 6.
+
+.. list-table::
+   :header-rows: 1
+
+   * - RTL
+     - Result of ``reset_ramp``
+   * - release 1.4
+     - fail at both orders in the four-state simulator, 120 mismatches. B
+       gets code 0 from ``d`` 0 to 12
+       (table write), 0 to 11 (history write), 0 to 17 (table read) and 0 to
+       16 (history read). A write B leaves the entry unchanged, and a read B
+       returns the data that the entry held before the plain write. Every A
+       gets code 6
+   * - release 1.5 (each item's parity the complement of the synchronized record)
+     - pass at both orders, in both simulators
+   * - release 1.5 with the engine's record compare forced true
+     - fail at both orders. Every A gets code 0, every read B gives wrong data
+       and every write B up to ``d`` 12 fails. The earlier sweeps fail as well
+
+In the compiled simulator release 1.5 prints these lines at both orders. The
+four-state simulator gives code 6 up to ``d`` 11 in the history write sweep
+and the same codes elsewhere.
+
+.. code-block:: text
+
+   cut pair sweep, table write after a cut write, d from 0 to 30: 6666666666666000000000000000000 (A code 6 in 31 of 31)
+   cut pair sweep, table read after a cut write, d from 0 to 30: 6666666666666666660000000000000 (A code 6 in 31 of 31)
+   cut pair sweep, history write after a cut write, d from 0 to 30: 6666666666666000000000000000000 (A code 6 in 31 of 31)
+   cut pair sweep, history read after a cut write, d from 0 to 30: 6666666666666666600000000000000 (A code 6 in 31 of 31)
+
+Every earlier line of ``reset_ramp`` is unchanged. The run now ends at
+1,240 us instead of 991 us in the compiled simulator, where it took 3.8 to
+4.8 s of wall time at either order against 3.5 s before, on the same machine.
+
+Not covered:
+
+- A is always a write. A cut read as A, and a pair on two different entries or
+  targets, are not tried.
+- Only one-item packets. Three or more cut packets in a row are not tried.
+- With ``cfg_out_ready`` high throughout, B's answer is never held across its
+  own reset.
+
 Commit after a fabric reset
 ---------------------------
 
--- a/tb/tomato_clm_tb.sv
+++ b/tb/tomato_clm_tb.sv
@@ -92,6 +92,7 @@
   // Entry {10, 10} of the table and the history, written and read across ramp resets
   localparam int SWEEP_ENTRY = 8'hAA;
   localparam int SWEEP_FALLS = 31;      // d from 0 to 30, with the fall between t0 + d - 1 and t0 + d
+  localparam int PAIR_ENTRY = 8'hD5;    // entry {13, 5}, two cut packets in a row
 
   // Ramp reads at every edge from X + 9 to X + ENTRY_READ_END keep an update's entry read off the
   // table until its first increment, and the update is dropped.
@@ -2502,6 +2503,7 @@
 
       commit_sweep();
       held_reads();
+      cut_pairs();
     endtask
 
     // COMMITS ACROSS A RAMP RESET
@@ -2686,6 +2688,170 @@
       if (outcomes.size() > 1) fail($sformatf("held reads left %0d possible outcomes", outcomes.size()));
     endtask
 
+    // TWO CUT PACKETS IN A ROW
+    // Packet A, a one-item write, is cut by a ramp reset before its commit. Packet B follows 8 to
+    // 40 fabric cycles after the rise with nothing between and is cut with its fall between edges
+    // t0 + d - 1 and t0 + d, t0 the first ramp edge after its last word. The entry is read back
+    // only after B.
+    task automatic cut_pair_case(int target, bit read_second, int d, ref bit [95:0] entry, output int landed,
+                                 output int code, output int first_code, output bit mismatch);
+      real period = 2.0 * ramp_half;
+      int size = item_size(target);
+      bit [95:0] items [$];
+      bit [95:0] first_item;
+      bit [95:0] second_item;
+      bit [95:0] standing;
+      bit [95:0] data;
+      bit [95:0] found;
+      cfg_packet a;
+      cfg_packet b;
+      cfg_packet r;
+      realtime rise;
+      realtime fall;
+      real first_cut;
+      real first_low;
+      real second_low = 0.0;
+      realtime next_edge;
+      realtime last_word_time;
+      int last_word_edge;
+      int gap;
+      string operation = "write";
+      string what;
+
+      // entry known from a plain write
+      entry = changed_item(target, entry);
+      items.push_back(entry);
+      write_items(target, PAIR_ENTRY, items, 1, "cut pair entry");
+
+      // A cut 0 to 6 ramp cycles after its last data word
+      first_item = changed_item(target, entry);
+      a = packet(OP_WRITE, target, 0, PAIR_ENTRY, $sformatf("cut pair, first %s write", target_name(target)));
+      a.items.push_back(first_item);
+      a.track = 1;
+      cfg_sync();
+      gap_count = 0;
+      send(a);
+      wait_words(a, size);
+      fall = a.data_time + 0.5 + real'($urandom_range(0, 1000)) / 1000.0 * (6.0 * period - 2.5);
+      #(fall - $realtime);
+      reset_pulse(1, real'($urandom_range(2000, 10000)) / 1000.0 * period);
+      rise = $realtime;
+      first_cut = ramp_low_since - a.data_time;
+      first_low = rise - ramp_low_since;
+
+      // B offered so that its header is taken 8 to 40 fabric edges after the rise
+      gap = $urandom_range(6, 38);
+      repeat (gap) poll();
+      if (read_second) operation = "read";
+      b = packet(read_second ? OP_READ : OP_WRITE, target, 0, PAIR_ENTRY,
+                 $sformatf("cut pair, second %s %s", target_name(target), operation));
+      if (!read_second) begin
+        second_item = changed_item(target, first_item);
+        b.items.push_back(second_item);
+        b.track = 1;
+      end
+      gap_count = 0;
+      send(b);
+      if (read_second) begin
+        while (!b.accepted) poll();
+        last_word_time = b.header_time;
+        last_word_edge = b.header_edge;
+      end else begin
+        wait_words(b, size);
+        last_word_time = b.data_time;
+        last_word_edge = b.data_edge;
+      end
+      fall = redge_time + real'(last_word_edge + d - redge) * period + real'($urandom_range(600, 4200)) / 1000.0;
+      next_edge = redge_time + real'(last_word_edge + d + 1 - redge) * period;
+      if (fall < last_word_time + 0.5) fall = last_word_time + 0.5;
+      landed = -1;
+      if (fall < next_edge - 2.0) begin
+        #(fall - $realtime);
+        reset_pulse(1, real'($urandom_range(2000, 10000)) / 1000.0 * period);
+        landed = ramp_fall_edge - last_word_edge;
+        fall = ramp_low_since;
+        second_low = $realtime - fall;
+      end else
+        fall = 1.0e18;
+      wait_cycles(22);
+      await(a);
+      await(b);
+      code = b.code;
+      first_code = a.code;
+
+      // one read-back for both answers
+      read_items(target, PAIR_ENTRY, 0, r, $sformatf("cut pair %s read-back", target_name(target)));
+      found = r.answer_item(0);
+      if (read_second) data = b.answer_item(0);
+      standing = a.code == CODE_DONE ? first_item : entry;
+      what = $sformatf({"%s %s after a cut write (A cut %0.2f ns after its last word, low %0.2f ns, code %0d, ",
+                        "B header %0.1f ns after the rise), d %0d, low %0.2f ns"}, target_name(target), operation,
+                       first_cut, first_low, a.code, b.header_time - rise, landed, second_low);
+      expect_equal(r.code, CODE_DONE, {what, ": code of the read-back"});
+      mismatch = 1;
+      if (a.code != CODE_DONE && a.code != CODE_RAMP_RESET)
+        fail($sformatf("%s: A answered with code %0d", what, a.code));
+      else if (code != CODE_DONE && code != CODE_RAMP_RESET)
+        fail($sformatf("%s: code %0d", what, code));
+      else if (code == CODE_RAMP_RESET && b.status_time < fall && b.header_time > rise + 7.0 * FABRIC_PERIOD)
+        fail($sformatf("%s: code 6, though B was taken with the bridge up and answered before its reset", what));
+      else if (!read_second && code == CODE_DONE && found != second_item)
+        fail($sformatf("%s: code 0, but the entry reads 0x%0h, not B's 0x%0h", what, found, second_item));
+      else if (!read_second && code == CODE_RAMP_RESET && found != standing)
+        fail($sformatf("%s: code 6, but the entry reads 0x%0h, not 0x%0h", what, found, standing));
+      else if (read_second && found != standing)
+        fail($sformatf("%s: the entry reads 0x%0h, not 0x%0h", what, found, standing));
+      else if (read_second && code == CODE_DONE && data != found)
+        fail($sformatf("%s: code 0 with data 0x%0h, but the entry holds 0x%0h", what, data, found));
+      else if (read_second && code == CODE_RAMP_RESET && data != 0)
+        fail($sformatf("%s: code 6 with data 0x%0h, not zeros", what, data));
+      else mismatch = 0;
+      entry = found;
+      merge_candidates();
+      if (outcomes.size() > 1) fail($sformatf("%s: %0d possible outcomes after read-back", what, outcomes.size()));
+    endtask
+
+    // A write and a read of each target as B, at every d from 0 to 30. The line printed per
+    // sweep gives B's code at each d, or x where an answer and the read-back disagree.
+    task automatic cut_pairs();
+      int targets [2] = '{TARGET_TABLE, TARGET_HISTORY};
+      int gaps = gap_percent;
+
+      ready_hold = 1;
+      gap_percent = 0;
+      foreach (targets[t])
+        for (int read_second = 0; read_second < 2; read_second++) begin
+          bit [95:0] entry = 0;
+          string marks [SWEEP_FALLS];
+          string line = "";
+          string operation = "write";
+          int first_reset = 0;
+          if (read_second) operation = "read";
+          foreach (marks[d]) marks[d] = ".";
+          for (int d = 0; d < SWEEP_FALLS; d++) begin
+            int landed;
+            int code;
+            int first_code;
+            bit mismatch;
+            int tries = 0;
+            do begin
+              cut_pair_case(targets[t], read_second, d, entry, landed, code, first_code, mismatch);
+              if (landed >= 0 && landed < SWEEP_FALLS)
+                marks[landed] = mismatch ? "x" : code == CODE_DONE ? "0" : "6";
+              if (landed == d && first_code == CODE_RAMP_RESET) first_reset++;
+              tries++;
+            end while (landed != d && tries < 8);
+            if (landed != d) fail($sformatf("bench: no fall placed between t0 + %0d and t0 + %0d", d - 1, d));
+          end
+          foreach (marks[d]) line = {line, marks[d]};
+          $display("cut pair sweep, %s %s after a cut write, d from 0 to %0d: %s (A code 6 in %0d of %0d)",
+                   target_name(targets[t]), operation, SWEEP_FALLS - 1, line, first_reset,
+                   SWEEP_FALLS);
+        end
+      gap_percent = gaps;
+      ready_hold = -1;
+    endtask
+
     // FABRIC RESET
     bit sequencer_on = 0;
 
