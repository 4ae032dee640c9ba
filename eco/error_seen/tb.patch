--- a/tb/aplite_hse_tb.sv
+++ b/tb/aplite_hse_tb.sv
@@ -29,7 +29,7 @@
   localparam bit [11:0] REG_ENTRY_VALID  = 12'h028;
   localparam bit [11:0] REG_ENTRY0       = 12'h040;
   localparam bit [11:0] REG_COUNT0       = 12'h100;
-  localparam bit [31:0] ID_VALUE         = 32'h4853_4502;
+  localparam bit [31:0] ID_VALUE         = 32'h4853_4503;
 
   localparam int AHB_OKAY  = 0;
   localparam int AHB_ERROR = 1;
@@ -1184,6 +1184,23 @@
     bus_hprot  = 4'(random32());
   endfunction
 
+  // One transfer of a back-to-back sequence
+  typedef struct {
+    bit        write;
+    bit [11:0] addr;
+    bit [31:0] data;
+  } bus_step_t;
+
+  function automatic bus_step_t write_step(bit [11:0] addr, bit [31:0] data);
+    bus_step_t step = '{write: 1, addr: addr, data: data};
+    return step;
+  endfunction
+
+  function automatic bus_step_t read_step(bit [11:0] addr);
+    bus_step_t step = '{write: 0, addr: addr, data: '0};
+    return step;
+  endfunction
+
   function automatic string status_text(int status);
     case (status)
       AHB_OKAY:  return "OKAY";
@@ -1236,6 +1253,79 @@
     end
   end
 
+  // ERROR FLAG MONITOR
+  // The model of STATUS bit 4 runs one hclk edge behind the bus, because a refused
+  // address phase shows only at the next edge, in the first cycle of its ERROR. Every
+  // STATUS read of every test is checked here.
+  hse_error_flag error_flag = new;
+  int            flag_live_edges = 0;
+  bit            flag_address = 0;       // an address phase ended at the last edge
+  bit            flag_write = 0;
+  bit [11:0]     flag_addr = '0;
+  bit            flag_clear = 0;         // a STATUS write's data phase ended at the last edge
+  bit [31:0]     flag_clear_data = '0;
+  int            status_reads = 0;
+  int            status_reads_set = 0;
+  int            status_writes = 0;
+  int            refusals_seen = 0;
+  int            flag_clears = 0;        // clearing writes that found the flag set
+  int            flag_set_and_clear = 0; // a refusal and a clearing write at one edge
+  bit            flag_cases_wanted = 0;
+
+  always @(posedge hclk) begin
+    if (!hresetn) begin
+      flag_live_edges = 0;
+      flag_address    = 0;
+      flag_clear      = 0;
+      error_flag.register_reset();
+    end else begin
+      bit refused;
+      bit was_set;
+      flag_live_edges++;
+
+      // Finish the last edge
+      refused = flag_address && !ahb_hreadyout && ahb_hresp;
+      if (refused) begin
+        refusals_seen++;
+        if (!flag_write || (flag_addr[11:2] != REG_CMD_OP[11:2] && flag_addr[11:2] != REG_CONTROL[11:2])) begin
+          fail($sformatf("ERROR response to a %s of %03h", flag_write ? "write" : "read", flag_addr));
+        end
+      end
+      was_set = error_flag.seen;
+      error_flag.hclk_edge(refused, flag_clear, flag_clear_data);
+      if (was_set && !refused && flag_clear && (flag_clear_data & STATUS_ERROR_SEEN) != 0) begin
+        flag_clears++;
+      end
+      if (refused && flag_clear && (flag_clear_data & STATUS_ERROR_SEEN) != 0) begin
+        flag_set_and_clear++;
+      end
+
+      // Data phases ending at this edge
+      flag_clear = 0;
+      if (flag_address && flag_addr[11:2] == REG_STATUS[11:2] && ahb_hreadyout && !ahb_hresp) begin
+        if (flag_write) begin
+          status_writes++;
+          flag_clear      = 1;
+          flag_clear_data = ahb_hwdata;
+        end else begin
+          status_reads++;
+          status_reads_set += int'(error_flag.seen);
+          if ((ahb_hrdata & STATUS_ERROR_SEEN) != error_flag.status_bits()) begin
+            fail($sformatf("STATUS reads %08h, ERROR_SEEN expected %0d", ahb_hrdata, error_flag.seen));
+          end
+          if (ahb_hrdata[31:5] != 0) begin
+            fail($sformatf("STATUS reads %08h, bits 31:5 set", ahb_hrdata));
+          end
+        end
+      end
+
+      // Address phase ending at this edge, from the third edge after the release
+      flag_address = flag_live_edges >= 3 && ahb_hready && ahb_hsel && ahb_htrans[1];
+      flag_write   = ahb_hwrite;
+      flag_addr    = ahb_haddr;
+    end
+  end
+
   // RESET WINDOWS SEEN FROM HCLK
   // 0: the register side sees the core running, 2: it sees the core in reset, 1: either
   function automatic int core_reset_view();
