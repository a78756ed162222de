`timescale 1ns/1ps

// The first word on bs_ or rf_ after a core reset, for each edge at which its valid is first
// high and for both ways in which the core reset synchronizer can resolve the rising pin.
//
// Rule under test (interface document, Ports at a reset): the core leaves reset at the third
// clk edge after rst_n rises, or at the fourth when the synchronizer's first stage resolves the
// rise late. A port discards the first word that it takes after the release if valid has been
// high since that edge. A word whose valid is first high at a later edge is taken normally, and
// so is one offered after a valid that was high at that edge has fallen without a transfer. No
// transfer completes at the first three edges, and on both ports ready is first high two edges
// after the core leaves reset.
//
// Simulation always takes the rise at the first edge. The late case is made by holding the first
// stage of the core reset synchronizer at 0 through the first edge, as a first stage that
// resolves the rising pin to 0 would. The counts of stored words are read inside the block: the
// bitstream FIFO's write and the reference ring's word count, since a halted core reads neither.
module vdp_release_tb;

  localparam real HalfNs = 0.561;
  localparam real PeriodNs = 2 * HalfNs;
  localparam real QuarterNs = HalfNs / 2;
  localparam int LastRiseEdge = 7;
  localparam int CaseEdges = 40;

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
  logic         px_ready = 1;
  logic         scan_en = 0;
  logic         scan_mode = 0;
  logic [7:0]   scan_in = 0;
  logic [7:0]   scan_out;

  vdp dut (.*);

  always #(HalfNs) clk = !clk;

  initial begin
    #1.3;
    forever #2.5 reg_clk = !reg_clk;
  end

  // words written to the bitstream FIFO
  int bs_stored = 0;

  always @(posedge clk)
    if (dut.u_cavlc.u_fifo.push === 1'b1)
      bs_stored++;

  int failures = 0;

  task automatic fail(input string text);
    $display("FAIL %s", text);
    failures++;
  endtask

  function automatic string port_name(input bit fill);
    if (fill)
      return "rf_";
    return "bs_";
  endfunction

  function automatic string resolution_name(input bit late);
    if (late)
      return "late";
    return "early";
  endfunction

  function automatic string outcome_name(input int stored);
    if (stored == 1)
      return "kept";
    if (stored == 0)
      return "dropped";
    return $sformatf("%0d words stored", stored);
  endfunction

  // One case. rise_edge 0 raises valid while rst_n is still low; otherwise valid is first high
  // at that edge after the pin rises. rise_edge -1 raises valid while rst_n is low, drops it for
  // edges 5 and 6 without a transfer (which the transfer rules do not allow), and raises it again
  // for a new word from edge 7: valid has then not been high since the release, so the new word
  // is kept. Edge k is the k-th rising clk edge after the rise.
  task automatic release_case(input bit fill, input bit late, input int rise_edge);
    string what;
    int    release_edge;
    int    first_ready_edge;
    int    taken_edge;
    int    stored_before;
    int    stored;
    bit    offered;
    bit    expect_kept;
    string from;

    if (rise_edge == 0)
      from = "before the rise";
    else if (rise_edge < 0)
      from = "before the rise, low at edges 5 and 6";
    else
      from = $sformatf("edge %0d", rise_edge);
    what = $sformatf("%s word, valid from %s, %s resolution", port_name(fill), from,
                     resolution_name(late));
    expect_kept = rise_edge < 0 || rise_edge > (late ? 4 : 3);

    // core reset: the pin falls a quarter period after an edge and stays low for eight edges
    @(posedge clk);
    #(QuarterNs);
    rst_n = 0;
    repeat (8) @(posedge clk);
    stored_before = fill ? int'(dut.u_ref_fill.count_q) : bs_stored;
    #(QuarterNs);
    if (rise_edge <= 0) begin
      if (fill) begin
        rf_valid = 1;
        rf_data = {4{32'hF111_0000 | 32'(rise_edge)}};
      end else begin
        bs_valid = 1;
        bs_data = 32'hB500_0000 | 32'(rise_edge);
      end
    end
    rst_n = 1;

    if (late)
      fork
        begin
          @(posedge clk);
          #(QuarterNs / 4);
          force dut.u_core_reset_sync.stage1_q = 1'b0;
          #(HalfNs);
          release dut.u_core_reset_sync.stage1_q;
        end
      join_none

    release_edge = 0;
    first_ready_edge = 0;
    taken_edge = 0;
    offered = rise_edge <= 0;
    for (int k = 1; k <= CaseEdges; k++) begin
      // the inputs for edge k change a quarter period after edge k-1
      if (rise_edge < 0 && k == 5) begin
        offered = 0;
        rf_valid = 0;
        bs_valid = 0;
      end
      if (k == rise_edge || (rise_edge < 0 && k == 7)) begin
        offered = 1;
        if (fill) begin
          rf_valid = 1;
          rf_data = {4{32'hF111_0000 | 32'(rise_edge)}};
        end else begin
          bs_valid = 1;
          bs_data = 32'hB500_0000 | 32'(rise_edge);
        end
      end
      // sampled just ahead of edge k
      #(HalfNs);
      if (dut.core_reset === 1'b1)
        release_edge = k;
      if ((fill ? rf_ready : bs_ready) === 1'b1) begin
        if (first_ready_edge == 0)
          first_ready_edge = k;
        if (offered && taken_edge == 0)
          taken_edge = k;
      end
      @(posedge clk);
      #(QuarterNs);
      if (taken_edge == k) begin
        rf_valid = 0;
        bs_valid = 0;
      end
    end
    stored = (fill ? int'(dut.u_ref_fill.count_q) : bs_stored) - stored_before;

    $display("%-50s core leaves reset at edge %0d, ready first at edge %0d, taken at edge %0d, %s",
             what, release_edge, first_ready_edge, taken_edge, outcome_name(stored));
    if (release_edge != (late ? 4 : 3))
      fail($sformatf("%s: the core leaves reset at edge %0d", what, release_edge));
    if (first_ready_edge < 4)
      fail($sformatf("%s: a transfer can complete at edge %0d", what, first_ready_edge));
    if (first_ready_edge != release_edge + 2)
      fail($sformatf("%s: ready is first high at edge %0d, two edges after the release would be %0d",
                     what, first_ready_edge, release_edge + 2));
    if (taken_edge == 0)
      fail($sformatf("%s: the word was not taken", what));
    if (stored != (expect_kept ? 1 : 0))
      fail($sformatf("%s: %0d words stored, expected %0d", what, stored, expect_kept ? 1 : 0));
  endtask

  initial begin
    // both resets together, then the cases, each with a core reset of its own
    #40;
    rst_n = 1;
    reg_rst_n = 1;
    repeat (20) @(posedge clk);
    for (int fill = 0; fill <= 1; fill++)
      for (int late = 0; late <= 1; late++)
        for (int rise_edge = -1; rise_edge <= LastRiseEdge; rise_edge++)
          release_case(fill[0], late[0], rise_edge);
    if (failures == 0) begin
      $display("PASS release");
      $finish;
    end
    $display("FAIL release: %0d misses", failures);
    $fatal(1);
  end

endmodule
