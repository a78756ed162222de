module vdp_reg_bridge
  import vdp_pkg::*;
(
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

  // register port side, reg_clk

  logic        request_q;
  logic        write_q;
  logic [11:0] address_q;
  logic [31:0] write_data_q;
  logic        cross_request_q;
  logic        acknowledge_q;
  logic [31:0] read_data_q;
  logic [31:0] even_instruction_q;
  logic        even_valid_q;
  logic        core_acknowledge_q;
  logic [31:0] core_read_data_q;
  logic        acknowledge_sync;
  logic        launch;
  logic        accept;
  logic        accept_read;
  logic        accept_even;
  logic        request_clk;
  logic        read_data_clk;
  logic        even_clk;

  always_ff @(posedge reg_clk)
    request_q <= reg_req;

  assign launch = request_q & reg_ports_enabled & ~cross_request_q & ~acknowledge_q
                & ~acknowledge_sync;

  // the request fields are taken once, at launch, and stay put until the next request
  vdp_clock_gate u_request_gate (
    .clk         (reg_clk),
    .enable      (launch | reg_reset),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    write_q <= reg_we;
    address_q <= reg_addr;
    write_data_q <= reg_wdata;
  end

  vdp_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk        (reg_clk),
    .async_data (core_acknowledge_q),
    .sync_data  (acknowledge_sync)
  );

  // an acknowledge seen while the core reset is seen here may predate the reset, so it is
  // ignored and the core domain repeats the request once it leaves reset
  assign accept = cross_request_q & acknowledge_sync & ~core_reset_at_reg;
  assign accept_read = accept & ~write_q;
  assign accept_even = accept & write_q & (address_q[11:10] == 2'b00) & ~address_q[0];

  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      cross_request_q <= 1'b0;
      acknowledge_q <= 1'b0;
      even_valid_q <= 1'b0;
    end else begin
      cross_request_q <= launch | (cross_request_q & ~accept);
      acknowledge_q <= accept | (acknowledge_q & request_q);
      even_valid_q <= accept_even | even_valid_q;
    end
  end

  assign reg_ack = acknowledge_q & reg_ports_enabled;

  vdp_clock_gate u_read_data_gate (
    .clk         (reg_clk),
    .enable      (accept_read | reg_reset),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  // captures from the other domain recirculate outside their select, so a gate held open by
  // reset never samples a word that is changing
  always_ff @(posedge read_data_clk)
    read_data_q <= accept_read ? core_read_data_q : read_data_q;

  assign reg_rdata = read_data_q;

  // even instruction of a pair
  vdp_clock_gate u_even_gate (
    .clk         (reg_clk),
    .enable      (accept_even | reg_reset),
    .test_enable (scan_en),
    .gated_clk   (even_clk)
  );

  always_ff @(posedge even_clk)
    even_instruction_q <= write_data_q;

  // core side, clk

  logic request_sync;
  logic core_idle;
  logic execute;
  logic execute_write;
  logic execute_read;
  logic select_imem;
  logic select_start;
  logic select_status;
  logic select_bs_end;
  logic select_mbox;
  logic select_mbox_count;
  logic select_mbox_done;

  vdp_sync #(.WIDTH(1)) u_request_sync (
    .clk        (clk),
    .async_data (cross_request_q),
    .sync_data  (request_sync)
  );

  // the request fields cross as held data and are used only in the cycle of execute
  assign core_idle = core_reset | reg_reset_at_core;
  assign execute = request_sync & ~core_acknowledge_q & ~core_idle;
  assign execute_write = execute & write_q;
  assign execute_read = execute & ~write_q;

  assign select_imem = address_q[11:10] == 2'b00;
  assign select_start = address_q == RP_START;
  assign select_status = address_q == RP_STATUS;
  assign select_bs_end = address_q == RP_BS_END;
  assign select_mbox = address_q[11:2] == RP_MBOX0[11:2];
  assign select_mbox_count = address_q == RP_MBOX_COUNT;
  assign select_mbox_done = address_q == RP_MBOX_DONE;

  always_ff @(posedge clk)
    core_acknowledge_q <= request_sync & ~core_idle;

  // instruction pair
  logic execute_pair;
  logic load_write_q;
  logic [8:0] load_address_q;
  logic [63:0] load_data_q;
  logic load_clk;

  assign execute_pair = execute_write & select_imem & address_q[0];

  vdp_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (execute_pair | core_reset),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    load_address_q <= execute_pair ? address_q[9:1] : load_address_q;
    load_data_q <= execute_pair ? {write_data_q, even_instruction_q} : load_data_q;
  end

  // control registers
  logic start_q;
  logic [11:0] start_pc_q;
  logic bs_end_q;
  logic [15:0] mbox_done_q;
  logic start_pc_clk;
  logic mbox_done_clk;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      load_write_q <= 1'b0;
      start_q <= 1'b0;
      bs_end_q <= 1'b0;
    end else begin
      load_write_q <= execute_pair & even_valid_q & halted;
      start_q <= execute_write & select_start;
      if (execute_write & select_bs_end)
        bs_end_q <= write_data_q[0];
    end
  end

  vdp_clock_gate u_start_pc_gate (
    .clk         (clk),
    .enable      ((execute_write & select_start) | core_reset),
    .test_enable (scan_en),
    .gated_clk   (start_pc_clk)
  );

  always_ff @(posedge start_pc_clk)
    start_pc_q <= core_reset ? '0 : write_data_q[11:0];

  vdp_clock_gate u_mbox_done_gate (
    .clk         (clk),
    .enable      ((execute_write & select_mbox_done) | core_reset),
    .test_enable (scan_en),
    .gated_clk   (mbox_done_clk)
  );

  always_ff @(posedge mbox_done_clk)
    mbox_done_q <= core_reset ? '0 : write_data_q[15:0];

  assign load_write = load_write_q;
  assign load_address = load_address_q;
  assign load_data = load_data_q;
  assign start = start_q;
  assign start_pc = start_pc_q;
  assign bs_end = bs_end_q;
  assign mbox_done = mbox_done_q;

  // read data
  // reg_clk may sample this register while the core reset holds its gate open
  logic [31:0] read_word;
  logic read_clk;

  always_comb begin
    read_word = '0;
    if (select_start)
      read_word = {20'd0, start_pc_q};
    if (select_status)
      read_word = {29'd0, bs_end_q, error, halted};
    if (select_bs_end)
      read_word = {31'd0, bs_end_q};
    if (select_mbox)
      read_word = mbox[address_q[1:0]];
    if (select_mbox_count)
      read_word = {16'd0, mbox_count};
    if (select_mbox_done)
      read_word = {16'd0, mbox_done_q};
  end

  vdp_clock_gate u_core_read_gate (
    .clk         (clk),
    .enable      (execute_read | core_reset),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk)
    core_read_data_q <= execute_read ? read_word : core_read_data_q;

endmodule
