The bench's own clock periods and the crossings test, from commit 50f8ca4 (git diff a386e84 50f8ca4 -- tb/).
Releases 1.3 and 1.4 have the bench with clocks derived from clk_core's period, so their sources take this patch out again.

diff --git a/tb/aplite_hse_tb.sv b/tb/aplite_hse_tb.sv
index 9002e18..71165d8 100644
--- a/tb/aplite_hse_tb.sv
+++ b/tb/aplite_hse_tb.sv
@@ -8,9 +8,11 @@ module aplite_hse_tb;
   int    seed = 1;
   real   period_ns = 1.0;
   real   hclk_ns = 2.0;
+  real   run_hclk_ns = 2.0;          // hclk period of the run, restored for each test
+  real   crossing_hclk_ns = 2.2;     // hclk period of the crossings test
+  real   scan_ns = 10.0;
   real   hclk_phase_ns = 0.37;
   real   hclk_shift_ns = 0.0;    // added once to the next hclk half period
-  real   hclk_half_ns = 1.0;
   real   watchdog_us = 80.0;
   int    lanes = 2;
   bit    clocks_on = 0;
@@ -46,27 +48,122 @@ module aplite_hse_tb;
   logic hclk = 0;
   logic scan_clk = 0;
 
+  // Every delay is rounded to whole picoseconds, as the simulator would round it, so
+  // that the bench knows exactly where the edges of both clocks fall ahead of time.
+  // clk_core rises core_low_ps after each falling edge; an odd period in picoseconds
+  // (909) puts the spare picosecond in the high phase, so the period itself is exact.
+  longint core_period_ps = 1000;
+  longint core_low_ps = 500;
+  longint hclk_last_ps = -1000000;    // last hclk edge
+  longint hclk_next_ps = 0;           // next hclk edge
+
   initial begin
     wait (clocks_on);
-    forever #(period_ns / 2.0) clk_core = ~clk_core;
+    forever begin
+      #(real'(core_low_ps) / 1000.0);
+      clk_core = 1;
+      #(real'(core_period_ps - core_low_ps) / 1000.0);
+      clk_core = 0;
+    end
   end
 
   initial begin
     wait (clocks_on);
-    #(hclk_phase_ns);
+    #(real'(picoseconds(hclk_phase_ns)) / 1000.0);
     forever begin
-      hclk_half_ns  = hclk_ns / 2.0 + hclk_shift_ns;
+      longint half;
+      half          = picoseconds(hclk_ns / 2.0 + hclk_shift_ns);
       hclk_shift_ns = 0.0;
-      #(hclk_half_ns);
+      hclk_next_ps  = now_ps() + half;
+      #(real'(half) / 1000.0);
+      hclk_last_ps = hclk_next_ps;
       hclk = ~hclk;
     end
   end
 
   initial begin
     wait (clocks_on);
-    forever #(period_ns * 5.0) scan_clk = ~scan_clk;
+    forever #(scan_ns / 2.0) scan_clk = ~scan_clk;
   end
 
+  // CLOCK EDGES
+  function automatic longint picoseconds(real ns);
+    return longint'(ns * 1000.0);
+  endfunction
+
+  function automatic longint now_ps();
+    return picoseconds($realtime);
+  endfunction
+
+  function automatic real core_period_ns();
+    return real'(core_period_ps) / 1000.0;
+  endfunction
+
+  function automatic longint hclk_half_ps();
+    return picoseconds(hclk_ns / 2.0);
+  endfunction
+
+  // Distance from a time to the nearest point of first + k x spacing
+  function automatic longint grid_distance_ps(longint t, longint first, longint spacing);
+    longint offset = (t - first) % spacing;
+    if (offset < 0) begin
+      offset += spacing;
+    end
+    return offset < spacing - offset ? offset : spacing - offset;
+  endfunction
+
+  function automatic longint core_edge_distance_ps(longint t);
+    longint to_rise = grid_distance_ps(t, core_low_ps, core_period_ps);
+    longint to_fall = grid_distance_ps(t, 0, core_period_ps);
+    return to_rise < to_fall ? to_rise : to_fall;
+  endfunction
+
+  function automatic longint core_fall_distance_ps(longint t);
+    return grid_distance_ps(t, 0, core_period_ps);
+  endfunction
+
+  // clk_core rising edges strictly before t, which is the cycle count that the core
+  // monitor holds at t when no clk_core edge falls at t itself
+  function automatic longint core_rises_before(longint t);
+    return t <= core_low_ps ? 0 : (t - core_low_ps - 1) / core_period_ps + 1;
+  endfunction
+
+  // Edge k of hclk from now on (0 is the next), with any pending shift applied
+  function automatic longint hclk_edge_ps(int k);
+    if (k == 0) begin
+      return hclk_next_ps;
+    end
+    return hclk_next_ps + picoseconds(hclk_ns / 2.0 + hclk_shift_ns) + longint'(k - 1) * hclk_half_ps();
+  endfunction
+
+  // The count-th rising (or falling) hclk edge after the first one later than t
+  function automatic longint hclk_edge_after(longint t, bit rising, int count = 0);
+    int k = 0;
+    while (hclk_edge_ps(k) <= t || ((k % 2 == 0) == (hclk == 0)) != rising) begin
+      k++;
+    end
+    return hclk_edge_ps(k + 2 * count);
+  endfunction
+
+  function automatic longint hclk_edge_distance_ps(longint t);
+    longint after_next = hclk_edge_ps(1);
+    if (t <= hclk_next_ps) begin
+      return t - hclk_last_ps < hclk_next_ps - t ? t - hclk_last_ps : hclk_next_ps - t;
+    end
+    if (t <= after_next) begin
+      return t - hclk_next_ps < after_next - t ? t - hclk_next_ps : after_next - t;
+    end
+    return grid_distance_ps(t, after_next, hclk_half_ps());
+  endfunction
+
+  function automatic longint edge_margin_ps();
+    return picoseconds(period_ns / 20.0);
+  endfunction
+
+  function automatic bit clear_of_edges(longint t);
+    return core_edge_distance_ps(t) >= edge_margin_ps() && hclk_edge_distance_ps(t) >= edge_margin_ps();
+  endfunction
+
   // DESIGN
   logic          rst_core_n = 0;
   logic          hresetn = 0;
