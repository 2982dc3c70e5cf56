--- a/tb/README.rst
+++ b/tb/README.rst
@@ -180,6 +180,14 @@
        (section Held start during an update)
      - DR-8, DR-10, DR-26, start after reset, early start, converter count
        origin, count copy after a reset
+   * - ``sequencer``, held-start cases
+     - Starts held for 1 to 49 edges from ``X - 9`` to ``X + 46`` of an
+       update, either side of the edge from which the ramp's reads drop it,
+       two starts stuck high for longer than a chirp, and writes of the entry
+       behind a dropped update while a start is still held. Entry, GAIN,
+       busy, ``alarm_update`` and the drop itself are checked in every case
+       (section Held start against the entry read)
+     - DR-26, late entry read from release 1.3
    * - ``limits``
      - Limit equal to a segment's peak, an all-invalid segment against
        MIN_VALID, MIN_VALID one above the count, history extremes and counts,
@@ -301,6 +309,10 @@
      - as above
      - learned values against a cubic exact fit (one LSB); the band around -60
        is not applied (see Not checked)
+   * - ``sequencer``, held-start cases
+     - updates dropped by ramp reads from ``X + 9`` to ``X + 22``
+     - dropped by reads from ``X + 9`` to ``X + 32``, so six of the order-2
+       drops keep their update
    * - ``limits``, ``capture``, ``tearing``
      - as above
      - the same
@@ -399,6 +411,10 @@
        deadlines from 51 to 64 cycles (section Held start during an update)
      - pass; ``a0`` from -137 to -17, means -56.6 to -66.3, every coefficient
        within 0.50 LSB of the exact fit; the same held-start deadlines
+   * - ``sequencer``, held-start cases
+     - pass; 15 of 31 updates dropped, deadlines 51 to 80 cycles and 1,140
+       with a start stuck high
+     - pass; 9 of 31 updates dropped, the same deadlines
    * - ``cascade``
      - pass; sweep 1, 10 and 5 reads
      - pass; sweep 0, 11 and 5 reads
@@ -608,9 +624,11 @@
 the like), while the entry and GAIN[4] still agreed.
 
 The bench keeps its own list of ramp reads for the deadline check of every
-update, and that list follows only chirps that run. The held-start case adds the
-reads at ``n + 9`` of its restarted chirps to the list. In the other runs no
-such read meets a table write, since they pass with the model making it.
+update. It takes the reads at ``n + 4`` and ``n + 9`` of every start, also
+of a chirp that a later start restarts, and the segment reads of every chirp
+that runs. In the runs other than ``sequencer`` no read at
+``n + 9`` of a restarted chirp meets a table write, since they pass with the
+model making it.
 
 Holds tried on temporary copies of the bench before the specification stated
 these reads, held on profile 6, agree with the same rule. They were not run
@@ -638,6 +656,232 @@
      - ending at ``X + 46`` to ``X + 52``
      - seven edges after the last segment-0 read
 
