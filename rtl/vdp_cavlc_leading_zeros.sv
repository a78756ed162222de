module vdp_cavlc_leading_zeros #(
  parameter int COUNT_WIDTH = 4,
  parameter int WIDTH = (1 << COUNT_WIDTH) - 1
) (
  input  logic [WIDTH-1:0]       bits,
  output logic [WIDTH:0]         first_one,
  output logic [COUNT_WIDTH-1:0] count
);

  logic [WIDTH-1:0] stream;
  logic [WIDTH:0]   seen;

  // bits[WIDTH-1] comes first; all zero counts as WIDTH
  always_comb
    for (int i = 0; i < WIDTH; i++)
      stream[i] = bits[WIDTH - 1 - i];

  // seen[i] is set when a one comes before position i, as a parallel prefix
  always_comb begin
    seen = {stream, 1'b0};
    for (int level = 0; level < COUNT_WIDTH; level++)
      seen = seen | (seen << (1 << level));
  end

  assign first_one = {1'b1, stream} & ~seen;

  always_comb begin
    count = '0;
    for (int i = 1; i <= WIDTH; i++)
      for (int b = 0; b < COUNT_WIDTH; b++)
        if (((i >> b) & 1) == 1)
          count[b] = count[b] | first_one[i];
  end

endmodule
