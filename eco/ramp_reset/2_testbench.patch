--- a/tb/README.rst
+++ b/tb/README.rst
@@ -84,6 +84,13 @@ Structure
   sends them only where the commit edge cannot matter. After the fall of
   either reset input between ramp edges ``k - 1`` and ``k`` a commit is allowed
   up to edge ``k + 1`` and never later, however short the pulse.
+- Code 6. A ramp reset answers done every item that committed, one that
+  committed at edge ``k + 1`` included, however long the answer then waits for
+  ``cfg_out_ready``. A packet met by a fall may get code 6 only from a copy in
+  which at least one of its items did not commit, and the copies in which all
+  of them committed are dropped. A read item whose first answer word appeared
+  before the fall has committed. Under code 6 the read items carry their data
+  up to the first item not done and read 0 from there.
 
 Runs
 ----
@@ -139,9 +146,12 @@ resets and packets.
        codes, and a read and a write without one get code 6. An ID read whose
        header is taken at the first fabric edge after a release gets code 6
        and a zero data word, in nine releases after the input was low for 84 ns
-       to 1.04 us, with the header 3.5 to 18.5 ns after the rise
+       to 1.04 us, with the header 3.5 to 18.5 ns after the rise. Last, a
+       one-item write of history and table entry 0xAA swept by the fall from
+       ``t0 - 1`` to ``t0 + 30``, and 16 one-item reads held on
+       ``cfg_out_ready`` across a pulse (section Commits across a ramp reset)
      - DR-4, DR-5, start after reset, reset on clock edges, codes in reset,
-       code 6 at a release
+       code 6 at a release, code 6 only for an item not committed
    * - ``reset_fabric``
      - ``rst_fabric_n`` alone while chirps and learning go on, swept across a
        commit (one waiting behind an update), in mid-packet and mid-answer,
@@ -1171,6 +1181,57 @@ All twelve configured runs pass at both orders with the bench of this section.
 ``sequencer`` now simulates about 1,935 us at order 2 and 1,941 us at order 3,
 in 9.0 s and 9.3 s of wall time, each run alone.
 
+Commits across a ramp reset
+---------------------------
+
+Under the interface specification (section Resets) a ramp reset answers done
+every item that committed, one committed at edge ``k + 1`` of the fall
+included, and keeps code 6 for a packet with an item that did not commit. The
+bench used to accept code 6 for any packet that a fall met in flight, so it
+now holds the code to the outcome (see Structure). ``reset_ramp`` ends with two
+sets of cases on entry 0xAA (profile 10, segment 10) of the limit history and
+the correction table, with no chirp running:
+
+- Write sweep. A one-item write (header 0x140000AA or 0x120000AA) is offered
+  without gaps, with ``cfg_out_ready`` high and data that differs from the
+  entry in every word. With ``t0`` the first ramp edge after the transfer of
+  the last data word, ``rst_ramp_n`` falls between edges ``t0 + d - 1`` and
+  ``t0 + d`` for every ``d`` from 0 to 30, 0.6, 2.4 or 4.2 ns after the edge
+  (and at ``d`` 0 after the transfer), and stays low for 2.5 to 9.5 ramp
+  cycles. Once the ramp domain is out of reset the entry is read back. Code 0
+  must come with the new words and code 6 with the old ones. A fall that the
+  reset driver moves off its interval is made again. The run prints a line per
+  target and phase with the code of each ``d``, and ``x`` where the code and
+  the entry disagree.
+- Held read. ``cfg_out_ready`` is held low from before the header of a
+  one-item read (0x240000AA or 0x220000AA) of a known entry. 60 to 400 ramp
+  cycles after the header is taken, and with its first data word on
+  ``cfg_out``, ``rst_ramp_n`` is pulsed low for 2 to 10 ramp cycles.
+  ``cfg_out_ready`` rises a cycle before the rise, at the rise, 6 cycles after
+  it (the bridge is not yet up) or 30 cycles after it. The answer must carry
+  the entry's words and code 0.
+
+.. list-table::
+   :header-rows: 1
+
+   * - RTL
+     - Result of ``reset_ramp``
+   * - release 1.4 (the ramp_reset patch)
+     - pass at both orders, in both simulators. Code 6 up to ``d`` 11 or 12
+       for the history and 12 or 13 for the table, then code 0, every answer
+       in agreement with the entry. Every held read code 0 with its data
+   * - release 1.3
+     - fail at both orders. Code 6 up to ``d`` 19 at every phase, while the
+       entry holds the new words from ``d`` 12, 13 or 14 on, so 6 to 8 cases
+       of each line give ``x``. 13 of the 16 held reads get code 6 with their
+       data. The three that pass have a pulse of 2 or 3 cycles and the ready
+       raised before or at the rise
+
+Without these cases every run, ``reset_ramp`` included, passes on release
+1.3's RTL as well, so only they reach the window. ``reset_ramp`` now runs to
+963 us instead of 770 us (991 us and 2.2 s of wall time in Verilator, against
+776 us and 1.7 s).
+
 Commit after a fabric reset
 ---------------------------
 
