--- a/tb/aplite_hse_tb.sv
+++ b/tb/aplite_hse_tb.sv
@@ -29,7 +29,7 @@
   localparam bit [11:0] REG_ENTRY_VALID  = 12'h028;
   localparam bit [11:0] REG_ENTRY0       = 12'h040;
   localparam bit [11:0] REG_COUNT0       = 12'h100;
-  localparam bit [31:0] ID_VALUE         = 32'h4853_4501;
+  localparam bit [31:0] ID_VALUE         = 32'h4853_4502;
 
   localparam int AHB_OKAY  = 0;
   localparam int AHB_ERROR = 1;
@@ -164,6 +164,13 @@
   int     snapshot_timing_late = 0;
   bit     snapshot_timing_wanted = 0;
   int     candidates_peak = 1;
+  int     key_split_lines = 0;
+  int     key_split_back_to_back = 0;    // from beats taken at consecutive edges
+  int     key_split_same_beat = 0;       // with the line of a held header from the same beat
+  int     key_split_held_header = 0;     // HEADER_SPLIT and KEY_SPLIT on one line
+  int     key_split_pairs = 0;           // two KEY_SPLIT lines in one stash beat
+  int     key_split_moving = 0;          // snapshot trials with KEY_SPLIT moving at edges -3 to 0
+  bit     key_split_wanted = 0;
 
   function automatic void fail(string message);
     errors++;
@@ -644,12 +651,43 @@
     if (data[432 +: 8] == FLAG_NOTICE) begin
       notices_out++;
     end
+    count_key_split(matched);
     if (matched.header_tag >= 0 && matched.header_tag > payload_tag) begin
       fail($sformatf("stash line %s left before the payload beat holding its header", line_text(data, target)));
     end
     check_latency(matched);
   endfunction
 
+  // KEY_SPLIT CASES
+  int       previous_line_tag = -1;
+  bit [7:0] previous_line_flags = 0;
+  longint   previous_key_split_edge = -10;
+
+  function automatic void count_key_split(line_t line);
+    bit [7:0] flags = line.data[432 +: 8];
+    bit       key_split = (flags & FLAG_KEY_SPLIT) != 0;
+
+    if (line.latency_tag >= 0 && line.latency_tag == previous_line_tag &&
+        (key_split || (previous_line_flags & FLAG_KEY_SPLIT) != 0) &&
+        ((flags | previous_line_flags) & FLAG_HEADER_SPLIT) != 0) begin
+      key_split_same_beat++;
+    end
+    if (key_split) begin
+      key_split_lines++;
+      if ((flags & FLAG_HEADER_SPLIT) != 0) begin
+        key_split_held_header++;
+      end
+      if (line.latency_tag >= 0) begin
+        if (take_cycle[line.latency_tag] == previous_key_split_edge + 1) begin
+          key_split_back_to_back++;
+        end
+        previous_key_split_edge = take_cycle[line.latency_tag];
+      end
+    end
+    previous_line_tag   = line.latency_tag;
+    previous_line_flags = flags;
+  endfunction
+
   // LATENCY BOUND
   // A line leaves at most 11 cycles after the edge that took the beat holding its header
   // byte 0 (for a header held split, the first beat of the segment that completes it),
@@ -973,6 +1011,9 @@
         fail("stash beat with one line has upper data or target bits set");
       end
       if (stash_tready) begin
+        if (two && (stash_tdata[432 +: 8] & FLAG_KEY_SPLIT) != 0 && (stash_tdata[944 +: 8] & FLAG_KEY_SPLIT) != 0) begin
+          key_split_pairs++;
+        end
         check_line(stash_tdata[511:0], stash_tuser[7:0]);
         if (two) begin
           check_line(stash_tdata[1023:512], stash_tuser[15:8]);
@@ -1102,6 +1143,7 @@
   // RESET PULSES
   real  core_fall_ns = -1.0e9;
   real  core_rise_ns = -1.0e9;
+  real  ahb_fall_ns = -1.0e9;
   event core_reset_start;
   event ahb_reset_start;
   real  core_reset_ns = 16.0;
@@ -1116,7 +1158,8 @@
   end
 
   always @(ahb_reset_start) begin
-    hresetn = 0;
+    hresetn     = 0;
+    ahb_fall_ns = $realtime;
     #(ahb_reset_ns);
     hresetn = 1;
   end
@@ -1227,6 +1270,8 @@
   // SNAPSHOTS
   longint unsigned snapshot [COUNTERS];
   longint          snapshot_edge = 0;    // edge 0 of the last CONTROL write
+  real             snapshot_asked_ns = -1.0e9;
+  bit              snapshot_every_beat = 0;
 
   function automatic string counters_text(longint unsigned values [COUNTERS]);
     string text = "";
@@ -1252,6 +1297,7 @@
     bit           beat_offsets = 0;     // record starts at offsets 40 to 63 of a beat
     bit           fixed_32 = 0;
     int           next_kind = 0;       // malformed kind of the next record, 0 for a random one
+    int           key_shortest = 0;
     bit           paused = 0;
   endclass
 
@@ -1284,6 +1330,9 @@
       length = pick(source.min_length, source.max_length);
     end
     key_length    = pick(0, smaller(32, length - 16));
+    if (source.key_shortest > 0) begin
+      key_length = pick(smaller(source.key_shortest, length - 16), smaller(32, length - 16));
+    end
     header_length = 32'(length);
 
     case (kind)
@@ -1352,6 +1401,7 @@
   int gap_percent = 0;
   int gap_longest = 1;
   int stray_first_percent = 0;
+  int key_cut_percent = 0;
 
   function automatic segment_item make_segment(sender source, int from, int length);
     segment_item item = new;
@@ -1414,7 +1464,14 @@
   // SEGMENT SIZES
   // With some chance a segment ends inside the next record's length field, header or key.
   function automatic int segment_length(sender source, int longest);
-    int choice = pick(0, 99);
+    int choice;
+    if (key_cut_percent > 0 && chance(key_cut_percent)) begin
+      int cut = key_cut(source);
+      if (cut - source.next <= longest) begin
+        return cut - source.next;
+      end
+    end
+    choice = pick(0, 99);
     if (choice < 25) begin
       int record = record_after(source, source.next);
       int cut;
@@ -1436,6 +1493,34 @@
     return pick(257, longest);
   endfunction
 