+Held start against the entry read
+---------------------------------
+
+From release 1.3 an update reads its own entry at the first edge from
+``X + 9`` at which the ramp does not read the table. If the ramp reads at every
+edge from ``X + 9`` to ``X + 22`` (``X + 32`` at ``FIT_ORDER`` 3), the word
+would come after the first increment, and the update is dropped: no entry, no
+GAIN step, and busy falls at ``X + 51`` (specification, sections Ramp
+generator and Schedule and deadline). Each start reads the table at ``n + 4``
+and ``n + 9``, so a start held for ``h`` edges from ``n0``, with ``h`` of five
+or more, reads it at every edge from ``n0 + 4`` to ``n0 + h + 8``.
+
+The model now follows the update's entry read edge by edge. It marks the
+update dropped at ``X + 22`` (``X + 32``) if every edge from ``X + 9`` had a
+ramp read, and a dropped update neither writes nor waits for a free table
+edge. With the model and bench changes of this section every other run
+printed the same lines as before at both orders.
+
+The held-start cases follow the other cases of the ``sequencer`` run, which
+they share because the bench takes twelve runs at most. They run a chirp on
+profile 4 (64-cycle segments, step 1) and hold
+a start high across the update of its segment 0, alternately on profile 5
+(64-cycle segments, step 0) and on profile 4. A start held on profile 4 is cut
+by one on profile 5 before the new chirp's segment 0 ends. Before each case the
+bench writes entry {4, 0} and GAIN[4] with values of its own, then a spare entry
+of profile 14, so that the engine last handled another entry and a miss stays
+with its case. In every case we check:
+
+- the entry (all four coefficients) and GAIN[4], read back after the update,
+  against the model and against the old value plus the increment of the
+  bench's own sums, or the old value where the bench's list of ramp reads
+  shows the update dropped,
+- the drop that the model decided, against that list,
+- the fall of ``seq_update_busy``: ``X + 51`` when dropped, else one edge after
+  the first edge from ``X + 50`` without a ramp read, also past the deadline,
+- the edge at which ``alarm_update`` rises, ``n + 5`` of the first start
+  latched from ``X + 6`` to the edge before the write, or no rise.
+
+The ports are compared with the model at every edge as in every run. While the
+run holds starts, the bench accepts a table write after ``X + 64`` and waits
+longer for busy to fall. Each case prints one line, for example:
+
+.. code-block:: text
+
+   start held 9 edges from X + 5 on profile 5: no entry read to X + 22, dropped, a0 to a3 193 -111 16 -12 to 193 -111 16 -12, GAIN[4] -250 to -250, deadline 51, alarm_update from X + 10
+
+Two starts are then held on profile 4 for 1,100 edges, longer than a chirp. The
+one from ``X + 1`` drops the update. The one from ``X + 30`` lets the entry read
+through at ``X + 9``, and its write waits until the reads end, so busy falls
+1,140 cycles after the last timestamps. A whole chirp on profile 4 follows,
+which must add every increment of the bench's sums to each of its 16 entries,
+step GAIN[4] once per segment and end every update at ``X + 51``. Last, two
+writes of entry {4, 0} meet a dropped update while a start on profile 5 is held
+from ``X + 1``. The data word of the first is taken at about ``X + 40``, so it
+waits for the update. That of the second is taken at about ``X + 60``, after
+the update ended and while the start is still held (until ``X + 100``). The
+entry must read back as written, and another whole chirp must learn from it.
+
+Outcomes at both orders:
+
+.. list-table::
+   :header-rows: 1
+
+   * - Held
+     - From
+     - Table reads from
+     - ``FIT_ORDER`` 2
+     - ``FIT_ORDER`` 3
+     - Deadline
+   * - 1
+     - ``X - 4``, ``X + 1``
+     - ``X``, ``X + 5``
+     - kept
+     - kept
+     - 51
+   * - 1
+     - ``X + 46``
+     - ``X + 50``
+     - kept
+     - kept
+     - 52
+   * - 8
+     - ``X - 8``, ``X + 1``, ``X + 5``
+     - ``X - 4``, ``X + 5``, ``X + 9``
+     - kept, read at ``X + 9`` to ``X + 22``
+     - kept
+     - 51
+   * - 8
+     - ``X + 46``
+     - ``X + 50``
+     - kept
+     - kept
+     - 64
+   * - 9
+     - ``X + 4``, ``X + 6``
+     - ``X + 8``, ``X + 10``
+     - kept
+     - kept
+     - 51
+   * - 9
+     - ``X + 5``
+     - ``X + 9``
+     - dropped
+     - kept, read at ``X + 23``
+     - 51
+   * - 14
+     - ``X - 1``, ``X + 9``
+     - ``X + 3``, ``X + 13``
+     - kept
+     - kept
+     - 51
+   * - 14
+     - ``X + 0``, ``X + 1``, ``X + 5``
+     - ``X + 4``, ``X + 5``, ``X + 9``
+     - dropped
+     - kept
+     - 51
+   * - 24
+     - ``X - 8``, ``X - 1``
+     - ``X - 4``, ``X + 3``
+     - dropped
+     - kept, read at ``X + 25`` and ``X + 32``
+     - 51
+   * - 24
+     - ``X + 0``, ``X + 1``, ``X + 5``
+     - ``X + 4``, ``X + 5``, ``X + 9``
+     - dropped
+     - dropped
+     - 51
+   * - 24
+     - ``X + 20``
+     - ``X + 24``
+     - kept
+     - kept
+     - 54
+   * - 40
+     - ``X - 8``
+     - ``X - 4``
+     - dropped
+     - dropped
+     - 51
+   * - 40
+     - ``X + 12``, ``X + 30``
+     - ``X + 16``, ``X + 34``
+     - kept
+     - kept
+     - 62, 80
+   * - 49
+     - ``X - 9``, ``X + 1``
+     - ``X - 5``, ``X + 5``
+     - dropped
+     - dropped
+     - 51
+   * - 49
+     - ``X + 9``
+     - ``X + 13``
+     - kept
+     - kept
+     - 68
+   * - 1,100
+     - ``X + 1``
+     - ``X + 5``
+     - dropped
+     - dropped
+     - 51
+   * - 1,100
+     - ``X + 30``
+     - ``X + 34``
+     - kept
+     - kept
+     - 1,140
+   * - 60, 100, with a write
+     - ``X + 1``
+     - ``X + 5``
+     - dropped, entry as written
+     - dropped, entry as written
+     - 51
+
+The boundaries are covered on both sides: at order 2 the starts of 9 edges from
+``X + 4`` and of 14 from ``X - 1`` read the entry at ``X + 22`` and keep the
+update, and those from ``X + 5`` and ``X + 0`` drop it. At order 3 the start of
+24 edges from ``X - 1`` reads it at ``X + 32``, and the one from ``X + 0``
+drops it. ``alarm_update`` stays low for the single starts from ``X - 4`` and
+``X + 1`` and for eight edges from ``X - 8``, since none of them is latched
+at ``X + 6`` or later. The run simulates 500 us in about 2.5 s at either order.
+
+We copied the bench into the RTL of the earlier release, which lacks the
+register that records the capture, and ran the held-start cases there on their
+own. They fail at
+both orders (1,308 mismatches at order 2, 1,287 at order 3). Run as part of
+``sequencer``, the run stops with BENCH FAIL at both orders. Every case that
+the table shows dropped at that order fails, and so does the chirp after the
+two entry writes. Every other case passes. The
+dropped cases take a part of the increments or another entry's coefficients,
+busy falls late where the start is held past ``X + 50``, and both entry writes
+are lost. Lines from order 2:
+
+.. code-block:: text
+
+   start held 9 edges from X + 5 on profile 5: entry 0 of profile 4: 0xfffff40000100000960000c1, expected 0xfffff4000010ffff910000c1
+   start held 9 edges from X + 5 on profile 5: GAIN[4]: -251 (0xffffff05), expected -250 (0xffffff06)
+   start held 49 edges from X - 9 on profile 5: entry 0 of profile 4: 0x9ffffec000101fffd47, expected 0xffffe4000020ffff010001d1
+   start held 1100 edges from X + 1 on profile 4: deadline: 1112 (0x458), expected 51 (0x33)
+   start held 60 edges from X + 1 on profile 5, entry written from X + 20: entry 0 of profile 4: 0xffffdf000025fffed4000226, expected 0xcffffa7000237fffb2e
+
+The start of 49 edges from ``X - 9`` left ``a2`` and ``a3`` of the spare entry
+(-20 and 9) in entry {4, 0}. At order 3 the first miss is the start of 24
+edges from ``X + 0``, whose ``a1`` and ``a2`` read -127 and 190 against -192
+and 25.
+
+Each check of the drop was also seen to fail on the current RTL with one
+change in a temporary copy of the model:
+
+.. list-table::
+   :header-rows: 1
+
+   * - Change in the model
+     - Result
+   * - no update dropped
+     - every case that drops fails at both orders, first with the drop
+       against the bench's list, then with the entry and GAIN[4]
+   * - dropped only if the reads go on to ``X + 23``
+     - order 2 fails at 9 edges from ``X + 5`` and 14 from ``X + 0``
+   * - dropped already by reads to ``X + 31``
+     - order 3 fails at 24 edges from ``X - 1``
+
 Commit after a fabric reset
 ---------------------------
 