@@ -925,11 +1022,9 @@ module aplite_hse_tb;
   longint        window_last = -1;
   longint        window_beats = 0;
   bit            window_open = 0;
-  real           core_edge_ns = 0.0;
 
   always @(posedge clk_core) begin
     cycle++;
-    core_edge_ns = $realtime;
     output_idle = stash_tvalid || pay_tvalid ? 0 : output_idle + 1;
     ing_ready_history.push_back(ing_tready);
     if (!stash_tready || !pay_tready) begin
@@ -1110,7 +1205,8 @@ module aplite_hse_tb;
   bit          ahb_lock = 0;
   int          ahb_epoch = 0;
   bit          ahb_noise = 1;
-  longint      data_end_cycle = 0;    // last clk_core edge before the hclk edge ending a data phase
+  longint      data_end_cycle = 0;    // last clk_core rising edge before the hclk edge ending a data phase
+  bit [9:0]    command_tenths = '0;   // tenths of a clk_core cycle at which CMD_OP writes ended
   logic        other_phase = 0;
   logic        other_hready = 1;
   logic        bus_hsel = 0;
@@ -1141,6 +1237,15 @@ module aplite_hse_tb;
   end
 
   // RESET PULSES
+  function automatic real longest(real a, real b);
+    return a > b ? a : b;
+  endfunction
+
+  // The shortest reset covers 16 clk_core cycles and 8 hclk cycles.
+  function automatic real minimum_reset_ns();
+    return longest(16.0 * period_ns, 8.0 * hclk_ns);
+  endfunction
+
   real  core_fall_ns = -1.0e9;
   real  core_rise_ns = -1.0e9;
   real  ahb_fall_ns = -1.0e9;
@@ -1327,13 +1432,15 @@ module aplite_hse_tb;
   end
 
   // RESET WINDOWS SEEN FROM HCLK
-  // 0: the register side sees the core running, 2: it sees the core in reset, 1: either
+  // 0: the register side sees the core running, 2: it sees the core in reset, 1: either.
+  // A release passes two clk_core edges and then two hclk edges before the register side
+  // sees it, and a transfer is judged up to two hclk cycles after its address phase.
   function automatic int core_reset_view();
     real now = $realtime;
     if (!rst_core_n && now - core_fall_ns >= 4.0 * hclk_ns) begin
       return 2;
     end
-    if (rst_core_n && now - core_rise_ns >= 7.0 * hclk_ns) begin
+    if (rst_core_n && now - core_rise_ns >= longest(7.0 * hclk_ns, 3.0 * period_ns + 5.0 * hclk_ns)) begin
       return 0;
     end
     return 1;
@@ -1868,7 +1975,10 @@ module aplite_hse_tb;
       drive_idle();
       bus_hwdata = write ? wdata : random32();
       @(posedge hclk);
-      data_end_cycle = cycle;
+      data_end_cycle = core_rises_before(now_ps());
+      if (write && addr[11:2] == REG_CMD_OP[11:2]) begin
+        command_tenths[10 * ((now_ps() - core_low_ps) % core_period_ps) / core_period_ps] = 1;
+      end
       if (ahb_hreadyout) begin
         status = ahb_hresp ? AHB_ERROR : AHB_OKAY;
         rdata  = ahb_hrdata;
@@ -2017,22 +2127,43 @@ module aplite_hse_tb;
     endtask
 
     // RESETS
-    // Reset edges are kept a twentieth of a period or more away from every clock edge,
-    // where the order of a reset and a clock in one time step would be a race.
-    task automatic safe_moment();
+    // Reset edges are kept a twentieth of a clk_core period or more away from every clock
+    // edge, where the order of a reset and a clock in one time step would be a race. Each
+    // possible end of the pulse is checked as well as its start, because unless hclk is a
+    // whole multiple of clk_core the two ends meet hclk at different phases.
+    task automatic safe_moment(real lengths [$]);
       real fraction;
-      real phase;
       @(negedge clk_core);
+      while (!pulse_fits(lengths)) begin
+        @(negedge clk_core);
+      end
       do begin
         fraction = real'(pick(2, 9)) * 0.05;