+  // A cut inside the key of one of the next three records, or now and then inside a header
+  function automatic int key_cut(sender source);
+    int record = record_after(source, source.next);
+    int key_length;
+    repeat (pick(0, 2)) begin
+      record = record_after(source, record);
+    end
+    key_length = int'(source.bytes[record + 4]);
+    if (key_length < 2 || chance(20)) begin
+      return record + pick(1, 15);
+    end
+    return record + 16 + pick(1, key_length - 1);
+  endfunction
+
+  function automatic void retire(sender gone [$]);
+    sender kept [$];
+    foreach (senders[i]) begin
+      bit found = 0;
+      foreach (gone[j]) begin
+        found |= senders[i] == gone[j];
+      end
+      if (!found) begin
+        kept.push_back(senders[i]);
+      end
+    end
+    senders = kept;
+  endfunction
+
   // Active connection, or -1
   function automatic int pick_sender();
     int active [$];
@@ -1463,6 +1548,15 @@
                                  checked_split_end == 0)) begin
       fail("a case of the latency bound was never checked");
     end
+    if (key_split_wanted) begin
+      $display("NOTE key_split lines %0d back_to_back %0d same_beat %0d held_header %0d pairs %0d moving %0d",
+               key_split_lines, key_split_back_to_back, key_split_same_beat, key_split_held_header, key_split_pairs,
+               key_split_moving);
+      if (key_split_back_to_back == 0 || key_split_same_beat == 0 || key_split_held_header == 0 ||
+          key_split_pairs == 0 || key_split_moving == 0) begin
+        fail("a KEY_SPLIT case was never checked");
+      end
+    end
     if (snapshot_timing_wanted) begin
       $display("NOTE snapshot timing checked %0d late %0d", snapshot_timing_checked, snapshot_timing_late);
       if (snapshot_timing_checked == 0) begin
@@ -2027,6 +2121,7 @@
       if (view == 2) begin
         fail("CONTROL write got OKAY while the core domain was in reset");
       end
+      snapshot_asked_ns = $realtime;
 
       begin
         int polls = 0;
@@ -2165,19 +2260,29 @@
     // One connection of 64-byte records, one record to a beat, keeps RECORDS moving at every
     // clk_core edge around a CONTROL write, with first beats and a discarded beat placed at
     // chosen edges from edge 0. Each trial first moves hclk so that its rising edges fall a
-    // set fraction of a cycle after the clk_core edges.
-    task automatic snapshot_timing();
+    // set fraction of a cycle after the clk_core edges. With key_split set, every record has a
+    // 32-byte key, the stream is cut 30 bytes into a record and every beat is a segment of its
+    // own, so that each beat ends inside a key and KEY_SPLIT moves at every edge as well. A
+    // longer segment is avoided there because its records would straddle beats, and the
+    // interface does not say which of the two beats such a record's count belongs to.
+    task automatic snapshot_timing(bit key_split = 0);
       real   phases [6] = '{0.04, 0.2, 0.35, 0.62, 0.8, 0.96};
       sender probe = add_sender(unused_conn());
       probe.min_length = 64;
       probe.max_length = 64;
+      probe.key_shortest = key_split ? 32 : 0;
       init_sender(probe);
+      if (key_split) begin
+        send_next(probe, 30);
+      end
       ahb_noise   = 0;
       queue_depth = 64;
+      snapshot_every_beat = key_split;
       foreach (phases[i]) begin
         snapshot_trial(probe, phases[i], 1, 0);
         snapshot_trial(probe, phases[i], 0, i % 4 - 1);
       end
+      snapshot_every_beat = 0;
       queue_depth = 4;
       ahb_noise   = 1;
     endtask
@@ -2217,6 +2322,13 @@
         kind[at_write + offset + 1] = 2;
         kind[at_write + offset + 2] = 1;
       end
+      if (snapshot_every_beat) begin
+        foreach (kind[k]) begin
+          if (kind[k] == 0) begin
+            kind[k] = 1;
+          end
+        end
+      end
       drive_hold = 1;
       for (int k = 0; k < kind.size(); k++) begin
         int length = 1;
@@ -2291,11 +2403,16 @@
         end
       end
       log_keep_from = -1;
+      if (history[SNAPSHOT_LOOK - 3][CNT_KEY_SPLIT] < history[SNAPSHOT_LOOK - 2][CNT_KEY_SPLIT] &&
+          history[SNAPSHOT_LOOK - 2][CNT_KEY_SPLIT] < history[SNAPSHOT_LOOK - 1][CNT_KEY_SPLIT] &&
+          history[SNAPSHOT_LOOK - 1][CNT_KEY_SPLIT] < history[SNAPSHOT_LOOK][CNT_KEY_SPLIT]) begin
+        key_split_moving++;
+      end
       judge_snapshot(base, history, phase);
     endtask
 
-    // SEGMENTS and DISCARDED must hold the beats taken up to edge 0 and the other seven those
-    // taken up to edge -2, or all nine one edge later where the request's synchronizer
+    // SEGMENTS and DISCARDED must hold the beats taken up to edge 0 and the other eight those
+    // taken up to edge -2, or all ten one edge later where the request's synchronizer
     // resolved late.
     task automatic judge_snapshot(candidate base, longint unsigned history [2 * SNAPSHOT_LOOK + 1][COUNTERS],
                                   real phase);
@@ -2350,7 +2467,7 @@
 
     function automatic string counter_name(int n);
       string names [COUNTERS] = '{"SEGMENTS", "RECORDS", "AHEAD", "DUPLICATES", "RESYNCS", "MALFORMED", "NOTICES",
-                                  "DISCARDED", "NO_CONN"};
+                                  "DISCARDED", "NO_CONN", "KEY_SPLIT"};
       return names[n];
     endfunction
 
@@ -2995,8 +3112,9 @@
       int        result;
       sender     source;
       bit [11:0] read_only [$] = '{REG_ID, REG_CONFIG, REG_STATUS, REG_CMD_STATUS, REG_CMD_EXPECTED, REG_ENTRY_VALID,