--- a/tb/clm_bench_pkg.sv
+++ b/tb/clm_bench_pkg.sv
@@ -180,6 +180,7 @@ package clm_bench_pkg;
     bit done;
     bit lost;
     bit poisoned;                      // a ramp reset met the packet in flight
+    int shown_at_reset;                // read items whose first answer word had appeared by then
     realtime header_time;
     realtime status_time;
     int header_edge;                   // last ramp edge before the header was taken
@@ -201,6 +202,7 @@ package clm_bench_pkg;
       done = 0;
       lost = 0;
       poisoned = 0;
+      shown_at_reset = 0;
       words_sent = 0;
       code = -1;
     endfunction
--- a/tb/tomato_clm_tb.sv
+++ b/tb/tomato_clm_tb.sv
@@ -89,6 +89,10 @@ module tomato_clm_tb;
   localparam int START_PHASE_ERROR = 600;
   localparam int START_PHASE_LIMIT = 1100;
 
+  // Entry {10, 10} of the table and the history, written and read across ramp resets
+  localparam int SWEEP_ENTRY = 8'hAA;
+  localparam int SWEEP_FALLS = 31;      // d from 0 to 30, with the fall between t0 + d - 1 and t0 + d
+
   // Ramp reads at every edge from X + 9 to X + ENTRY_READ_END keep an update's entry read off the
   // table until its first increment, and the update is dropped.
   localparam int ENTRY_READ_END = FIT_ORDER == 3 ? 32 : 22;
@@ -109,6 +113,7 @@ module tomato_clm_tb;
   bit ramp_in_reset = 1;                 // this edge's inputs are not accepted
   bit ramp_defined = 0;                  // the first reset has reached the registers
   realtime ramp_low_since = 0;
+  int ramp_fall_edge = -1;               // last ramp edge before the latest fall of rst_ramp_n
   realtime zone_start [$];               // spans in which a packet may get code 6
   realtime zone_end [$];
   bit [11:0] recent_profiles = 0;        // seq_profile sampled at this edge and the two before
@@ -198,6 +203,7 @@ module tomato_clm_tb;
   int gap_count = 0;
   int gap_percent = 30;
   int ready_percent = 70;
+  int ready_hold = -1;                   // cfg_out_ready held at this value, random if negative
   int stall_count = 0;
   cfg_packet open_packets [$];
   bit out_holding = 0;
@@ -938,6 +944,7 @@ module tomato_clm_tb;
     zone_start.push_back($realtime);
     zone_end.push_back(1.0e18);
     ramp_low_since = $realtime;
+    ramp_fall_edge = redge;
     foreach (open_now[i]) poison(open_now[i]);
     if (tx_packet != null && tx_packet.accepted && !tx_packet.done) poison(tx_packet);
   endfunction
@@ -1081,6 +1088,9 @@ module tomato_clm_tb;
 
   function automatic void poison(cfg_packet p);
     write_window open_items [$];
+    if (!p.poisoned)
+      foreach (read_windows[i])
+        if (read_windows[i].packet == p && !read_windows[i].open) p.shown_at_reset++;
     p.poisoned = 1;
     foreach (write_windows[i]) begin
       write_window w = write_windows[i];
@@ -1194,24 +1204,35 @@ module tomato_clm_tb;
       end
       if (keep.size() == 0) fail($sformatf("%s: answered with code 6, but an item had already committed", p.describe()));
       else outcomes = keep;
