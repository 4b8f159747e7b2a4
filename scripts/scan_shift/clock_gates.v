// Integrated clock gates for gate-level simulation from Liberty

// Yosys leaves out cells whose Liberty function is a statetable, which covers both of
// the kit's clock gates. The enable latch is transparent while CLK is low.
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE, CLK, SCE;
  reg enable_latched;

  always @(*)
    if (!CLK)
      enable_latched = GATE | SCE;

  assign GCLK = CLK & enable_latched;
endmodule

module sg13g2_lgcp_1 (GCLK, GATE, CLK);
  output GCLK;
  input GATE, CLK;
  reg enable_latched;

  always @(*)
    if (!CLK)
      enable_latched = GATE;

  assign GCLK = CLK & enable_latched;
endmodule
