module vdp_tb_register_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        core_reset,
  input  logic        quiet,
  output logic        reg_req,
  output logic        reg_we,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  // acknowledge bound with the core out of reset
  localparam int AckCycles = 16;

  int          errors = 0;
  int          transfers = 0;
  int          timeout_cycles = 4000;
  bit          armed = 0;
  bit          chaos = 0;
  realtime     ack_time = 0;
  logic        ack_q = 0;
  logic        req_q = 0;
  logic [31:0] rdata_q = 0;
  bit          core_reset_seen = 0;

  initial begin
    reg_req = 0;
    reg_we = 0;
    reg_addr = 0;
    reg_wdata = 0;
  end

  // four-phase transfer; ok is 0 when the port's own reset cut it short
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output bit ok);
    int waited;
    ok = 0;
    read_data = 0;
    @(posedge reg_clk);
    while (!reg_rst_n || reg_ack)
      @(posedge reg_clk);
    reg_req <= 1;
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= write ? data : $urandom;
    core_reset_seen = core_reset;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (!reg_rst_n)
        break;
      if (waited > (core_reset_seen ? timeout_cycles : AckCycles) && !reg_ack) begin
        $display("ERROR %t register %s of %h got no acknowledge in %0d cycles", $realtime,
                 write ? "write" : "read", address, waited);
        errors++;
        break;
      end
    end while (!reg_ack);
    if (reg_rst_n && reg_ack) begin
      ok = 1;
      read_data = reg_rdata;
      ack_time = $realtime;
      transfers++;
    end
    reg_req <= 0;
    reg_we <= $urandom;
    reg_addr <= $urandom;
    reg_wdata <= $urandom;
    waited = 0;
    while (reg_rst_n && reg_ack) begin
      @(posedge reg_clk);
      waited++;
      if (waited > AckCycles && reg_ack) begin
        $display("ERROR %t register acknowledge of %h did not fall in %0d cycles", $realtime,
                 address, AckCycles);
        errors++;
        break;
      end
    end
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, output bit ok);
    logic [31:0] unused;
    transfer(1, address, data, unused, ok);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output bit ok);
    transfer(0, address, 0, data, ok);
  endtask

  always @(posedge reg_clk)
    if (core_reset)
      core_reset_seen = 1;

  // random traffic with no regard for the protocol, to reach a random state before reset
  always @(posedge reg_clk)
    if (chaos) begin
      reg_req <= $urandom;
      reg_we <= $urandom;
      reg_addr <= $urandom;
      reg_wdata <= $urandom;
    end

  // the requester's side of the bus resets with the port
  always @(negedge reg_rst_n)
    reg_req <= 0;

  // handshake rules; read data holds while acknowledged and between transfers
  always @(posedge reg_clk) begin
    if (quiet && reg_ack) begin
      $display("ERROR %t reg_ack high while the register port is in reset", $realtime);
      errors++;
    end
    if (armed && reg_rst_n && !quiet) begin
      if (reg_ack && !ack_q && !req_q) begin
        $display("ERROR %t reg_ack rose without a request", $realtime);
        errors++;
      end
      if (!reg_ack && ack_q && req_q) begin
        $display("ERROR %t reg_ack fell while the request was held", $realtime);
        errors++;
      end
      if (reg_rdata !== rdata_q && ack_q && reg_ack) begin
        $display("ERROR %t reg_rdata changed from %h to %h while reg_ack was high", $realtime,
                 rdata_q, reg_rdata);
        errors++;
      end
      if (reg_rdata !== rdata_q && !req_q && !ack_q && !reg_ack) begin
        $display("ERROR %t reg_rdata changed from %h to %h with the port idle", $realtime,
                 rdata_q, reg_rdata);
        errors++;
      end
    end
    ack_q <= reg_ack;
    req_q <= reg_req;
    rdata_q <= reg_rdata;
  end

endmodule
