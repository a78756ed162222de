module vdp_alu (
  // one-hot: add, sub, sll, slt, sltu, xor, srl or sra, or, and
  input  logic [8:0]  select,
  input  logic        arithmetic,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] result
);

  logic [31:0] sum;
  logic [31:0] difference;
  logic        less_signed;
  logic        less_unsigned;
  logic [31:0] shift_left;
  logic [31:0] shift_right;

  assign sum = a + b;
  assign difference = a - b;
  assign less_signed = $signed(a) < $signed(b);
  assign less_unsigned = a < b;
  assign shift_left = a << b[4:0];
  assign shift_right = 32'($signed({arithmetic & a[31], a}) >>> b[4:0]);

  assign result = ({32{select[0]}} & sum)
                | ({32{select[1]}} & difference)
                | ({32{select[2]}} & shift_left)
                | ({32{select[3]}} & {31'b0, less_signed})
                | ({32{select[4]}} & {31'b0, less_unsigned})
                | ({32{select[5]}} & (a ^ b))
                | ({32{select[6]}} & shift_right)
                | ({32{select[7]}} & (a | b))
                | ({32{select[8]}} & (a & b));

endmodule
