The lane count as a define in the top file, from commit 3e64bd4 (git diff 5d4e8cc 3e64bd4 -- rtl/aplite_hse.sv).
Releases 1.3 and 1.4 have the parameter's own default of 1, so their sources take this patch out again.

diff --git a/rtl/aplite_hse.sv b/rtl/aplite_hse.sv
index 58ea02a..76bca2e 100644
--- a/rtl/aplite_hse.sv
+++ b/rtl/aplite_hse.sv
@@ -1,6 +1,13 @@
 // Record header stash engine: finds RPC records in TCP segment data and stashes each header and key.
+
+// Record lanes: boundaries resolved per beat. One is the default; a design
+// file that defines HSE_RECORD_LANES as 2 builds the two-lane derivative.
+`ifndef HSE_RECORD_LANES
+`define HSE_RECORD_LANES 1
+`endif
+
 module aplite_hse #(
-  parameter int RECORD_LANES = 1
+  parameter int RECORD_LANES = `HSE_RECORD_LANES
 ) (
   // CLOCKS, RESETS, TEST
   input  logic           clk_core,
