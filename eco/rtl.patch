diff -ruN a/rtl/vdp.sv b/rtl/vdp.sv
--- a/rtl/vdp.sv
+++ b/rtl/vdp.sv
@@ -200,12 +200,17 @@
   logic [31:0]  cavlc_result;
   logic [6:0]   cavlc_window_bits;
   logic [31:0]  cavlc_bit_position;
+  logic         syntax_error;
+  logic         start;
+  logic         halted;
 
   vdp_cavlc u_cavlc (
     .clk              (clk),
     .reset            (core_reset),
     .ports_enabled    (core_ports_enabled),
     .scan_en          (scan_en),
+    .start            (start),
+    .halted           (halted),
     .bs_valid         (bs_valid),
     .bs_data          (bs_data),
     .bs_ready         (bs_ready),
@@ -226,7 +231,8 @@
     .coef_address     (coef_write_address),
     .coef_data        (coef_write_data),
     .window_bits      (cavlc_window_bits),
-    .bit_position     (cavlc_bit_position)
+    .bit_position     (cavlc_bit_position),
+    .syntax_error     (syntax_error)
   );
 
   // transform and interpolator, fed from the permute result register
@@ -312,9 +318,7 @@
   );
 
   // register port bridge
-  logic         start;
   logic [11:0]  start_pc;
-  logic         halted;
   logic         error;
   logic [3:0][31:0] mbox;
   logic [15:0]  mbox_count;
@@ -342,6 +346,7 @@
     .start_pc           (start_pc),
     .halted             (halted),
     .error              (error),
+    .syntax_error       (syntax_error),
     .bs_end             (bs_end),
     .mbox               (mbox),
     .mbox_count         (mbox_count),
diff -ruN a/rtl/vdp_cavlc.sv b/rtl/vdp_cavlc.sv
--- a/rtl/vdp_cavlc.sv
+++ b/rtl/vdp_cavlc.sv
@@ -5,6 +5,8 @@
   input  logic         reset,
   input  logic         ports_enabled,
   input  logic         scan_en,
+  input  logic         start,
+  input  logic         halted,
   input  logic         bs_valid,
   input  logic [31:0]  bs_data,
   output logic         bs_ready,
@@ -31,7 +33,8 @@
   output logic [5:0]   coef_address,
   output logic [255:0] coef_data,
   output logic [6:0]   window_bits,
-  output logic [31:0]  bit_position
+  output logic [31:0]  bit_position,
+  output logic         syntax_error
 );
 
   // bitstream fifo and window
@@ -432,4 +435,108 @@
   assign coef_write = ex_cflush;
   assign coef_address = {~ex_coef_sel, ex_field};
 
