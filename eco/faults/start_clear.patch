deliberate test bug: a START clears SYNTAX while the core runs

--- a/build/eco/src/rtl/vdp_cavlc.sv	2026-12-26 01:46:01.943965347 +0000
+++ b/build/eco/src/rtl/vdp_cavlc.sv	2026-12-26 01:46:02.028710908 +0000
@@ -532,7 +532,7 @@
   // Every clock gate of the unit is closed while the core is halted, and START
   // must still clear the flag then.
   always_ff @(posedge clk)
-    if (reset | (halted & start))
+    if (reset | start)
       syntax_error_q <= 1'b0;
     else if (ex_valid & syntax_event)
       syntax_error_q <= 1'b1;