-    end else if (code == CODE_RAMP_RESET && p.track)
-      foreach (writes[i]) reduce_window(writes[i]);
+    end else if (code == CODE_RAMP_RESET) begin
+      // Every item that committed by edge k + 1 of the fall is answered done, so code 6 leaves
+      // at least one item of the packet undone.
+      if (p.expected_code == CODE_DONE && p.writes_items()) begin
+        keep.delete();
+        foreach (outcomes[k]) begin
+          int applied = 0;
+          foreach (writes[i]) if (outcomes[k].applied.exists(writes[i].key)) applied++;
+          if (applied < p.good_items) keep.push_back(outcomes[k]);
+        end
+        if (keep.size() == 0) fail($sformatf("%s: answered with code 6, but every item had committed", p.describe()));
+        else outcomes = keep;
+      end
+      if (p.track) foreach (writes[i]) reduce_window(writes[i]);
+    end
 
     // items read
     if (reads.size() > 0 && (code == CODE_DONE || code == CODE_RAMP_RESET)) begin
+      bit told = 0;
       keep.delete();
-      foreach (outcomes[k]) begin
-        bit good = 1;
-        foreach (reads[i]) begin
-          bit [95:0] value = p.answer_item(reads[i].index);
-          if (!outcomes[k].could_read(reads[i].key, value) && !(code == CODE_RAMP_RESET && value == 0)) good = 0;
-        end
-        if (good) keep.push_back(outcomes[k]);
-      end
+      foreach (outcomes[k]) if (reads_fit(outcomes[k], p, reads, code)) keep.push_back(outcomes[k]);
       if (keep.size() == 0) begin
+        if (code == CODE_RAMP_RESET && p.shown_at_reset >= reads.size()) begin
+          fail($sformatf("%s: answered with code 6, but every item had shown its data before the ramp reset", p.describe()));
+          told = 1;
+        end
         foreach (reads[i]) begin
           bit [95:0] value = p.answer_item(reads[i].index);
-          if (!outcomes[0].could_read(reads[i].key, value)) begin
+          if (!told && !outcomes[0].could_read(reads[i].key, value) && !(code == CODE_RAMP_RESET && value == 0)) begin
             string choices = "";
             if (outcomes[0].seen.exists(reads[i].key)) begin
               bit [95:0] values [$] = outcomes[0].seen[reads[i].key];
@@ -1219,9 +1240,10 @@ module tomato_clm_tb;
             end
             fail($sformatf("%s: item %0d (address 0x%02h) reads 0x%0h, model gives%s", p.describe(), reads[i].index,
                            p.item_address(reads[i].index), value, choices));
-            break;
+            told = 1;
           end
         end
+        if (!told) fail($sformatf("%s: code 6, but the read data are not done items followed by zeros", p.describe()));
       end else
         outcomes = keep;
     end
@@ -1233,6 +1255,22 @@ module tomato_clm_tb;
       merge_candidates();
   endfunction
 
+  // Under code 6 the items done before the reset carry their data and the rest read 0, with at
+  // least one item undone. An item whose first answer word had appeared before the reset is done.
+  function automatic bit reads_fit(bench_candidate cand, cfg_packet p, read_window reads [$], int code);
+    int last = code == CODE_DONE ? reads.size() : reads.size() - 1;
+    int first = code == CODE_DONE ? reads.size() : p.shown_at_reset;
+    for (int split = first; split <= last; split++) begin
+      bit good = 1;
+      foreach (reads[i]) begin
+        bit [95:0] value = p.answer_item(reads[i].index);
+        if (reads[i].index < split ? !cand.could_read(reads[i].key, value) : value != 0) good = 0;
+      end
+      if (good) return 1;
+    end
+    return 0;
+  endfunction
+
   function automatic void answer_word(bit [31:0] value);
     cfg_packet p;
     int index;
@@ -1323,7 +1361,9 @@ module tomato_clm_tb;
     end
     cfg_in_valid = in_valid;
     cfg_in_data = in_valid ? tx_words[tx_index] : $urandom;
-    if (stall_count > 0) begin
+    if (ready_hold >= 0)
+      cfg_out_ready = ready_hold[0];
+    else if (stall_count > 0) begin
       stall_count--;
       cfg_out_ready = 0;
     end else begin
@@ -2459,6 +2499,191 @@ module tomato_clm_tb;
         wait_cycles(20);
       end
       read_items(TARGET_REGISTERS, 0, 5, r, "registers after the reads at a release");
