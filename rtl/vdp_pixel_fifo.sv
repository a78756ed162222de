module vdp_pixel_fifo (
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
  assign free = '0;
  assign level = '0;
  assign px_valid = 1'b0;
  assign px_data = '0;
endmodule
