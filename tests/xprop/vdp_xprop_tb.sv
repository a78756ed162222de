`timescale 1ns/1ps

module vdp_xprop_tb;

  localparam real ResetNs = 40.0;
  localparam int TailCycles = 300;
  localparam int PixelWords = 4;

  logic         clk = 0;
  logic         rst_n = 0;
  logic         reg_clk = 0;
  logic         reg_rst_n = 0;
  logic         reg_req = 0;
  logic         reg_we = 0;
  logic [11:0]  reg_addr = 0;
  logic [31:0]  reg_wdata = 0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         bs_valid = 0;
  logic [31:0]  bs_data = 0;
  logic         bs_ready;
  logic         rf_valid = 0;
  logic [127:0] rf_data = 0;
  logic         rf_ready;
  logic         px_valid;
  logic [127:0] px_data;
  logic         px_ready = 0;
  logic         scan_en = 0;
  logic         scan_mode = 0;
  logic [7:0]   scan_in = 0;
  logic [7:0]   scan_out;

  vdp dut (.*);

  // clocks, the register clock at an odd phase to the core clock
  always #0.561 clk = !clk;

  initial begin
    #1.3;
    forever #2.5 reg_clk = !reg_clk;
  end

  // unknown control outputs, counted per signal
  string names [7] = '{"bs_ready", "rf_ready", "px_valid", "px_data while px_valid", "scan_out",
                       "reg_ack", "reg_rdata while reg_ack"};
  int    misses [8];
  real   first_miss [8];
  bit    checking = 0;
  int    core_cycles = 0;
  int    reg_cycles = 0;

  function automatic void miss(input int index);
    if (misses[index] == 0)
      first_miss[index] = $realtime;
    misses[index]++;
  endfunction

  always @(negedge clk)
    if (checking) begin
      core_cycles++;
      if ((^bs_ready) === 1'bx)
        miss(0);
      if ((^rf_ready) === 1'bx)
        miss(1);
      if ((^px_valid) === 1'bx)
        miss(2);
      if (px_valid === 1'b1 && (^px_data) === 1'bx)
        miss(3);
      if ((^scan_out) === 1'bx)
        miss(4);
    end

  always @(negedge reg_clk)
    if (checking) begin
      reg_cycles++;
      if ((^reg_ack) === 1'bx)
        miss(5);
      if (reg_ack === 1'b1 && (^reg_rdata) === 1'bx)
        miss(6);
    end

  // stream sources and pixel sink with known data
  int bs_sent = 0;
  int rf_sent = 0;
  int px_received = 0;
  int core_count = 0;

  always @(posedge clk) begin
    if (bs_valid && bs_ready === 1'b1)
      bs_sent++;
    if (rf_valid && rf_ready === 1'b1)
      rf_sent++;
    if (px_valid === 1'b1 && px_ready)
      px_received++;
  end

  always @(negedge clk) begin
    core_count++;
    bs_valid <= checking && bs_sent < 2;
    bs_data <= 32'hA5C3_0F00 + bs_sent;
    rf_valid <= checking && rf_sent < 2;
    rf_data <= {4{32'h1F2E_3D40 + rf_sent}};
    px_ready <= core_count % 4 != 0;
  end

  // four-phase register transfer
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data);
    int waited = 0;
    @(negedge reg_clk);
    reg_req = 1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    while (reg_ack !== 1'b1 && waited < 64) begin
      @(negedge reg_clk);
      waited++;
    end
    read_data = reg_rdata;
    if (reg_ack !== 1'b1) begin
      $display("FAIL register port: no acknowledge of %s %h in %0d cycles", write ? "write" : "read",
               address, waited);
      misses[7]++;
    end
    reg_req = 0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < 64) begin
      @(negedge reg_clk);
      waited++;
    end
  endtask

  logic [31:0] program_words [64];
  logic [31:0] status;
  int          program_length;
  int          polls;
  int          failures;
  string       program_file;

  initial begin
    for (int i = 0; i < 64; i++)
      program_words[i] = 32'h0000_0013;
    if (!$value$plusargs("program=%s", program_file))
      program_file = "tests/xprop/program.hex";
    $readmemh(program_file, program_words);
    program_length = 0;
    while (program_length < 64 && program_words[program_length] !== 32'h0000_0013)
      program_length++;

    // both resets together for their minimum length
    #(ResetNs);
    rst_n = 1;
    reg_rst_n = 1;
    checking = 1;
    repeat (4) @(posedge reg_clk);

    // load in pairs, then start
    transfer(0, vdp_pkg::RP_STATUS, 0, status);
    $display("status after reset %h", status);
    for (int i = 0; i < program_length; i += 2) begin
      transfer(1, 12'(i), program_words[i], status);
      transfer(1, 12'(i + 1), program_words[i + 1], status);
    end
    transfer(1, vdp_pkg::RP_START, 0, status);
    polls = 0;
    do begin
      transfer(0, vdp_pkg::RP_STATUS, 0, status);
      polls++;
    end while (status[0] !== 1'b1 && polls < 40);
    $display("status after start %h, %0d polls, %0d instructions", status, polls, program_length);
    repeat (TailCycles) @(posedge clk);
    checking = 0;

    $display("cycles checked: clk %0d, reg_clk %0d", core_cycles, reg_cycles);
    $display("words: bitstream %0d, fill %0d, pixel %0d", bs_sent, rf_sent, px_received);
    for (int i = 0; i < 7; i++)
      if (misses[i] == 0)
        $display("PASS %s", names[i]);
      else
        $display("FAIL %s: unknown in %0d cycles, first at %0.3f ns", names[i], misses[i],
                 first_miss[i]);
    if (status[0] !== 1'b1) begin
      $display("FAIL program: core not halted after start (status %h)", status);
      misses[7]++;
    end
    if (px_received != PixelWords) begin
      $display("FAIL program: %0d pixel words of %0d", px_received, PixelWords);
      misses[7]++;
    end
    failures = 0;
    foreach (misses[i])
      failures += misses[i];
    if (failures == 0) begin
      $display("PASS xprop");
      $finish;
    end
    $display("FAIL xprop");
    $fatal(1);
  end

endmodule
