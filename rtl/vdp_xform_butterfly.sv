module vdp_xform_butterfly (
  input  logic        hadamard,
  input  logic [17:0] in0,
  input  logic [17:0] in1,
  input  logic [17:0] in2,
  input  logic [17:0] in3,
  output logic [17:0] out0,
  output logic [17:0] out1,
  output logic [17:0] out2,
  output logic [17:0] out3
);

  logic [17:0] odd_low;
  logic [17:0] odd_high;
  logic [17:0] even_sum;
  logic [17:0] even_difference;
  logic [17:0] odd_sum;
  logic [17:0] odd_difference;

  // the hadamard transform is the integer butterfly without the halving
  assign odd_low = hadamard ? in1 : {in1[17], in1[17:1]};
  assign odd_high = hadamard ? in3 : {in3[17], in3[17:1]};

  assign even_sum = in0 + in2;
  assign even_difference = in0 - in2;
  assign odd_difference = odd_low - in3;
  assign odd_sum = in1 + odd_high;

  assign out0 = even_sum + odd_sum;
  assign out1 = even_difference + odd_difference;
  assign out2 = even_difference - odd_difference;
  assign out3 = even_sum - odd_sum;

endmodule
