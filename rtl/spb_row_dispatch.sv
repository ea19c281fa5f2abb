// Hands the maxima of a bin to the estimator lanes in column order.
// Maximum j goes to lane j mod LANES in round j div LANES. Each lane finds its
// own maximum by comparing the count of maxima below every column with its
// index for the round, so no lane waits for another. Maxima past the third
// round are counted once per bin, as the round 0 lanes load.
module spb_row_dispatch #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [2:0]             round,
  input  logic [15:0]            maxima,
  input  logic [179:0]           charges,
  output logic [LANES-1:0]       pick_valid,
  output logic [LANES-1:0][3:0]  pick_column,
  output logic [LANES-1:0][29:0] pick_charges,
  output logic [3:0]             dropped
);

  localparam int RESOLVED = 3 * LANES;

  logic [3:0]  running [5][16];
  logic [3:0]  below [16];
  logic [3:0]  first_index;
  logic [15:0] chosen [LANES];
  logic [3:0]  total;

  // maxima at or below each column, four levels of doubling spans
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      running[0][j] = {3'd0, maxima[j]};
    end
    for (int level = 0; level < 4; level++) begin
      for (int j = 0; j < 16; j++) begin
        if (j >= (1 << level)) begin
          running[level+1][j] = running[level][j] + running[level][j-(1<<level)];
        end else begin
          running[level+1][j] = running[level][j];
        end
      end
    end
  end

  always_comb begin
    below[0] = 4'd0;
    for (int j = 1; j < 16; j++) begin
      below[j] = running[4][j-1];
    end
  end

  // one pick per lane, by the index of the maximum within the bin
  assign first_index = round[2] ? 4'(2 * LANES) : round[1] ? 4'(LANES) : 4'd0;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      for (int j = 0; j < 16; j++) begin
        chosen[i][j] = maxima[j] && below[j] == first_index + 4'(i);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      pick_valid[i] = |chosen[i];
      pick_column[i] = '0;
      pick_charges[i] = '0;
      for (int j = 0; j < 16; j++) begin
        pick_column[i] = pick_column[i] | ({4{chosen[i][j]}} & 4'(j));
        pick_charges[i] = pick_charges[i] | ({30{chosen[i][j]}} & charges[10*j +: 30]);
      end
    end
  end

  // dropped maxima of the bin
  assign total = running[4][15];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped <= '0;
    end else if (round[0] && total > 4'(RESOLVED)) begin
      dropped <= total - 4'(RESOLVED);
    end else begin
      dropped <= '0;
    end
  end

endmodule
