diff -ruN a/rtl/vdp_bs_fifo.sv b/rtl/vdp_bs_fifo.sv
--- a/rtl/vdp_bs_fifo.sv
+++ b/rtl/vdp_bs_fifo.sv
@@ -21,6 +21,8 @@
   logic [31:0]             data_q;
   logic                    offered_q;
   logic                    ready_q;
+  logic                    taken;
+  logic                    discard_q;
   logic                    push;
   logic [PointerWidth-1:0] write_pointer_q;
   logic [PointerWidth-1:0] read_pointer_q;
@@ -41,9 +43,18 @@
     else
       offered_q <= bs_ready;
 
-  assign push = valid_q & offered_q;
+  assign taken = valid_q & offered_q;
+  assign push = taken & ~discard_q;
   assign bs_ready = ready_q & ports_enabled;
 
+  // the first word taken after a core reset is dropped if valid was high at its end, because
+  // the sender held that word from before the reset
+  always_ff @(posedge clk)
+    if (reset)
+      discard_q <= 1'b1;
+    else if (taken | ~valid_q)
+      discard_q <= 1'b0;
+
   // storage
   for (genvar k = 0; k < BS_FIFO_DEPTH; k++) begin : g_entry
     logic        gated_clk;
diff -ruN a/rtl/vdp_core.sv b/rtl/vdp_core.sv
--- a/rtl/vdp_core.sv
+++ b/rtl/vdp_core.sv
@@ -349,7 +349,6 @@
 
   vdp_scalar_regs u_scalar_regs (
     .clk          (clk),
-    .reset        (reset),
     .scan_en      (scan_en),
     .read_index_a (rs1),
     .read_index_b (rs2),
@@ -400,7 +399,6 @@
 
   vdp_packed_regs u_packed_regs (
     .clk          (clk),
-    .reset        (reset),
     .scan_en      (scan_en),
     .read_index_a (pa),
     .read_index_b (pb),
@@ -1008,7 +1006,7 @@
       slot_dest_q[6] <= pd;
     if (issue & is_xform & ~id_step_q)
       slot_dest_q[7] <= pd;
-    slot_dest_q[8] <= {pd[2:1], 1'b1};
+    slot_dest_q[8] <= pd + 3'd1;
   end
 
   // EX to MEM
diff -ruN a/rtl/vdp_packed_regs.sv b/rtl/vdp_packed_regs.sv
--- a/rtl/vdp_packed_regs.sv
+++ b/rtl/vdp_packed_regs.sv
@@ -1,6 +1,5 @@
 module vdp_packed_regs (
   input  logic         clk,
-  input  logic         reset,
   input  logic         scan_en,
   input  logic [2:0]   read_index_a,
   input  logic [2:0]   read_index_b,
@@ -21,7 +20,7 @@
 
     vdp_clock_gate u_gate (
       .clk         (clk),
-      .enable      ((write & (write_index == 3'(r))) | reset),
+      .enable      (write & (write_index == 3'(r))),
       .test_enable (scan_en),
       .gated_clk   (gated_clk)
     );
diff -ruN a/rtl/vdp_ref_fill.sv b/rtl/vdp_ref_fill.sv
--- a/rtl/vdp_ref_fill.sv
+++ b/rtl/vdp_ref_fill.sv
@@ -34,6 +34,19 @@
     offered_q <= rf_ready;
   end
 
+  // the first word taken after a core reset is dropped if valid was high at its end, because
+  // the sender held that word from before the reset
+  logic taken;
+  logic discard_q;
+
+  assign taken = valid_q & offered_q;
+
+  always_ff @(posedge clk)
+    if (reset)
+      discard_q <= 1'b1;
+    else if (taken | ~valid_q)
+      discard_q <= 1'b0;
+
   // the read request arrives late in the cycle, so it decides only the bank pins, ready and
   // written_q, and head, entry count, fill pointer and ring count take the write a cycle later
   logic         written_q;
@@ -48,7 +61,7 @@
   logic         ring_full;
 
   assign head = head_q ^ written_q;
-  assign held = stored_q - {1'b0, written_q} + {1'b0, valid_q & offered_q};
+  assign held = stored_q - {1'b0, written_q} + {1'b0, taken & ~discard_q};
   assign fill_pointer = written_q ? pointer_next_q : pointer_q;
   assign ring_full = count_q[9] | ((&count_q[8:0]) & written_q);
 
diff -ruN a/rtl/vdp_scalar_regs.sv b/rtl/vdp_scalar_regs.sv
--- a/rtl/vdp_scalar_regs.sv
+++ b/rtl/vdp_scalar_regs.sv
@@ -1,6 +1,5 @@
 module vdp_scalar_regs (
   input  logic        clk,
-  input  logic        reset,
   input  logic        scan_en,
   input  logic [4:0]  read_index_a,
   input  logic [4:0]  read_index_b,
@@ -21,7 +20,7 @@
 
     vdp_clock_gate u_gate (
       .clk         (clk),
-      .enable      ((write & (write_index == 5'(r))) | reset),
+      .enable      (write & (write_index == 5'(r))),
       .test_enable (scan_en),
       .gated_clk   (gated_clk)
     );
