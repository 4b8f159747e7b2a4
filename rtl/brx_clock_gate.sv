// Integrated clock gate of the kit

module brx_clock_gate (input logic clk, enable, test_enable, output logic clk_gated);

  sg13g2_slgcp_1 u_icg (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (clk_gated)
  );

endmodule
