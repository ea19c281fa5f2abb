// Two-stage synchronizer for level signals
module spb_sync #(
  parameter int   WIDTH = 1,
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= {WIDTH{RESET_VALUE}};
      q <= {WIDTH{RESET_VALUE}};
    end else begin
      stage1 <= d;
      q <= stage1;
    end
  end

endmodule
