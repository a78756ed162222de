module vdp_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_mode,
  output logic ports_enabled,
  output logic reset
);

  logic stage1_q;
  logic stage2_q;
  logic stage3_q;

  // no asap7 scan flop has an asynchronous reset, so the pin is sampled like data and the
  // reset follows it three edges later
  always_ff @(posedge clk) begin
    stage1_q <= reset_n;
    stage2_q <= stage1_q;
    stage3_q <= stage2_q;
  end

  // the tester drives reset directly in scan mode
  assign ports_enabled = scan_mode ? reset_n : stage2_q;
  assign reset = scan_mode ? ~reset_n : ~stage3_q;

endmodule
