// Three-pad local maxima of a row, held with the charges for the whole bin
module spb_row_peak (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         load,
  input  logic [179:0] charges,
  input  logic [9:0]   threshold,
  output logic [179:0] held_charges,
  output logic [15:0]  maxima
);

  logic [15:0] found;

  // pads 1 to 16, column p - 1
  always_comb begin
    for (int p = 1; p <= 16; p++) begin
      found[p-1] = charges[10*p +: 10] > threshold
                   && charges[10*p +: 10] > charges[10*(p-1) +: 10]
                   && charges[10*p +: 10] >= charges[10*(p+1) +: 10];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      maxima <= '0;
    end else if (load) begin
      maxima <= found;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      held_charges <= charges;
    end
  end

endmodule
