module vdp_interp
  import vdp_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic         in_chroma,
  input  logic         in_first,
  input  logic [2:0]   in_dx,
  input  logic [2:0]   in_dy,
  input  logic [1:0]   in_group,
  input  logic [2:0]   in_dest,
  input  logic [255:0] in_data,
  output logic         write,
  output logic [2:0]   write_dest,
  output logic [15:0]  write_mask,
  output logic [127:0] write_data
);

  localparam int LANES = INTERP_LANES;
  localparam int SPAN = LANES + 5;
  localparam int COLUMNS = LANES + 1;

  function automatic logic [7:0] clip(input logic [9:0] value);
    clip = value[9] ? 8'd0 : value[8] ? 8'd255 : value[7:0];
  endfunction

  // rows of the partition, saturating at the first row that completes a luma result
  logic [2:0] row_count_q;
  logic [2:0] row_index;
  logic       produce;

  assign row_index = in_first ? 3'd0 : row_count_q;
  assign produce = in_chroma ? row_index != 3'd0 : row_index == 3'd5;

  always_ff @(posedge clk)
    if (reset)
      row_count_q <= '0;
    else if (in_valid)
      row_count_q <= row_index == 3'd5 ? 3'd5 : row_index + 3'd1;

  logic       valid_q;
  logic [4:1] produce_q;

  always_ff @(posedge clk)
    if (reset) begin
      valid_q <= 1'b0;
      produce_q <= '0;
    end else begin
      valid_q <= in_valid;
      produce_q <= {produce_q[3:1], in_valid & produce};
    end

  // window capture
  // A chroma row is placed two bytes up, so that both kinds keep column x0 at byte 2 of the history.
  logic                  capture_clk;
  logic [SPAN-1:0][7:0]  window_q;
  logic                  chroma1_q;
  logic [2:0]            dx1_q;
  logic [2:0]            dy1_q;
  logic [1:0]            group1_q;
  logic [2:0]            dest1_q;

  vdp_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (in_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    for (int p = 0; p < SPAN; p++)
      if (in_chroma && p >= 2 && p <= LANES + 2)
        window_q[p] <= in_data[8 * (p - 2) +: 8];
      else
        window_q[p] <= in_data[8 * p +: 8];
    chroma1_q <= in_chroma;
    dx1_q <= in_dx;
    dy1_q <= in_dy;
    group1_q <= in_group;
    dest1_q <= in_dest;
  end

  // horizontal intermediates of the current row
  logic [COLUMNS-1:0][7:0]  current;
  logic [LANES-1:0][14:0]   current_b1;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_current
    assign current[c] = window_q[c + 2];
  end

  for (genvar i = 0; i < LANES; i++) begin : g_horizontal
    logic [8:0] outer;
    logic [8:0] near;
    logic [8:0] center;

    assign outer = {1'b0, window_q[i]} + {1'b0, window_q[i + 5]};
    assign near = {1'b0, window_q[i + 1]} + {1'b0, window_q[i + 4]};
    assign center = {1'b0, window_q[i + 2]} + {1'b0, window_q[i + 3]};
    assign current_b1[i] = {6'd0, outer} + {2'd0, center, 4'd0} + {4'd0, center, 2'd0}
                         - {4'd0, near, 2'd0} - {6'd0, near};
  end

  // history of the last five rows, row 1 the newest
  // Row 5 keeps no b1. Its share of the centre sum travels in next_q, the centre sum of the next
  // row less its two newest rows, so the long sum is done a row ahead of the cycle that needs it.
  logic                          history_clk;
  logic [5:1][COLUMNS-1:0][7:0]  sample_q;
  logic [4:1][LANES-1:0][14:0]   b1_q;
  logic [LANES-1:0][19:0]        next_q;
  logic [LANES-1:0][19:0]        next_partial;

  for (genvar i = 0; i < LANES; i++) begin : g_next
    logic [19:0] oldest;
    logic [19:0] near;
    logic [17:0] center;

    assign oldest = {{5{b1_q[4][i][14]}}, b1_q[4][i]};
    assign near = {{5{b1_q[3][i][14]}}, b1_q[3][i]};
    assign center = {{3{b1_q[2][i][14]}}, b1_q[2][i]} + {{3{b1_q[1][i][14]}}, b1_q[1][i]};
    assign next_partial[i] = oldest + {center[15:0], 4'd0} + {center, 2'd0}
                           - {near[17:0], 2'd0} - near + 20'd512;
  end

  vdp_clock_gate u_history_gate (
    .clk         (clk),
    .enable      (valid_q | reset),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk) begin
    sample_q <= {sample_q[4:1], current};
    b1_q <= {b1_q[3:1], current_b1};
    next_q <= next_partial;
  end

  // vertical intermediates, with the rounding constants added here
  logic [COLUMNS-1:0][14:0] vertical;
  logic [LANES-1:0][19:0]   centre_partial;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_vertical
    logic [8:0] outer;
    logic [8:0] near;
    logic [8:0] center;

    assign outer = {1'b0, sample_q[5][c]} + {1'b0, current[c]};
    assign near = {1'b0, sample_q[4][c]} + {1'b0, sample_q[1][c]};
    assign center = {1'b0, sample_q[3][c]} + {1'b0, sample_q[2][c]};
    assign vertical[c] = {6'd0, outer} + {2'd0, center, 4'd0} + {4'd0, center, 2'd0}
                       - {4'd0, near, 2'd0} - {6'd0, near} + 15'd16;
  end

  // The current row's b1 is not ready yet, so the centre sum leaves it for the next stage.
  for (genvar i = 0; i < LANES; i++) begin : g_centre
    logic [19:0] newest;

    assign newest = {{5{b1_q[1][i][14]}}, b1_q[1][i]};
    assign centre_partial[i] = next_q[i] - {newest[17:0], 2'd0} - newest;
  end

  // chroma, horizontal step on the previous and current rows
  logic [LANES-1:0][10:0] chroma_top;
  logic [LANES-1:0][10:0] chroma_bottom;

  for (genvar i = 0; i < LANES; i++) begin : g_chroma
    logic [10:0] top_step;
    logic [10:0] bottom_step;

    // both results lie in 0 to 2040, so 11-bit wrapping arithmetic is exact
    assign top_step = {3'd0, sample_q[1][i + 1]} - {3'd0, sample_q[1][i]};
    assign bottom_step = {3'd0, current[i + 1]} - {3'd0, current[i]};
    assign chroma_top[i] = {sample_q[1][i], 3'd0} + ({11{dx1_q[0]}} & top_step)
                         + ({11{dx1_q[1]}} & {top_step[9:0], 1'b0}) + ({11{dx1_q[2]}} & {top_step[8:0], 2'd0});
    assign chroma_bottom[i] = {current[i], 3'd0} + ({11{dx1_q[0]}} & bottom_step)
                            + ({11{dx1_q[1]}} & {bottom_step[9:0], 1'b0}) + ({11{dx1_q[2]}} & {bottom_step[8:0], 2'd0});
  end

  // second stage registers, shared with the chroma intermediates
  logic                      second_clk;
  logic [LANES-1:0][19:0]    centre_q;
  logic [COLUMNS-1:0][14:0]  vertical_q;
  logic                      chroma2_q;
  logic [1:0]                dx2_q;
  logic [2:0]                dy2_q;
  logic [1:0]                group2_q;
  logic [2:0]                dest2_q;

  vdp_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (produce_q[1] | reset),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    for (int i = 0; i < LANES; i++)
      centre_q[i] <= chroma1_q ? {9'd0, chroma_top[i]} : centre_partial[i];
    for (int c = 0; c < COLUMNS; c++)
      vertical_q[c] <= chroma1_q && c < LANES ? {4'd0, chroma_bottom[c]} : vertical[c];
    chroma2_q <= chroma1_q;
    dx2_q <= dx1_q[1:0];
    dy2_q <= dy1_q;
    group2_q <= group1_q;
    dest2_q <= dest1_q;
  end

  // centre and vertical half samples, chroma vertical step, operand select
  // The row pushed at the end of the previous stage moves the output row to history rows 4 and 3.
  logic [COLUMNS-1:0][7:0] h;
  logic [LANES-1:0][7:0]   first;
  logic [LANES-1:0][7:0]   second;

  for (genvar c = 0; c < COLUMNS; c++) begin : g_half
    assign h[c] = clip(vertical_q[c][14:5]);
  end

  for (genvar i = 0; i < LANES; i++) begin : g_select
    logic [7:0]  b;
    logic [7:0]  s;
    logic [7:0]  early_first;
    logic [7:0]  early_second;
    logic [7:0]  j;
    logic [13:0] step;
    logic [7:0]  chroma;

    assign b = clip(10'((b1_q[4][i] + 15'd16) >> 5));
    assign s = clip(10'((b1_q[3][i] + 15'd16) >> 5));

    always_comb
      case ({dx2_q, dy2_q[1:0]})
        4'b00_11:                               early_first = sample_q[3][i];
        4'b11_00:                               early_first = sample_q[4][i + 1];
        4'b01_11, 4'b10_11, 4'b11_11:           early_first = s;
        4'b01_01, 4'b10_00, 4'b10_01, 4'b11_01: early_first = b;
        default:                                early_first = sample_q[4][i];
      endcase

    assign early_second = dx2_q == 2'd0 ? sample_q[4][i] : b;

    // history row 1 now holds this instruction's own row
    assign j = clip(10'((centre_q[i] + {{5{b1_q[1][i][14]}}, b1_q[1][i]}) >> 10));

    // the blend lies in 0 to 16352, so 14-bit wrapping arithmetic is exact
    assign step = {3'd0, vertical_q[i][10:0]} - {3'd0, centre_q[i][10:0]};
    assign chroma = 8'(({centre_q[i][10:0], 3'd0} + ({14{dy2_q[0]}} & step) + ({14{dy2_q[1]}} & {step[12:0], 1'b0})
                      + ({14{dy2_q[2]}} & {step[11:0], 2'd0}) + 14'd32) >> 6);

    always_comb
      if (chroma2_q)
        first[i] = chroma;
      else if (dy2_q[1:0] == 2'd2)
        first[i] = dx2_q[1:0] == 2'd0 ? h[i] : j;
      else
        first[i] = early_first;

    always_comb
      if (chroma2_q)
        second[i] = chroma;
      else if (dy2_q[1:0] == 2'd0)
        second[i] = early_second;
      else
        case (dx2_q[1:0])
          2'd2:    second[i] = j;
          2'd3:    second[i] = h[i + 1];
          default: second[i] = h[i];
        endcase
  end

  logic                   third_clk;
  logic [LANES-1:0][7:0]  first_q;
  logic [LANES-1:0][7:0]  second_q;
  logic [1:0]             group3_q;
  logic [2:0]             dest3_q;

  vdp_clock_gate u_third_gate (
    .clk         (clk),
    .enable      (produce_q[2] | reset),
    .test_enable (scan_en),
    .gated_clk   (third_clk)
  );

  always_ff @(posedge third_clk) begin
    first_q <= first;
    second_q <= second;
    group3_q <= group2_q;
    dest3_q <= dest2_q;
  end

  // rounded average; a single operand is taken as its own average
  logic [LANES-1:0][7:0] average;

  for (genvar i = 0; i < LANES; i++) begin : g_average
    assign average[i] = 8'(({1'b0, first_q[i]} + {1'b0, second_q[i]} + 9'd1) >> 1);
  end

  // This stage only delays the result, because the write slot is fixed at EX + 6.
  logic                   fourth_clk;
  logic [LANES-1:0][7:0]  average_q;
  logic [1:0]             group4_q;
  logic [2:0]             dest4_q;

  vdp_clock_gate u_fourth_gate (
    .clk         (clk),
    .enable      (produce_q[3] | reset),
    .test_enable (scan_en),
    .gated_clk   (fourth_clk)
  );

  always_ff @(posedge fourth_clk) begin
    average_q <= average;
    group4_q <= group3_q;
    dest4_q <= dest3_q;
  end

  // output register
  // The lanes are repeated across the word and the mask selects the group.
  logic                   output_clk;
  logic                   write_q;
  logic [2:0]             write_dest_q;
  logic [15:0]            write_mask_q;
  logic [LANES-1:0][7:0]  write_lanes_q;

  vdp_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (produce_q[4] | reset),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    write_lanes_q <= average_q;
    write_dest_q <= dest4_q;
    write_mask_q <= 16'({LANES{1'b1}} << (group4_q * LANES));
  end

  always_ff @(posedge clk)
    if (reset)
      write_q <= 1'b0;
    else
      write_q <= produce_q[4];

  assign write = write_q;
  assign write_dest = write_dest_q;
  assign write_mask = write_mask_q;
  assign write_data = {(16 / LANES){write_lanes_q}};

endmodule
