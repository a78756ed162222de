module vdp_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_mode,
  output logic ports_enabled,
  output logic reset
);
  assign ports_enabled = 1'b0;
  assign reset = 1'b1;
endmodule
