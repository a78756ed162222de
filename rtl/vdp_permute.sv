module vdp_permute (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  // operands, loaded at the end of ID
  input  logic              operand_load,
  input  logic [127:0]      operand_a_next,
  input  logic [127:0]      operand_b_next,

  // one-hot selects, registered with the operands
  // 0 operand, 1 own result, 2 reference bank 0, 3 reference bank 1, 4 coefficient word
  input  logic [4:0]        low_select,
  input  logic [4:0]        high_select,
  // 0 move, 1 transpose half 0, 2 transpose half 1, 3 zigzag half 0, 4 zigzag half 1, 5 align
  input  logic [5:0]        function_select,
  input  logic [3:0]        shift,

  // memory data arriving in EX
  input  logic [1:0][127:0] ref_data,
  input  logic [255:0]      coef_data,

  input  logic              result_load,
  output logic [127:0]      operand_high,
  output logic [255:0]      result
);

  // raster position of scan index k in nibble k
  localparam logic [63:0] ZIGZAG = 64'hfeb7_adc9_6325_8410;

  logic         operand_clk;
  logic         result_clk;
  logic [127:0] operand_a_q;
  logic [127:0] operand_b_q;
  logic [255:0] result_q;

  // operand registers
  vdp_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (operand_load | reset),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_a_q <= operand_a_next;
    operand_b_q <= operand_b_next;
  end

  // operand pair with the result bypass
  logic [127:0] pair_low;
  logic [127:0] pair_high;
  logic [255:0] operand_pair;

  assign pair_low = ({128{low_select[0]}} & operand_a_q)
                  | ({128{low_select[1]}} & result_q[127:0])
                  | ({128{low_select[2]}} & ref_data[0])
                  | ({128{low_select[3]}} & ref_data[1])
                  | ({128{low_select[4]}} & coef_data[127:0]);

  assign pair_high = ({128{high_select[0]}} & operand_b_q)
                   | ({128{high_select[1]}} & result_q[127:0])
                   | ({128{high_select[2]}} & ref_data[0])
                   | ({128{high_select[3]}} & ref_data[1])
                   | ({128{high_select[4]}} & coef_data[255:128]);

  assign operand_pair = {pair_high, pair_low};
  assign operand_high = pair_high;

  // transpose, zigzag and byte align
  logic [255:0] transposed;
  logic [255:0] zigzag;
  logic [255:0] aligned;

  for (genvar k = 0; k < 16; k++) begin : g_element
    assign transposed[16*k +: 16] = operand_pair[16*(4*(k%4) + k/4) +: 16];
    assign zigzag[16*ZIGZAG[4*k +: 4] +: 16] = operand_pair[16*k +: 16];
  end

  assign aligned = operand_pair >> {shift, 3'b000};

  // function select
  logic [255:0] permuted;

  assign permuted[127:0] = ({128{function_select[0]}} & operand_pair[127:0])
                         | ({128{function_select[1]}} & transposed[127:0])
                         | ({128{function_select[2]}} & transposed[255:128])
                         | ({128{function_select[3]}} & zigzag[127:0])
                         | ({128{function_select[4]}} & zigzag[255:128])
                         | ({128{function_select[5]}} & aligned[127:0]);

  assign permuted[255:128] = ({128{function_select[0]}} & operand_pair[255:128])
                           | ({128{function_select[1] | function_select[2]}} & transposed[255:128])
                           | ({128{function_select[3] | function_select[4]}} & zigzag[255:128])
                           | ({128{function_select[5]}} & aligned[255:128]);

  // result register
  vdp_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_load | reset),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk)
    result_q <= permuted;

  assign result = result_q;

endmodule