+
+      commit_sweep();
+      held_reads();
+    endtask
+
+    // COMMITS ACROSS A RAMP RESET
+    function automatic bit [95:0] changed_item(int target, bit [95:0] entry);
+      bit [95:0] item = 0;
+      for (int w = 0; w < item_size(target); w++)
+        item[32*w +: 32] = entry[32*w +: 32] ^ ($urandom | (32'd1 << $urandom_range(0, 31)));
+      return item;
+    endfunction
+
+    function automatic string target_name(int target);
+      return target == TARGET_TABLE ? "table" : "history";
+    endfunction
+
+    // The fall comes phase ns after edge t0 + d - 1 and at least 0.5 ns after the last data word.
+    // The reset driver can move it by up to 1.6 ns away from clock edges, so a fall due later than
+    // 2 ns before the next edge is not made and the write runs without a reset.
+    task automatic commit_case(int target, int d, real phase, int low_cycles, ref bit [95:0] entry, output int landed,
+                               output int code, output bit mismatch);
+      real period = 2.0 * ramp_half;
+      bit [95:0] item = changed_item(target, entry);
+      cfg_packet w = packet(OP_WRITE, target, 0, SWEEP_ENTRY, $sformatf("%s sweep write", target_name(target)));
+      cfg_packet r;
+      realtime fall;
+      realtime next_edge;
+      bit [95:0] found;
+      string what;
+
+      w.items.push_back(item);
+      w.track = 1;
+      cfg_sync();
+      gap_count = 0;
+      send(w);
+      wait_words(w, item_size(target));
+      fall = redge_time + real'(w.data_edge + d - redge) * period + phase;
+      next_edge = fall - phase + period;
+      if (fall < w.data_time + 0.5) fall = w.data_time + 0.5;
+      landed = -1;
+      if (fall < next_edge - 2.0) begin
+        #(fall - $realtime);
+        reset_pulse(1, real'(low_cycles) * period + ramp_half);
+        landed = ramp_fall_edge - w.data_edge;
+        wait_cycles(22);
+      end
+      await(w);
+      code = w.code;
+      read_items(target, SWEEP_ENTRY, 0, r, $sformatf("%s sweep read-back", target_name(target)));
+      found = r.answer_item(0);
+
+      if (landed < 0) what = $sformatf("%s write without a reset", target_name(target));
+      else what = $sformatf("%s write, d %0d, rst_ramp_n falling %0.2f ns after edge t0 %s %0d and low %0d.5 cycles",
+                            target_name(target), landed, ramp_low_since - (redge_time - real'(redge - ramp_fall_edge) * period),
+                            landed > 0 ? "+" : "-", landed > 0 ? landed - 1 : 1, low_cycles);
+      expect_equal(r.code, CODE_DONE, {what, ": code of the read-back"});
+      mismatch = 1;
+      if (found != item && found != entry)
+        fail($sformatf("%s: code %0d, entry reads 0x%0h, neither the old 0x%0h nor the new 0x%0h", what, code, found,
+                       entry, item));
+      else if (code == CODE_DONE && found != item)
+        fail($sformatf("%s: code 0, but the entry holds the old words 0x%0h", what, found));
+      else if (code == CODE_RAMP_RESET && found != entry)
+        fail($sformatf("%s: code 6, but the entry holds the new words 0x%0h", what, found));
+      else if (code != CODE_DONE && code != CODE_RAMP_RESET)
+        fail($sformatf("%s: code %0d", what, code));
+      else mismatch = 0;
+      entry = found;
+
+      // After a mismatch the model no longer knows the entry, so a plain write sets it again.
+      if (mismatch) begin
+        bit [95:0] items [$];
+        entry = changed_item(target, found);
+        items.push_back(entry);
+        write_items(target, SWEEP_ENTRY, items, 1, "sweep entry again");
+      end
+      merge_candidates();
+      if (outcomes.size() > 1) fail($sformatf("%s: %0d possible outcomes after read-back", what, outcomes.size()));
+    endtask
+
+    // Each d at three fall phases and two targets. A fall that lands off its interval is
+    // checked as it lands and made again. The line printed per phase gives the code of each d,
+    // or x where code and entry disagree.
+    task automatic commit_sweep();
+      real phases [3] = '{0.6, 2.4, 4.2};
+      int targets [2] = '{TARGET_HISTORY, TARGET_TABLE};
+      int gaps = gap_percent;
+
+      ready_hold = 1;
+      gap_percent = 0;
+      foreach (targets[t]) begin
+        bit [95:0] entry;
+        bit [95:0] items [$];
+        string marks [3][SWEEP_FALLS];
+        entry = changed_item(targets[t], 0);
+        items.push_back(entry);
+        write_items(targets[t], SWEEP_ENTRY, items, 1, "sweep entry");
+        foreach (marks[f, d]) marks[f][d] = ".";
+        for (int d = 0; d < SWEEP_FALLS; d++)
+          foreach (phases[f]) begin
+            int landed;
+            int code;
+            bit mismatch;
+            int tries = 0;
+            do begin
+              commit_case(targets[t], d, phases[f], 2 + (d + 3 * f + t) % 8, entry, landed, code, mismatch);
+              if (landed >= 0 && landed < SWEEP_FALLS)
+                marks[f][landed] = mismatch ? "x" : code == CODE_DONE ? "0" : "6";
+              tries++;
+            end while (landed != d && tries < 8);
+            if (landed != d) fail($sformatf("bench: no fall placed between t0 + %0d and t0 + %0d", d - 1, d));
+          end
+        foreach (phases[f]) begin
+          string line = "";
+          for (int d = 0; d < SWEEP_FALLS; d++) line = {line, marks[f][d]};
+          $display("commit sweep, %s, fall %0.1f ns after the edge, d from 0 to %0d: %s", target_name(targets[t]),
+                   phases[f], SWEEP_FALLS - 1, line);
+        end
+      end
+      gap_percent = gaps;
+      ready_hold = -1;
+    endtask
+
+    // A one-item read held on cfg_out_ready across a ramp reset must be answered done with its
+    // data. The ready rises one ramp cycle before rst_ramp_n does (mode 0), at its rise (1), 6 ramp
+    // cycles later, when the bridge is not yet up again (2), or 30 cycles later (3).
+    task automatic held_read_case(int target, int delay, int low_cycles, int mode);
+      real period = 2.0 * ramp_half;
+      bit [95:0] item = changed_item(target, 0);
+      bit [95:0] items [$];
+      cfg_packet r;
+      int shown;
+      string raised;
+      string what;
+
+      items.push_back(item);
+      write_items(target, SWEEP_ENTRY, items, 1, "held read entry");
+      cfg_sync();
+      while (out_holding) poll();
+      ready_hold = 0;
+      poll();
+      r = packet(OP_READ, target, 0, SWEEP_ENTRY, $sformatf("held %s read", target_name(target)));
+      gap_count = 0;
+      send(r);
+      while (!r.accepted) poll();
+      wait_edge(r.header_edge + delay);
+      #(ramp_half * 0.6);
+      shown = r.answer.size();
+      if (mode == 0) begin
+        reset_assert(1);
+        wait_cycles(low_cycles - 1);
+        ready_hold = 1;
+        wait_cycles(1);
+        #(ramp_half);
+        reset_release(1);
+      end else begin
+        reset_pulse(1, real'(low_cycles) * period + ramp_half);
+        if (mode == 2) wait_cycles(6);
+        if (mode == 3) wait_cycles(30);
+        ready_hold = 1;
+      end
+      await(r);
+      ready_hold = -1;
+
+      case (mode)
+        0: raised = "a cycle before the rise";
+        1: raised = "at the rise";
+        2: raised = "6 cycles after the rise";
+        default: raised = "30 cycles after the rise";
+      endcase
+      what = $sformatf("%s read held %0d ramp cycles, reset low %0d cycles, ready raised %s", target_name(target), delay,
+                       low_cycles, raised);
+      if (shown == 0) fail($sformatf("%s: no answer word on cfg_out when the reset fell", what));
+      expect_equal(r.code, CODE_DONE, {what, ": code"});
+      expect_equal(r.answer_item(0), item, {what, ": data"});
+      wait_cycles(22);
+    endtask
+
+    task automatic held_reads();
+      int delays [8] = '{60, 400, 97, 311, 150, 233, 71, 389};
+      for (int i = 0; i < 16; i++)
+        held_read_case(i % 2 ? TARGET_TABLE : TARGET_HISTORY, delays[i % 8], 2 + (i * 5) % 9, (i / 2) % 4);
+      merge_candidates();
+      if (outcomes.size() > 1) fail($sformatf("held reads left %0d possible outcomes", outcomes.size()));
     endtask
 
     // FABRIC RESET
