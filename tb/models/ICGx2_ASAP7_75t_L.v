// Simulation model of the ASAP7 integrated clock gate (latch open while CLK is low)
module ICGx2_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;

  reg enable_latched;

  /* verilator lint_off LATCH */
  always @*
    if (!CLK)
      enable_latched = ENA | SE;
  /* verilator lint_on LATCH */

  assign GCLK = CLK & enable_latched;

endmodule
