// Pedestal and gain correction of the 18 channels of a row
module spb_row_calib (
  input  logic         clk,
  input  logic [179:0] samples,
  input  logic [179:0] pedestal,
  input  logic [143:0] gain,
  output logic [179:0] charges
);

  logic [10:0] difference [18];
  logic [9:0]  excess [18];
  logic [17:0] product [18];

  // pedestal subtract and clamp
  always_comb begin
    for (int ch = 0; ch < 18; ch++) begin
      difference[ch] = {1'b0, samples[10*ch +: 10]} - {1'b0, pedestal[10*ch +: 10]};
    end
  end

  always_ff @(posedge clk) begin
    for (int ch = 0; ch < 18; ch++) begin
      excess[ch] <= difference[ch][10] ? 10'd0 : difference[ch][9:0];
    end
  end

  // gain multiply, shift and clamp
  always_comb begin
    for (int ch = 0; ch < 18; ch++) begin
      product[ch] = excess[ch] * gain[8*ch +: 8];
    end
  end

  always_ff @(posedge clk) begin
    for (int ch = 0; ch < 18; ch++) begin
      charges[10*ch +: 10] <= product[ch][17] ? 10'd1023 : product[ch][16:7];
    end
  end

endmodule
