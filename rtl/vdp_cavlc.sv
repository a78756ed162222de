module vdp_cavlc (
  input  logic         clk,
  input  logic         reset,
  input  logic         ports_enabled,
  input  logic         scan_en,
  input  logic         bs_valid,
  input  logic [31:0]  bs_data,
  output logic         bs_ready,
  input  logic         bs_end,
  input  logic         id_valid,
  input  logic [2:0]   id_function,
  input  logic [1:0]   id_level_kind,
  input  logic [4:0]   id_bits,
  output logic         id_ready,
  input  logic         ex_valid,
  input  logic [2:0]   ex_function,
  input  logic [1:0]   ex_block_type,
  input  logic [4:0]   ex_nc,
  input  logic [4:0]   ex_field,
  input  logic         ex_coef_sel,
  output logic [31:0]  result,
  output logic         coef_write,
  output logic [5:0]   coef_address,
  output logic [255:0] coef_data,
  output logic [6:0]   window_bits,
  output logic [31:0]  bit_position
);
  assign bs_ready = 1'b0;
  assign id_ready = 1'b0;
  assign result = '0;
  assign coef_write = 1'b0;
  assign coef_address = '0;
  assign coef_data = '0;
  assign window_bits = '0;
  assign bit_position = '0;
endmodule