@@ -714,16 +958,15 @@
 -----------
 
 - CAPTURE_DROPS stopping at 65,535 (it needs 65,535 dropped samples).
-- ``alarm_update`` from a table write later than ``X + 64``: the fixed schedule
-  cannot be made late at the ports.
+- ``alarm_update`` from a table write later than ``X + 64`` on its own. Only
+  held starts make a write late, and one of them is always latched during the
+  update, which sets the flag first.
 - Convergence at 64-cycle segments, which the specification expects not to
   settle below the timestamp quantization.
 - Scan (``scan_en``, ``scan_mode`` and ``scan_in`` held at 0, ``scan_out`` not
   compared), metastability at the crossings, and the exact commit edge of a
   configuration item. Whether LEARN is taken at ``X + 6`` or one edge either
   side therefore rests on the commit latency, which the ports do not show.
-- A start held high for more than eight edges, which the interface
-  specification does not allow.
 - A bad value (CODE 5) in a packet sent while the ramp domain is in reset.
 - At ``FIT_ORDER`` 3, three bounds that the specification derives for the
   quadratic fit only. The band of 43 LSB around -60 and the mean within 7 LSB in
--- a/tb/clm_model_pkg.sv
+++ b/tb/clm_model_pkg.sv
@@ -19,6 +19,18 @@
   localparam int SHADOW_DELAY = 6;
   localparam int WRITE_DELAY = 50;
   localparam int DEADLINE = 64;
