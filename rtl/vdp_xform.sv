module vdp_xform
  import vdp_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic         in_step,
  input  logic [1:0]   in_function,
  input  logic         in_dc,
  input  logic [2:0]   in_dc_element,
  input  logic [2:0]   in_dest,
  input  logic [5:0]   in_qp,
  input  logic [255:0] in_data,
  output logic         write,
  output logic [2:0]   write_dest,
  output logic [15:0]  write_mask,
  output logic [127:0] write_data
);

  // scale terms, packed as {term1_select, term2_select, term2_negate, term3_enable, term3_negate}
  function automatic logic [8:0] scale_terms(input logic [4:0] scale);
    case (scale)
      5'd10:   scale_terms = {3'b001, 3'b001, 1'b0, 1'b0, 1'b0};
      5'd11:   scale_terms = {3'b001, 3'b001, 1'b0, 1'b1, 1'b0};
      5'd13:   scale_terms = {3'b001, 3'b010, 1'b0, 1'b1, 1'b0};
      5'd14:   scale_terms = {3'b010, 3'b001, 1'b1, 1'b0, 1'b0};
      5'd18:   scale_terms = {3'b010, 3'b001, 1'b0, 1'b0, 1'b0};
      5'd20:   scale_terms = {3'b010, 3'b010, 1'b0, 1'b0, 1'b0};
      5'd23:   scale_terms = {3'b010, 3'b100, 1'b0, 1'b1, 1'b1};
      5'd25:   scale_terms = {3'b010, 3'b100, 1'b0, 1'b1, 1'b0};
      5'd29:   scale_terms = {3'b100, 3'b010, 1'b1, 1'b1, 1'b0};
      default: scale_terms = {3'b010, 3'b000, 1'b0, 1'b0, 1'b0};
    endcase
  endfunction

  // normAdjust4x4 by qP % 6 and position class 0 (both even), 1 (both odd) or 2
  function automatic logic [4:0] norm_adjust(input logic [2:0] remainder, input logic [1:0] position);
    logic [4:0] v0;
    logic [4:0] v1;
    logic [4:0] v2;
    case (remainder)
      3'd0:    {v0, v1, v2} = {5'd10, 5'd16, 5'd13};
      3'd1:    {v0, v1, v2} = {5'd11, 5'd18, 5'd14};
      3'd2:    {v0, v1, v2} = {5'd13, 5'd20, 5'd16};
      3'd3:    {v0, v1, v2} = {5'd14, 5'd23, 5'd18};
      3'd4:    {v0, v1, v2} = {5'd16, 5'd25, 5'd20};
      default: {v0, v1, v2} = {5'd18, 5'd29, 5'd23};
    endcase
    case (position)
      2'd1:    norm_adjust = v1;
      2'd2:    norm_adjust = v2;
      default: norm_adjust = v0;
    endcase
  endfunction

  // qP / 6 and qP % 6
  logic [3:0] qp_shift;
  logic [2:0] qp_remainder;

  always_comb begin
    qp_shift = '0;
    for (int n = 1; n <= 10; n++)
      if (in_qp >= 6'(6 * n))
        qp_shift = 4'(n);
  end

  assign qp_remainder = 3'(in_qp - 6'(qp_shift * 4'd6));

  // pipe_q[n] is set n cycles after step 0
  logic       start;
  logic [6:1] pipe_q;

  assign start = in_valid & ~in_step;

  always_ff @(posedge clk)
    if (reset)
      pipe_q <= '0;
    else
      pipe_q <= {pipe_q[5:1], start};

  // coefficient capture
  // Rows 0 and 2 are dequantized in the cycle after step 0 and rows 1 and 3 one cycle later,
  // so every dequantizer sees one scale class per cycle.
  logic         coef_enable;
  logic         coef_clk;
  logic [7:0][15:0] coef_now_q;
  logic [7:0][15:0] coef_next_q;
  logic [3:0][15:0] coef_row0;
  logic         chroma_dc;
  logic         dc_transform;
  logic [1:0]   function_q;
  logic [2:0]   dest_q;
  logic         dc_q;
  logic [3:0]   shift_q;
  logic [8:0]   even_terms_q;
  logic [8:0]   odd_terms_q;
  logic         keep_upper_q;
  logic         keep_lower_q;

  assign coef_enable = start | pipe_q[1];
  assign chroma_dc = in_function == XF_CDC;
  assign dc_transform = in_function != XF_REC;

  vdp_clock_gate u_coef_gate (
    .clk         (clk),
    .enable      (coef_enable | reset),
    .test_enable (scan_en),
    .gated_clk   (coef_clk)
  );

  // the chroma dc block arrives in raster order, so its scan elements 2 and 3 sit at 4 and 8
  assign coef_row0[0] = in_data[15:0];
  assign coef_row0[1] = in_data[31:16];
  assign coef_row0[2] = chroma_dc ? in_data[79:64] : in_data[47:32];
  assign coef_row0[3] = chroma_dc ? in_data[143:128] : in_data[63:48];

  always_ff @(posedge coef_clk) begin
    for (int k = 0; k < 4; k++) begin
      coef_now_q[k] <= pipe_q[1] ? coef_next_q[k] : coef_row0[k];
      coef_now_q[4 + k] <= pipe_q[1] ? coef_next_q[4 + k] : in_data[16 * (8 + k) +: 16];
      coef_next_q[k] <= in_data[16 * (4 + k) +: 16];
      coef_next_q[4 + k] <= in_data[16 * (12 + k) +: 16];
    end
    function_q <= in_function;
    dest_q <= in_dest;
    dc_q <= in_dc;
    shift_q <= qp_shift;
    if (pipe_q[1]) begin
      even_terms_q <= scale_terms(norm_adjust(qp_remainder, dc_transform ? 2'd0 : 2'd2));
      odd_terms_q <= scale_terms(norm_adjust(qp_remainder, dc_transform ? 2'd0 : 2'd1));
      keep_upper_q <= ~chroma_dc;
      keep_lower_q <= ~chroma_dc;
    end else begin
      even_terms_q <= scale_terms(norm_adjust(qp_remainder, 2'd0));
      odd_terms_q <= scale_terms(norm_adjust(qp_remainder, dc_transform ? 2'd0 : 2'd2));
      keep_upper_q <= 1'b1;
      keep_lower_q <= ~chroma_dc;
    end
  end

  // dequantization, half a block a cycle
  logic [7:0][17:0] product;
  logic [7:0][17:0] dequantized;
  logic [15:0]  dc_value;
  logic         dc_replace;

  for (genvar n = 0; n < 8; n++) begin : g_dequant
    logic [8:0] terms;

    assign terms = (n % 2 == 1 ? odd_terms_q : even_terms_q)
                 & {9{n < 4 ? keep_upper_q : keep_lower_q}};

    vdp_xform_dequant u_dequant (
      .coefficient  (coef_now_q[n]),
      .term1_select (terms[8:6]),
      .term2_select (terms[5:3]),
      .term2_negate (terms[2]),
      .term3_enable (terms[1]),
      .term3_negate (terms[0]),
      .shift        (shift_q),
      .product      (product[n])
    );

    // the reconstruction path keeps 16 bits, the dc paths keep the low 18 bits of the scaled value
    assign dequantized[n] = n == 0 && dc_replace ? {{2{dc_value[15]}}, dc_value}
                          : function_q == XF_REC ? {{2{product[n][15]}}, product[n][15:0]}
                          : product[n];
  end

  assign dc_value = in_data[128 + 16 * in_dc_element +: 16];
  assign dc_replace = pipe_q[1] & dc_q & (function_q == XF_REC);

  logic         dequant_clk;
  logic [7:0][17:0] dequant_q;
  logic [1:0]   dequant_function_q;
  logic [2:0]   dequant_dest_q;
  logic         dequant_dc_q;

  vdp_clock_gate u_dequant_gate (
    .clk         (clk),
    .enable      (pipe_q[1] | pipe_q[2] | reset),
    .test_enable (scan_en),
    .gated_clk   (dequant_clk)
  );

  always_ff @(posedge dequant_clk) begin
    dequant_q <= dequantized;
    dequant_function_q <= function_q;
    dequant_dest_q <= dest_q;
    dequant_dc_q <= dc_q;
  end

  // prediction, held until the last stage
  logic         prediction_enable;
  logic         prediction_clk;
  logic [127:0] prediction_q;

  assign prediction_enable = pipe_q[1] & (function_q == XF_REC);

  vdp_clock_gate u_prediction_gate (
    .clk         (clk),
    .enable      (prediction_enable | reset),
    .test_enable (scan_en),
    .gated_clk   (prediction_clk)
  );

  always_ff @(posedge prediction_clk)
    prediction_q <= in_data[127:0];

  // row transform, two rows a cycle
  logic [7:0][17:0] row;
  logic         row_hadamard;

  assign row_hadamard = dequant_function_q != XF_REC;

  for (genvar r = 0; r < 2; r++) begin : g_row
    vdp_xform_butterfly u_butterfly (
      .hadamard (row_hadamard),
      .in0      (dequant_q[4 * r]),
      .in1      (dequant_q[4 * r + 1]),
      .in2      (dequant_q[4 * r + 2]),
      .in3      (dequant_q[4 * r + 3]),
      .out0     (row[4 * r]),
      .out1     (row[4 * r + 1]),
      .out2     (row[4 * r + 2]),
      .out3     (row[4 * r + 3])
    );
  end

  logic         row_clk;
  logic [7:0][17:0] row_q;
  logic [1:0]   row_function_q;
  logic [2:0]   row_dest_q;
  logic         row_dc_q;

  vdp_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (pipe_q[2] | pipe_q[3] | reset),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_q <= row;
    row_function_q <= dequant_function_q;
    row_dest_q <= dequant_dest_q;
    row_dc_q <= dequant_dc_q;
  end

  // column transform, first level
  // Rows 0 and 2 give e and f, then rows 1 and 3 give h and g through the same adders.
  logic [3:0][18:0] column_sum;
  logic [3:0][18:0] column_difference;
  logic         column_halve;

  assign column_halve = pipe_q[4] & (row_function_q == XF_REC);

  for (genvar k = 0; k < 4; k++) begin : g_column
    logic [18:0] upper;
    logic [18:0] lower;

    assign upper = {row_q[k][17], row_q[k]};
    assign lower = {row_q[4 + k][17], row_q[4 + k]};
    assign column_sum[k] = upper + (column_halve ? {lower[18], lower[18:1]} : lower);
    assign column_difference[k] = (column_halve ? {upper[18], upper[18:1]} : upper) - lower;
  end

  logic         even_clk;
  logic [3:0][18:0] even_sum_q;
  logic [3:0][18:0] even_difference_q;
  logic [127:0] final_prediction_q;

  vdp_clock_gate u_even_gate (
    .clk         (clk),
    .enable      (pipe_q[3] | reset),
    .test_enable (scan_en),
    .gated_clk   (even_clk)
  );

  always_ff @(posedge even_clk) begin
    even_sum_q <= column_sum;
    even_difference_q <= column_difference;
    final_prediction_q <= prediction_q;
  end

  logic         odd_clk;
  logic [3:0][18:0] odd_sum_q;
  logic [3:0][18:0] odd_difference_q;
  logic [1:0]   odd_function_q;
  logic [2:0]   odd_dest_q;
  logic         odd_dc_q;

  vdp_clock_gate u_odd_gate (
    .clk         (clk),
    .enable      (pipe_q[4] | reset),
    .test_enable (scan_en),
    .gated_clk   (odd_clk)
  );

  always_ff @(posedge odd_clk) begin
    odd_sum_q <= column_sum;
    odd_difference_q <= column_difference;
    odd_function_q <= row_function_q;
    odd_dest_q <= row_dest_q;
    odd_dc_q <= row_dc_q;
  end

  // column transform, second level, with rounding and the prediction folded into one sum
  logic [15:0][7:0] pixel;
  logic [15:0][15:0] scaled;

  for (genvar n = 0; n < 16; n++) begin : g_lane
    localparam int I = n / 4;
    localparam int K = n % 4;

    logic [20:0] first;
    logic [20:0] second;
    logic [20:0] offset;
    logic [19:0] sum;

    assign first = I == 0 || I == 3 ? {{2{even_sum_q[K][18]}}, even_sum_q[K]}
                                    : {{2{even_difference_q[K][18]}}, even_difference_q[K]};
    assign second = I == 0 || I == 3 ? {{2{odd_sum_q[K][18]}}, odd_sum_q[K]}
                                     : {{2{odd_difference_q[K][18]}}, odd_difference_q[K]};

    always_comb
      case (odd_function_q)
        XF_REC:  offset = {7'd0, final_prediction_q[8 * n +: 8], 6'd32};
        XF_LDC:  offset = 21'd2;
        default: offset = 21'd0;
      endcase

    // bit 0 of the full sum is never a result bit
    assign sum = I < 2 ? 20'((first + second + offset) >> 1) : 20'((first - second + offset) >> 1);

    assign pixel[n] = sum[19] ? 8'd0 : (|sum[18:13]) ? 8'd255 : sum[12:5];
    assign scaled[n] = odd_function_q == XF_LDC ? sum[16:1] : sum[15:0];
  end

  // output register
  logic         output_enable;
  logic         output_clk;
  logic         second_half;
  logic         hold_enable;
  logic         hold_clk;
  logic [127:0] hold_q;
  logic         write_q;
  logic [2:0]   write_dest_q;
  logic [15:0]  write_mask_q;
  logic [127:0] write_data_q;
  logic [127:0] first_data;

  assign second_half = pipe_q[6] & (odd_function_q == XF_LDC);
  assign output_enable = pipe_q[5] | second_half;
  assign hold_enable = pipe_q[5] & (odd_function_q == XF_LDC);

  vdp_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_enable | reset),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk)
    for (int n = 0; n < 8; n++)
      hold_q[16 * n +: 16] <= scaled[8 + n];

  // chroma dc f00, f01, f10 and f11 come from lanes 0, 3, 1 and 2 and fill both halves
  always_comb
    case (odd_function_q)
      XF_REC:
        for (int n = 0; n < 16; n++)
          first_data[8 * n +: 8] = pixel[n];
      XF_LDC:
        for (int n = 0; n < 8; n++)
          first_data[16 * n +: 16] = scaled[n];
      default:
        first_data = {2{scaled[2], scaled[1], scaled[3], scaled[0]}};
    endcase

  vdp_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_enable | reset),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    write_data_q <= second_half ? hold_q : first_data;
    write_dest_q <= second_half ? odd_dest_q + 3'd1 : odd_dest_q;
    if (odd_function_q == XF_CDC)
      write_mask_q <= odd_dc_q ? 16'hFF00 : 16'h00FF;
    else
      write_mask_q <= 16'hFFFF;
  end

  always_ff @(posedge clk)
    if (reset)
      write_q <= 1'b0;
    else
      write_q <= output_enable;

  assign write = write_q;
  assign write_dest = write_dest_q;
  assign write_mask = write_mask_q;
  assign write_data = write_data_q;

endmodule