-                                   REG_ENTRY0, 12'h05C, REG_COUNT0, 12'h104, 12'h140, 12'h144};
-      bit [11:0] unmapped [$] = '{12'h02C, 12'h030, 12'h03C, 12'h060, 12'h0FC, 12'h148, 12'h14C, 12'h200, 12'h7FC, 12'hFFC};
+                                   REG_ENTRY0, 12'h05C, REG_COUNT0, 12'h104, 12'h140, 12'h144,
+                                   12'h148, 12'h14C};
+      bit [11:0] unmapped [$] = '{12'h02C, 12'h030, 12'h03C, 12'h060, 12'h0FC, 12'h150, 12'h154, 12'h200, 12'h7FC, 12'hFFC};
 
       power_on(real'(pick(16, 30)) * period_ns);
       read_config();
@@ -3487,6 +3605,248 @@
       check_counters_quiet();
     endtask
 
+    // KEY_SPLIT
+    // Every one-beat segment ends inside a 32-byte key, so each beat makes one KEY_SPLIT line.
+    // With stalls, the stash port drops ready now and then, and the lines that wait leave two
+    // to a stash beat.
+    task automatic key_split_burst(int segments, bit stalls);
+      sender burst [$];
+      repeat (8) begin
+        sender source = add_sender(unused_conn());
+        source.min_length   = 64;
+        source.max_length   = 64;
+        source.key_shortest = 32;
+        init_sender(source);
+        send_next(source, 30);
+        burst.push_back(source);
+      end
+      wait_ingress_idle();
+      settle_outputs(16);
+
+      queue_depth = 16;
+      rate_check  = !stalls;
+      for (int n = 0; n < segments; n++) begin
+        if (stalls && n % 20 == 10) begin
+          drop_which = 1;
+          drop_start = cycle + pick(2, 6);
+          drop_stop  = drop_start + pick(2, 6);
+        end
+        send_next(burst[n % burst.size()], 64);
+      end
+      wait_ingress_idle();
+      rate_check  = 0;
+      queue_depth = 4;
+      drop_start  = -1;
+      drop_stop   = -1;
+      drain();
+      check_counters_quiet();
+      retire(burst);
+    endtask
+
+    // A held header is completed by a one-beat segment that ends inside the next record's key,
+    // so the beat makes a HEADER_SPLIT line and a KEY_SPLIT line, or the completing segment ends
+    // inside the held record's own key. The completing segments of six connections are sent
+    // back to back.
+    task automatic key_split_held_headers(int rounds);
+      sender group [$];
+      int    held_at [6];
+      repeat (6) begin
+        sender source = add_sender(unused_conn());
+        source.min_length   = 24;
+        source.max_length   = 40;
+        source.key_shortest = 8;
+        init_sender(source);
+        group.push_back(source);
+      end
+      queue_depth = 16;
+      for (int round = 0; round < rounds; round++) begin
+        foreach (group[i]) begin
+          held_at[i] = record_after(group[i], group[i].next);
+          send_next(group[i], held_at[i] + pick(1, 15) - group[i].next);
+        end
+        wait_ingress_idle();
+        drive_hold = 1;
+        foreach (group[i]) begin
+          sender source = group[i];
+          int    cut;
+          if ((i + round) % 2 == 0) begin
+            int record = record_after(source, held_at[i]);
+            int key_length = int'(source.bytes[record + 4]);
+            int room = source.next + 64 - (record + 16);
+            cut = record + 16 + pick(1, room >= 1 ? smaller(key_length - 1, room) : key_length - 1);
+          end else begin
+            cut = held_at[i] + 16 + pick(1, int'(source.bytes[held_at[i] + 4]) - 1);
+          end
+          send_next(source, cut - source.next);
+        end
+        @(negedge clk_core);
+        drive_hold = 0;
+      end
+      wait_ingress_idle();
+      queue_depth = 4;
+      drain();
+      check_counters_quiet();
+      retire(group);
+    endtask
+
+    // Each reset alone and both together, each landing during a snapshot, in traffic whose
+    // segments mostly end inside keys.
+    task automatic key_split_resets();
+      int kinds_in_snapshot [3] = '{0, 0, 0};
+      repeat (5) begin
+        sender source = add_sender(unused_conn());
+        source.min_length   = 40;
+        source.max_length   = 160;
+        source.key_shortest = 4;
+        init_sender(source);
+      end
+      key_cut_percent = 70;
+      traffic_longest = 400;
+      start_traffic();
+      repeat (200) @(negedge clk_core);
+      check_counters_busy();
+
+      for (int step = 0; step < 12; step++) begin
+        int  kind = step % 3;    // 0 core, 1 register, 2 both
+        real delay = real'(2 + 4 * (step / 3) + pick(0, 3)) * period_ns;
+        real lock_ns = 0.0;
+        real finished_ns = 0.0;
+        bit  ok;
+        fork
+          begin
+            take_snapshot(ok);
+            finished_ns = $realtime;
+          end
+          begin
+            while (!ahb_lock) begin
+              @(negedge clk_core);
+            end
+            lock_ns = $realtime;
+            #(delay);
+            fork
+              if (kind != 1) core_reset_pulse(16.0 * period_ns);
+              if (kind != 0) begin
+                #(real'(pick(0, 3)) * period_ns);
+                ahb_reset_pulse(16.0 * period_ns);
+              end
+            join
+          end
+        join
+        if ((kind == 1 || (core_fall_ns > snapshot_asked_ns && core_fall_ns < finished_ns)) &&
+            (kind == 0 || (ahb_fall_ns > snapshot_asked_ns && ahb_fall_ns < finished_ns)) && snapshot_asked_ns > lock_ns) begin
+          kinds_in_snapshot[kind]++;
+        end
+        if (kind != 0) begin
+          check_cleared_registers();
+        end
+        stop_traffic();
+        if (kind != 1) begin
+          restart_all();
+        end
+        drain();
+        check_counters_quiet();
+        start_traffic();
+        repeat (pick(60, 160)) @(negedge clk_core);
+      end
+
+      first_access_after_core_reset();
+      access_at_register_release();
+      stop_traffic();
+      restart_all();
+      start_traffic();
+      repeat (300) @(negedge clk_core);
+      check_counters_busy();
+      stop_traffic();
+      drain();
+      check_counters_quiet();
+      key_cut_percent = 0;
+      $display("NOTE key_split resets in a snapshot: core %0d register %0d both %0d", kinds_in_snapshot[0],
+               kinds_in_snapshot[1], kinds_in_snapshot[2]);
+      foreach (kinds_in_snapshot[k]) begin
+        if (kinds_in_snapshot[k] == 0) begin
+          fail($sformatf("no reset of kind %0d landed during a snapshot", k));
+        end
+      end
+    endtask
+
+    // STALLED SNAPSHOTS
+    // Every line of the burst is a KEY_SPLIT line, so a snapshot taken while the
+    // stash port stalls must show RECORDS and KEY_SPLIT moved by the same amount.
+    task automatic key_split_stall_snapshots(int segments);
+      sender burst [$];
+      bit    ok;
+      bit    sending = 1;
+      longint base_difference;
+      int    checked = 0;
+      int    unequal = 0;
+      repeat (8) begin
+        sender source = add_sender(unused_conn());
+        source.min_length   = 64;
+        source.max_length   = 64;
+        source.key_shortest = 32;
+        init_sender(source);
+        send_next(source, 30);
+        burst.push_back(source);
+      end
+      wait_ingress_idle();
+      settle_outputs(16);
+      check_counters_quiet();
+      base_difference = longint'(snapshot[CNT_RECORDS]) - longint'(snapshot[CNT_KEY_SPLIT]);
+      queue_depth = 16;
+      stash_ready_percent = 35;
+      fork
+        begin
+          for (int n = 0; n < segments; n++) begin
+            send_next(burst[n % burst.size()], 64);
+          end
+          wait_ingress_idle();
+          sending = 0;
+        end
+        begin
+          while (sending) begin
+            take_snapshot(ok);
+            if (ok) begin
+              checked++;
+              if (longint'(snapshot[CNT_RECORDS]) - longint'(snapshot[CNT_KEY_SPLIT]) != base_difference) begin
+                unequal++;
+                fail($sformatf("stalled snapshot: RECORDS %0d KEY_SPLIT %0d, difference %0d, expected %0d",
+                               snapshot[CNT_RECORDS], snapshot[CNT_KEY_SPLIT],
+                               longint'(snapshot[CNT_RECORDS]) - longint'(snapshot[CNT_KEY_SPLIT]), base_difference));
+              end
+            end
+          end
+        end
+      join
+      $display("NOTE stall probe: %0d snapshots checked, %0d with RECORDS and KEY_SPLIT apart", checked, unequal);
+      if (checked < 10) begin
+        fail("stall probe: fewer than 10 snapshots");
+      end
+      stash_ready_percent = 100;
+      queue_depth = 4;
+      drain();
+      check_counters_quiet();
+      retire(burst);
+    endtask
+
+    task automatic test_key_split_stall();
+      power_on(16.0 * period_ns);
+      read_config();
+      key_split_stall_snapshots(600);
+    endtask
+
+    task automatic test_key_split();
+      key_split_wanted       = 1;
+      snapshot_timing_wanted = 1;
+      power_on(16.0 * period_ns);
+      read_config();
+      key_split_burst(240, 0);
+      key_split_burst(240, 1);
+      key_split_held_headers(30);
+      snapshot_timing(1);
+      check_counters_quiet();
+      key_split_resets();
+    endtask
+
     // Everything at once
     task automatic test_random();
       power_on(real'(pick(16, 30)) * period_ns);
@@ -3542,7 +3902,7 @@
       expect_entry(model, "after a key split", 3, 1110, 42, 0, 0);
       expect_value("payload beats", model.beats.size(), 3);
       expect_value("offset of the third segment", model.beats[2].offset, 1090);
-      expect_counts(model, "split records", '{3, 3, 0, 0, 0, 0, 0, 0, 0});
+      expect_counts(model, "split records", '{3, 3, 0, 0, 0, 0, 0, 0, 0, 1});
 
       // Join with a notice
       model = new;
@@ -3556,7 +3916,7 @@
       expect_line(model, "record at 2100", 2100, 5, 4, 0, 4, 8'h33);
       expect_line(model, "notice", 2200, 5, 0, FLAG_NOTICE, 0, 8'h33);
       expect_entry(model, "after a notice", 5, 2300, -1, 1, 0);
-      expect_counts(model, "notice", '{2, 2, 1, 0, 1, 0, 1, 0, 0});
+      expect_counts(model, "notice", '{2, 2, 1, 0, 1, 0, 1, 0, 0, 0});
 
       // RESYNC window
       outcome = model.command(OP_RESYNC, 5, 2200, 0);
@@ -3599,7 +3959,7 @@
       feed(model, 6, 3000, stream, 1000, 1100);
       feed(model, 6, 3000, stream, 1050, 1150);
       expect_entry(model, "after an overlap", 6, 4150, -1, 1, 0);
-      expect_counts(model, "covered join", '{6, 2, 1, 1, 1, 0, 0, 0, 0});
+      expect_counts(model, "covered join", '{6, 2, 1, 1, 1, 0, 0, 0, 0, 0});
 
       // Malformed kinds
       model = new;
@@ -3634,7 +3994,7 @@
         end
         expect_entry(model, $sformatf("after malformed %0d", kind), 8'(10 + kind), 64, -1, 1, 0);
       end
-      expect_counts(model, "malformed", '{5, 4, 0, 0, 4, 4, 0, 0, 0});
+      expect_counts(model, "malformed", '{5, 4, 0, 0, 4, 4, 0, 0, 0, 0});
 
       // Stray beat and three-part header
       model = new;
@@ -3657,7 +4017,7 @@
       feed(model, 8, 5000, stream, 10, 60);
       expect_line(model, "three-part header", 5000, 8, 10, FLAG_HEADER_SPLIT, 10, 8'h66);
       expect_line(model, "record at 5040", 5040, 8, 10, FLAG_KEY_SPLIT, 4, 8'h66);
-      expect_counts(model, "three parts", '{3, 2, 0, 0, 0, 0, 0, 1, 0});
+      expect_counts(model, "three parts", '{3, 2, 0, 0, 0, 0, 0, 1, 0, 1});
 
       // Second range
       model = new;
@@ -3667,14 +4027,49 @@
       feed(model, 14, 0, stream, 200, 300);
       feed(model, 14, 0, stream, 500, 600);
       expect_entry(model, "after a second range", 14, 600, -1, 1, 0);
-      expect_counts(model, "second range", '{2, 0, 2, 0, 1, 0, 0, 0, 0});
+      expect_counts(model, "second range", '{2, 0, 2, 0, 1, 0, 0, 0, 0, 0});
 
       $display("SUMMARY model self-test: %0d errors", errors);
     endtask
 
     // DISPATCH
+    // Several tests can share a run (+test=random,key_split). Each later one starts from
+    // its own power-on with the bench settings back at their defaults.
     task automatic run_test();
-      case (test_name)
+      string names [$];
+      int    from = 0;
+      for (int i = 0; i <= test_name.len(); i++) begin
+        if (i == test_name.len() || test_name[i] == ",") begin
+          names.push_back(test_name.substr(from, i - 1));
+          from = i + 1;
+        end
+      end
+      foreach (names[i]) begin
+        if (i > 0) begin
+          bench_defaults();
+        end
+        run_one(names[i]);
+      end
+    endtask
+
+    task automatic bench_defaults();
+      senders.delete();
+      gap_percent         = 0;
+      gap_longest         = 1;
+      key_cut_percent     = 0;
+      stray_first_percent = 0;
+      stash_ready_percent = 100;
+      pay_ready_percent   = 100;
+      traffic_longest     = 1500;
+      queue_depth         = 4;
+      rate_check          = 0;
+      ahb_noise           = 1;
+      drop_start          = -1;
+      drop_stop           = -1;
+    endtask
+
+    task automatic run_one(string name);
+      case (name)
         "selftest":     model_selftest();
         "workload":     test_workload();
         "records32":    test_records32();
@@ -3688,7 +4083,9 @@
         "reset_ahb":    test_reset_ahb();
         "reset_both":   test_reset_both();
         "random":       test_random();
-        default:        fail($sformatf("unknown test %s", test_name));
+        "key_split":    test_key_split();
+        "key_split_stall": test_key_split_stall();
+        default:        fail($sformatf("unknown test %s", name));
       endcase
     endtask
 
--- a/tb/hse_ref_model.sv
+++ b/tb/hse_ref_model.sv
@@ -1,7 +1,7 @@
 package hse_ref_model_pkg;
 
   // COUNTERS
-  localparam int COUNTERS       = 9;
+  localparam int COUNTERS       = 10;
   localparam int CNT_SEGMENTS   = 0;
   localparam int CNT_RECORDS    = 1;
   localparam int CNT_AHEAD      = 2;
@@ -11,6 +11,7 @@
   localparam int CNT_NOTICES    = 6;
   localparam int CNT_DISCARDED  = 7;
   localparam int CNT_NO_CONN    = 8;
+  localparam int CNT_KEY_SPLIT  = 9;
 
   // COMMANDS AND RESULTS
   localparam bit [1:0] OP_INIT    = 2'd0;
@@ -388,6 +389,7 @@
         count[CNT_MALFORMED]++;
       end else if (present < int'(header[39:32])) begin
         flags |= FLAG_KEY_SPLIT;
+        count[CNT_KEY_SPLIT]++;
       end
       if (was_split) begin
         flags |= FLAG_HEADER_SPLIT;
--- a/tb/unit/back_tb.sv
+++ b/tb/unit/back_tb.sv
@@ -16,11 +16,13 @@
   logic             clk;
   logic             rst_n;
   logic             parse_valid;
+  logic             parse_loaded;
   beat_t            parse_beat;
   lane_t            parse_lane [RECORD_LANES];
   split_t           parse_split;
   notice_t          parse_notice;
   logic             pipe_en;
+  logic [1:0]       key_split_count;
   logic             stash_tvalid;
   logic             stash_tready;
   logic [1023:0]    stash_tdata;
@@ -38,28 +40,30 @@
   hse_back #(
     .RECORD_LANES (RECORD_LANES)
   ) dut (
-    .clk          (clk),
-    .rst_n        (rst_n),
-    .test_enable  (1'b0),
-    .parse_valid  (parse_valid),
-    .parse_beat   (parse_beat),
-    .parse_lane   (parse_lane),
-    .parse_split  (parse_split),
-    .parse_notice (parse_notice),
-    .pipe_en      (pipe_en),
-    .stash_tvalid (stash_tvalid),
-    .stash_tready (stash_tready),
-    .stash_tdata  (stash_tdata),
-    .stash_tkeep  (stash_tkeep),
-    .stash_tuser  (stash_tuser),
-    .pay_tvalid   (pay_tvalid),
-    .pay_tready   (pay_tready),
-    .pay_tdata    (pay_tdata),
-    .pay_tkeep    (pay_tkeep),
-    .pay_tlast    (pay_tlast),
-    .pay_conn     (pay_conn),
-    .pay_offset   (pay_offset),
-    .pay_unparsed (pay_unparsed)
+    .clk             (clk),
+    .rst_n           (rst_n),
+    .test_enable     (1'b0),
+    .parse_valid     (parse_valid),
+    .parse_beat      (parse_beat),
+    .parse_lane      (parse_lane),
+    .parse_split     (parse_split),
+    .parse_notice    (parse_notice),
+    .parse_loaded    (parse_loaded),
+    .pipe_en         (pipe_en),
+    .key_split_count (key_split_count),
+    .stash_tvalid    (stash_tvalid),
+    .stash_tready    (stash_tready),
+    .stash_tdata     (stash_tdata),
+    .stash_tkeep     (stash_tkeep),
+    .stash_tuser     (stash_tuser),
+    .pay_tvalid      (pay_tvalid),
+    .pay_tready      (pay_tready),
+    .pay_tdata       (pay_tdata),
+    .pay_tkeep       (pay_tkeep),
+    .pay_tlast       (pay_tlast),
+    .pay_conn        (pay_conn),
+    .pay_offset      (pay_offset),
+    .pay_unparsed    (pay_unparsed)
   );
 
   initial clk = 1'b0;
@@ -99,6 +103,7 @@
   int     idle_cycles;
   int     two_line_beats;
   int     flag_count [4];
+  int     key_split_total;
   int     stall_cycles;
 
   function automatic logic [7:0] window_byte(input logic [1023:0] window, input int index);
@@ -445,6 +450,8 @@
     end
 
     // Front half model: the S2 register loads only while pipe_en is high.
+    key_split_total <= key_split_total + int'(key_split_count);
+    parse_loaded    <= rst_n && pipe_en;
     if (rst_n && pipe_en) begin
       case (phase)
         1: begin
@@ -508,6 +515,8 @@
     two_line_beats   = 0;
     stall_cycles     = 0;
     for (int f = 0; f < 4; f++) flag_count[f] = 0;
+    key_split_total  = 0;
+    parse_loaded     = 1'b0;
     random_left      = RANDOM_PASSES;
     have_beat = 1'b0;
     stash_percent    = 100;
@@ -553,6 +562,10 @@
              beats_checked, beats_made);
       errors++;
     end
+    if (key_split_total != flag_count[1]) begin
+      $error("KEY_SPLIT count %0d, but %0d lines had the flag", key_split_total, flag_count[1]);
+      errors++;
+    end
     if (rate_stalls != 0) begin
       $error("pipe_en fell %0d times at line rate", rate_stalls);
       errors++;
--- a/tb/unit/counters_tb.sv
+++ b/tb/unit/counters_tb.sv
@@ -0,0 +1,458 @@
+module counters_tb;
+
+  import hse_pkg::*;
+
+  localparam int RESET_PS   = 16000;   // minimum reset length
+  localparam int POLL_LIMIT = 400;     // hclk cycles
+  localparam int KEY_SPLIT  = 9;
+  localparam int TRIALS     = 12;      // for each segment boundary
+
+  // CLOCKS AND RESETS
+  logic clk_core  = 1'b0;
+  logic hclk      = 1'b0;
+  logic scan_clk  = 1'b0;
+  logic rst_core_n;
+  logic hresetn;
+  int   hclk_phase;
+
+  always #500 clk_core = !clk_core;
+  always #5000 scan_clk = !scan_clk;
+
+  initial begin
+    hclk_phase = $urandom_range(1, 1999);
+    #(hclk_phase);
+    forever #1000 hclk = !hclk;
+  end
+
+  // AHB-LITE BUS
+  logic        hsel;
+  logic [11:0] haddr;
+  logic [1:0]  htrans;
+  logic        hwrite;
+  logic [31:0] hwdata;
+  logic        hreadyout;
+  logic        hresp;
+  logic [31:0] hrdata;
+
+  // INTERNAL CLOCKS, RESETS AND CROSSING WIRES
+  logic                      core_clk;
+  logic                      reg_clk;
+  logic                      rst_n;
+  logic                      hrst_n;
+  logic                      core_rst_n_hclk;
+  logic                      hrst_n_core;
+  logic                      snapshot_start;
+  logic                      snapshot_busy;
+  logic                      snapshot_valid;
+  logic [COUNTERS-1:0][47:0] snapshot_copy;
+  logic                      snapshot_take;
+  logic                      snapshot_done;
+  logic [COUNTERS-1:0][47:0] snapshot_count;
+  logic [COUNTERS-1:0][1:0]  count_inc;
+
+  // DESIGN UNDER TEST
+  hse_infra u_infra (
+    .clk_core        (clk_core),
+    .hclk            (hclk),
+    .scan_clk        (scan_clk),
+    .rst_core_n      (rst_core_n),
+    .hresetn         (hresetn),
+    .scan_mode       (1'b0),
+    .core_clk        (core_clk),
+    .reg_clk         (reg_clk),
+    .rst_n           (rst_n),
+    .hrst_n          (hrst_n),
+    .core_rst_n_hclk (core_rst_n_hclk),
+    .hrst_n_core     (hrst_n_core)
+  );
+
+  // The command port is tied off: no command is started here.
+  hse_regs #(
+    .RECORD_LANES (1)
+  ) u_regs (
+    .hclk             (reg_clk),
+    .hrst_n           (hrst_n),
+    .core_rst_n_hclk  (core_rst_n_hclk),
+    .ahb_hsel         (hsel),
+    .ahb_haddr        (haddr[11:2]),
+    .ahb_htrans       (htrans),
+    .ahb_hwrite       (hwrite),
+    .ahb_hwdata       (hwdata),
+    .ahb_hready       (hreadyout),
+    .ahb_hreadyout    (hreadyout),
+    .ahb_hresp        (hresp),
+    .ahb_hrdata       (hrdata),
+    .reg_cmd_start    (),
+    .reg_cmd_op       (),
+    .reg_cmd_conn     (),
+    .reg_cmd_seq      (),
+    .reg_cmd_target   (),
+    .reg_cmd_busy     (1'b0),
+    .reg_cmd_result   (RESULT_DONE),
+    .reg_cmd_expected ('0),
+    .reg_entry        ('0),
+    .reg_entry_valid  (1'b0),
+    .reg_entry_held   (1'b0),
+    .snapshot_start   (snapshot_start),
+    .snapshot_busy    (snapshot_busy),
+    .snapshot_valid   (snapshot_valid),
+    .snapshot_copy    (snapshot_copy)
+  );
+
+  hse_snapshot_cdc u_snapshot_cdc (
+    .hclk            (reg_clk),
+    .hrst_n          (hrst_n),
+    .core_rst_n_hclk (core_rst_n_hclk),
+    .test_enable     (1'b0),
+    .snapshot_start  (snapshot_start),
+    .snapshot_busy   (snapshot_busy),
+    .snapshot_valid  (snapshot_valid),
+    .snapshot_copy   (snapshot_copy),
+    .clk             (core_clk),
+    .rst_n           (rst_n),
+    .hrst_n_core     (hrst_n_core),
+    .snapshot_take   (snapshot_take),
+    .snapshot_done   (snapshot_done),
+    .snapshot_count  (snapshot_count)
+  );
+
+  hse_counters u_counters (
+    .clk            (core_clk),
+    .rst_n          (rst_n),
+    .test_enable    (1'b0),
+    .count_inc      (count_inc),
+    .snapshot_take  (snapshot_take),
+    .snapshot_done  (snapshot_done),
+    .snapshot_count (snapshot_count)
+  );
+
+  // ERRORS
+  int failures = 0;
+
+  task automatic fail(input string message);
+    failures++;
+    $display("%t ERROR %s", $time, message);
+    if (failures > 20) begin
+      $fatal(1, "FAIL counters_tb: too many errors");
+    end
+  endtask
+
+  // COUNT STIMULUS AND MODEL
+  // Every counter takes 0 to 3 events a cycle. The model keeps each edge's totals while a
+  // snapshot is judged, and the copy must equal the totals of one edge.
+  logic [COUNTERS-1:0][47:0] model_total;
+  logic [COUNTERS-1:0][47:0] history [$];
+  logic [COUNTERS-1:0][47:0] preload_total;
+  bit                        preload;
+  bit                        recording;
+  bit                        idle;
+
+  always @(posedge core_clk) begin
+    if (!rst_n) begin
+      model_total <= '0;
+    end else if (preload) begin
+      model_total <= preload_total;
+    end else begin
+      for (int n = 0; n < COUNTERS; n++) begin
+        model_total[n] <= model_total[n] + 48'(count_inc[n]);
+      end
+    end
+    if (recording) begin
+      history.push_back(model_total);
+    end
+    for (int n = 0; n < COUNTERS; n++) begin
+      count_inc[n] <= idle ? 2'd0 : 2'($urandom);
+    end
+  end
+
+  // AHB-LITE MASTER
+  typedef struct {
+    bit          write;
+    logic [11:0] addr;
+    logic [31:0] wdata;
+    logic [31:0] rdata;
+    bit          error;
+  } transfer_t;
+
+  transfer_t queue [$];
+
+  task automatic bus_idle();
+    hsel   = 1'($urandom);
+    htrans = 2'b00;
+    hwrite = 1'($urandom);
+    haddr  = 12'($urandom);
+  endtask
+
+  // Runs the queued transfers back to back, each address phase in the data phase of the one ahead.
+  task automatic run_queue();
+    int          next     = 0;
+    int          address  = -1;
+    int          data     = -1;
+    int          finished = 0;
+    logic        ready;
+    logic        response;
+    logic [31:0] read_value;
+
+    while (finished < queue.size()) begin
+      if (address < 0 && next < queue.size()) begin
+        address = next;
+        next++;
+      end
+      if (address >= 0) begin
+        hsel   = 1'b1;
+        htrans = 2'b10;
+        hwrite = queue[address].write;
+        haddr  = queue[address].addr;
+      end else begin
+        bus_idle();
+      end
+      if (data >= 0 && queue[data].write) begin
+        hwdata = queue[data].wdata;
+      end else begin
+        hwdata = $urandom;
+      end
+      ready      = hreadyout;
+      response   = hresp;
+      read_value = hrdata;
+      @(posedge reg_clk);
+      #1;
+      if (ready) begin
+        if (data >= 0) begin
+          queue[data].rdata = read_value;
+          queue[data].error = response;
+          finished++;
+        end
+        data    = address;
+        address = -1;
+      end
+    end
+    bus_idle();
+  endtask
+
+  task automatic write_register(input logic [11:0] addr, input logic [31:0] value);
+    transfer_t transfer;
+    queue.delete();
+    transfer.write = 1'b1;
+    transfer.addr  = addr;
+    transfer.wdata = value;
+    queue.push_back(transfer);
+    run_queue();
+    if (queue[0].error) begin
+      fail($sformatf("write 0x%03h: ERROR response", addr));
+    end
+  endtask
+
+  task automatic read_registers(input logic [11:0] addresses [$], output logic [31:0] values [$]);
+    queue.delete();
+    foreach (addresses[i]) begin
+      transfer_t transfer;
+      transfer.write = 1'b0;
+      transfer.addr  = addresses[i];
+      transfer.wdata = '0;
+      queue.push_back(transfer);
+    end
+    run_queue();
+    values.delete();
+    foreach (queue[i]) begin
+      values.push_back(queue[i].rdata);
+      if (queue[i].error) begin
+        fail($sformatf("read 0x%03h: ERROR response", queue[i].addr));
+      end
+    end
+  endtask
+
+  task automatic read_register(input logic [11:0] addr, output logic [31:0] value);
+    logic [11:0] addresses [$];
+    logic [31:0] values [$];
+    addresses.push_back(addr);
+    read_registers(addresses, values);
+    value = values[0];
+  endtask
+
+  task automatic hclk_cycles(input int count);
+    repeat (count) begin
+      @(posedge reg_clk);
+    end
+    #1;
+  endtask
+
+  task automatic wait_status_clear(input int bit_index, input string what);
+    logic [31:0] value;
+    int          polls = 0;
+    do begin
+      read_register(12'h00C, value);
+      polls++;
+    end while (value[bit_index] && polls < POLL_LIMIT);
+    if (value[bit_index]) begin
+      fail($sformatf("%s: STATUS bit %0d still set", what, bit_index));
+    end
+  endtask
+
+  // SNAPSHOT
+  // Reads every COUNT register once the copy is valid and returns counter 9's copy. The copy
+  // must equal the model at one edge recorded since the CONTROL write.
+  task automatic take_snapshot(input string what, output logic [47:0] key_split_copy);
+    logic [11:0]               addresses [$];
+    logic [31:0]               values [$];
+    logic [31:0]               status;
+    logic [COUNTERS-1:0][47:0] copy;
+    bit                        found = 1'b0;
+
+    history.delete();
+    recording = 1'b1;
+    write_register(12'h008, 32'h1);
+    wait_status_clear(2, what);
+    read_register(12'h00C, status);
+    if (!status[3]) begin
+      fail({what, ": snapshot not valid"});
+    end
+    for (int n = 0; n < COUNTERS; n++) begin
+      addresses.push_back(12'h100 + 12'(8 * n));
+      addresses.push_back(12'h104 + 12'(8 * n));
+    end
+    addresses.push_back(12'h148);
+    addresses.push_back(12'h14C);
+    addresses.push_back(12'h150);
+    addresses.push_back(12'h154);
+    read_registers(addresses, values);
+    recording = 1'b0;
+
+    for (int n = 0; n < COUNTERS; n++) begin
+      if (values[2 * n + 1][31:16] != 16'h0) begin
+        fail($sformatf("%s: COUNT%0d_HI reads 0x%08h", what, n, values[2 * n + 1]));
+      end
+      copy[n] = {values[2 * n + 1][15:0], values[2 * n]};
+    end
+    key_split_copy = {values[2 * COUNTERS + 1][15:0], values[2 * COUNTERS]};
+    if (values[2 * COUNTERS + 2] != 0 || values[2 * COUNTERS + 3] != 0) begin
+      fail($sformatf("%s: 0x150 and 0x154 read 0x%08h 0x%08h", what, values[2 * COUNTERS + 2], values[2 * COUNTERS + 3]));
+    end
+    foreach (history[i]) begin
+      if (history[i] == copy) begin
+        found = 1'b1;
+        if (history[i][KEY_SPLIT] != key_split_copy) begin
+          fail($sformatf("%s: COUNT9 reads 0x%012h, expected 0x%012h", what, key_split_copy, history[i][KEY_SPLIT]));
+        end
+      end
+    end
+    if (!found) begin
+      fail($sformatf("%s: snapshot matches no single edge (COUNT9 read 0x%012h, %0d edges recorded)", what,
+                     key_split_copy, history.size()));
+    end
+  endtask
+
+  // PRELOAD
+  // Counter 9's segment registers are forced to the start value for one edge while
+  // nothing counts, so that the model and the counter begin together.
+  task automatic preload_key_split(input logic [47:0] start);
+    logic [COUNTERS-1:0][2:0][15:0] segments;
+    idle = 1'b1;
+    hclk_cycles(4);
+    @(posedge core_clk);
+    #1;
+    segments                 = u_counters.segment;
+    segments[KEY_SPLIT]      = start;
+    preload_total            = model_total;
+    preload_total[KEY_SPLIT] = start;
+    force u_counters.segment = segments;
+    preload                  = 1'b1;
+    @(posedge core_clk);
+    #1;
+    release u_counters.segment;
+    preload = 1'b0;
+    idle    = 1'b0;
+  endtask
+
+  // SEGMENT CARRIES AND WRAP
+  // Counter 9 starts a little below 2^16, 2^32 or 2^48 and counts across the boundary.
+  // The first snapshot falls before or after it, the second well after it.
+  int crossings [3][2];    // per boundary: snapshots before it, after it
+
+  task automatic test_boundaries();
+    logic [48:0] boundaries [3] = '{49'h1_0000, 49'h1_0000_0000, 49'h1_0000_0000_0000};
+    logic [47:0] copy;
+    for (int b = 0; b < 3; b++) begin
+      for (int trial = 0; trial < TRIALS; trial++) begin
+        logic [47:0] start = 48'(boundaries[b] - 49'($urandom_range(1, 120)));
+        string       what = $sformatf("boundary %0d trial %0d", b, trial);
+        preload_key_split(start);
+        hclk_cycles(trial % 4);
+        take_snapshot(what, copy);
+        crossings[b][48'(copy - start) >= 48'(boundaries[b] - 49'(start))]++;
+        hclk_cycles($urandom_range(0, 20));
+        take_snapshot({what, " later"}, copy);
+        crossings[b][48'(copy - start) >= 48'(boundaries[b] - 49'(start))]++;
+      end
+    end
+  endtask
+
+  // RESETS
+  // A register reset leaves counter 9 counting, and a core reset clears it. The model
+  // follows only the core reset, so the snapshots check both.
+  task automatic test_resets();
+    logic [47:0] copy;
+    logic [31:0] value;
+    preload_key_split(48'hFFFF_FFFF_FF00);
+    take_snapshot("before the register reset", copy);
+
+    hresetn = 1'b0;
+    #(RESET_PS);
+    hresetn = 1'b1;
+    hclk_cycles(4);
+    read_register(12'h148, value);
+    if (value != 0) begin
+      fail($sformatf("COUNT9_LO reads 0x%08h after the register reset", value));
+    end
+    take_snapshot("after the register reset", copy);
+
+    rst_core_n = 1'b0;
+    #(RESET_PS);
+    rst_core_n = 1'b1;
+    wait_status_clear(0, "core reset");
+    take_snapshot("after the core reset", copy);
+  endtask
+
+  // SEQUENCE
+  initial begin
+    rst_core_n = 1'b1;
+    hresetn    = 1'b1;
+    idle       = 1'b0;
+    preload    = 1'b0;
+    recording  = 1'b0;
+    #100;
+    rst_core_n = 1'b0;
+    hresetn    = 1'b0;
+    bus_idle();
+    hwdata = '0;
+    $display("hclk phase %0d ps", hclk_phase);
+    #(RESET_PS + $urandom_range(0, 3000));
+    rst_core_n = 1'b1;
+    hresetn    = 1'b1;
+    hclk_cycles(8);
+    wait_status_clear(0, "power-up");
+
+    if (COUNTERS <= KEY_SPLIT) begin
+      $fatal(1, "FAIL counters_tb: %0d counters, so KEY_SPLIT is missing", COUNTERS);
+    end
+    test_boundaries();
+    test_resets();
+
+    foreach (crossings[b]) begin
+      $display("boundary %0d: %0d snapshots before, %0d after", b, crossings[b][0], crossings[b][1]);
+      if (crossings[b][0] == 0 || crossings[b][1] == 0) begin
+        fail($sformatf("boundary %0d was not seen from both sides", b));
+      end
+    end
+    if (failures != 0) begin
+      $fatal(1, "FAIL counters_tb: %0d errors", failures);
+    end
+    $display("PASS counters_tb");
+    $finish;
+  end
+
+  initial begin
+    #20ms;
+    $fatal(1, "FAIL counters_tb: time-out");
+  end
+
+endmodule
--- a/tb/unit/regs_tb.sv
+++ b/tb/unit/regs_tb.sv
@@ -232,8 +232,8 @@
     applied_seq    = cmd_seq;
     applied_target = cmd_target;
 
-    // Results of INIT and DISABLE are junk, which the hclk side must not take.
-    cmd_expected    <= $urandom;
+    // The entry of INIT, RESYNC and DISABLE is junk, which the hclk side must not take.
+    cmd_expected    <= entry.expected;
     cmd_entry       <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
     cmd_entry_valid <= 1'($urandom);
     cmd_result      <= RESULT_DONE;
@@ -244,6 +244,7 @@
         entry.expected         = cmd_seq;
         entry.target           = cmd_target;
         table_entry[cmd_conn]  = entry;
+        cmd_expected          <= cmd_seq;
         conn_valid[cmd_conn]  <= 1'b1;
       end
       CMD_RESYNC: begin
@@ -599,10 +600,8 @@
       fail($sformatf("%s: tracker got op %0d conn %0h seq %0h target %0h", what, applied_op, applied_conn, applied_seq, applied_target));
     end
 
-    model_result = cmd_result;
-    if (op == CMD_READ || op == CMD_RESYNC) begin
-      model_expected = cmd_expected;
-    end
+    model_result   = cmd_result;
+    model_expected = cmd_expected;
     if (op == CMD_READ) begin
       model_entry       = cmd_entry;
       model_entry_valid = cmd_entry_valid;
@@ -713,10 +712,11 @@
   // TESTS
   task automatic test_register_map();
     logic [31:0] value;
-    logic [11:0] read_only [10] = '{12'h000, 12'h004, 12'h00C, 12'h020, 12'h024, 12'h028, 12'h040, 12'h05C, 12'h100, 12'h144};
-    logic [11:0] unmapped [11] = '{12'h02C, 12'h030, 12'h03C, 12'h060, 12'h0FC, 12'h148, 12'h14C, 12'h1FC, 12'h200, 12'h800, 12'hFFC};
+    logic [11:0] read_only [12] = '{12'h000, 12'h004, 12'h00C, 12'h020, 12'h024, 12'h028, 12'h040, 12'h05C, 12'h100, 12'h144,
+                                    12'h148, 12'h14C};
+    logic [11:0] unmapped [11] = '{12'h02C, 12'h030, 12'h03C, 12'h060, 12'h0FC, 12'h150, 12'h154, 12'h1FC, 12'h200, 12'h800, 12'hFFC};
 
-    expect_register(12'h000, 32'h4853_4501, "ID");
+    expect_register(12'h000, 32'h4853_4502, "ID");
     expect_register(12'h004, 32'h2, "CONFIG");
     expect_register(12'h008, 32'h0, "CONTROL");
     expect_register(12'h00C, 32'h0, "STATUS");
--- a/tb/unit/run_counters.sh
+++ b/tb/unit/run_counters.sh
@@ -0,0 +1,41 @@
+#!/bin/sh
+set -eu
+
+root=$(cd "$(dirname "$0")/../.." && pwd)
+build=${BUILD_DIR:-$root/build/counters}
+rtl=${RTL_DIR:-$root/rtl}
+seeds=${SEEDS:-"1 2 3"}
+mkdir -p "$build"
+
+verilator --binary --timing -j 3 --timescale 1ps/1ps \
+  --x-assign unique --x-initial unique \
+  -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDPARAM \
+  --top-module counters_tb -Mdir "$build/obj" -o counters_tb \
+  "$rtl/hse_pkg.sv" \
+  "$rtl/hse_clock_gate.sv" \
+  "$rtl/hse_clock_mux.sv" \
+  "$rtl/hse_sync.sv" \
+  "$rtl/hse_reset_sync.sv" \
+  "$rtl/hse_infra.sv" \
+  "$rtl/hse_regs.sv" \
+  "$rtl/hse_snapshot_cdc.sv" \
+  "$rtl/hse_counters.sv" \
+  "$root/tb/asap7_cells.sv" \
+  "$root/tb/unit/counters_tb.sv" > "$build/build.log" 2>&1 || {
+  cat "$build/build.log"
+  exit 1
+}
+
+status=0
+for seed in $seeds; do
+  log="$build/seed_$seed.log"
+  if "$build/obj/counters_tb" +verilator+seed+"$seed" +verilator+rand+reset+2 > "$log" 2>&1 \
+    && grep -q "^PASS counters_tb" "$log"; then
+    echo "seed $seed: $(grep -h "^boundary" "$log" | tr '\n' ' ')pass"
+  else
+    echo "seed $seed: FAIL, see $log"
+    grep -m 10 "ERROR\|FAIL\|%Error" "$log" || tail -n 5 "$log"
+    status=1
+  fi
+done
+exit $status