+
+  // An update reads its own entry at the first edge from X + ENTRY_READ_DELAY without a ramp
+  // read, and the word is captured three edges later. A read that has not reached the table by
+  // X + ENTRY_READ_LAST is captured at or after the first increment, and the update is dropped.
+  localparam int ENTRY_READ_DELAY = 9;
+  localparam int ENTRY_CAPTURE_DELAY = 3;
+`ifdef TOMATO_CLM_C3
+  localparam int FIRST_INCREMENT_DELAY = 36;
+`else
+  localparam int FIRST_INCREMENT_DELAY = 26;
+`endif
+  localparam int ENTRY_READ_LAST = FIRST_INCREMENT_DELAY - ENTRY_CAPTURE_DELAY - 1;
   localparam bit [31:0] BLOCK_ID = {28'h434_C4D0, 4'(FIT_ORDER)};
 
   // Sum 0 reaches the moment buffer at X + MOMENT_WRITE_DELAY, one sum per edge after it.
@@ -113,6 +125,8 @@
     int     delta [LEARNED];
     bit     store;                           // the moment buffer takes these sums
     bit     learn;                           // CONTROL.LEARN as it stood after the shadow transfer
+    bit     entry_read;                      // its own entry read has reached the table
+    bit     dropped;                         // that read came too late, so nothing is written
   } update_t;
 
   typedef struct {
@@ -617,6 +631,8 @@
         u.step = sc.step;
         u.slope = sc.slope;
         u.sums = accumulator;
+        u.entry_read = 0;
+        u.dropped = 0;
         compute_increments(u.sums, u.shift, u.step, u.delta);
         updates.push_back(u);
         check.due = edge_count + longint'(LIMIT_DELAY);
@@ -673,9 +689,17 @@
       for (int n = 0; n < updates.size(); n++)
         if (updates[n].shadow_edge == edge_count - 1) updates[n].learn = control[0];
 
+      // Held starts can keep the entry read off the table. The update then ends as with LEARN 0.
+      for (int n = 0; n < updates.size(); n++) begin
+        longint step = edge_count - updates[n].last_sample;
+        if (updates[n].entry_read || updates[n].dropped || step < longint'(ENTRY_READ_DELAY)) continue;
+        if (!ramp_read) updates[n].entry_read = 1;
+        else if (step >= longint'(ENTRY_READ_LAST)) updates[n].dropped = 1;
+      end
+
       for (int n = 0; n < updates.size(); n++) begin
         if (updates[n].write_edge != edge_count) continue;
-        if (ramp_read && updates[n].learn) begin
+        if (ramp_read && updates[n].learn && !updates[n].dropped) begin
           updates[n].write_edge++;
           continue;
         end
@@ -709,7 +733,7 @@
 
     local function void table_write(update_t u);
       int entry = u.profile * 16 + u.segment;
-      if (u.learn) begin
+      if (u.learn && !u.dropped) begin
         if (!table_known[entry]) begin
           note_unknown($sformatf("update of unwritten correction entry 0x%02x at edge %0d", entry, edge_count));
         end else begin
--- a/tb/tomato_clm_tb.sv
+++ b/tb/tomato_clm_tb.sv
@@ -89,6 +89,10 @@
   localparam int START_PHASE_ERROR = 600;
   localparam int START_PHASE_LIMIT = 1100;
 
+  // Ramp reads at every edge from X + 9 to X + ENTRY_READ_END keep an update's entry read off the
+  // table until its first increment, and the update is dropped.
+  localparam int ENTRY_READ_END = FIT_ORDER == 3 ? 32 : 22;
+
   real ramp_period = 7.272;
   real ramp_half = 3.636;
   string test_name = "workload";
@@ -169,6 +173,7 @@
   int deadline_count = 0;
   int deadline_at [int];
   bit ramp_reads [int];                  // edges at which the ramp reads the correction table
+  int late_write_span = 0;               // edges by which held starts may delay a table write
   real chirp_errors [16][$];
   int alarm_limit_rise = -1;
   int alarm_update_rise = -1;
@@ -498,6 +503,7 @@
     end
     chirp_number++;
     ramp_reads[n + 4] = 1;
+    ramp_reads[n + 9] = 1;
     record = new(chirp_number, n, profile, shadow_shift[profile], shadow_start[profile], shadow_slope[profile]);
     if (trace_outcomes) $display("[ramp edge %0d] chirp %0d starts on profile %0d, shift %0d", n, chirp_number, profile, record.shift);
     chirps.push_back(record);
@@ -702,12 +708,18 @@
     while (finished_chirps.size() > 64) void'(finished_chirps.pop_front());
   endfunction
 
+  function automatic bit entry_read_late(int x);
+    for (int e = x + 9; e <= x + ENTRY_READ_END; e++)
+      if (!ramp_reads.exists(e)) return 0;
+    return 1;
+  endfunction
+
   // 51 cycles, and one more for each ramp read that meets the table write when it is due. An
-  // update that took LEARN at 0 writes nothing, so reads do not delay it.
+  // update that took LEARN at 0 or was dropped writes nothing, so reads do not delay it.
   function automatic int expected_deadline(int x);
     int write_edge = x + 50;
     update_t last = outcomes[0].model.last_update;
-    if (last.last_sample == longint'(x) && last.learn)
+    if (last.last_sample == longint'(x) && last.learn && !entry_read_late(x))
       while (ramp_reads.exists(write_edge)) write_edge++;
     return write_edge + 1 - x;
   endfunction
@@ -728,14 +740,15 @@
           deadline_at[x] = deadline;
           deadline_count++;
           if (deadline > deadline_worst) deadline_worst = deadline;
-          if (deadline > 64) fail($sformatf("update deadline %0d cycles for profile %0d segment %0d", deadline, w.profile, w.segment));
+          if (deadline > 64 && late_write_span == 0)
+            fail($sformatf("update deadline %0d cycles for profile %0d segment %0d", deadline, w.profile, w.segment));
           if (deadline != expected_deadline(x))
             fail($sformatf("seq_update_busy fell %0d cycles after the last timestamps, not %0d", deadline, expected_deadline(x)));
           if (outcomes.size() == 1 && outcomes[0].model.last_deadline() != deadline)
             fail($sformatf("model last_deadline %0d, ports show %0d", outcomes[0].model.last_deadline(), deadline));
         end
       end
-      if (!done && redge > x + 70) begin
+      if (!done && redge > x + 70 + late_write_span) begin
         fail($sformatf("seq_update_busy did not fall after segment %0d of profile %0d (X = %0d)", w.segment, w.profile, x));
         done = 1;
       end
@@ -840,7 +853,7 @@
     converter_cycle();
     deadline_work();
     drive_ramp_inputs();
-    if (redge % 4096 == 0) foreach (ramp_reads[e]) if (e < redge - 200) ramp_reads.delete(e);
+    if (redge % 4096 == 0) foreach (ramp_reads[e]) if (e < redge - 200 - late_write_span) ramp_reads.delete(e);
     if (track_windows.size() > 0) begin
       write_window kept [$];
       foreach (track_windows[k]) if (redge <= track_windows[k].last_commit) kept.push_back(track_windows[k]);
@@ -2629,10 +2642,6 @@
         write_edge = x + 50;
         while (reads.exists(write_edge)) write_edge++;
 
-        // The bench's own read list follows only chirps that run, so the reads at n + 9 of the
-        // restarted chirps are added to it here for the deadline check of every update.
-        for (int e = x + offsets[i]; e < last_start; e++) ramp_reads[e + 9] = 1;
-
         what = $sformatf("start held for eight edges from X + %0d on profile %0d", offsets[i], held);
         wait_edge(write_edge + 2 > x + 64 ? write_edge + 2 : x + 64);
         expect_equal(deadline_at.exists(x) ? deadline_at[x] : -1, write_edge + 1 - x, {what, ": deadline"});
@@ -2918,6 +2927,205 @@
       held_start_sweep();
     endtask
 
+    // HELD STARTS AGAINST THE ENTRY READ
+    // A start held on profile 4 is cut by one on profile 5 within the new chirp's first segment,
+    // so only the update of segment 0 writes entry {4, 0} and GAIN[4] before they are read back.
+    // Each case writes its own entry {4, 0} and GAIN[4] first, so that a miss stays with its case,
+    // and then a spare entry, so that the engine's last entry is another one.
+    int held_cases = 0;
+    int data_offset = 0;                 // last data word of the entry write, from X
+
+    task automatic held_case(int offset, int hold, int held, int write_at = -1, bit [95:0] item = 0);
+      cfg_packet p;
+      cfg_packet w;
+      bit [31:0] value;
+      int n;
+      int x;
+      int last_start;
+      int read_edge;
+      int write_edge;
+      int fall;
+      int alarm_edge;
+      int gaps;
+      int ready;
+      bit late;
+      bit [95:0] entry;
+      bit [95:0] expected_entry;
+      int gain;
+      int expected_gain;
+      int delta [FIT_ORDER];
+      update_t update;
+      chirp_record ch;
+      string what;
+      string result;
+      bit [95:0] items [$];
+      bit write_entry = write_at >= 0;
+
+      held_cases++;
+      entry = table_item(40 + 17 * held_cases, -30 - 9 * held_cases, 7 + held_cases, -3 - held_cases);
+      gain = 50 * held_cases - 700;
+      wait_idle();
+      items.push_back(entry);
+      write_items(TARGET_TABLE, 4 * 16, items, 1, "entry 0 of profile 4");
+      write_register(REG_GAIN + 4, 32'(gain));
+      items[0] = table_item(-500 - held_cases, 300, -20, 9);
+      write_items(TARGET_TABLE, 14 * 16 + held_cases % 16, items, 1, "spare entry");
+      write_register(REG_STATUS, 32'h02, 1);
+      what = $sformatf("start held %0d edges from %s on profile %0d", hold, after_x(offset), held);
+      if (write_entry) what = {what, $sformatf(", entry written from %s", after_x(write_at))};
+      expect_equal(alarm_update, 0, {what, ": bench: alarm_update before the case"});
+      alarm_update_rise = -1;
+
+      start_chirp(4, n);
+      x = n + 8 + 64 - 1 + 3;
+      last_start = x + offset + hold - 1;
+      for (int e = x + offset; e <= last_start; e++) start_plan[e] = held;
+      if (held == 4) start_plan[last_start + 48] = 5;
+      wait_edge(n + 1);
+      ch = chirps[chirps.size() - 1];
+
+      // The write is sent without gaps. The ramp reads only profile 5's entries until the entry
+      // is read back, so its commit edge cannot show at the ports and it is applied at its answer.
+      if (write_entry) begin
+        gaps = gap_percent;
+        ready = ready_percent;
+        gap_percent = 0;
+        ready_percent = 100;
+        wait_edge(x + write_at);
+        w = packet(OP_WRITE, TARGET_TABLE, 0, 4 * 16, "entry 0 of profile 4 across a held start");
+        w.items.push_back(item);
+        w.track = 0;
+        send(w);
+        wait_words(w, 3);
+        data_offset = w.data_edge - x;
+        if (w.data_edge >= last_start) fail($sformatf("bench: %s: data word taken at %s", what, after_x(data_offset)));
+        gap_percent = gaps;
+        ready_percent = ready;
+      end
+
+      // the drop follows from the reads up to X + ENTRY_READ_END alone
+      wait_edge(x + ENTRY_READ_END + 1);
+      late = entry_read_late(x);
+      read_edge = x + 9;
+      while (ramp_reads.exists(read_edge)) read_edge++;
+
+      while (!deadline_at.exists(x) && redge <= x + 72 + late_write_span) wait_cycles(1);
+      update = outcomes[0].model.last_update;
+      if (update.last_sample != longint'(x))
+        fail($sformatf("bench: %s: the model's last update is not the one at X", what));
+      expect_equal(update.dropped, late, {what, ": bench: the model's drop against the bench's reads"});
+      write_edge = x + 50;
+      if (!late)
+        while (ramp_reads.exists(write_edge)) write_edge++;
+      fall = write_edge + 1;
+      expect_equal(deadline_at.exists(x) ? deadline_at[x] : -1, fall - x, {what, ": deadline"});
+      expect_equal(outcomes[0].model.last_deadline(), fall - x, {what, ": bench: the model's deadline"});
+
+      // a start latched from X + 6 to the edge before the write
+      alarm_edge = -1;
+      for (int e = x + offset; e <= last_start + 48; e++) begin
+        if (e > last_start && !(held == 4 && e == last_start + 48)) continue;
+        if (e + 2 >= x + 6 && e + 2 <= write_edge - 1) begin
+          alarm_edge = e + 5;
+          break;
+        end
+      end
+
+      wait_edge((fall > last_start + 10 ? fall : last_start + 10) + 2);
+      if (write_entry) await(w);
+      read_items(TARGET_TABLE, 4 * 16, 0, p, "entry 0 of profile 4");
+      read_register(REG_GAIN + 4, value);
+
+      segment_increments(ch, 0, shadow_step[4], delta);
+      if (delta[0] == 0 && delta[1] == 0) fail($sformatf("bench: %s has no increment, so it decides nothing", what));
+      expected_entry = write_entry ? item : entry_after(entry, delta, !late);
+      expected_gain = gain_after(gain, delta, ch.slope, !late);
+      expect_equal(p.answer_item(0), expected_entry, {what, ": entry 0 of profile 4"});
+      expect_equal(p.answer_item(0), outcomes[0].model.coefficients(4, 0), {what, ": entry 0 of profile 4 against the model"});
+      expect_equal(signed16(value[15:0]), expected_gain, {what, ": GAIN[4]"});
+      expect_equal(signed16(value[15:0]), signed16(outcomes[0].model.gain[4]), {what, ": GAIN[4] against the model"});
+      expect_equal(alarm_update_rise, alarm_edge, {what, ": edge at which alarm_update rises"});
+
+      result = late ? $sformatf("no entry read to X + %0d, dropped", ENTRY_READ_END) : $sformatf("entry read at %s", after_x(read_edge - x));
+      result = {result, $sformatf(", a0 to a3 %0d %0d %0d %0d to %0d %0d %0d %0d, GAIN[4] %0d to %0d, deadline %0d, alarm_update %s",
+                                  signed24(entry[23:0]), signed24(entry[47:24]), signed24(entry[71:48]), signed24(entry[95:72]),
+                                  signed24(p.answer_item(0)[23:0]), signed24(p.answer_item(0)[47:24]),
+                                  signed24(p.answer_item(0)[71:48]), signed24(p.answer_item(0)[95:72]), gain,
+                                  signed16(value[15:0]), deadline_at.exists(x) ? deadline_at[x] : -1,
+                                  alarm_update_rise < 0 ? "low" : $sformatf("from %s", after_x(alarm_update_rise - x)))};
+      if (write_entry)
+        result = {result, $sformatf(", data word at %s, answer at %s", after_x(w.data_edge - x), after_x(w.status_edge - x))};
+      $display("%s: %s", what, result);
+    endtask
+
+    // A whole chirp on profile 4 after the held starts: every entry of the profile and GAIN[4]
+    // must take every increment of the bench's sums, and every update must end at X + 51.
+    task automatic recovery_chirp();
+      cfg_packet earlier;
+      cfg_packet later;
+      bit [31:0] value;
+      int gain;
+      int delta [FIT_ORDER];
+      int deadlines = 0;
+      chirp_record ch;
+
+      wait_idle();
+      read_items(TARGET_TABLE, 4 * 16, 15, earlier, "table of profile 4");
+      read_register(REG_GAIN + 4, value);
+      gain = signed16(value[15:0]);
+      run_chirp(4);
+      wait_idle();
+      ch = last_chirp();
+      read_items(TARGET_TABLE, 4 * 16, 15, later, "table of profile 4");
+      read_register(REG_GAIN + 4, value);
+      for (int k = 0; k < 16; k++) begin
+        int x = ch.first_edge + (k + 1) * 64 - 1 + 3;
+        segment_increments(ch, k, shadow_step[4], delta);
+        expect_equal(later.answer_item(k), entry_after(earlier.answer_item(k), delta, 1),
+                     $sformatf("chirp after the held starts: entry %0d of profile 4", k));
+        gain = gain_after(gain, delta, ch.slope, 1);
+        expect_equal(deadline_at.exists(x) ? deadline_at[x] : -1, 51, $sformatf("chirp after the held starts: deadline of segment %0d", k));
+        if (deadline_at.exists(x) && deadline_at[x] == 51) deadlines++;
+      end
+      expect_equal(signed16(value[15:0]), gain, "chirp after the held starts: GAIN[4]");
+      $display("chirp after the held starts: 16 entries and GAIN[4] %0d as the increments give, %0d deadlines of 51", gain, deadlines);
+    endtask
+
+    task automatic test_held_start();
+      int offsets [27] = '{1, 46, -4, 1, 5, 46, -8, 4, 5, 6, -1, 0, 1, 5, 9, -8, -1, 0, 1, 5, 20, -8, 12, 30, -9, 1, 9};
+      int holds [27] = '{1, 1, 1, 8, 8, 8, 8, 9, 9, 9, 14, 14, 14, 14, 14, 24, 24, 24, 24, 24, 24, 40, 40, 40, 49, 49, 49};
+      cfg_packet p;
+
+      bring_up();
+      oscillator.kind = 1;
+      oscillator.amplitude = 4000.0;
+      sequencer_profiles();
+      write_profile(5, 8.3, 8.8, 6, 0);
+      hold_profile = 4;
+      late_write_span = 1300;
+
+      foreach (offsets[i]) held_case(offsets[i], holds[i], i % 2 ? 4 : 5);
+
+      // stuck high for longer than a chirp, dropped and late
+      held_case(1, 1100, 4);
+      held_case(30, 1100, 4);
+      recovery_chirp();
+
+      // a write of the entry waiting for a dropped update, and one taken after it ends
+      held_case(1, 60, 5, 20, table_item(-1234, 567, -89, 12));
+      if (data_offset > 50) fail($sformatf("bench: the entry write was taken at %s, after the update", after_x(data_offset)));
+      held_case(1, 100, 5, 38, table_item(2345, -678, 90, -11));
+      if (data_offset <= 51) fail($sformatf("bench: the entry write was taken at %s, before the update ended", after_x(data_offset)));
+      recovery_chirp();
+
+      late_write_span = 0;
+      wait_idle();
+      write_register(REG_STATUS, 32'h02, 1);
+      read_table(4);
+      read_table(5);
+      read_items(TARGET_REGISTERS, REG_GAIN, 15, p, "gains");
+    endtask
+
     // LIMITS
     task automatic check_history(cfg_packet p, int segment, int minimum, int maximum, int exceedances, int chirps, string what);
       bit [95:0] item = p.answer_item(segment);
@@ -4278,7 +4486,10 @@
       "config": program_run.test_config();
       "reset_ramp": program_run.test_reset_ramp();
       "reset_fabric": program_run.test_reset_fabric();
-      "sequencer": program_run.test_sequencer();
+      "sequencer": begin
+        program_run.test_sequencer();
+        program_run.test_held_start();
+      end
       "limits": program_run.test_limits();
       "lanes": program_run.test_lanes();
       "cascade": program_run.test_cascade();
