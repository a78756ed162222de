deliberate test bug: TotalCoeff is held to the block type latched by the block before

--- a/build/eco/src/rtl/vdp_cavlc.sv	2026-12-26 01:46:02.154519315 +0000
+++ b/build/eco/src/rtl/vdp_cavlc.sv	2026-12-26 01:46:02.266132098 +0000
@@ -456,7 +456,7 @@
 
   // coeff_token codes outside the table of nC, and 16 coefficients in an AC
   // block. The chroma DC table holds every prefix and at most 4 coefficients.
-  assign ac_token = ex_block_type == 2'd1;
+  assign ac_token = block_type_q == 2'd1;
   assign nc0_error = front[15:4] == 12'd0
                    && (front[3:1] == 3'd0 || (ac_token && (front[3:0] == 4'd8 || (front[3:2] == 2'b01 && front[1:0] != 2'b11))));
   assign nc2_error = front[15:3] == 13'd0 || (ac_token && front[15:4] == 12'd1);
