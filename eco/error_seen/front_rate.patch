--- a/tb/unit/front_tb.sv
+++ b/tb/unit/front_tb.sv
@@ -220,6 +220,7 @@
   int      cover_repeat;
   int      stalls;
   int      beats_taken;
+  longint  last_taken_cycle;
   int      cover_bypass;
   int      cover_forward_write;
   int      cover_forward_taken;
@@ -353,6 +354,7 @@
       if (driving && ing_tvalid && !ready_seen && !command_busy) stalls++;
       if (driving && ing_tvalid && ready_seen) beats_taken++;
       if (driving && ing_tvalid && ready_seen) begin
+        last_taken_cycle = cycle;
         if (beat_of_item == 0 && !current.stray) taken.push_back(current);
         if (current.stray) model.counters[CNT_DISCARDED]++;
         if (64 * (beat_of_item + 1) >= current.length) begin
@@ -614,24 +616,71 @@
     end
   endtask
 
-  // Records of 32 bytes and more, both outputs ready and no ingress gaps:
-  // no beat may wait, whatever the segment sizes.
+  // Each pass resolves RECORD_LANES record starts of a beat, and every
+  // further pass costs the port one cycle.
+  function automatic int extra_passes(int index, bit [31:0] seq, int length);
+    int extra;
+    extra = 0;
+    for (int beat = 0; 64 * beat < length; beat++) begin
+      bit [31:0] from;
+      bit [31:0] span;
+      int        found;
+      from  = seq + 32'(64 * beat);
+      span  = 32'((length - 64 * beat > 64) ? 64 : length - 64 * beat);
+      found = 0;
+      foreach (starts[index][i]) begin
+        if (starts[index][i] - from < span) found++;
+      end
+      if (found > RECORD_LANES) extra += (found + RECORD_LANES - 1) / RECORD_LANES - 1;
+    end
+    return extra;
+  endfunction
+
+  // Records of 32 to 64 bytes, both outputs ready and no ingress gaps. Two
+  // lanes take every beat at once, and one lane waits once for each beat
+  // with two record starts.
   task automatic test_rate();
+    int expected_waits;
+    int expected_beats;
     int start_stalls;
     int start_beats;
-    int start_cycle;
+    int waits;
+    int beats;
+    int cycles;
+    longint first_cycle;
     for (int i = 0; i < CONNS_USED; i++) add_records(i, 1500, 32, 64, 0);
-    for (int round = 0; round < 300; round++) begin
+    expected_waits = 0;
+    expected_beats = 0;
+    start_stalls   = stalls;
+    start_beats    = beats_taken;
+
+    // The stream ends in segments too short for two starts, so that the
+    // extra passes of the beats still in the block fall while the port is
+    // offered a beat and show as waits.
+    for (int round = 0; round < 316; round++) begin
       int index;
-      index = (round < 100) ? 0 : $urandom_range(CONNS_USED - 1, 0);
-      add_next(index, (round % 5 == 0) ? 1448 : $urandom_range(300, 1));
+      int length;
+      index  = (round < 100) ? 0 : $urandom_range(CONNS_USED - 1, 0);
+      if (round >= 300) length = $urandom_range(31, 1);
+      else if (round % 5 == 0) length = 1448;
+      else length = $urandom_range(300, 1);
+      expected_waits += extra_passes(index, sent_to[index], length);
+      expected_beats += (length + 63) / 64;
+      add_next(index, length);
     end
-    start_stalls = stalls;
-    start_beats  = beats_taken;
-    start_cycle  = int'(cycle);
+
+    wait (beats_taken != start_beats);
+    first_cycle = last_taken_cycle;
     wait_idle();
-    if (stalls != start_stalls) fail($sformatf("ingress waited %0d cycles", stalls - start_stalls));
-    $display("RATE %0d beats in %0d cycles", beats_taken - start_beats, int'(cycle) - start_cycle - 60);
+    waits  = stalls - start_stalls;
+    beats  = beats_taken - start_beats;
+    cycles = int'(last_taken_cycle - first_cycle) + 1;
+    if (beats != expected_beats) fail($sformatf("%0d beats taken, expected %0d", beats, expected_beats));
+    if (waits != expected_waits) fail($sformatf("ingress waited %0d cycles, expected %0d", waits, expected_waits));
+    if (cycles != expected_beats + expected_waits) begin
+      fail($sformatf("%0d beats took %0d cycles, expected %0d", beats, cycles, expected_beats + expected_waits));
+    end
+    $display("RATE %0d beats in %0d cycles, expected %0d waits at %0d lane(s)", beats, cycles, expected_waits, RECORD_LANES);
   endtask
 
   task automatic run_test(string name);
@@ -664,6 +713,7 @@
     passes       = 0;
     stalls       = 0;
     beats_taken  = 0;
+    last_taken_cycle = 0;
     cover_repeat = 0;
     cover_bypass = 0;
     cover_forward_write = 0;
