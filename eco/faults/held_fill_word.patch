deliberate test bug: the reference fill port never sets its discard flag, so a word held through a core reset enters the ring

--- a/build/eco/src/rtl/vdp_ref_fill.sv
+++ b/build/eco/src/rtl/vdp_ref_fill.sv
@@ -43,7 +43,7 @@
 
   always_ff @(posedge clk)
     if (reset)
-      discard_q <= 1'b1;
+      discard_q <= 1'b0;
     else if (taken | ~valid_q)
       discard_q <= 1'b0;
 
