module vdp_cavlc_total_zeros (
  input  logic [8:0] bits,
  input  logic [4:0] total_coeff,
  input  logic [1:0] block_type,
  output logic [3:0] length,
  output logic [3:0] total_zeros
);

  typedef struct packed {
    logic [3:0] length;
    logic [3:0] value;
  } code_t;

  code_t block_code;
  code_t chroma_code;
  logic  chroma_dc;
  logic  full_block;

  // total_zeros, ITU-T H.264 clause 9.2.3, tables 9-7 and 9-8 (4x4 blocks)
  always_comb begin
    block_code = '0;
    casez ({total_coeff[3:0], bits})
      // TotalCoeff 1
      {4'd1, 9'b000000001}: block_code = '{4'd9, 4'd15};
      {4'd1, 9'b000000010}: block_code = '{4'd9, 4'd14};
      {4'd1, 9'b000000011}: block_code = '{4'd9, 4'd13};
      {4'd1, 9'b00000010?}: block_code = '{4'd8, 4'd12};
      {4'd1, 9'b00000011?}: block_code = '{4'd8, 4'd11};
      {4'd1, 9'b0000010??}: block_code = '{4'd7, 4'd10};
      {4'd1, 9'b0000011??}: block_code = '{4'd7, 4'd9};
      {4'd1, 9'b000010???}: block_code = '{4'd6, 4'd8};
      {4'd1, 9'b000011???}: block_code = '{4'd6, 4'd7};
      {4'd1, 9'b00010????}: block_code = '{4'd5, 4'd6};
      {4'd1, 9'b00011????}: block_code = '{4'd5, 4'd5};
      {4'd1, 9'b0010?????}: block_code = '{4'd4, 4'd4};
      {4'd1, 9'b0011?????}: block_code = '{4'd4, 4'd3};
      {4'd1, 9'b010??????}: block_code = '{4'd3, 4'd2};
      {4'd1, 9'b011??????}: block_code = '{4'd3, 4'd1};
      {4'd1, 9'b1????????}: block_code = '{4'd1, 4'd0};
      // TotalCoeff 2
      {4'd2, 9'b000000???}: block_code = '{4'd6, 4'd14};
      {4'd2, 9'b000001???}: block_code = '{4'd6, 4'd13};
      {4'd2, 9'b000010???}: block_code = '{4'd6, 4'd12};
      {4'd2, 9'b000011???}: block_code = '{4'd6, 4'd11};
      {4'd2, 9'b00010????}: block_code = '{4'd5, 4'd10};
      {4'd2, 9'b00011????}: block_code = '{4'd5, 4'd9};
      {4'd2, 9'b0010?????}: block_code = '{4'd4, 4'd8};
      {4'd2, 9'b0011?????}: block_code = '{4'd4, 4'd7};
      {4'd2, 9'b0100?????}: block_code = '{4'd4, 4'd6};
      {4'd2, 9'b0101?????}: block_code = '{4'd4, 4'd5};
      {4'd2, 9'b011??????}: block_code = '{4'd3, 4'd4};
      {4'd2, 9'b100??????}: block_code = '{4'd3, 4'd3};
      {4'd2, 9'b101??????}: block_code = '{4'd3, 4'd2};
      {4'd2, 9'b110??????}: block_code = '{4'd3, 4'd1};
      {4'd2, 9'b111??????}: block_code = '{4'd3, 4'd0};
      // TotalCoeff 3
      {4'd3, 9'b000000???}: block_code = '{4'd6, 4'd13};
      {4'd3, 9'b000001???}: block_code = '{4'd6, 4'd11};
      {4'd3, 9'b00001????}: block_code = '{4'd5, 4'd12};
      {4'd3, 9'b00010????}: block_code = '{4'd5, 4'd10};
      {4'd3, 9'b00011????}: block_code = '{4'd5, 4'd9};
      {4'd3, 9'b0010?????}: block_code = '{4'd4, 4'd8};
      {4'd3, 9'b0011?????}: block_code = '{4'd4, 4'd5};
      {4'd3, 9'b0100?????}: block_code = '{4'd4, 4'd4};
      {4'd3, 9'b0101?????}: block_code = '{4'd4, 4'd0};
      {4'd3, 9'b011??????}: block_code = '{4'd3, 4'd7};
      {4'd3, 9'b100??????}: block_code = '{4'd3, 4'd6};
      {4'd3, 9'b101??????}: block_code = '{4'd3, 4'd3};
      {4'd3, 9'b110??????}: block_code = '{4'd3, 4'd2};
      {4'd3, 9'b111??????}: block_code = '{4'd3, 4'd1};
      // TotalCoeff 4
      {4'd4, 9'b00000????}: block_code = '{4'd5, 4'd12};
      {4'd4, 9'b00001????}: block_code = '{4'd5, 4'd11};
      {4'd4, 9'b00010????}: block_code = '{4'd5, 4'd10};
      {4'd4, 9'b00011????}: block_code = '{4'd5, 4'd0};
      {4'd4, 9'b0010?????}: block_code = '{4'd4, 4'd9};
      {4'd4, 9'b0011?????}: block_code = '{4'd4, 4'd7};
      {4'd4, 9'b0100?????}: block_code = '{4'd4, 4'd3};
      {4'd4, 9'b0101?????}: block_code = '{4'd4, 4'd2};
      {4'd4, 9'b011??????}: block_code = '{4'd3, 4'd8};
      {4'd4, 9'b100??????}: block_code = '{4'd3, 4'd6};
      {4'd4, 9'b101??????}: block_code = '{4'd3, 4'd5};
      {4'd4, 9'b110??????}: block_code = '{4'd3, 4'd4};
      {4'd4, 9'b111??????}: block_code = '{4'd3, 4'd1};
      // TotalCoeff 5
      {4'd5, 9'b00000????}: block_code = '{4'd5, 4'd11};
      {4'd5, 9'b00001????}: block_code = '{4'd5, 4'd9};
      {4'd5, 9'b0001?????}: block_code = '{4'd4, 4'd10};
      {4'd5, 9'b0010?????}: block_code = '{4'd4, 4'd8};
      {4'd5, 9'b0011?????}: block_code = '{4'd4, 4'd2};
      {4'd5, 9'b0100?????}: block_code = '{4'd4, 4'd1};
      {4'd5, 9'b0101?????}: block_code = '{4'd4, 4'd0};
      {4'd5, 9'b011??????}: block_code = '{4'd3, 4'd7};
      {4'd5, 9'b100??????}: block_code = '{4'd3, 4'd6};
      {4'd5, 9'b101??????}: block_code = '{4'd3, 4'd5};
      {4'd5, 9'b110??????}: block_code = '{4'd3, 4'd4};
      {4'd5, 9'b111??????}: block_code = '{4'd3, 4'd3};
      // TotalCoeff 6
      {4'd6, 9'b000000???}: block_code = '{4'd6, 4'd10};
      {4'd6, 9'b000001???}: block_code = '{4'd6, 4'd0};
      {4'd6, 9'b00001????}: block_code = '{4'd5, 4'd1};
      {4'd6, 9'b0001?????}: block_code = '{4'd4, 4'd8};
      {4'd6, 9'b001??????}: block_code = '{4'd3, 4'd9};
      {4'd6, 9'b010??????}: block_code = '{4'd3, 4'd7};
      {4'd6, 9'b011??????}: block_code = '{4'd3, 4'd6};
      {4'd6, 9'b100??????}: block_code = '{4'd3, 4'd5};
      {4'd6, 9'b101??????}: block_code = '{4'd3, 4'd4};
      {4'd6, 9'b110??????}: block_code = '{4'd3, 4'd3};
      {4'd6, 9'b111??????}: block_code = '{4'd3, 4'd2};
      // TotalCoeff 7
      {4'd7, 9'b000000???}: block_code = '{4'd6, 4'd9};
      {4'd7, 9'b000001???}: block_code = '{4'd6, 4'd0};
      {4'd7, 9'b00001????}: block_code = '{4'd5, 4'd1};
      {4'd7, 9'b0001?????}: block_code = '{4'd4, 4'd7};
      {4'd7, 9'b001??????}: block_code = '{4'd3, 4'd8};
      {4'd7, 9'b010??????}: block_code = '{4'd3, 4'd6};
      {4'd7, 9'b011??????}: block_code = '{4'd3, 4'd4};
      {4'd7, 9'b100??????}: block_code = '{4'd3, 4'd3};
      {4'd7, 9'b101??????}: block_code = '{4'd3, 4'd2};
      {4'd7, 9'b11???????}: block_code = '{4'd2, 4'd5};
      // TotalCoeff 8
      {4'd8, 9'b000000???}: block_code = '{4'd6, 4'd8};
      {4'd8, 9'b000001???}: block_code = '{4'd6, 4'd0};
      {4'd8, 9'b00001????}: block_code = '{4'd5, 4'd2};
      {4'd8, 9'b0001?????}: block_code = '{4'd4, 4'd1};
      {4'd8, 9'b001??????}: block_code = '{4'd3, 4'd7};
      {4'd8, 9'b010??????}: block_code = '{4'd3, 4'd6};
      {4'd8, 9'b011??????}: block_code = '{4'd3, 4'd3};
      {4'd8, 9'b10???????}: block_code = '{4'd2, 4'd5};
      {4'd8, 9'b11???????}: block_code = '{4'd2, 4'd4};
      // TotalCoeff 9
      {4'd9, 9'b000000???}: block_code = '{4'd6, 4'd1};
      {4'd9, 9'b000001???}: block_code = '{4'd6, 4'd0};
      {4'd9, 9'b00001????}: block_code = '{4'd5, 4'd7};
      {4'd9, 9'b0001?????}: block_code = '{4'd4, 4'd2};
      {4'd9, 9'b001??????}: block_code = '{4'd3, 4'd5};
      {4'd9, 9'b01???????}: block_code = '{4'd2, 4'd6};
      {4'd9, 9'b10???????}: block_code = '{4'd2, 4'd4};
      {4'd9, 9'b11???????}: block_code = '{4'd2, 4'd3};
      // TotalCoeff 10
      {4'd10, 9'b00000????}: block_code = '{4'd5, 4'd1};
      {4'd10, 9'b00001????}: block_code = '{4'd5, 4'd0};
      {4'd10, 9'b0001?????}: block_code = '{4'd4, 4'd6};
      {4'd10, 9'b001??????}: block_code = '{4'd3, 4'd2};
      {4'd10, 9'b01???????}: block_code = '{4'd2, 4'd5};
      {4'd10, 9'b10???????}: block_code = '{4'd2, 4'd4};
      {4'd10, 9'b11???????}: block_code = '{4'd2, 4'd3};
      // TotalCoeff 11
      {4'd11, 9'b0000?????}: block_code = '{4'd4, 4'd0};
      {4'd11, 9'b0001?????}: block_code = '{4'd4, 4'd1};
      {4'd11, 9'b001??????}: block_code = '{4'd3, 4'd2};
      {4'd11, 9'b010??????}: block_code = '{4'd3, 4'd3};
      {4'd11, 9'b011??????}: block_code = '{4'd3, 4'd5};
      {4'd11, 9'b1????????}: block_code = '{4'd1, 4'd4};
      // TotalCoeff 12
      {4'd12, 9'b0000?????}: block_code = '{4'd4, 4'd0};
      {4'd12, 9'b0001?????}: block_code = '{4'd4, 4'd1};
      {4'd12, 9'b001??????}: block_code = '{4'd3, 4'd4};
      {4'd12, 9'b01???????}: block_code = '{4'd2, 4'd2};
      {4'd12, 9'b1????????}: block_code = '{4'd1, 4'd3};
      // TotalCoeff 13
      {4'd13, 9'b000??????}: block_code = '{4'd3, 4'd0};
      {4'd13, 9'b001??????}: block_code = '{4'd3, 4'd1};
      {4'd13, 9'b01???????}: block_code = '{4'd2, 4'd3};
      {4'd13, 9'b1????????}: block_code = '{4'd1, 4'd2};
      // TotalCoeff 14
      {4'd14, 9'b00???????}: block_code = '{4'd2, 4'd0};
      {4'd14, 9'b01???????}: block_code = '{4'd2, 4'd1};
      {4'd14, 9'b1????????}: block_code = '{4'd1, 4'd2};
      // TotalCoeff 15
      {4'd15, 9'b0????????}: block_code = '{4'd1, 4'd0};
      {4'd15, 9'b1????????}: block_code = '{4'd1, 4'd1};
      default: ;
    endcase
  end

  // table 9-9 (a), chroma DC 4:2:0
  always_comb begin
    chroma_code = '0;
    casez ({total_coeff, bits[8:6]})
      {5'd1, 3'b1??}: chroma_code = '{4'd1, 4'd0};
      {5'd1, 3'b01?}: chroma_code = '{4'd2, 4'd1};
      {5'd1, 3'b001}: chroma_code = '{4'd3, 4'd2};
      {5'd1, 3'b000}: chroma_code = '{4'd3, 4'd3};
      {5'd2, 3'b1??}: chroma_code = '{4'd1, 4'd0};
      {5'd2, 3'b01?}: chroma_code = '{4'd2, 4'd1};
      {5'd2, 3'b00?}: chroma_code = '{4'd2, 4'd2};
      {5'd3, 3'b1??}: chroma_code = '{4'd1, 4'd0};
      {5'd3, 3'b0??}: chroma_code = '{4'd1, 4'd1};
      default: ;
    endcase
  end

  // no bits when the block is empty or full
  assign chroma_dc = block_type == 2'd2;
  always_comb begin
    unique case (block_type)
      2'd1: full_block = total_coeff == 5'd15;
      2'd2: full_block = total_coeff == 5'd4;
      default: full_block = total_coeff == 5'd16;
    endcase
  end

  always_comb begin
    if (total_coeff == 5'd0 || full_block) begin
      length = 4'd0;
      total_zeros = 4'd0;
    end else if (chroma_dc) begin
      length = chroma_code.length;
      total_zeros = chroma_code.value;
    end else begin
      length = block_code.length;
      total_zeros = block_code.value;
    end
  end

endmodule
