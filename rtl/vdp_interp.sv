module vdp_interp (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic         in_chroma,
  input  logic         in_first,
  input  logic [2:0]   in_dx,
  input  logic [2:0]   in_dy,
  input  logic [1:0]   in_group,
  input  logic [2:0]   in_dest,
  input  logic [255:0] in_data,
  output logic         write,
  output logic [2:0]   write_dest,
  output logic [15:0]  write_mask,
  output logic [127:0] write_data
);
  assign write = 1'b0;
  assign write_dest = '0;
  assign write_mask = '0;
  assign write_data = '0;
endmodule
