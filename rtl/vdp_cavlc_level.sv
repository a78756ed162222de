module vdp_cavlc_level (
  input  logic [27:0] bits,
  input  logic [2:0]  suffix_length,
  input  logic        trailing_one,
  input  logic        adjust,
  output logic [4:0]  length,
  output logic [15:0] level,
  output logic [2:0]  next_suffix_length
);

  logic [3:0]  prefix;
  logic [15:0] first_one;
  logic [4:0]  code_length;
  logic [5:0]  following;
  logic [9:0]  regular_code;
  logic [11:0] half;
  logic [11:0] half_plus_one;
  logic [11:0] half_plus_two;
  logic [15:0] regular_level;
  logic [12:0] escape_code;
  logic [15:0] escape_level;
  logic [2:0]  base_suffix_length;
  logic        increment;

  // level_prefix, ITU-T H.264 clause 9.2.2.1, clipped at 15
  vdp_cavlc_leading_zeros #(.COUNT_WIDTH(4)) u_prefix (
    .bits      (bits[27:13]),
    .first_one (first_one),
    .count     (prefix)
  );

  // the length is a select of per-prefix lengths by the one-hot prefix, to
  // keep an adder off the window loop
  always_comb begin
    code_length = '0;
    for (int i = 0; i < 16; i++)
      if (first_one[i]) begin
        if (i == 15)
          code_length = code_length | 5'd28;
        else if (i == 14 && suffix_length == 3'd0)
          code_length = code_length | 5'd19;
        else
          code_length = code_length | (5'(i + 1) + 5'(suffix_length));
      end
  end

  // below the escapes levelCode is the prefix followed by the suffix bits, so
  // it needs no adder; the +2 after fewer than three trailing ones is added to
  // levelCode / 2
  assign following = bits[5'd26 - 5'(prefix) -: 6];
  assign regular_code = {prefix, following} >> (3'd6 - suffix_length);

  assign half = {3'b0, regular_code[9:1]};
  assign half_plus_one = half + 12'd1;
  assign half_plus_two = half + 12'd2;

  // even codes give (levelCode + 2) / 2, odd codes -(levelCode + 1) / 2
  always_comb begin
    if (regular_code[0])
      regular_level = {4'hf, ~(adjust ? half_plus_one : half)};
    else
      regular_level = {4'h0, adjust ? half_plus_two : half_plus_one};
  end

  // escapes read their suffix at fixed positions, in parallel with the prefix
  always_comb begin
    if (prefix == 4'd15)
      escape_code = (13'd15 << suffix_length) + {1'b0, bits[11:0]} + (suffix_length == 3'd0 ? 13'd15 : 13'd0);
    else
      escape_code = 13'd14 + {9'b0, bits[12:9]};
    if (adjust)
      escape_code = escape_code + 13'd2;
  end

  assign escape_level = escape_code[0] ? ~{4'b0, escape_code[12:1]} : {4'b0, escape_code[12:1]} + 16'd1;

  always_comb begin
    if (trailing_one) begin
      length = 5'd1;
      level = bits[27] ? 16'hffff : 16'h0001;
    end else begin
      length = code_length;
      level = prefix == 4'd15 || (prefix == 4'd14 && suffix_length == 3'd0) ? escape_level : regular_level;
    end
  end

  // suffixLength update: |levelVal| > (3 << (suffixLength - 1)) is the same as
  // levelCode >= (3 << suffixLength), which depends on the prefix and the +2 only,
  // because the +2 comes only while suffixLength is still 0 or 1
  assign base_suffix_length = suffix_length == 3'd0 ? 3'd1 : suffix_length;

  always_comb begin
    if (suffix_length == 3'd0)
      increment = prefix >= 4'd6 || (adjust && prefix >= 4'd4);
    else
      increment = prefix >= 4'd3 || (adjust && prefix == 4'd2);
  end

  always_comb begin
    if (trailing_one)
      next_suffix_length = suffix_length;
    else if (increment && base_suffix_length < 3'd6)
      next_suffix_length = base_suffix_length + 3'd1;
    else
      next_suffix_length = base_suffix_length;
  end

endmodule
