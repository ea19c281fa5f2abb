// Clock gates for the scan bench, which Yosys cannot read from the Liberty

module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE, CLK, SCE;
  reg enable;

  always @(*)
    if (!CLK) enable = GATE | SCE;

  assign GCLK = CLK & enable;
endmodule

module sg13g2_lgcp_1 (GCLK, GATE, CLK);
  output GCLK;
  input GATE, CLK;
  reg enable;

  always @(*)
    if (!CLK) enable = GATE;

  assign GCLK = CLK & enable;
endmodule
