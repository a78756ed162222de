module vdp_bs_fifo
  import vdp_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        ports_enabled,
  input  logic        scan_en,
  input  logic        bs_valid,
  input  logic [31:0] bs_data,
  output logic        bs_ready,
  input  logic        pop,
  output logic [31:0] head,
  output logic        head_valid,
  output logic        empty
);

  localparam int PointerWidth = $clog2(BS_FIFO_DEPTH);
  localparam int CountWidth = $clog2(BS_FIFO_DEPTH + 1);

  logic                    valid_q;
  logic [31:0]             data_q;
  logic                    offered_q;
  logic                    ready_q;
  logic                    push;
  logic [PointerWidth-1:0] write_pointer_q;
  logic [PointerWidth-1:0] read_pointer_q;
  logic [CountWidth-1:0]   count_q;
  logic [CountWidth-1:0]   count_next;
  logic [BS_FIFO_DEPTH-1:0][31:0] entries;

  // port flops take the pins directly
  always_ff @(posedge clk) begin
    valid_q <= bs_valid;
    data_q <= bs_data;
  end

  // a word was taken if ready was offered in the same cycle
  always_ff @(posedge clk)
    if (reset)
      offered_q <= 1'b0;
    else
      offered_q <= bs_ready;

  assign push = valid_q & offered_q;
  assign bs_ready = ready_q & ports_enabled;

  // storage
  for (genvar k = 0; k < BS_FIFO_DEPTH; k++) begin : g_entry
    logic        gated_clk;
    logic [31:0] entry_q;

    vdp_clock_gate u_gate (
      .clk         (clk),
      .enable      (reset | (push & (write_pointer_q == PointerWidth'(k)))),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk)
      entry_q <= data_q;

    assign entries[k] = entry_q;
  end

  // pointers and count
  assign count_next = count_q + CountWidth'(push) - CountWidth'(pop);

  always_ff @(posedge clk)
    if (reset) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
    end else begin
      if (push)
        write_pointer_q <= write_pointer_q == PointerWidth'(BS_FIFO_DEPTH - 1) ? '0 : write_pointer_q + 1'b1;
      if (pop)
        read_pointer_q <= read_pointer_q == PointerWidth'(BS_FIFO_DEPTH - 1) ? '0 : read_pointer_q + 1'b1;
      count_q <= count_next;
    end

  // ready is decided a cycle ahead, so leave room for the word in the port
  // flops and for one more taken while ready is still high
  always_ff @(posedge clk)
    if (reset)
      ready_q <= 1'b0;
    else
      ready_q <= (CountWidth+1)'(count_next) + (CountWidth+1)'(bs_ready) < (CountWidth+1)'(BS_FIFO_DEPTH);

  assign head = entries[read_pointer_q];
  assign head_valid = count_q != '0;
  assign empty = ~head_valid & ~push;

endmodule
