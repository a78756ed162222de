`timescale 1ns/1ps

// scan flop and clock gate of the ASAP7 library, the two masters that read_liberty cannot model
// QN changes 1 ps after the edge so that every flop behind a zero-delay clock tree samples the
// old value of its neighbour
module asap7_scan_flop (input CLK, D, SE, SI, output QN);
  reg state;
  always @(posedge CLK)
    state <= SE ? SI : D;
  assign #0.001 QN = ~state;
endmodule

module asap7_clock_gate (input CLK, ENA, SE, output GCLK);
  reg enable_latched;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule

module SDFHx1_ASAP7_75t_L (input CLK, D, SE, SI, output QN); asap7_scan_flop u (.*); endmodule
module SDFHx2_ASAP7_75t_L (input CLK, D, SE, SI, output QN); asap7_scan_flop u (.*); endmodule
module SDFHx3_ASAP7_75t_L (input CLK, D, SE, SI, output QN); asap7_scan_flop u (.*); endmodule
module SDFHx4_ASAP7_75t_L (input CLK, D, SE, SI, output QN); asap7_scan_flop u (.*); endmodule
module SDFHx1_ASAP7_75t_R (input CLK, D, SE, SI, output QN); asap7_scan_flop u (.*); endmodule
module SDFHx2_ASAP7_75t_R (input CLK, D, SE, SI, output QN); asap7_scan_flop u (.*); endmodule
module SDFHx3_ASAP7_75t_R (input CLK, D, SE, SI, output QN); asap7_scan_flop u (.*); endmodule
module SDFHx4_ASAP7_75t_R (input CLK, D, SE, SI, output QN); asap7_scan_flop u (.*); endmodule
module SDFHx1_ASAP7_75t_SL (input CLK, D, SE, SI, output QN); asap7_scan_flop u (.*); endmodule
module SDFHx2_ASAP7_75t_SL (input CLK, D, SE, SI, output QN); asap7_scan_flop u (.*); endmodule
module SDFHx3_ASAP7_75t_SL (input CLK, D, SE, SI, output QN); asap7_scan_flop u (.*); endmodule
module SDFHx4_ASAP7_75t_SL (input CLK, D, SE, SI, output QN); asap7_scan_flop u (.*); endmodule
module ICGx1_ASAP7_75t_L (input CLK, ENA, SE, output GCLK); asap7_clock_gate u (.*); endmodule
module ICGx2_ASAP7_75t_L (input CLK, ENA, SE, output GCLK); asap7_clock_gate u (.*); endmodule
module ICGx3_ASAP7_75t_L (input CLK, ENA, SE, output GCLK); asap7_clock_gate u (.*); endmodule
module ICGx1_ASAP7_75t_R (input CLK, ENA, SE, output GCLK); asap7_clock_gate u (.*); endmodule
module ICGx2_ASAP7_75t_R (input CLK, ENA, SE, output GCLK); asap7_clock_gate u (.*); endmodule
module ICGx3_ASAP7_75t_R (input CLK, ENA, SE, output GCLK); asap7_clock_gate u (.*); endmodule
module ICGx1_ASAP7_75t_SL (input CLK, ENA, SE, output GCLK); asap7_clock_gate u (.*); endmodule
module ICGx2_ASAP7_75t_SL (input CLK, ENA, SE, output GCLK); asap7_clock_gate u (.*); endmodule
module ICGx3_ASAP7_75t_SL (input CLK, ENA, SE, output GCLK); asap7_clock_gate u (.*); endmodule
module ICGx4_ASAP7_75t_L (input CLK, ENA, SE, output GCLK); asap7_clock_gate u (.*); endmodule
module ICGx5_ASAP7_75t_L (input CLK, ENA, SE, output GCLK); asap7_clock_gate u (.*); endmodule
module ICGx4_ASAP7_75t_R (input CLK, ENA, SE, output GCLK); asap7_clock_gate u (.*); endmodule
module ICGx5_ASAP7_75t_R (input CLK, ENA, SE, output GCLK); asap7_clock_gate u (.*); endmodule
module ICGx4_ASAP7_75t_SL (input CLK, ENA, SE, output GCLK); asap7_clock_gate u (.*); endmodule
module ICGx5_ASAP7_75t_SL (input CLK, ENA, SE, output GCLK); asap7_clock_gate u (.*); endmodule
