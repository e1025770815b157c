// Behavioural model of the scan clock gate sg13g2_slgcp_1 for the formal
// equivalence run of make sts-equiv only: a latch open while CLK is low
// holds GATE | SCE, and GCLK is CLK gated by it.
module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg q;
  always @* if (!CLK) q = GATE | SCE;
  assign GCLK = CLK & q;
endmodule
