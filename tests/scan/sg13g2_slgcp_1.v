// ==========================================================================
// sg13g2_slgcp_1.v: two-state model of the kit's clock gate
// ==========================================================================
// Yosys leaves this cell out when it reads the Liberty file, because the
// Liberty file describes it as a clock gate and not by a function.
module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg enable;

  // Enable latch, open while the clock is low
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule
