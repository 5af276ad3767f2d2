// the Liberty reader leaves the clock gate out, since it is a latch in a statetable
module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg enable;

  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;

endmodule
