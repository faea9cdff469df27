// behavioral model of the kit's latch clock gate, for simulation outside sign-off
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE;
  input CLK;
  input SCE;

  reg enable;

  always @(CLK or GATE or SCE)
    if (!CLK) enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule
