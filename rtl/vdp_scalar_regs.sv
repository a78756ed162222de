module vdp_scalar_regs (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [4:0]  read_index_a,
  input  logic [4:0]  read_index_b,
  output logic [31:0] read_data_a,
  output logic [31:0] read_data_b,
  input  logic        write,
  input  logic [4:0]  write_index,
  input  logic [31:0] write_data
);

  logic [31:0][31:0] register_value;

  assign register_value[0] = '0;

  for (genvar r = 1; r < 32; r++) begin : g_register
    logic        gated_clk;
    logic [31:0] value_q;

    vdp_clock_gate u_gate (
      .clk         (clk),
      .enable      ((write & (write_index == 5'(r))) | reset),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk)
      value_q <= write_data;

    assign register_value[r] = value_q;
  end

  assign read_data_a = register_value[read_index_a];
  assign read_data_b = register_value[read_index_b];

endmodule
