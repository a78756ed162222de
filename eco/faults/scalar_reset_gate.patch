deliberate test bug: a core reset opens the clock gate of every scalar register, which then loads the write data

--- a/build/eco/src/rtl/vdp_scalar_regs.sv
+++ b/build/eco/src/rtl/vdp_scalar_regs.sv
@@ -1,5 +1,6 @@
 module vdp_scalar_regs (
   input  logic        clk,
+  input  logic        reset,
   input  logic        scan_en,
   input  logic [4:0]  read_index_a,
   input  logic [4:0]  read_index_b,
@@ -20,7 +21,7 @@
 
     vdp_clock_gate u_gate (
       .clk         (clk),
-      .enable      (write & (write_index == 5'(r))),
+      .enable      ((write & (write_index == 5'(r))) | reset),
       .test_enable (scan_en),
       .gated_clk   (gated_clk)
     );
--- a/build/eco/src/rtl/vdp_core.sv
+++ b/build/eco/src/rtl/vdp_core.sv
@@ -349,6 +349,7 @@
 
   vdp_scalar_regs u_scalar_regs (
     .clk          (clk),
+    .reset        (reset),
     .scan_en      (scan_en),
     .read_index_a (rs1),
     .read_index_b (rs2),