@@ -1266,6 +1356,7 @@
 
   // COMMANDS
   int command_serial = 0;
+  int refused_percent = 0;    // accepted starts followed by a refused one
 
   // SNAPSHOTS
   longint unsigned snapshot [COUNTERS];
@@ -1563,6 +1654,12 @@
         fail("no snapshot timing check was made");
       end
     end
+    $display("NOTE error flag: %0d STATUS reads, %0d with it set; %0d STATUS writes, %0d refusals, %0d clears, %0d set and clear at one edge",
+             status_reads, status_reads_set, status_writes, refusals_seen, flag_clears, flag_set_and_clear);
+    if (flag_cases_wanted && (status_reads_set == 0 || status_reads_set == status_reads || refusals_seen == 0 ||
+                              flag_clears == 0 || flag_set_and_clear == 0)) begin
+      fail("an ERROR_SEEN case was never reached");
+    end
     $display("FIGURE cycles %0d", cycle);
     if (errors == 0) begin
       $display("BENCH PASS");
@@ -1843,6 +1940,57 @@
       end
     endtask
 
+    // Each address phase ends with the data phase of the transfer before it. An ERROR
+    // holds the next address on the bus until the response's second cycle.
+    task automatic ahb_steps(input bus_step_t steps [$], output bit [31:0] values [$], output int statuses [$]);
+      int epoch;
+      int next = 0;
+      int active = -1;
+      int guard = 0;
+
+      values.delete();
+      statuses.delete();
+      wait_register_port();
+      epoch = ahb_epoch;
+      @(negedge hclk);
+      drive_address(steps[0].write, steps[0].addr);
+      while ((next < steps.size() || active >= 0) && guard < 4 * steps.size() + 4) begin
+        bit moved;
+        @(posedge hclk);
+        guard++;
+        moved = ahb_hready;
+        if (moved) begin
+          if (active >= 0) begin
+            values.push_back(ahb_hrdata);
+            statuses.push_back(ahb_hresp ? AHB_ERROR : AHB_OKAY);
+          end
+          active = next < steps.size() ? next : -1;
+          next++;
+        end
+        if (active < 0 && next >= steps.size()) begin
+          break;
+        end
+        @(negedge hclk);
+        if (moved) begin
+          if (next < steps.size()) begin
+            drive_address(steps[next].write, steps[next].addr);
+          end else begin
+            drive_idle();
+          end
+          bus_hwdata = steps[active].write ? steps[active].data : random32();
+        end
+      end
+      while (statuses.size() < steps.size()) begin
+        values.push_back('0);
+        statuses.push_back(AHB_ERROR);
+      end
+      if (epoch != ahb_epoch) begin
+        foreach (statuses[i]) begin
+          statuses[i] = AHB_CUT;
+        end
+      end
+    endtask
+
     task automatic reg_write(input bit [11:0] addr, input bit [31:0] value, input int expect_status = AHB_OKAY,
                              output int status);
       bit [31:0] unused;
@@ -1980,6 +2128,14 @@
         inflight_id = id;
       end
 
+      // Second start while busy
+      if (rst_core_n && refused_percent > 0 && chance(refused_percent)) begin
+        bit noise = ahb_noise;
+        ahb_noise = 0;
+        reg_write(REG_CMD_OP, random32(), AHB_ERROR, status);
+        ahb_noise = noise;
+      end
+
       // Wait until applied
       begin
         int polls = 0;
@@ -2123,6 +2279,14 @@
       end
       snapshot_asked_ns = $realtime;
 
+      // Second snapshot start while busy
+      if (rst_core_n && refused_percent > 0 && chance(refused_percent)) begin
+        bit noise = ahb_noise;
+        ahb_noise = 0;
+        reg_write(REG_CONTROL, random32(), AHB_ERROR, status);
+        ahb_noise = noise;
+      end
+
       begin
         int polls = 0;
         do begin
@@ -3847,6 +4011,294 @@
       key_split_resets();
     endtask
 
+    // ERROR_SEEN
+    task automatic expect_flag(bit set, string what);
+      bit [31:0] value;
+      int        status;
+      reg_read(REG_STATUS, value, status);
+      if (status == AHB_OKAY && value[4] != set) begin
+        fail($sformatf("%s: STATUS reads %08h, ERROR_SEEN expected %0d", what, value, set));
+      end
+    endtask
+
+    function automatic void expect_statuses(string what, int statuses [$], int want [$]);
+      foreach (want[i]) begin
+        if (statuses[i] != want[i]) begin
+          fail($sformatf("%s: transfer %0d got %s, expected %s", what, i, status_text(statuses[i]),
+                         status_text(want[i])));
+        end
+      end
+    endfunction
+
+    task automatic wait_snapshot_done();
+      bit [31:0] value;
+      int        status;
+      int        polls = 0;
+      do begin
+        reg_read(REG_STATUS, value, status);
+        polls++;
+      end while (status == AHB_OKAY && value[2] && polls < 200);
+      if (value[2]) begin
+        fail("snapshot still busy after 200 polls");
+      end
+    endtask
+
+    // Only bit 4 of a STATUS write is read, so the other bits must read as before.
+    task automatic status_write(bit [31:0] data);
+      bit [31:0] previous;
+      bit [31:0] current;
+      bit [31:0] want;
+      int        status;
+      reg_read(REG_STATUS, previous, status);
+      reg_write(REG_STATUS, data, AHB_OKAY, status);
+      reg_read(REG_STATUS, current, status);
+      want = data[4] ? previous & ~STATUS_ERROR_SEEN : previous;
+      if (current != want) begin
+        fail($sformatf("STATUS reads %08h before and %08h after a write of %08h, expected %08h", previous, current, data,
+                       want));
+      end
+    endtask
+
+    // A READ command, and a second CMD_OP while it is busy. With behind_clear the
+    // refused write follows a clearing STATUS write back to back.
+    task automatic busy_command_refused(bit behind_clear);
+      sender     source = senders[pick(0, senders.size() - 1)];
+      bus_step_t steps [$];
+      bit [31:0] values [$];
+      int        statuses [$];
+      bit [31:0] value;
+      int        status;
+      int        polls = 0;
+      int        id;
+
+      ahb_take();
+      ahb_noise = 0;
+      reg_write(REG_CMD_CONN, 32'(source.conn), AHB_OKAY, status);
+      command_window = 1;
+      reg_write(REG_CMD_OP, 32'(OP_READ), AHB_OKAY, status);
+      id = ++command_serial;
+      add_pending(id, OP_READ, source.conn, 0, 0);
+      inflight_id = id;
+      if (behind_clear) begin
+        steps = '{write_step(REG_STATUS, random32() | STATUS_ERROR_SEEN), write_step(REG_CMD_OP, random32())};
+        ahb_steps(steps, values, statuses);
+        expect_statuses("clearing write and CMD_OP while busy", statuses, '{AHB_OKAY, AHB_ERROR});
+      end else begin
+        reg_write(REG_CMD_OP, random32(), AHB_ERROR, status);
+      end
+      do begin
+        reg_read(REG_CMD_STATUS, value, status);
+        polls++;
+      end while (value[0] && polls < 400);
+      resolve_command(id);
+      check_result(id, OP_READ, value[6:4]);
+      inflight_id = -1;
+      commands_done++;
+      ahb_noise = 1;
+      finish_command(0);
+    endtask
+
+    // A snapshot, and a second CONTROL write while it is busy
+    task automatic busy_snapshot_refused(bit behind_clear);
+      bus_step_t steps [$];
+      bit [31:0] values [$];
+      int        statuses [$];
+      int        status;
+
+      ahb_take();
+      ahb_noise = 0;
+      reg_write(REG_CONTROL, random32() | 32'h1, AHB_OKAY, status);
+      if (behind_clear) begin
+        steps = '{write_step(REG_STATUS, random32() | STATUS_ERROR_SEEN), write_step(REG_CONTROL, random32())};
+        ahb_steps(steps, values, statuses);
+        expect_statuses("clearing write and CONTROL while busy", statuses, '{AHB_OKAY, AHB_ERROR});
+      end else begin
+        reg_write(REG_CONTROL, random32(), AHB_ERROR, status);
+      end
+      wait_snapshot_done();
+      ahb_noise = 1;
+      ahb_give();
+    endtask
+
+    // Refusals while the register side sees the core domain in reset
+    task automatic refusals_in_core_reset();
+      bus_step_t steps [$];
+      bit [31:0] values [$];
+      int        statuses [$];
+      int        status;
+
+      while (core_reset_view() != 2) begin
+        @(negedge hclk);
+      end
+      ahb_take();
+      ahb_noise = 0;
+      reg_expect(REG_STATUS, 32'h1, 32'h1);
+      status_write(32'hffff_ffff);
+
+      reg_write(REG_CMD_OP, random32(), AHB_ERROR, status);
+      expect_flag(1, "CMD_OP in core reset");
+      status_write(32'hffff_ffef);
+      status_write(random32() | STATUS_ERROR_SEEN);
+      reg_write(REG_CONTROL, random32(), AHB_ERROR, status);
+      expect_flag(1, "CONTROL in core reset");
+      status_write(random32() | STATUS_ERROR_SEEN);
+
+      // Set and clear at one edge
+      steps = '{write_step(REG_STATUS, random32() | STATUS_ERROR_SEEN), write_step(REG_CMD_OP, random32()),
+                read_step(REG_STATUS)};
+      ahb_steps(steps, values, statuses);
+      expect_statuses("clearing write and CMD_OP in core reset", statuses, '{AHB_OKAY, AHB_ERROR, AHB_OKAY});
+      if (values[2][4] != 1 || values[2][0] != 1) begin
+        fail($sformatf("STATUS reads %08h after a refused CMD_OP behind a clearing write", values[2]));
+      end
+      steps = '{write_step(REG_STATUS, random32() | STATUS_ERROR_SEEN), write_step(REG_CONTROL, random32()),
+                read_step(REG_STATUS)};
+      ahb_steps(steps, values, statuses);
+      expect_statuses("clearing write and CONTROL in core reset", statuses, '{AHB_OKAY, AHB_ERROR, AHB_OKAY});
+      if (values[2][4] != 1) begin
+        fail($sformatf("STATUS reads %08h after a refused CONTROL behind a clearing write", values[2]));
+      end
+
+      // Clear right behind a refusal, and a read right behind the clear
+      steps = '{write_step(REG_CONTROL, random32()), read_step(REG_STATUS),
+                write_step(REG_STATUS, random32() | STATUS_ERROR_SEEN), read_step(REG_STATUS)};
+      ahb_steps(steps, values, statuses);
+      expect_statuses("refusal, read, clear and read", statuses, '{AHB_ERROR, AHB_OKAY, AHB_OKAY, AHB_OKAY});
+      if (values[1][4] != 1 || values[3][4] != 0 || values[3][0] != 1) begin
+        fail($sformatf("STATUS reads %08h after the refusal and %08h right behind the clear", values[1], values[3]));
+      end
+
+      // Left set for the reset to keep
+      reg_write(REG_CMD_OP, random32(), AHB_ERROR, status);
+      if (core_reset_view() != 2) begin
+        fail("the core reset ended before its refusals were made");
+      end
+      ahb_noise = 1;
+      ahb_give();
+    endtask
+
+    task automatic test_error_seen();
+      bus_step_t steps [$];
+      bit [31:0] values [$];
+      int        statuses [$];
+      int        status;
+
+      flag_cases_wanted = 1;
+      power_on(real'(pick(16, 30)) * period_ns);
+      read_config();
+      reg_expect(REG_STATUS, 0);
+      status_write(32'hffff_ffff);
+      status_write(32'hffff_ffef);
+
+      line_rate_senders(4, 32, 300);
+      init_all();
+      start_traffic();
+
+      // Refused while busy, and held
+      busy_command_refused(0);
+      expect_flag(1, "CMD_OP while busy");
+      read_config();
+      check_counters_busy();
+      busy_snapshot_refused(0);
+      commands_in_traffic(3);
+      expect_flag(1, "after other accesses");
+      status_write(random32() & ~STATUS_ERROR_SEEN);
+      status_write(32'hffff_ffef);
+      expect_flag(1, "after STATUS writes without bit 4");
+      status_write(random32() | STATUS_ERROR_SEEN);
+      expect_flag(0, "after a clearing write");
+      busy_snapshot_refused(0);
+      expect_flag(1, "CONTROL while a snapshot is busy");
+
+      // Read right behind the clearing write
+      steps = '{write_step(REG_STATUS, random32() | STATUS_ERROR_SEEN), read_step(REG_STATUS)};
+      ahb_steps(steps, values, statuses);
+      expect_statuses("clearing write and read", statuses, '{AHB_OKAY, AHB_OKAY});
+      if (values[1][4] != 0) begin
+        fail($sformatf("STATUS reads %08h right behind the clearing write", values[1]));
+      end
+
+      // Set and clear at one edge, with the flag clear and then set
+      busy_command_refused(1);
+      expect_flag(1, "refused CMD_OP behind a clearing write");
+      busy_snapshot_refused(1);
+      expect_flag(1, "refused CONTROL behind a clearing write");
+
+      // Core domain in reset
+      fork
+        core_reset_pulse(300.0 * period_ns);
+        refusals_in_core_reset();
+      join
+      expect_flag(1, "after a long core reset");
+      stop_traffic();
+      restart_all();
+      start_traffic();
+
+      // Each reset alone in traffic, with the flag set and clear
+      for (int step = 0; step < 4; step++) begin
+        bit set = step % 2 == 0;
+        if (set) begin
+          busy_snapshot_refused(step / 2);
+        end else begin
+          status_write(32'hffff_ffff);
+        end
+        repeat (pick(20, 100)) @(negedge clk_core);
+        if (step < 2) begin
+          core_reset_pulse(16.0 * period_ns);
+          expect_flag(set, "first access after a core reset");
+          repeat (20) @(negedge clk_core);
+          expect_flag(set, "after a core reset");
+          stop_traffic();
+          restart_all();
+          start_traffic();
+        end else begin
+          ahb_reset_pulse(16.0 * period_ns);
+          expect_flag(0, "first access after a register reset");
+          check_cleared_registers();
+          expect_flag(0, "after a register reset");
+        end
+      end
+
+      stop_traffic();
+      serve_all();
+      drain();
+      check_counters_quiet();
+    endtask
+
+    // Register traffic
+    // STATUS writes with random data, reads right behind them, and refused snapshot
+    // starts with a random STATUS write in front.
+    task automatic register_traffic(int count);
+      bus_step_t steps [$];
+      bit [31:0] values [$];
+      int        statuses [$];
+      bit [31:0] value;
+      int        status;
+      repeat (count) begin
+        repeat (pick(0, 40)) @(negedge hclk);
+        ahb_take();
+        case (pick(0, 4))
+          0: reg_write(REG_STATUS, random32(), AHB_OKAY, status);
+          1: reg_read(REG_STATUS, value, status);
+          2: begin
+            steps = '{write_step(REG_STATUS, random32()), read_step(REG_STATUS)};
+            ahb_steps(steps, values, statuses);
+            expect_statuses("STATUS write and read", statuses, '{AHB_OKAY, AHB_OKAY});
+          end
+          default: begin
+            ahb_noise = 0;
+            reg_write(REG_CONTROL, random32() | 32'h1, AHB_OKAY, status);
+            steps = '{write_step(REG_STATUS, random32()), write_step(REG_CONTROL, random32())};
+            ahb_steps(steps, values, statuses);
+            expect_statuses("STATUS write and CONTROL while busy", statuses, '{AHB_OKAY, AHB_ERROR});
+            ahb_noise = 1;
+            wait_snapshot_done();
+          end
+        endcase
+        ahb_give();
+      end
+    endtask
+
     // Everything at once
     task automatic test_random();
       power_on(real'(pick(16, 30)) * period_ns);
@@ -3865,11 +4317,16 @@
       stash_ready_percent = 85;
       pay_ready_percent   = 85;
       traffic_longest     = 900;
+      refused_percent     = 30;
+      flag_cases_wanted   = 1;
       start_traffic();
-      for (int round = 0; round < 8; round++) begin
-        commands_in_traffic(5);
-        serve_all();
-      end
+      fork
+        for (int round = 0; round < 8; round++) begin
+          commands_in_traffic(5);
+          serve_all();
+        end
+        register_traffic(40);
+      join
       check_counters_busy();
       stop_traffic();
       ooo_soak(3, 400);
@@ -4029,6 +4486,22 @@
       expect_entry(model, "after a second range", 14, 600, -1, 1, 0);
       expect_counts(model, "second range", '{2, 0, 2, 0, 1, 0, 0, 0, 0, 0});
 
+      // Error flag
+      begin
+        hse_error_flag flag = new;
+        flag.hclk_edge(1, 0, 0);
+        expect_value("flag set by a refusal", flag.seen, 1);
+        flag.hclk_edge(0, 1, 32'hffff_ffef);
+        expect_value("flag kept by a write without bit 4", flag.seen, 1);
+        flag.hclk_edge(1, 1, 32'h10);
+        expect_value("refusal and clear at one edge", flag.seen, 1);
+        flag.hclk_edge(0, 1, 32'h10);
+        expect_value("flag cleared", flag.seen, 0);
+        flag.hclk_edge(1, 0, 0);
+        flag.register_reset();
+        expect_value("flag after the register reset", flag.seen, 0);
+      end
+
       $display("SUMMARY model self-test: %0d errors", errors);
     endtask
 
@@ -4064,6 +4537,7 @@
       queue_depth         = 4;
       rate_check          = 0;
       ahb_noise           = 1;
+      refused_percent     = 0;
       drop_start          = -1;
       drop_stop           = -1;
     endtask
@@ -4085,6 +4559,7 @@
         "random":       test_random();
         "key_split":    test_key_split();
         "key_split_stall": test_key_split_stall();
+        "error_seen":   test_error_seen();
         default:        fail($sformatf("unknown test %s", name));
       endcase
     endtask
--- a/tb/hse_ref_model.sv
+++ b/tb/hse_ref_model.sv
@@ -556,4 +556,31 @@
 
   endclass
 
+  // REGISTER PORT ERROR FLAG
+  // STATUS bit 4, stepped once for each hclk edge with what that edge saw: a refused
+  // transfer whose address phase ended there, and a STATUS write whose data phase ended
+  // there. The set wins where both fall on one edge.
+  localparam bit [31:0] STATUS_ERROR_SEEN = 32'h10;
+
+  class hse_error_flag;
+    bit seen;
+
+    function void register_reset();
+      seen = 0;
+    endfunction
+
+    function void hclk_edge(bit refused, bit status_write, bit [31:0] status_data);
+      if (refused) begin
+        seen = 1;
+      end else if (status_write && (status_data & STATUS_ERROR_SEEN) != 0) begin
+        seen = 0;
+      end
+    endfunction
+
+    function bit [31:0] status_bits();
+      return seen ? STATUS_ERROR_SEEN : 32'h0;
+    endfunction
+
+  endclass
+
 endpackage
--- a/tb/unit/regs_tb.sv
+++ b/tb/unit/regs_tb.sv
@@ -716,7 +716,7 @@
                                     12'h148, 12'h14C};
     logic [11:0] unmapped [11] = '{12'h02C, 12'h030, 12'h03C, 12'h060, 12'h0FC, 12'h150, 12'h154, 12'h1FC, 12'h200, 12'h800, 12'hFFC};
 
-    expect_register(12'h000, 32'h4853_4502, "ID");
+    expect_register(12'h000, 32'h4853_4503, "ID");
     expect_register(12'h004, 32'h2, "CONFIG");
     expect_register(12'h008, 32'h0, "CONTROL");
     expect_register(12'h00C, 32'h0, "STATUS");
--- a/tb/xcheck_tb.sv
+++ b/tb/xcheck_tb.sv
@@ -278,6 +278,10 @@
   // REGISTER PORT
   int bus_transfers = 0;
 
+  // Left unknown until the first STATUS read, so a run that never makes that
+  // read fails the checks on it.
+  logic [31:0] status_after_reset = 'x;
+
   // Address and control are unknown while the engine is not selected, and the
   // write data outside the data phase of a write.
   task automatic bus_idle();
@@ -330,6 +334,9 @@
     polls = 0;
     do begin
       bus_transfer(0, REG_STATUS, 'x, data, response);
+      if (polls == 0) begin
+        status_after_reset = data;
+      end
       polls++;
     end while (data[0] !== 1'b0 && polls < POLL_LIMIT);
 
@@ -392,6 +399,7 @@
   // VERDICT
   initial begin
     int failed;
+    int status_unknown_bits;
 
     wait (rst_core_n && hresetn);
     released = 1'b1;
@@ -407,6 +415,18 @@
     failed += payload_beats < 1;
     $display("CHECK xcheck_stash_lines %0d 1 %s", stash_lines, stash_lines >= 1 ? "PASS" : "FAIL");
     failed += stash_lines < 1;
+
+    // First STATUS read after the register reset
+    status_unknown_bits = 0;
+    for (int index = 0; index < 32; index++) begin
+      status_unknown_bits += $isunknown(status_after_reset[index]);
+    end
+    $display("NOTE STATUS reads %h after the register reset", status_after_reset);
+    $display("CHECK xcheck_error_seen_known %0d 0 %s", status_unknown_bits, status_unknown_bits == 0 ? "PASS" : "FAIL");
+    failed += status_unknown_bits != 0;
+    $display("CHECK xcheck_error_seen_value %b 0 %s", status_after_reset[4], status_after_reset[4] === 1'b0 ? "PASS" : "FAIL");
+    failed += status_after_reset[4] !== 1'b0;
+
     if (failed != 0) begin
       $error("xcheck failed");
     end
