module vdp_pixel_fifo
  import vdp_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         ports_enabled,
  input  logic         scan_en,
  input  logic         push,
  input  logic [127:0] push_data,
  output logic [2:0]   free,
  output logic [2:0]   level,
  output logic         px_valid,
  output logic [127:0] px_data,
  input  logic         px_ready
);

  localparam int POINTER_BITS = $clog2(PIXEL_FIFO_DEPTH);

  // entries
  logic [POINTER_BITS:0]   write_pointer_q;
  logic [POINTER_BITS:0]   read_pointer_q;
  logic [PIXEL_FIFO_DEPTH-1:0][127:0] entry;
  logic [PIXEL_FIFO_DEPTH-1:0] entry_clk;
  logic                    empty;

  assign empty = write_pointer_q == read_pointer_q;

  for (genvar slot = 0; slot < PIXEL_FIFO_DEPTH; slot++) begin : g_entry
    vdp_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((push & (write_pointer_q[POINTER_BITS-1:0] == POINTER_BITS'(slot))) | reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[slot])
    );

    logic [127:0] word_q;

    always_ff @(posedge entry_clk[slot])
      word_q <= push_data;

    assign entry[slot] = word_q;
  end

  // output register
  // px_ready goes straight to the load enable, because a registered ready could not take
  // the receiver's answer for the word on the pins
  // a push into an empty fifo is written to its entry and also offered to the output register,
  // which skips the entry by stepping the read pointer when it takes the word
  logic         px_valid_q;
  logic [127:0] px_data_q;
  logic         load;
  logic         take;
  logic         sent;
  logic         output_clk;

  assign load = px_ready | ~px_valid_q;
  assign take = load & (push | ~empty);
  assign sent = px_ready & px_valid_q;

  vdp_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (take | reset),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk)
    px_data_q <= empty ? push_data : entry[read_pointer_q[POINTER_BITS-1:0]];

  assign px_valid = px_valid_q & ports_enabled;
  assign px_data = px_data_q;

  // free and level count the output register as one more entry
  logic [2:0] level_q;
  logic [2:0] free_q;
  logic [2:0] level_next;

  assign level_next = level_q + {2'd0, push} - {2'd0, sent};

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      px_valid_q <= 1'b0;
      level_q <= '0;
      free_q <= 3'(PIXEL_FIFO_DEPTH + 1);
    end else begin
      write_pointer_q <= write_pointer_q + {{POINTER_BITS{1'b0}}, push};
      read_pointer_q <= read_pointer_q + {{POINTER_BITS{1'b0}}, take};
      px_valid_q <= push | ~empty | (px_valid_q & ~px_ready);
      level_q <= level_next;
      free_q <= 3'(PIXEL_FIFO_DEPTH + 1) - level_next;
    end
  end

  assign free = free_q;
  assign level = level_q;

endmodule
