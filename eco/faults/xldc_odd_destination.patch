deliberate test bug: the xldc second-half slot records {pd[2:1], 1'b1} as its destination

--- a/build/eco/src/rtl/vdp_core.sv
+++ b/build/eco/src/rtl/vdp_core.sv
@@ -1006,7 +1006,7 @@
       slot_dest_q[6] <= pd;
     if (issue & is_xform & ~id_step_q)
       slot_dest_q[7] <= pd;
-    slot_dest_q[8] <= pd + 3'd1;
+    slot_dest_q[8] <= {pd[2:1], 1'b1};
   end
 
   // EX to MEM
