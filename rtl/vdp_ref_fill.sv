module vdp_ref_fill (
  input  logic         clk,
  input  logic         reset,
  input  logic         ports_enabled,
  input  logic         scan_en,
  input  logic         rf_valid,
  input  logic [127:0] rf_data,
  output logic         rf_ready,
  input  logic [1:0]   read_request,
  input  logic [1:0][7:0] read_address,
  input  logic         free,
  input  logic [8:0]   free_words,
  output logic [8:0]   tail,
  output logic [9:0]   count,
  output logic [1:0]   bank_enable,
  output logic [1:0]   bank_write,
  output logic [1:0][7:0] bank_address,
  output logic [127:0] bank_write_data
);

  // boundary registers
  // the two entries take rf_data straight from the pins, so the word of a transfer lies in
  // the entry that was open at its edge and is counted one cycle later from rf_valid
  logic         valid_q;
  logic         offered_q;
  logic         ready_q;
  logic [1:0][127:0] entry;
  logic [1:0]   entry_clk;

  assign rf_ready = ready_q & ports_enabled;

  always_ff @(posedge clk) begin
    valid_q <= rf_valid;
    offered_q <= rf_ready;
  end

  // the read request arrives late in the cycle, so it decides only the bank pins, ready and
  // written_q, and head, entry count, fill pointer and ring count take the write a cycle later
  logic         written_q;
  logic         head_q;
  logic [1:0]   stored_q;
  logic [8:0]   pointer_q;
  logic [8:0]   pointer_next_q;
  logic [9:0]   count_q;
  logic         head;
  logic [1:0]   held;
  logic [8:0]   fill_pointer;
  logic         ring_full;

  assign head = head_q ^ written_q;
  assign held = stored_q - {1'b0, written_q} + {1'b0, valid_q & offered_q};
  assign fill_pointer = written_q ? pointer_next_q : pointer_q;
  assign ring_full = count_q[9] | ((&count_q[8:0]) & written_q);

  for (genvar slot = 0; slot < 2; slot++) begin : g_entry
    vdp_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((rf_ready & ((head ^ held[0]) == 1'(slot))) | reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[slot])
    );

    logic [127:0] word_q;

    always_ff @(posedge entry_clk[slot])
      word_q <= rf_data;

    assign entry[slot] = word_q;
  end

  // ring write, a pipeline read of the same bank wins
  logic fill_pending;
  logic written;

  assign fill_pending = (held != 2'd0) & ~ring_full;
  assign written = fill_pending & ~read_request[fill_pointer[0]];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic fill_here;

    assign fill_here = fill_pending & (fill_pointer[0] == 1'(bank));
    assign bank_enable[bank] = read_request[bank] | fill_here;
    assign bank_write[bank] = fill_here & ~read_request[bank];
    assign bank_address[bank] = read_request[bank] ? read_address[bank] : fill_pointer[8:1];
  end

  assign bank_write_data = entry[head];

  // ready if the entries can take this cycle's possible transfer and one more
  logic ready_next;

  assign ready_next = written | ((held == 2'd0) | ((held == 2'd1) & ~rf_ready));

  // ring pointers
  logic [8:0] tail_q;
  logic [8:0] release_words;

  assign release_words = free ? free_words : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b0;
      written_q <= 1'b0;
      head_q <= 1'b0;
      stored_q <= '0;
      pointer_q <= '0;
      pointer_next_q <= 9'd1;
      tail_q <= '0;
      count_q <= '0;
    end else begin
      ready_q <= ready_next;
      written_q <= written;
      head_q <= head;
      stored_q <= held;
      pointer_q <= fill_pointer;
      pointer_next_q <= fill_pointer + 9'd1;
      tail_q <= tail_q + release_words;
      count_q <= count_q + {9'd0, written_q} - {1'b0, release_words};
    end
  end

  assign tail = tail_q;
  assign count = count_q;

endmodule
