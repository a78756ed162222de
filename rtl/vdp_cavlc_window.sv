module vdp_cavlc_window (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [31:0] head,
  input  logic        head_valid,
  output logic        pop,
  input  logic        consume,
  input  logic [5:0]  consume_length,
  output logic [63:1] window,
  output logic [6:0]  available,
  output logic [6:0]  window_bits,
  output logic [31:0] bit_position
);

  logic [95:0] buffer_q;
  logic [6:0]  fill_q;
  logic [6:0]  window_bits_q;
  logic [5:0]  position_low_q;
  logic [25:0] position_high_q;
  logic [25:0] position_next_high_q;
  logic [95:0] incoming;
  logic [95:0] merged;
  logic [7:0]  fine_select;
  logic [7:0]  coarse_select;
  logic [95:0] fine_shifted;
  logic [95:0] shifted;
  logic [7:0]  remaining;
  logic [6:0]  fill_next;
  logic [6:0]  position_low;
  logic        gated_clk;
  logic        carry_clk;

  // the buffer holds the 64-bit window and one more word behind it, and every
  // bit past the fill is zero, so bits missing at the end of the stream read as
  // zero; the last window bit is never read, since no code is longer than 63
  assign window = buffer_q[95:33];

  // refill from registers only, so the merge stays off the length path
  assign pop = head_valid & (fill_q <= 7'd64);
  assign available = fill_q + (pop ? 7'd32 : 7'd0);
  assign incoming = {head, 64'b0} >> fill_q;
  assign merged = pop ? buffer_q | incoming : buffer_q;

  // shift by the length as two eight-way selects on one-hot controls, since the
  // length arrives late and a binary shifter would take six mux levels after it
  always_comb begin
    fine_select = '0;
    coarse_select = '0;
    fine_select[consume_length[2:0]] = 1'b1;
    coarse_select[consume_length[5:3]] = 1'b1;
  end

  always_comb begin
    fine_shifted = '0;
    for (int k = 0; k < 8; k++)
      fine_shifted = fine_shifted | ({96{fine_select[k]}} & (merged << k));
  end

  always_comb begin
    shifted = '0;
    for (int k = 0; k < 8; k++)
      shifted = shifted | ({96{coarse_select[k]}} & (fine_shifted << (8 * k)));
  end

  assign remaining = {1'b0, available} - {2'b0, consume_length};
  assign fill_next = remaining[7] ? 7'd0 : remaining[6:0];

  // the upper count keeps its increment in a register, and both are clocked
  // only on the late carry out of the lower six bits
  assign position_low = {1'b0, position_low_q} + {1'b0, consume_length};

  vdp_clock_gate u_carry_gate (
    .clk         (clk),
    .enable      (reset | position_low[6]),
    .test_enable (scan_en),
    .gated_clk   (carry_clk)
  );

  always_ff @(posedge carry_clk)
    if (reset) begin
      position_high_q <= '0;
      position_next_high_q <= 26'd1;
    end else begin
      position_high_q <= position_next_high_q;
      position_next_high_q <= position_next_high_q + 26'd1;
    end

  vdp_clock_gate u_gate (
    .clk         (clk),
    .enable      (reset | consume | pop),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk)
    if (reset) begin
      buffer_q <= '0;
      fill_q <= '0;
      position_low_q <= '0;
    end else begin
      buffer_q <= shifted;
      fill_q <= fill_next;
      position_low_q <= position_low[5:0];
    end

  // the window count for status follows the fill one cycle later, to keep it
  // off the length path
  always_ff @(posedge clk)
    if (reset)
      window_bits_q <= '0;
    else
      window_bits_q <= fill_q > 7'd64 ? 7'd64 : fill_q;

  assign window_bits = window_bits_q;
  assign bit_position = {position_high_q, position_low_q};

endmodule
