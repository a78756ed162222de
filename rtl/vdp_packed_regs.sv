module vdp_packed_regs (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [2:0]   read_index_a,
  input  logic [2:0]   read_index_b,
  output logic [127:0] read_data_a,
  output logic [127:0] read_data_b,
  input  logic         write,
  input  logic [2:0]   write_index,
  input  logic [15:0]  write_mask,
  input  logic [127:0] write_data
);

  logic [7:0][127:0] register_value;

  for (genvar r = 0; r < 8; r++) begin : g_register
    logic         gated_clk;
    logic [127:0] merged;
    logic [127:0] value_q;

    vdp_clock_gate u_gate (
      .clk         (clk),
      .enable      ((write & (write_index == 3'(r))) | reset),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    for (genvar b = 0; b < 16; b++) begin : g_byte
      assign merged[8*b +: 8] = write_mask[b] ? write_data[8*b +: 8] : value_q[8*b +: 8];
    end

    always_ff @(posedge gated_clk)
      value_q <= merged;

    assign register_value[r] = value_q;
  end

  // read ports see the bytes being written
  logic         hit_a;
  logic         hit_b;
  logic [127:0] stored_a;
  logic [127:0] stored_b;

  assign stored_a = register_value[read_index_a];
  assign stored_b = register_value[read_index_b];
  assign hit_a = write & (write_index == read_index_a);
  assign hit_b = write & (write_index == read_index_b);

  for (genvar b = 0; b < 16; b++) begin : g_read
    assign read_data_a[8*b +: 8] = (hit_a & write_mask[b]) ? write_data[8*b +: 8]
                                                          : stored_a[8*b +: 8];
    assign read_data_b[8*b +: 8] = (hit_b & write_mask[b]) ? write_data[8*b +: 8]
                                                          : stored_b[8*b +: 8];
  end

endmodule
