deliberate test bug: the SYNTAX flop sits on the result clock gate, closed while the core is halted

--- a/build/eco/src/rtl/vdp_cavlc.sv	2026-12-26 01:46:02.284626713 +0000
+++ b/build/eco/src/rtl/vdp_cavlc.sv	2026-12-26 01:46:02.382856998 +0000
@@ -531,7 +531,7 @@
   // sticky flag on the ungated clock
   // Every clock gate of the unit is closed while the core is halted, and START
   // must still clear the flag then.
-  always_ff @(posedge clk)
+  always_ff @(posedge result_clk)
     if (reset | (halted & start))
       syntax_error_q <= 1'b0;
     else if (ex_valid & syntax_event)
