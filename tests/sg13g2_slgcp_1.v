// Scan clock gate of the standard-cell kit, for simulation with cells read from Liberty.
module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);

  reg enable;

  // The latch is open while the clock is low, so the enable is steady through the high phase.
  always @(CLK or GATE or SCE)
    if (!CLK) enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule
