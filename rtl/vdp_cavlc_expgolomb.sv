module vdp_cavlc_expgolomb (
  input  logic [63:1] bits,
  output logic [4:0]  zeros,
  output logic [31:0] field
);

  // leading zeros of ue(v), ITU-T H.264 clause 9.1, at most 31
  always_comb begin
    zeros = 5'd31;
    for (int i = 30; i >= 0; i--)
      if (bits[63 - i])
        zeros = 5'(i);
  end

  // the 2 * zeros + 1 bits of the code right-aligned, which is codeNum + 1
  assign field = 32'(bits[63:1] >> {~zeros, 1'b0});

endmodule
