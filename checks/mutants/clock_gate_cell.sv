// Function of the kit's gating cell, for the proofs only
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
