deliberate test bug: ue(v) and se(v) with more than 31 leading zeros are not flagged

--- a/build/eco/src/rtl/vdp_cavlc.sv	2026-12-26 01:46:02.400229116 +0000
+++ b/build/eco/src/rtl/vdp_cavlc.sv	2026-12-26 01:46:02.497892377 +0000
@@ -523,7 +523,7 @@
       CV_CLVL:        syntax_event = prefix_error;
       CV_CTZ:         syntax_event = zeros_error;
       CV_CRUN:        syntax_event = run_error;
-      CV_CUE, CV_CSE: syntax_event = golomb_error;
+      CV_CUE, CV_CSE: syntax_event = 1'b0;
       default:        syntax_event = 1'b0;
     endcase
   end
