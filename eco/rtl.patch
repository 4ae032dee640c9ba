--- a/rtl/aplite_hse.sv
+++ b/rtl/aplite_hse.sv
@@ -90,6 +90,8 @@
   hse_pkg::split_t                            parse_split;
   hse_pkg::notice_t                           parse_notice;
   logic [hse_pkg::COUNTERS-1:0][1:0]          count_inc;
+  logic                                       parse_loaded;
+  logic [1:0]                                 key_split_count;
 
   logic                                       cmd_valid;
   hse_pkg::cmd_op_t                           cmd_op;
@@ -124,7 +126,8 @@
     .parse_lane      (parse_lane),
     .parse_split     (parse_split),
     .parse_notice    (parse_notice),
-    .count_inc       (count_inc),
+    .count_inc       (count_inc[hse_pkg::TRACKER_COUNTERS-1:0]),
+    .parse_loaded    (parse_loaded),
     .cmd_valid       (cmd_valid),
     .cmd_op          (cmd_op),
     .cmd_conn        (cmd_conn),
@@ -140,31 +143,35 @@
   hse_back #(
     .RECORD_LANES (RECORD_LANES)
   ) u_back (
-    .clk          (core_clk),
-    .rst_n        (rst_n),
-    .test_enable  (scan_en),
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
+    .clk             (core_clk),
+    .rst_n           (rst_n),
+    .test_enable     (scan_en),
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
 
   // COUNTERS
+  assign count_inc[hse_pkg::CNT_KEY_SPLIT] = key_split_count;
+
   logic                                       snapshot_take;
   logic                                       snapshot_done;
   logic [hse_pkg::COUNTERS-1:0][47:0]         snapshot_count;
--- a/rtl/hse_back.sv
+++ b/rtl/hse_back.sv
@@ -12,7 +12,9 @@
   input  hse_pkg::lane_t    parse_lane [RECORD_LANES],
   input  hse_pkg::split_t   parse_split,
   input  hse_pkg::notice_t  parse_notice,
+  input  logic              parse_loaded,
   output logic              pipe_en,
+  output logic [1:0]        key_split_count,  // KEY_SPLIT lines of the pass that S2 took at the last edge
 
   // STASH
   output logic              stash_tvalid,
@@ -44,6 +46,7 @@
   logic [SLOTS-1:0] load_s3;
   logic [SLOTS-1:0] load_s4;
   hse_pkg::line_t   slot_line [SLOTS];
+  logic [SLOTS-1:0] slot_key_split;
 
   assign parse_slots[SLOT_SPLIT]  = parse_split.valid;
   assign parse_slots[SLOT_NOTICE] = parse_notice.valid;
@@ -61,26 +64,42 @@
       .bytes_to_end (parse_beat.bytes_to_end),
       .conn         (parse_beat.conn),
       .lane         (parse_lane[i]),
-      .line         (slot_line[1 + i])
+      .line         (slot_line[1 + i]),
+      .key_split    (slot_key_split[1 + i])
     );
   end
 
   hse_extract_split u_extract_split (
-    .clk            (clk),
-    .test_enable    (test_enable),
-    .load_split_s3  (load_s3[SLOT_SPLIT]),
-    .load_split_s4  (load_s4[SLOT_SPLIT]),
-    .load_notice_s3 (load_s3[SLOT_NOTICE]),
-    .load_notice_s4 (load_s4[SLOT_NOTICE]),
-    .head           (parse_beat.window[383:0]),
-    .bytes_to_end   (parse_beat.bytes_to_end),
-    .conn           (parse_beat.conn),
-    .split          (parse_split),
-    .notice         (parse_notice),
-    .split_line     (slot_line[SLOT_SPLIT]),
-    .notice_line    (slot_line[SLOT_NOTICE])
+    .clk             (clk),
+    .test_enable     (test_enable),
+    .load_split_s3   (load_s3[SLOT_SPLIT]),
+    .load_split_s4   (load_s4[SLOT_SPLIT]),
+    .load_notice_s3  (load_s3[SLOT_NOTICE]),
+    .load_notice_s4  (load_s4[SLOT_NOTICE]),
+    .head            (parse_beat.window[383:0]),
+    .bytes_to_end    (parse_beat.bytes_to_end),
+    .conn            (parse_beat.conn),
+    .split           (parse_split),
+    .notice          (parse_notice),
+    .split_line      (slot_line[SLOT_SPLIT]),
+    .notice_line     (slot_line[SLOT_NOTICE]),
+    .split_key_split (slot_key_split[SLOT_SPLIT])
   );
 
+  // KEY_SPLIT LINES
+  // Counted as the pass enters S3's inputs, one edge behind the tracker's own
+  // counts, which their output register delays by the same edge.
+  assign slot_key_split[SLOT_NOTICE] = 1'b0;
+
+  always_comb begin
+    key_split_count = '0;
+    if (parse_loaded) begin
+      for (int slot = 0; slot < SLOTS; slot++) begin
+        key_split_count = key_split_count + 2'(parse_slots[slot] && slot_key_split[slot]);
+      end
+    end
+  end
+
   // S3: PAYLOAD
   logic [1:0] pay_count;
   logic [3:0] pay_beats_in;
--- a/rtl/hse_extract.sv
+++ b/rtl/hse_extract.sv
@@ -8,7 +8,8 @@
   input  logic [6:0]      bytes_to_end,
   input  logic [7:0]      conn,
   input  hse_pkg::lane_t  lane,
