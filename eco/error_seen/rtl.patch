--- a/rtl/hse_regs.sv
+++ b/rtl/hse_regs.sv
@@ -49,7 +49,7 @@
   localparam logic [11:0] ADDR_CMD_STATUS   = 12'h020;
   localparam logic [11:0] ADDR_CMD_EXPECTED = 12'h024;
   localparam logic [11:0] ADDR_ENTRY_VALID  = 12'h028;
-  localparam logic [31:0] ID_VALUE          = 32'h4853_4502;
+  localparam logic [31:0] ID_VALUE          = 32'h4853_4503;
 
   logic        access;
   logic        write_pending;       // data phase of an accepted write
@@ -68,6 +68,9 @@
   logic [2:0]  entry_word;
   logic [4:0]  count_index;
   logic [31:0] read_data;
+  logic        error_seen;          // STATUS bit 4, ERROR_SEEN
+  logic        error_clear;
+  logic        error_seen_next;
 
   // ADDRESS PHASE
   assign access        = ahb_hsel && ahb_htrans[1] && ahb_hready;
@@ -120,6 +123,21 @@
     end
   end
 
+  // ERROR_SEEN
+  // Every ERROR response sets it at the edge that starts the response. A
+  // write of STATUS with bit 4 set clears it at the edge that ends its data
+  // phase, and a set at the same edge wins. Only the register reset clears it.
+  assign error_clear     = write_pending && write_address == ADDR_STATUS[11:2] && ahb_hwdata[4];
+  assign error_seen_next = (access && refuse) || (error_seen && !error_clear);
+
+  always_ff @(posedge hclk) begin
+    if (!hrst_n) begin
+      error_seen <= 1'b0;
+    end else begin
+      error_seen <= error_seen_next;
+    end
+  end
+
   // DATA PHASE WRITES
   assign register_write = write_pending && !reg_cmd_busy;
 
@@ -178,7 +196,8 @@
       case ({ahb_haddr, 2'b00})
         ADDR_ID:           read_data = ID_VALUE;
         ADDR_CONFIG:       read_data = 32'(RECORD_LANES);
-        ADDR_STATUS:       read_data = {28'h0, snapshot_readable, snapshot_busy_now, cmd_busy_now, core_in_reset};
+        ADDR_STATUS:       read_data = {27'h0, error_seen_next, snapshot_readable, snapshot_busy_now, cmd_busy_now,
+                                        core_in_reset};
         ADDR_CMD_CONN:     read_data = {24'h0, cmd_conn_next};
         ADDR_CMD_SEQ:      read_data = cmd_seq_next;
         ADDR_CMD_TARGET:   read_data = {24'h0, cmd_target_next};
