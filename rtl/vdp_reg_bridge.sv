module vdp_reg_bridge (
  input  logic         reg_clk,
  input  logic         reg_reset,
  input  logic         reg_ports_enabled,
  input  logic         core_reset_at_reg,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         clk,
  input  logic         core_reset,
  input  logic         reg_reset_at_core,
  input  logic         scan_en,
  output logic         load_write,
  output logic [8:0]   load_address,
  output logic [63:0]  load_data,
  output logic         start,
  output logic [11:0]  start_pc,
  input  logic         halted,
  input  logic         error,
  output logic         bs_end,
  input  logic [3:0][31:0] mbox,
  input  logic [15:0]  mbox_count,
  output logic [15:0]  mbox_done
);
  assign reg_ack = 1'b0;
  assign reg_rdata = '0;
  assign load_write = 1'b0;
  assign load_address = '0;
  assign load_data = '0;
  assign start = 1'b0;
  assign start_pc = '0;
  assign bs_end = 1'b0;
  assign mbox_done = '0;
endmodule
