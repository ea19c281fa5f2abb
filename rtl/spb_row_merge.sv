// Row's own point slot: one lane result per cycle and the done flag of each bin
module spb_row_merge #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [LANES-1:0]       slot,
  input  logic                   last_slot,
  input  logic [LANES-1:0]       lane_valid,
  input  logic [LANES-1:0][37:0] lane_point,
  output logic                   point_valid,
  output logic                   point_done,
  output logic [37:0]            point_data
);

  logic [37:0] selected;

  always_comb begin
    selected = '0;
    for (int i = 0; i < LANES; i++) begin
      selected = selected | ({38{slot[i]}} & lane_point[i]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      point_valid <= 1'b0;
      point_done <= 1'b0;
    end else begin
      point_valid <= |(slot & lane_valid);
      point_done <= last_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (|slot) begin
      point_data <= selected;
    end
  end

endmodule
