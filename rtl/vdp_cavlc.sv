module vdp_cavlc
  import vdp_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         ports_enabled,
  input  logic         scan_en,
  input  logic         bs_valid,
  input  logic [31:0]  bs_data,
  output logic         bs_ready,
  input  logic         bs_end,
  // the issue check depends on neither the issue decision nor the level kind
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         id_valid,
  input  logic [1:0]   id_level_kind,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0]   id_function,
  input  logic [4:0]   id_bits,
  output logic         id_ready,
  input  logic         ex_valid,
  input  logic [2:0]   ex_function,
  input  logic [1:0]   ex_block_type,
  // nC is only compared against 2, 4 and 8
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4:0]   ex_nc,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [4:0]   ex_field,
  input  logic         ex_coef_sel,
  output logic [31:0]  result,
  output logic         coef_write,
  output logic [5:0]   coef_address,
  output logic [255:0] coef_data,
  output logic [6:0]   window_bits,
  output logic [31:0]  bit_position
);

  // bitstream fifo and window
  logic [31:0] head;
  logic        head_valid;
  logic        pop;
  logic        source_empty;
  logic        consume;
  logic [5:0]  consume_length;
  logic [63:1] window;
  logic [6:0]  available;

  vdp_bs_fifo u_fifo (
    .clk           (clk),
    .reset         (reset),
    .ports_enabled (ports_enabled),
    .scan_en       (scan_en),
    .bs_valid      (bs_valid),
    .bs_data       (bs_data),
    .bs_ready      (bs_ready),
    .pop           (pop),
    .head          (head),
    .head_valid    (head_valid),
    .empty         (source_empty)
  );

  vdp_cavlc_window u_window (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .head           (head),
    .head_valid     (head_valid),
    .pop            (pop),
    .consume        (consume),
    .consume_length (consume_length),
    .window         (window),
    .available      (available),
    .window_bits    (window_bits),
    .bit_position   (bit_position)
  );

  // block state
  logic [4:0] total_coeff_q;
  logic [1:0] trailing_ones_q;
  logic [2:0] suffix_length_q;
  logic [3:0] level_index_q;
  logic [3:0] place_index_q;
  logic [3:0] zeros_left_q;
  logic [3:0] last_index_q;
  logic [1:0] block_type_q;
  logic       trailing_one;
  logic       adjust;

  assign trailing_one = level_index_q < {2'b0, trailing_ones_q};
  assign adjust = level_index_q == {2'b0, trailing_ones_q} && trailing_ones_q != 2'd3;

  // element decoders, all in parallel on the front of the window
  logic [4:0]  token_length;
  logic [4:0]  token_total_coeff;
  logic [1:0]  token_trailing_ones;
  logic [4:0]  level_length;
  logic [15:0] level_value;
  logic [2:0]  level_suffix_length;
  logic [3:0]  zeros_length;
  logic [3:0]  total_zeros;
  logic [3:0]  run_length;
  logic [3:0]  run;
  logic [4:0]  golomb_zeros;
  logic [31:0] golomb_field;

  vdp_cavlc_coeff_token u_coeff_token (
    .bits          (window[63:48]),
    .chroma_dc     (ex_block_type == 2'd2),
    .nc            (ex_nc[4:1]),
    .length        (token_length),
    .total_coeff   (token_total_coeff),
    .trailing_ones (token_trailing_ones)
  );

  vdp_cavlc_level u_level (
    .bits               (window[63:36]),
    .suffix_length      (suffix_length_q),
    .trailing_one       (trailing_one),
    .adjust             (adjust),
    .length             (level_length),
    .level              (level_value),
    .next_suffix_length (level_suffix_length)
  );

  vdp_cavlc_total_zeros u_total_zeros (
    .bits        (window[63:55]),
    .total_coeff (total_coeff_q),
    .block_type  (block_type_q),
    .length      (zeros_length),
    .total_zeros (total_zeros)
  );

  vdp_cavlc_run_before u_run_before (
    .bits       (window[63:53]),
    .zeros_left (zeros_left_q),
    .length     (run_length),
    .run        (run)
  );

  // ue(v) and se(v) read their prefix and code in ID, so they may issue only
  // while the decode in EX takes no bits; the window then stays as it is
  logic        id_golomb;
  logic        ex_quiet;
  logic        golomb_clk;
  logic [4:0]  golomb_zeros_q;
  logic [31:0] golomb_field_q;

  assign id_golomb = id_function == CV_CUE || id_function == CV_CSE;
  assign ex_quiet = !ex_valid || ex_function == CV_CFLUSH;

  vdp_cavlc_expgolomb u_expgolomb (
    .bits  (window[63:1]),
    .zeros (golomb_zeros),
    .field (golomb_field)
  );

  vdp_clock_gate u_golomb_gate (
    .clk         (clk),
    .enable      (reset | id_golomb),
    .test_enable (scan_en),
    .gated_clk   (golomb_clk)
  );

  always_ff @(posedge golomb_clk) begin
    golomb_zeros_q <= golomb_zeros;
    golomb_field_q <= golomb_field;
  end

  // bits taken by the decode in EX
  logic [5:0] decode_length;

  always_comb begin
    unique case (ex_function)
      CV_CTOK:   decode_length = {1'b0, token_length};
      CV_CLVL:   decode_length = {1'b0, level_length};
      CV_CTZ:    decode_length = {2'b0, zeros_length};
      CV_CRUN:   decode_length = {2'b0, run_length};
      CV_CFLUSH: decode_length = 6'd0;
      CV_CU:     decode_length = {1'b0, ex_field};
      default:   decode_length = {golomb_zeros_q, 1'b1};
    endcase
  end

  assign consume = ex_valid;
  assign consume_length = ex_valid ? decode_length : 6'd0;

  // issue check against the longest codes of the decodes in EX and ID; the
  // bits left after this cycle's decode, with and without the longest code in
  // ID, are registered so that ex_valid only selects between them
  logic [6:0]        id_longest;
  logic signed [8:0] left_next;
  logic signed [8:0] margin_next;
  logic signed [8:0] left_q;
  logic signed [8:0] margin_q;
  logic signed [8:0] base;
  logic signed [8:0] credit;
  logic              refill;
  logic              id_trailing_one;
  logic              stream_done;
  logic              ready_1;
  logic              ready_9;
  logic              ready_11;
  logic              ready_16;
  logic              ready_28;
  logic              ready_bits;
  logic              ready_golomb;
  logic              bits_ready;

  // a level in ID reads a sign bit if it is still below TrailingOnes after
  // the level in EX; after a ctok in EX its count is not known yet
  always_comb begin
    if (ex_valid && ex_function == CV_CTOK)
      id_trailing_one = 1'b0;
    else if (ex_valid && ex_function == CV_CLVL)
      id_trailing_one = {2'b0, level_index_q} + 6'd1 < {4'b0, trailing_ones_q};
    else
      id_trailing_one = trailing_one;
  end

  always_comb begin
    unique case (id_function)
      CV_CTOK:   id_longest = 7'd16;
      CV_CLVL:   id_longest = id_trailing_one ? 7'd1 : 7'd28;
      CV_CTZ:    id_longest = 7'd9;
      CV_CRUN:   id_longest = 7'd11;
      CV_CFLUSH: id_longest = 7'd0;
      CV_CU:     id_longest = {2'b0, id_bits};
      default:   id_longest = {1'b0, golomb_zeros, 1'b1};
    endcase
  end

  // the count goes negative only after a read past the end of the stream,
  // where the check passes on BS_END
  assign left_next = signed'({2'b0, available}) - signed'({3'b0, consume_length});
  assign margin_next = left_next - signed'({2'b0, id_longest});

  always_ff @(posedge clk)
    if (reset) begin
      left_q <= '0;
      margin_q <= '0;
    end else begin
      left_q <= left_next;
      margin_q <= margin_next;
    end

  // a word that enters the window this cycle counts as 32 more bits
  assign refill = head_valid && left_q <= 9'sd64;
  assign credit = refill ? 9'sd32 : 9'sd0;
  assign base = ex_valid ? margin_q : left_q;

  assign ready_1 = base >= 9'sd1 - credit;
  assign ready_9 = base >= 9'sd9 - credit;
  assign ready_11 = base >= 9'sd11 - credit;
  assign ready_16 = base >= 9'sd16 - credit;
  assign ready_28 = base >= 9'sd28 - credit;
  assign ready_bits = base + credit >= signed'({4'b0, id_bits});
  assign ready_golomb = ex_quiet && (left_q >= 9'sd63 || stream_done);

  always_comb begin
    unique case (id_function)
      CV_CTOK:   bits_ready = ready_16;
      CV_CLVL:   bits_ready = id_trailing_one ? ready_1 : ready_28;
      CV_CTZ:    bits_ready = ready_9;
      CV_CRUN:   bits_ready = ready_11;
      CV_CFLUSH: bits_ready = 1'b1;
      CV_CU:     bits_ready = ready_bits;
      default:   bits_ready = 1'b0;
    endcase
  end

  assign stream_done = bs_end & source_empty;
  assign id_ready = id_golomb ? ready_golomb : bits_ready | stream_done;

  // placement in scan order
  logic        ex_ctok;
  logic        ex_clvl;
  logic        ex_ctz;
  logic        ex_crun;
  logic        ex_cflush;
  logic [3:0]  first_index;
  logic [3:0]  run_index;
  logic [3:0]  place_position;
  logic        placing;
  logic        clearing;
  logic [15:0] place_level;
  logic [15:0] staged_value;
  logic [15:0][15:0] levels;

  assign ex_ctok = ex_valid && ex_function == CV_CTOK;
  assign ex_clvl = ex_valid && ex_function == CV_CLVL;
  assign ex_ctz = ex_valid && ex_function == CV_CTZ;
  assign ex_crun = ex_valid && ex_function == CV_CRUN;
  assign ex_cflush = ex_valid && ex_function == CV_CFLUSH;

  // indices count from startIdx, which is 1 for AC blocks
  assign first_index = total_coeff_q[3:0] + total_zeros - 4'd1;
  assign run_index = last_index_q - run - 4'd1;
  assign place_position = 4'(block_type_q == 2'd1) + (ex_ctz ? first_index : run_index);
  assign placing = (ex_ctz && total_coeff_q != 5'd0) || ex_crun;
  assign place_level = ex_ctz ? levels[0] : levels[place_index_q];

  assign clearing = reset | ex_ctok | ex_cflush;
  assign staged_value = clearing ? 16'd0 : place_level;

  // staging register, one gated element per scan position
  for (genvar k = 0; k < 16; k++) begin : g_staging
    logic        gated_clk;
    logic [15:0] element_q;

    vdp_clock_gate u_gate (
      .clk         (clk),
      .enable      (clearing | (placing & (place_position == 4'(k)))),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk)
      element_q <= staged_value;

    assign coef_data[16*k +: 16] = element_q;
  end

  // levels of the current block in decode order, cleared by ctok so that a
  // level placed before it is decoded reads as zero
  logic [15:0] stored_level;

  assign stored_level = ex_clvl ? level_value : 16'd0;

  for (genvar k = 0; k < 16; k++) begin : g_level
    logic        gated_clk;
    logic [15:0] level_q;

    vdp_clock_gate u_gate (
      .clk         (clk),
      .enable      (reset | ex_ctok | (ex_clvl & (level_index_q == 4'(k)))),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk)
      level_q <= stored_level;

    assign levels[k] = level_q;
  end

  // block state update
  always_ff @(posedge clk)
    if (reset) begin
      total_coeff_q <= '0;
      trailing_ones_q <= '0;
      suffix_length_q <= '0;
      level_index_q <= '0;
      place_index_q <= '0;
      zeros_left_q <= '0;
      last_index_q <= '0;
      block_type_q <= '0;
    end else if (ex_ctok) begin
      total_coeff_q <= token_total_coeff;
      trailing_ones_q <= token_trailing_ones;
      suffix_length_q <= token_total_coeff > 5'd10 && token_trailing_ones != 2'd3 ? 3'd1 : 3'd0;
      level_index_q <= '0;
      place_index_q <= '0;
      zeros_left_q <= '0;
      block_type_q <= ex_block_type;
    end else if (ex_clvl) begin
      suffix_length_q <= level_suffix_length;
      level_index_q <= level_index_q + 4'd1;
    end else if (ex_ctz) begin
      zeros_left_q <= total_zeros;
      place_index_q <= {3'b0, placing};
      if (placing)
        last_index_q <= first_index;
    end else if (ex_crun) begin
      zeros_left_q <= zeros_left_q - run;
      place_index_q <= place_index_q + 4'd1;
      last_index_q <= run_index;
    end

  // ue(v) is the field minus one and se(v) halves it with the sign in its
  // lowest bit; x - 1 is x ^ low_zero(x) and -x is x ^ ~low_zero(x), with
  // low_zero as a parallel prefix to keep the decrement short
  function automatic logic [31:0] low_zero(input logic [30:0] lower);
    logic [31:0] seen;
    seen = {lower, 1'b0};
    for (int level = 0; level < 5; level++)
      seen = seen | (seen << (1 << level));
    return ~seen;
  endfunction

  logic [31:0] golomb_half;
  logic [31:0] unsigned_value;
  logic [31:0] signed_value;
  logic [31:0] fixed_value;

  assign golomb_half = {1'b0, golomb_field_q[31:1]};
  assign unsigned_value = golomb_field_q ^ low_zero(golomb_field_q[30:0]);
  assign signed_value = golomb_field_q[0] ? golomb_half ^ ~low_zero(golomb_half[30:0]) : golomb_half;

  // u(n) reads the first n bits in EX
  assign fixed_value = window[63:32] >> (6'd32 - {1'b0, ex_field});

  // result, valid during MEM
  logic [31:0] result_next;
  logic        result_clk;
  logic [31:0] result_q;

  always_comb begin
    unique case (ex_function)
      CV_CTOK:   result_next = {22'b0, token_trailing_ones, 3'b0, token_total_coeff};
      CV_CLVL:   result_next = {{16{level_value[15]}}, level_value};
      CV_CTZ:    result_next = {28'b0, total_zeros};
      CV_CRUN:   result_next = {28'b0, run};
      CV_CFLUSH: result_next = 32'd0;
      CV_CUE:    result_next = unsigned_value;
      CV_CSE:    result_next = signed_value;
      default:   result_next = fixed_value;
    endcase
  end

  vdp_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (reset | ex_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk)
    result_q <= result_next;

  assign result = result_q;

  // flush writes the other half of the coefficient buffer during EX
  assign coef_write = ex_cflush;
  assign coef_address = {~ex_coef_sel, ex_field};

endmodule
