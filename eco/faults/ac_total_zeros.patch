deliberate test bug: total_zeros above maxNumCoeff - TotalCoeff is not flagged in AC blocks

--- a/build/eco/src/rtl/vdp_cavlc.sv	2026-12-26 01:46:02.043056519 +0000
+++ b/build/eco/src/rtl/vdp_cavlc.sv	2026-12-26 01:46:02.139015216 +0000
@@ -478,7 +478,7 @@
   // code of each table gives one zero too many, and TotalCoeff 16 has no table.
   always_comb begin
     zeros_error = 1'b0;
-    if (block_type_q == 2'd1) begin
+    if (1'b0) begin
       unique case (total_coeff_q)
         5'd1:             zeros_error = window[63:56] == 8'd0;
         5'd2, 5'd3:       zeros_error = window[63:58] == 6'd0;