-  output hse_pkg::line_t  line
+  output hse_pkg::line_t  line,
+  output logic            key_split        // flag KEY_SPLIT of the line that S3 loads next
 );
 
   import hse_pkg::*;
@@ -30,6 +31,7 @@
   assign key_start = 8'(lane.offset) + 8'(HDR_BYTES);
   assign room_left = 8'(bytes_to_end) - key_start;
   assign key_len   = window[{7'(lane.offset) + 7'd4, 3'b0} +: 8];
+  assign key_split = !lane.malformed && key_len > 8'(room);
 
   always_comb begin
     if (8'(bytes_to_end) < key_start) begin
@@ -81,7 +83,7 @@
     s3_key_mask  <= key_mask;
     s3_key_len   <= key_len;
     s3_present   <= present;
-    s3_key_split <= !lane.malformed && key_len > 8'(room);
+    s3_key_split <= key_split;
     s3_seq       <= lane.seq;
     s3_malformed <= lane.malformed;
     s3_conn      <= conn;
--- a/rtl/hse_extract_split.sv
+++ b/rtl/hse_extract_split.sv
@@ -12,7 +12,8 @@
   input  hse_pkg::split_t   split,
   input  hse_pkg::notice_t  notice,
   output hse_pkg::line_t    split_line,
-  output hse_pkg::line_t    notice_line
+  output hse_pkg::line_t    notice_line,
+  output logic              split_key_split  // flag KEY_SPLIT of the line that S3 loads next
 );
 
   import hse_pkg::*;
@@ -39,6 +40,10 @@
   assign key_bytes = 256'(head >> {key_start, 3'b0});
   assign room_left = 8'(bytes_to_end) - 8'(key_start);
 
+  // KEY_SPLIT is decided at S4 from S3's copies of these, and is given here a
+  // stage early for the counter.
+  assign split_key_split = !split.malformed && header[39:32] > 8'(room);
+
   always_comb begin
     if (8'(bytes_to_end) < 8'(key_start)) begin
       room = '0;
--- a/rtl/hse_front.sv
+++ b/rtl/hse_front.sv
@@ -27,7 +27,8 @@
   output lane_t                    parse_lane [RECORD_LANES],
   output split_t                   parse_split,
   output notice_t                  parse_notice,
-  output logic [COUNTERS-1:0][1:0] count_inc,
+  output logic [TRACKER_COUNTERS-1:0][1:0] count_inc,
+  output logic                     parse_loaded,
 
   // COMMANDS
   input  logic                     cmd_valid,
@@ -241,7 +242,8 @@
     .parse_notice    (parse_notice),
     .count_segment   (count_segment),
     .count_discard   (count_discard),
-    .count_inc       (count_inc)
+    .count_inc       (count_inc),
+    .parse_loaded    (parse_loaded)
   );
 
 endmodule
--- a/rtl/hse_pkg.sv
+++ b/rtl/hse_pkg.sv
@@ -87,7 +87,8 @@
   localparam int FLAG_HEADER_SPLIT = 3;
 
   // EVENT COUNTERS
-  localparam int COUNTERS = 9;
+  localparam int COUNTERS = 10;
+  localparam int TRACKER_COUNTERS = 9;    // counted in the tracker; KEY_SPLIT is counted behind it
   localparam int CNT_SEGMENTS   = 0;
   localparam int CNT_RECORDS    = 1;
   localparam int CNT_AHEAD      = 2;
@@ -97,5 +98,6 @@
   localparam int CNT_NOTICES    = 6;
   localparam int CNT_DISCARDED  = 7;
   localparam int CNT_NO_CONN    = 8;
+  localparam int CNT_KEY_SPLIT  = 9;
 
 endpackage
--- a/rtl/hse_regs.sv
+++ b/rtl/hse_regs.sv
@@ -49,7 +49,7 @@
   localparam logic [11:0] ADDR_CMD_STATUS   = 12'h020;
   localparam logic [11:0] ADDR_CMD_EXPECTED = 12'h024;
   localparam logic [11:0] ADDR_ENTRY_VALID  = 12'h028;
-  localparam logic [31:0] ID_VALUE          = 32'h4853_4501;
+  localparam logic [31:0] ID_VALUE          = 32'h4853_4502;
 
   logic        access;
   logic        write_pending;       // data phase of an accepted write
--- a/rtl/hse_tracker.sv
+++ b/rtl/hse_tracker.sv
@@ -71,7 +71,8 @@
   // COUNTERS
   input  logic                     count_segment,
   input  logic                     count_discard,
-  output logic [COUNTERS-1:0][1:0] count_inc
+  output logic [TRACKER_COUNTERS-1:0][1:0] count_inc,
+  output logic                     parse_loaded
 );
 
   function automatic logic ahead(input logic [31:0] a, input logic [31:0] b);
@@ -597,7 +598,7 @@
   end
 
   // COUNTERS
-  logic [COUNTERS-1:0][1:0] count_now;
+  logic [TRACKER_COUNTERS-1:0][1:0] count_now;
 
   always_comb begin
     count_now = '0;
@@ -623,4 +624,13 @@
     end
   end
 
+  // The S2 output register took a pass at the last edge.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      parse_loaded <= 1'b0;
+    end else begin
+      parse_loaded <= leave;
+    end
+  end
+
 endmodule
