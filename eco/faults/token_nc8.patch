deliberate test bug: the two codes missing from the nC 8 to 16 table are taken as legal

--- a/build/eco/src/rtl/vdp_cavlc.sv	2026-12-26 01:46:02.514003010 +0000
+++ b/build/eco/src/rtl/vdp_cavlc.sv	2026-12-26 01:46:02.609716168 +0000
@@ -461,7 +461,7 @@
                    && (front[3:1] == 3'd0 || (ac_token && (front[3:0] == 4'd8 || (front[3:2] == 2'b01 && front[1:0] != 2'b11))));
   assign nc2_error = front[15:3] == 13'd0 || (ac_token && front[15:4] == 12'd1);
   assign nc4_error = front[15:9] == 7'd0 && (front[8:6] == 3'd0 || (ac_token && front[8:6] <= 3'd4));
-  assign nc8_error = front[15:10] == 6'b000010 || front[15:10] == 6'b000111 || (ac_token && front[15:12] == 4'hf);
+  assign nc8_error = ac_token && front[15:12] == 4'hf;
 
   // kept flat like the table select of the decoder, because nC arrives late
   assign token_error = ex_block_type != 2'd2
