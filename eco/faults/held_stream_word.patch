deliberate test bug: the bitstream port never sets its discard flag, so a word held through a core reset enters the FIFO

--- a/build/eco/src/rtl/vdp_bs_fifo.sv
+++ b/build/eco/src/rtl/vdp_bs_fifo.sv
@@ -51,7 +51,7 @@
   // the sender held that word from before the reset
   always_ff @(posedge clk)
     if (reset)
-      discard_q <= 1'b1;
+      discard_q <= 1'b0;
     else if (taken | ~valid_q)
       discard_q <= 1'b0;
 
