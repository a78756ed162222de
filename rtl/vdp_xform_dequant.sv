module vdp_xform_dequant (
  input  logic [15:0] coefficient,
  input  logic [2:0]  term1_select,
  input  logic [2:0]  term2_select,
  input  logic        term2_negate,
  input  logic        term3_enable,
  input  logic        term3_negate,
  input  logic [3:0]  shift,
  output logic [17:0] product
);

  logic [17:0] value;
  logic [17:0] term1;
  logic [17:0] term2;
  logic [17:0] term3;
  logic [17:0] sum;

  assign value = {{2{coefficient[15]}}, coefficient};

  // scale factor as at most three signed powers of two
  assign term1 = ({18{term1_select[0]}} & (value << 3))
               | ({18{term1_select[1]}} & (value << 4))
               | ({18{term1_select[2]}} & (value << 5));
  assign term2 = (({18{term2_select[0]}} & (value << 1))
                | ({18{term2_select[1]}} & (value << 2))
                | ({18{term2_select[2]}} & (value << 3))) ^ {18{term2_negate}};
  assign term3 = ({18{term3_enable}} & value) ^ {18{term3_negate}};

  // the two inversions never coincide, so one carry completes the negation
  assign sum = term1 + term2 + term3 + {17'd0, term2_negate | term3_negate};

  assign product = sum << shift;

endmodule