-        phase    = ($realtime + fraction * period_ns - hclk_phase_ns) / period_ns;
-        phase    = phase - $floor(phase);
-      end while (phase < 0.05 || phase > 0.95);
+      end while (!pulse_clear(fraction * period_ns, lengths));
       #(fraction * period_ns);
     endtask
 
+    function automatic bit pulse_clear(real delay_ns, real lengths [$]);
+      longint start = now_ps() + picoseconds(delay_ns);
+      bit     clear = clear_of_edges(start);
+      foreach (lengths[i]) begin
+        clear &= clear_of_edges(start + picoseconds(lengths[i]));
+      end
+      return clear;
+    endfunction
+
+    // Some start after this falling clk_core edge keeps the pulse clear
+    function automatic bit pulse_fits(real lengths [$]);
+      for (int k = 2; k <= 9; k++) begin
+        if (pulse_clear(real'(k) * 0.05 * period_ns, lengths)) begin
+          return 1;
+        end
+      end
+      return 0;
+    endfunction
+
     task automatic core_reset_pulse(real length_ns);
-      safe_moment();
+      safe_moment('{length_ns});
       core_reset_ns = length_ns;
       -> core_reset_start;
       #(length_ns + 0.001);
@@ -2041,7 +2172,7 @@ module aplite_hse_tb;
     // A register reset cuts the AHB transfer in flight. Any command not yet known to be
     // applied becomes optional until the core side has seen the reset.
     task automatic ahb_reset_pulse(real length_ns);
-      safe_moment();
+      safe_moment('{length_ns});
       ahb_reset_ns = length_ns;
       -> ahb_reset_start;
       ahb_epoch++;
@@ -2098,7 +2229,8 @@ module aplite_hse_tb;
       ahb_transfer(1, REG_CMD_OP, 32'(op), value, status);
       view = core_reset_view();
       if (status == AHB_CUT) begin
-        // The register reset may or may not have let the write through.
+        // The register reset may or may not have let the write through, and the result
+        // is never read.
         id = ++command_serial;
         if (rst_core_n) begin
           add_pending(id, op, conn, seq, target);
@@ -2106,6 +2238,7 @@ module aplite_hse_tb;
             candidates[i].pending[candidates[i].pending.size() - 1].optional = 1;
           end
         end
+        cut_ids[id] = 1;
         finish_command(-1);
         return;
       end
@@ -2134,6 +2267,11 @@ module aplite_hse_tb;
         ahb_noise = 0;
         reg_write(REG_CMD_OP, random32(), AHB_ERROR, status);
         ahb_noise = noise;
+        if (status == AHB_CUT) begin
+          cut_ids[id] = 1;
+          finish_command(-1);
+          return;
+        end
       end
 
       // Wait until applied
@@ -2285,6 +2423,10 @@ module aplite_hse_tb;
         ahb_noise = 0;
         reg_write(REG_CONTROL, random32(), AHB_ERROR, status);
         ahb_noise = noise;
+        if (status == AHB_CUT) begin
+          ahb_give();
+          return;
+        end
       end
 
       begin
@@ -2304,7 +2446,7 @@ module aplite_hse_tb;
         end
       end
       if (!value[3]) begin
-        if (core_reset_view() == 0 && $realtime - core_fall_ns > 200.0) begin
+        if (core_reset_view() == 0 && $realtime - core_fall_ns > 100.0 * hclk_ns) begin
           fail("snapshot ended without snapshot valid and no core reset near");
         end
         ahb_give();
@@ -2423,12 +2565,14 @@ module aplite_hse_tb;
     // SNAPSHOT TIMING
     // One connection of 64-byte records, one record to a beat, keeps RECORDS moving at every
     // clk_core edge around a CONTROL write, with first beats and a discarded beat placed at
-    // chosen edges from edge 0. Each trial first moves hclk so that its rising edges fall a
-    // set fraction of a cycle after the clk_core edges. With key_split set, every record has a
-    // 32-byte key, the stream is cut 30 bytes into a record and every beat is a segment of its
-    // own, so that each beat ends inside a key and KEY_SPLIT moves at every edge as well. A
-    // longer segment is avoided there because its records would straddle beats, and the
-    // interface does not say which of the two beats such a record's count belongs to.
+    // chosen edges from edge 0. Each trial first moves hclk so that the rising edge that ends
+    // the write's data phase falls a set fraction of a cycle after a clk_core rising edge.
+    // Unless hclk is a whole multiple of clk_core, its other edges fall at other fractions.
+    // With key_split set, every record has a 32-byte key, the stream is cut 30 bytes into a
+    // record and every beat is a segment of its own, so that each beat ends inside a key and
+    // KEY_SPLIT moves at every edge as well. A longer segment is avoided there because its
+    // records would straddle beats, and the interface does not say which of the two beats
+    // such a record's count belongs to.
     task automatic snapshot_timing(bit key_split = 0);
       real   phases [6] = '{0.04, 0.2, 0.35, 0.62, 0.8, 0.96};
       sender probe = add_sender(unused_conn());
@@ -2460,6 +2604,9 @@ module aplite_hse_tb;
       bit              ok;
       longint          write_edge;
       longint unsigned history [2 * SNAPSHOT_LOOK + 1][COUNTERS];
+      longint          phase_edge;    // rising hclk edge after which the half period is stretched
+      longint          release_edge;  // rising clk_core edge at which the beats are let go
+      real             shift_ns;
 
       settle_outputs(16);
       advance(2);
@@ -2470,11 +2617,32 @@ module aplite_hse_tb;
       base          = candidates[0].copy();
       log_keep_from = base.pos;
 
+      // Clock plan
+      // The write's data phase ends SNAPSHOT_LEAD + 2 hclk cycles after the rising hclk edge
+      // that follows the stretched half period. The first beat leaves at the first falling
+      // clk_core edge after that hclk edge and is taken at the next rising one.
+      begin
+        longint period = core_period_ps;
+        longint hclk_period = 2 * hclk_half_ps();
+        longint hclk_rise;
+        longint write_end;
+        longint first_fall;
+        real    fraction;
+        phase_edge = hclk_edge_after(now_ps(), 1);
+        write_end  = phase_edge + hclk_period * (SNAPSHOT_LEAD + 3);
+        fraction   = phase - real'((write_end - core_low_ps) % period) / real'(period);
+        if (fraction < 0.05) begin
+          fraction += 1.0;
+        end
+        shift_ns     = fraction * core_period_ns();
+        hclk_rise    = phase_edge + hclk_half_ps() + picoseconds(hclk_ns / 2.0 + shift_ns);
+        write_end    = hclk_rise + hclk_period * (SNAPSHOT_LEAD + 2);
+        first_fall   = (hclk_rise / period + 1) * period;
+        release_edge = first_fall - (period - core_low_ps);
+        at_write     = int'(core_rises_before(write_end) - core_rises_before(first_fall + core_low_ps) - 1);
+      end
+
       // Beat plan
-      // The first beat is taken at the first clk_core edge after the release when hclk rises
-      // in the first half of the cycle, else at the second. The write's data phase ends
-      // SNAPSHOT_LEAD + 2 hclk cycles after the release.
-      at_write = 2 * SNAPSHOT_LEAD + 4 - (phase < 0.5 ? 1 : 2);
       kind     = new[at_write + SNAPSHOT_LOOK + 12];
       kind[0]  = 1;
       if (every_edge) begin
@@ -2493,6 +2661,9 @@ module aplite_hse_tb;
           end
         end
       end
+      if (queue_depth < kind.size()) begin
+        queue_depth = kind.size();
+      end
       drive_hold = 1;
       for (int k = 0; k < kind.size(); k++) begin
         int length = 1;
@@ -2509,21 +2680,24 @@ module aplite_hse_tb;
         k += length - 1;
       end
 
+      // The driver reads drive_hold at falling clk_core edges, so the release is made at a
+      // rising one, never in the time step of a falling edge.
+      fork
+        begin
+          while (now_ps() < release_edge) begin
+            @(posedge clk_core);
+          end
+          drive_hold = 0;
+        end
+      join_none
+
       // hclk phase
-      begin
-        real fraction;
+      while (now_ps() < phase_edge) begin
         @(posedge hclk);
-        fraction = phase - ($realtime - core_edge_ns) / period_ns;
-        if (fraction < 0.05) begin
-          fraction += 1.0;
-        end
-        #(hclk_ns / 4.0);
-        hclk_shift_ns = fraction * period_ns;
-        hclk_phase_ns += fraction * period_ns;
       end
-
+      #(hclk_ns / 4.0);
+      hclk_shift_ns = shift_ns;
       @(posedge hclk);
-      drive_hold = 0;
       repeat (SNAPSHOT_LEAD) @(posedge hclk);
       take_snapshot(ok);
       write_edge = snapshot_edge;
@@ -2782,7 +2956,11 @@ module aplite_hse_tb;
     // Both resets are low from time zero. The pulses start one clock later, once the
     // reset processes wait on their events.
     task automatic power_on(real length_ns);
-      safe_moment();
+      real ends [$];
+      for (int k = 0; k <= 3; k++) begin
+        ends.push_back(length_ns + real'(k) * period_ns);
+      end
+      safe_moment(ends);
       core_reset_ns = length_ns;
       ahb_reset_ns  = length_ns + real'(pick(0, 3)) * period_ns;
       -> core_reset_start;
@@ -2860,7 +3038,7 @@ module aplite_hse_tb;
     // 24 connections of fixed-size records in 1448-byte segments, offered at line rate.
     task automatic line_rate_workload(int record_length, string figure);
       int segments = 180;
-      power_on(20.0 * period_ns);
+      power_on(minimum_reset_ns() + 4.0 * period_ns);
       read_config();
       repeat (24) begin
         sender source = add_sender(unused_conn());
@@ -2893,7 +3071,7 @@ module aplite_hse_tb;
       drain();
       check_counters_quiet();
       if (window_beats > 0) begin
-        real window_ns = real'(window_last - window_first + 1) * period_ns;
+        real window_ns = real'(window_last - window_first + 1) * core_period_ns();
         $display("FIGURE %s %0.1f", figure, real'(window_beats) * 512.0 / window_ns);
       end else begin
         fail("no beat was taken in the measuring window");
@@ -2913,7 +3091,7 @@ module aplite_hse_tb;
 
     // Mixed records and splits
     task automatic test_mixed();
-      power_on(real'(pick(16, 30)) * period_ns);
+      power_on(minimum_reset_ns() + real'(pick(0, 14)) * period_ns);
       read_config();
       repeat (12) begin
         sender source = add_sender(unused_conn());
@@ -2959,7 +3137,7 @@ module aplite_hse_tb;
 
     // Gaps with late record starts
     task automatic test_gaps();
-      power_on(real'(pick(16, 30)) * period_ns);
+      power_on(minimum_reset_ns() + real'(pick(0, 14)) * period_ns);
       read_config();
       repeat (6) begin
         sender source = add_sender(unused_conn());
@@ -2981,7 +3159,7 @@ module aplite_hse_tb;
 
     // Back-pressure
     task automatic test_backpressure();
-      power_on(real'(pick(16, 30)) * period_ns);
+      power_on(minimum_reset_ns() + real'(pick(0, 14)) * period_ns);
       read_config();
       line_rate_senders(8, 32, 200);
       init_all();
@@ -3043,7 +3221,7 @@ module aplite_hse_tb;
     // Same connection back to back
     task automatic test_sameconn();
       latency_cases_wanted = 1;
-      power_on(real'(pick(16, 30)) * period_ns);
+      power_on(minimum_reset_ns() + real'(pick(0, 14)) * period_ns);
       read_config();
       line_rate_senders(8, 32, 160);
       init_all();
@@ -3094,7 +3272,7 @@ module aplite_hse_tb;
       longint unsigned notices;
       longint unsigned resyncs;
 
-      power_on(real'(pick(16, 30)) * period_ns);
+      power_on(minimum_reset_ns() + real'(pick(0, 14)) * period_ns);
       read_config();
 
       // Ahead, duplicate, notice, overlap
@@ -3280,7 +3458,7 @@ module aplite_hse_tb;
                                    12'h148, 12'h14C};
       bit [11:0] unmapped [$] = '{12'h02C, 12'h030, 12'h03C, 12'h060, 12'h0FC, 12'h150, 12'h154, 12'h200, 12'h7FC, 12'hFFC};
 
-      power_on(real'(pick(16, 30)) * period_ns);
+      power_on(minimum_reset_ns() + real'(pick(0, 14)) * period_ns);
       read_config();
 
       // Values after reset
@@ -3493,6 +3671,11 @@ module aplite_hse_tb;
             @(posedge hclk);
             @(posedge hclk);
             @(posedge hclk);
+
+            // Off the driver's clk_core edge
+            if (core_fall_distance_ps(now_ps()) < edge_margin_ps()) begin
+              #(period_ns / 10.0);
+            end
             drive_hold = 0;
           end
         join
@@ -3501,7 +3684,7 @@ module aplite_hse_tb;
       end
     endtask
 
-    task automatic command_then_reset(sender source, bit [1:0] op, int core_cycles, bit core, bit registers);
+    task automatic command_then_reset(sender source, bit [1:0] op, int quarters, bit core, bit registers);
       int  result;
       real stamp = $realtime;
       fork
@@ -3518,10 +3701,10 @@ module aplite_hse_tb;
           while (!command_window) begin
             @(negedge clk_core);
           end
-          #(real'(core_cycles) * period_ns * 0.5 + real'(pick(0, 9)) * 0.1 * period_ns);
+          #(real'(quarters) * hclk_ns / 4.0 + real'(pick(0, 9)) * 0.1 * period_ns);
           fork
-            if (core) core_reset_pulse(16.0 * period_ns);
-            if (registers) ahb_reset_pulse(16.0 * period_ns);
+            if (core) core_reset_pulse(minimum_reset_ns());
+            if (registers) ahb_reset_pulse(minimum_reset_ns());
           join
         end
       join
@@ -3552,18 +3735,37 @@ module aplite_hse_tb;
     endtask
 
     // Transfers whose address phase ends at the first or second hclk edge after the
-    // register reset are ignored, and the one ending at the third is answered.
+    // register reset are ignored, and the one ending at the third is answered. The pulse
+    // runs between falling hclk edges, the farthest from the rising ones. Of the next eight,
+    // the first edge from which both ends of the pulse are clear of clk_core edges is taken,
+    // or else the next one, as happens where the two clocks hold a fixed phase.
     task automatic access_at_register_release();
       bit [31:0] early = random32() | 32'h1;
       bit [31:0] late = random32() | 32'h1;
+      int        cycles = 9;
+      longint    start;
+      while (real'(cycles) * hclk_ns < minimum_reset_ns()) begin
+        cycles++;
+      end
       ahb_take();
-      @(negedge hclk);
-      ahb_reset_ns = 9.0 * hclk_ns;
+      start = hclk_edge_after(now_ps(), 0);
+      for (int k = 0; k < 8; k++) begin
+        longint fall = hclk_edge_after(now_ps(), 0, k);
+        if (core_edge_distance_ps(fall) >= edge_margin_ps() &&
+            core_edge_distance_ps(fall + picoseconds(real'(cycles) * hclk_ns)) >= edge_margin_ps()) begin
+          start = fall;
+          break;
+        end
+      end
+      while (now_ps() < start) begin
+        @(negedge hclk);
+      end
+      ahb_reset_ns = real'(cycles) * hclk_ns;
       -> ahb_reset_start;
       ahb_epoch++;
       ahb_resets++;
       mark_optional();
-      repeat (9) @(negedge hclk);
+      repeat (cycles) @(negedge hclk);
       drive_address(1, REG_CMD_CONN);
       @(posedge hclk);
       @(negedge hclk);
@@ -3591,7 +3793,7 @@ module aplite_hse_tb;
       int        status;
       int        result;
       fork
-        core_reset_pulse(16.0 * period_ns);
+        core_reset_pulse(minimum_reset_ns());
         begin
           wait (!rst_core_n);
           wait (rst_core_n);
@@ -3610,7 +3812,7 @@ module aplite_hse_tb;
       int        status;
       bit        ok;
 
-      power_on(16.0 * period_ns);
+      power_on(minimum_reset_ns());
       read_config();
       line_rate_senders(6, 32, 300);
       init_all();
@@ -3633,7 +3835,7 @@ module aplite_hse_tb;
         stop_traffic();
         send_next(source, 1400);
         wait (driving && current_beat >= 4 + n);
-        core_reset_pulse(real'(16 + n) * period_ns);
+        core_reset_pulse(minimum_reset_ns() + real'(n) * period_ns);
         wait_ingress_idle();
         restart_all();
         start_traffic();
@@ -3642,16 +3844,19 @@ module aplite_hse_tb;
 
       // Accesses during the core reset
       fork
-        core_reset_pulse(60.0 * period_ns);
+        core_reset_pulse(longest(30.0 * hclk_ns, minimum_reset_ns()));
         begin
           int result;
-          #(12.0 * period_ns);
+          #(6.0 * hclk_ns);
           reg_expect(REG_STATUS, 1, 1);
           run_command(OP_READ, senders[0].conn, 0, 0, result);
           take_snapshot(ok);
         end
       join
       repeat (20) @(negedge clk_core);
+      while (core_reset_view() != 0) begin
+        @(negedge clk_core);
+      end
       reg_expect(REG_STATUS, 0, 1);
 
       // Snapshot cut by a core reset
@@ -3661,8 +3866,8 @@ module aplite_hse_tb;
           while (command_window || !ahb_lock) begin
             @(negedge clk_core);
           end
-          #(real'(pick(2, 8)) * period_ns);
-          core_reset_pulse(16.0 * period_ns);
+          #(real'(pick(2, 8)) * hclk_ns / 2.0);
+          core_reset_pulse(minimum_reset_ns());
         end
       join
       if (!ok) begin
@@ -3684,7 +3889,7 @@ module aplite_hse_tb;
 
     task automatic test_reset_ahb();
       bit ok;
-      power_on(16.0 * period_ns);
+      power_on(minimum_reset_ns());
       read_config();
       line_rate_senders(6, 32, 300);
       init_all();
@@ -3706,15 +3911,15 @@ module aplite_hse_tb;
       end
 
       // Traffic, snapshot and release access
-      ahb_reset_pulse(16.0 * period_ns);
+      ahb_reset_pulse(minimum_reset_ns());
       fork
         take_snapshot(ok);
         begin
           while (!ahb_lock) begin
             @(negedge clk_core);
           end
-          #(real'(pick(6, 14)) * period_ns);
-          ahb_reset_pulse(16.0 * period_ns);
+          #(real'(pick(6, 14)) * hclk_ns / 2.0);
+          ahb_reset_pulse(minimum_reset_ns());
         end
       join
       check_cleared_registers();
@@ -3727,7 +3932,7 @@ module aplite_hse_tb;
 
     task automatic test_reset_both();
       bit ok;
-      power_on(16.0 * period_ns);
+      power_on(minimum_reset_ns());
       read_config();
       line_rate_senders(6, 32, 300);
       init_all();
@@ -3737,17 +3942,17 @@ module aplite_hse_tb;
         case (step % 3)
           0: command_then_reset(source, 2'(step % 4), step, 1, 1);
           1: fork
-            core_reset_pulse(16.0 * period_ns);
+            core_reset_pulse(minimum_reset_ns());
             begin
               #(real'(pick(1, 9)) * period_ns);
-              ahb_reset_pulse(16.0 * period_ns);
+              ahb_reset_pulse(minimum_reset_ns());
             end
           join
           default: fork
-            ahb_reset_pulse(16.0 * period_ns);
+            ahb_reset_pulse(minimum_reset_ns());
             begin
               #(real'(pick(1, 9)) * period_ns);
-              core_reset_pulse(16.0 * period_ns);
+              core_reset_pulse(minimum_reset_ns());
             end
             take_snapshot(ok);
           join
@@ -3872,7 +4077,7 @@ module aplite_hse_tb;
 
       for (int step = 0; step < 12; step++) begin
         int  kind = step % 3;    // 0 core, 1 register, 2 both
-        real delay = real'(2 + 4 * (step / 3) + pick(0, 3)) * period_ns;
+        real delay = real'(2 + 4 * (step / 3) + pick(0, 3)) * hclk_ns / 2.0;
         real lock_ns = 0.0;
         real finished_ns = 0.0;
         bit  ok;
@@ -3888,10 +4093,10 @@ module aplite_hse_tb;
             lock_ns = $realtime;
             #(delay);
             fork
-              if (kind != 1) core_reset_pulse(16.0 * period_ns);
+              if (kind != 1) core_reset_pulse(minimum_reset_ns());
               if (kind != 0) begin
                 #(real'(pick(0, 3)) * period_ns);
-                ahb_reset_pulse(16.0 * period_ns);
+                ahb_reset_pulse(minimum_reset_ns());
               end
             join
           end
@@ -3993,15 +4198,16 @@ module aplite_hse_tb;
     endtask
 
     task automatic test_key_split_stall();
-      power_on(16.0 * period_ns);
+      power_on(minimum_reset_ns());
       read_config();
-      key_split_stall_snapshots(600);
+      // A snapshot takes a number of hclk cycles, so the burst is sized in them.
+      key_split_stall_snapshots(int'(300.0 * hclk_ns / period_ns));
     endtask
 
     task automatic test_key_split();
       key_split_wanted       = 1;
       snapshot_timing_wanted = 1;
-      power_on(16.0 * period_ns);
+      power_on(minimum_reset_ns());
       read_config();
       key_split_burst(240, 0);
       key_split_burst(240, 1);
@@ -4184,7 +4390,7 @@ module aplite_hse_tb;
       int        status;
 
       flag_cases_wanted = 1;
-      power_on(real'(pick(16, 30)) * period_ns);
+      power_on(minimum_reset_ns() + real'(pick(0, 14)) * period_ns);
       read_config();
       reg_expect(REG_STATUS, 0);
       status_write(32'hffff_ffff);
@@ -4226,7 +4432,7 @@ module aplite_hse_tb;
 
       // Core domain in reset
       fork
-        core_reset_pulse(300.0 * period_ns);
+        core_reset_pulse(150.0 * hclk_ns);
         refusals_in_core_reset();
       join
       expect_flag(1, "after a long core reset");
@@ -4244,7 +4450,7 @@ module aplite_hse_tb;
         end
         repeat (pick(20, 100)) @(negedge clk_core);
         if (step < 2) begin
-          core_reset_pulse(16.0 * period_ns);
+          core_reset_pulse(minimum_reset_ns());
           expect_flag(set, "first access after a core reset");
           repeat (20) @(negedge clk_core);
           expect_flag(set, "after a core reset");
@@ -4252,7 +4458,7 @@ module aplite_hse_tb;
           restart_all();
           start_traffic();
         end else begin
-          ahb_reset_pulse(16.0 * period_ns);
+          ahb_reset_pulse(minimum_reset_ns());
           expect_flag(0, "first access after a register reset");
           check_cleared_registers();
           expect_flag(0, "after a register reset");
@@ -4301,7 +4507,7 @@ module aplite_hse_tb;
 
     // Everything at once
     task automatic test_random();
-      power_on(real'(pick(16, 30)) * period_ns);
+      power_on(minimum_reset_ns() + real'(pick(0, 14)) * period_ns);
       read_config();
       repeat (6) begin
         sender source = add_sender(unused_conn());
@@ -4335,6 +4541,122 @@ module aplite_hse_tb;
       check_counters_quiet();
     endtask
 
+    // CROSSINGS
+    // hclk runs at a period that is not a whole multiple of clk_core's, so its edges meet
+    // clk_core at a phase that moves from one hclk cycle to the next. Register traffic,
+    // commands, snapshots and each reset then cross between the clocks at many phases.
+    task automatic test_crossings();
+      int commands_before = commands_done;
+      int phases = 0;
+
+      hclk_ns                = crossing_hclk_ns;
+      snapshot_timing_wanted = 1;
+      command_tenths         = '0;
+      power_on(minimum_reset_ns() + real'(pick(0, 14)) * period_ns);
+      read_config();
+      reg_expect(REG_STATUS, 0);
+      check_cleared_registers();
+      line_rate_senders(6, 32, 300);
+      init_all();
+
+      // Snapshot edge at set phases
+      snapshot_timing();
+      check_counters_quiet();
+
+      // Commands, snapshots and register traffic
+      traffic_longest = 600;
+      refused_percent = 30;
+      start_traffic();
+      fork
+        begin
+          commands_in_traffic(24);
+          serve_all();
+        end
+        register_traffic(16);
+        repeat (3) check_counters_busy();
+      join
+      first_beat_while_pending();
+
+      // Each reset alone and both together across a command
+      for (int step = 0; step < 12; step++) begin
+        sender source = senders[step % senders.size()];
+        int    kind = step % 3;    // 0 core, 1 register, 2 both
+        int    result;
+        command_then_reset(source, 2'(step % 4), 2 * step + pick(0, 1), kind != 1, kind != 0);
+        if (kind != 0) begin
+          check_cleared_registers();
+        end
+        if (kind == 1) begin
+          run_command(OP_READ, source.conn, 0, 0, result);
+          if (result == RESULT_NO_CONN) begin
+            source.next = next_boundary(source, source.next);
+            init_sender(source);
+          end
+          serve_all();
+        end else begin
+          stop_traffic();
+          restart_all();
+          start_traffic();
+        end
+        repeat (pick(40, 120)) @(negedge clk_core);
+      end
+
+      // Snapshot cut by each reset
+      for (int kind = 0; kind < 2; kind++) begin
+        bit  ok;
+        real asked = snapshot_asked_ns;
+        fork
+          take_snapshot(ok);
+          begin
+            while (command_window || !ahb_lock) begin
+              @(negedge clk_core);
+            end
+            #(real'(pick(2, 12)) * hclk_ns / 2.0);
+            if (kind == 0) begin
+              core_reset_pulse(minimum_reset_ns());
+            end else begin
+              ahb_reset_pulse(minimum_reset_ns());
+            end
+          end
+        join
+        if (kind == 0) begin
+          // A CONTROL write refused in the reset leaves the last copy valid.
+          if (!ok && snapshot_asked_ns != asked) begin
+            reg_expect(REG_STATUS, 0, 32'hc);
+            reg_expect(REG_COUNT0, 0);
+          end
+          stop_traffic();
+          restart_all();
+          start_traffic();
+        end else begin
+          check_cleared_registers();
+        end
+      end
+
+      // Access right after each reset
+      first_access_after_core_reset();
+      stop_traffic();
+      restart_all();
+      start_traffic();
+      access_at_register_release();
+      repeat (200) @(negedge clk_core);
+      check_counters_busy();
+      stop_traffic();
+      serve_all();
+      drain();
+      check_counters_quiet();
+
+      // Phases reached
+      foreach (command_tenths[i]) begin
+        phases += int'(command_tenths[i]);
+      end
+      $display("NOTE crossings: hclk %0.3f ns, %0d commands, CMD_OP writes ended in %0d tenths of the clk_core cycle",
+               hclk_ns, commands_done - commands_before, phases);
+      if (phases < 4) begin
+        fail("the phase of hclk against clk_core did not move");
+      end
+    endtask
+
     // MODEL SELF-TEST
     task automatic model_selftest();
       hse_ref_model    model;
@@ -4540,6 +4862,7 @@ module aplite_hse_tb;
       refused_percent     = 0;
       drop_start          = -1;
       drop_stop           = -1;
+      hclk_ns             = run_hclk_ns;
     endtask
 
     task automatic run_one(string name);
@@ -4560,6 +4883,7 @@ module aplite_hse_tb;
         "key_split":    test_key_split();
         "key_split_stall": test_key_split_stall();
         "error_seen":   test_error_seen();
+        "crossings":    test_crossings();
         default:        fail($sformatf("unknown test %s", name));
       endcase
     endtask
@@ -4574,8 +4898,16 @@ module aplite_hse_tb;
     void'($value$plusargs("period_ns=%f", period_ns));
     random_state = {32'(seed) * 32'h9e37_79b9 + 32'h1234_5678, 32'h8765_4321 ^ 32'(seed)};
     repeat (8) void'(random32());
-    hclk_ns       = 2.0 * period_ns;
-    // hclk edges apart from clk_core edges
+    hclk_ns          = 2.0 * period_ns;
+    scan_ns          = 10.0 * period_ns;
+    crossing_hclk_ns = 2.2 * period_ns;
+    void'($value$plusargs("hclk_ns=%f", hclk_ns));
+    void'($value$plusargs("scan_ns=%f", scan_ns));
+    void'($value$plusargs("crossing_hclk_ns=%f", crossing_hclk_ns));
+    run_hclk_ns  = hclk_ns;
+    core_period_ps = picoseconds(period_ns);
+    core_low_ps    = core_period_ps / 2;
+    // First hclk edges apart from clk_core edges
     hclk_phase_ns = period_ns * (real'(pick(1, 4)) * 0.1 + 0.03 + real'(pick(0, 1)) * 0.5);
     foreach (last_conn_tag[i]) begin
       last_conn_tag[i]   = -1;
diff --git a/tb/bench.mk b/tb/bench.mk
index b92e7b6..7e55374 100644
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -10,6 +10,7 @@ BENCH_BIN    := $(BENCH_DIR)/obj/$(BENCH_TOP)
 bench_json    = python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print($(1))'
 BENCH_RTL    := $(shell $(call bench_json," ".join(d["files"])))
 BENCH_PERIOD := $(shell $(call bench_json,d["clocks"][0]["period_ns"]))
+BENCH_DEFINES := $(shell $(call bench_json," ".join("+define+%s=%s" % item for item in (d.get("defines") or {}).items())))
 
 .PHONY: bench-build bench bench-run
 
@@ -19,7 +20,7 @@ $(BENCH_BIN): $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) $(DESIGN_JSON)
 	  --x-assign unique --x-initial unique -j $(BENCH_JOBS) \
 	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
 	  --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/obj -o $(BENCH_TOP) \
-	  $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
+	  $(BENCH_DEFINES) $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
 	  || (tail -40 $(BENCH_DIR)/build.log; false)
 
 bench-build: $(BENCH_BIN)
