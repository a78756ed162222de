`timescale 1ns/1ps

module vdp_scan_tb;

  localparam int Chains = 8;
  localparam real HalfPeriod = 5.0;

  logic         clk = 0;
  logic         reg_clk = 0;
  logic [7:0]   scan_in = 0;
  logic [7:0]   scan_out;
  logic [127:0] px_data;
  logic [31:0]  reg_rdata;
  logic         reg_ack, bs_ready, rf_ready, px_valid;

  // shift mode with both resets released and every other input held low
  vdp dut (
    .clk (clk), .rst_n (1'b1), .reg_clk (reg_clk), .reg_rst_n (1'b1),
    .reg_req (1'b0), .reg_we (1'b0), .reg_addr (12'd0), .reg_wdata (32'd0),
    .reg_ack (reg_ack), .reg_rdata (reg_rdata),
    .bs_valid (1'b0), .bs_data (32'd0), .bs_ready (bs_ready),
    .rf_valid (1'b0), .rf_data (128'd0), .rf_ready (rf_ready),
    .px_valid (px_valid), .px_data (px_data), .px_ready (1'b0),
    .scan_en (1'b1), .scan_mode (1'b1), .scan_in (scan_in), .scan_out (scan_out)
  );

  always #(HalfPeriod) clk = !clk;
  always #(HalfPeriod) reg_clk = !reg_clk;

  // A candidate is a chain length and polarity (length * 2 + inverted) that every sample so far
  // agrees with. The sample after the bit was driven also catches a chain of length zero.

  int          max_cycles;
  int          margin;
  int          expected [Chains];
  bit          history [];
  int          alive [];
  int          alive_count [Chains];
  int          stride;
  int          kept;
  int          found [Chains];
  bit          found_inverted [Chains];
  int          toggles [Chains];
  logic        last_out [Chains];
  int          failures = 0;
  int          resolved;
  logic        sample;
  logic        shifted;
  int          length;
  string       polarity [2] = '{"non-inverting", "inverting"};

  initial begin
    if (!$value$plusargs("max_cycles=%d", max_cycles))
      max_cycles = 20000;
    if (!$value$plusargs("margin=%d", margin))
      margin = 64;
    stride = 2 * (max_cycles + 1);
    history = new[Chains * stride];
    alive = new[Chains * stride];
    for (int chain = 0; chain < Chains; chain++) begin
      found[chain] = -1;
      alive_count[chain] = 0;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length))
        length = -1;
      expected[chain] = length;
      last_out[chain] = 1'bx;
    end

    for (int cycle = 0; cycle <= max_cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < Chains; chain++)
        scan_in[chain] = $urandom_range(1);
      #0.1;
      resolved = 0;
      for (int chain = 0; chain < Chains; chain++) begin
        history[chain * stride + cycle] = scan_in[chain];
        sample = scan_out[chain];
        if ((sample === 1'b0 || sample === 1'b1) && (last_out[chain] === 1'b0 || last_out[chain] === 1'b1)
            && sample !== last_out[chain])
          toggles[chain]++;
        last_out[chain] = sample;
        if (found[chain] >= 0) begin
          resolved++;
          continue;
        end
        alive[chain * stride + alive_count[chain]] = cycle * 2;
        alive[chain * stride + alive_count[chain] + 1] = cycle * 2 + 1;
        alive_count[chain] += 2;
        kept = 0;
        for (int i = 0; i < alive_count[chain]; i++) begin
          length = alive[chain * stride + i] / 2;
          shifted = history[chain * stride + cycle - length];
          if (sample === (alive[chain * stride + i] % 2 ? !shifted : shifted)) begin
            alive[chain * stride + kept] = alive[chain * stride + i];
            kept++;
          end
        end
        alive_count[chain] = kept;
        for (int i = 0; i < kept; i++)
          if (found[chain] < 0 && cycle - alive[chain * stride + i] / 2 >= margin) begin
            found[chain] = alive[chain * stride + i] / 2;
            found_inverted[chain] = alive[chain * stride + i] % 2;
          end
      end
      if (resolved == Chains)
        break;
    end

    for (int chain = 0; chain < Chains; chain++) begin
      if (found[chain] < 0)
        $display("FAIL chain %0d: no length up to %0d cycles carries the pattern to scan_out (broken)",
                 chain, max_cycles);
      else if (found[chain] == 0)
        $display("FAIL chain %0d: length zero, scan_out follows scan_in without a flop", chain);
      else if (expected[chain] >= 0 && expected[chain] != found[chain])
        $display("FAIL chain %0d: %0d flops shift, the stitching report lists %0d", chain, found[chain],
                 expected[chain]);
      else if (toggles[chain] == 0)
        $display("FAIL chain %0d: scan_out never toggles", chain);
      else begin
        $display("PASS chain %0d: %0d flops, %s, %0d toggles at scan_out", chain, found[chain],
                 polarity[found_inverted[chain]], toggles[chain]);
        continue;
      end
      failures++;
    end
    if (failures == 0) begin
      $display("PASS scan");
      $finish;
    end
    $display("FAIL scan: %0d chains", failures);
    $fatal(1);
  end

endmodule