+  // syntax errors
+  // They are found from the window front and the block state in parallel with
+  // the decoders, so that no decoder output lengthens their paths.
+  logic [15:0] front;
+  logic        ac_token;
+  logic        nc0_error;
+  logic        nc2_error;
+  logic        nc4_error;
+  logic        nc8_error;
+  logic        token_error;
+  logic        prefix_error;
+  logic        zeros_error;
+  logic        run_error;
+  logic        golomb_error;
+  logic        syntax_event;
+  logic        syntax_error_q;
+
+  assign front = window[63:48];
+
+  // coeff_token codes outside the table of nC, and 16 coefficients in an AC
+  // block. The chroma DC table holds every prefix and at most 4 coefficients.
+  assign ac_token = ex_block_type == 2'd1;
+  assign nc0_error = front[15:4] == 12'd0
+                   && (front[3:1] == 3'd0 || (ac_token && (front[3:0] == 4'd8 || (front[3:2] == 2'b01 && front[1:0] != 2'b11))));
+  assign nc2_error = front[15:3] == 13'd0 || (ac_token && front[15:4] == 12'd1);
+  assign nc4_error = front[15:9] == 7'd0 && (front[8:6] == 3'd0 || (ac_token && front[8:6] <= 3'd4));
+  assign nc8_error = front[15:10] == 6'b000010 || front[15:10] == 6'b000111 || (ac_token && front[15:12] == 4'hf);
+
+  // kept flat like the table select of the decoder, because nC arrives late
+  assign token_error = ex_block_type != 2'd2
+                     && ((ex_nc[4:3] != 2'b00 && nc8_error)
+                      || (ex_nc[4:2] == 3'b001 && nc4_error)
+                      || (ex_nc[4:1] == 4'b0001 && nc2_error)
+                      || (ex_nc[4:1] == 4'b0000 && nc0_error));
+
+  // level_prefix above 15
+  assign prefix_error = !trailing_one && front == 16'd0;
+
+  // total_zeros codes outside the table and zeros beyond the block
+  // The only missing code is nine zeros at TotalCoeff 1. In an AC block the last
+  // code of each table gives one zero too many, and TotalCoeff 16 has no table.
+  always_comb begin
+    zeros_error = 1'b0;
+    if (block_type_q == 2'd1) begin
+      unique case (total_coeff_q)
+        5'd1:             zeros_error = window[63:56] == 8'd0;
+        5'd2, 5'd3:       zeros_error = window[63:58] == 6'd0;
+        5'd4, 5'd5:       zeros_error = window[63:59] == 5'd0;
+        5'd6, 5'd7, 5'd8: zeros_error = window[63:58] == 6'd0;
+        5'd9:             zeros_error = window[63:59] == 5'b00001;
+        5'd10:            zeros_error = window[63:60] == 4'b0001;
+        5'd11:            zeros_error = window[63:61] == 3'b011;
+        5'd12:            zeros_error = window[63:61] == 3'b001;
+        5'd13:            zeros_error = window[63:62] == 2'b01;
+        5'd14:            zeros_error = window[63];
+        5'd16:            zeros_error = 1'b1;
+        default:          zeros_error = 1'b0;
+      endcase
+    end else if (block_type_q != 2'd2) begin
+      zeros_error = total_coeff_q == 5'd1 && window[63:55] == 9'd0;
+    end
+  end
+
+  // run_before above zerosLeft, or the missing code of eleven zeros
+  // Both begin with a run of zeros, and both occur only from zerosLeft 7 on.
+  always_comb begin
+    unique case (zeros_left_q)
+      4'd7:         run_error = window[63:60] == 4'd0;
+      4'd8:         run_error = window[63:59] == 5'd0;
+      4'd9:         run_error = window[63:58] == 6'd0;
+      4'd10:        run_error = window[63:57] == 7'd0;
+      4'd11:        run_error = window[63:56] == 8'd0;
+      4'd12:        run_error = window[63:55] == 9'd0;
+      4'd13:        run_error = window[63:54] == 10'd0;
+      4'd14, 4'd15: run_error = window[63:53] == 11'd0;
+      default:      run_error = 1'b0;
+    endcase
+  end
+
+  // ue(v) and se(v) above 31 leading zeros, from the prefix taken in ID
+  assign golomb_error = golomb_zeros_q == 5'd31 && !golomb_field_q[31];
+
+  always_comb begin
+    unique case (ex_function)
+      CV_CTOK:        syntax_event = token_error;
+      CV_CLVL:        syntax_event = prefix_error;
+      CV_CTZ:         syntax_event = zeros_error;
+      CV_CRUN:        syntax_event = run_error;
+      CV_CUE, CV_CSE: syntax_event = golomb_error;
+      default:        syntax_event = 1'b0;
+    endcase
+  end
+
+  // sticky flag on the ungated clock
+  // Every clock gate of the unit is closed while the core is halted, and START
+  // must still clear the flag then.
+  always_ff @(posedge clk)
+    if (reset | (halted & start))
+      syntax_error_q <= 1'b0;
+    else if (ex_valid & syntax_event)
+      syntax_error_q <= 1'b1;
+
+  assign syntax_error = syntax_error_q;
+
 endmodule
diff -ruN a/rtl/vdp_reg_bridge.sv b/rtl/vdp_reg_bridge.sv
--- a/rtl/vdp_reg_bridge.sv
+++ b/rtl/vdp_reg_bridge.sv
@@ -22,6 +22,7 @@
   output logic [11:0]  start_pc,
   input  logic         halted,
   input  logic         error,
+  input  logic         syntax_error,
   output logic         bs_end,
   input  logic [3:0][31:0] mbox,
   input  logic [15:0]  mbox_count,
@@ -239,7 +240,7 @@
     if (select_start)
       read_word = {20'd0, start_pc_q};
     if (select_status)
-      read_word = {29'd0, bs_end_q, error, halted};
+      read_word = {28'd0, syntax_error, bs_end_q, error, halted};
     if (select_bs_end)
       read_word = {31'd0, bs_end_q};
     if (select_mbox)
