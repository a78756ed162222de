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
  assign rf_ready = 1'b0;
  assign tail = '0;
  assign count = '0;
  assign bank_enable = read_request;
  assign bank_write = '0;
  assign bank_address = read_address;
  assign bank_write_data = '0;
endmodule
