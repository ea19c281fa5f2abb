// Saturating 16-bit counter of the top block
module spb_top_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write,
  input  logic [15:0] wdata,
  input  logic [15:0] increment,
  output logic [15:0] count
);

  logic [15:0] base;
  logic [16:0] sum;

  assign base = write ? wdata : count;
  assign sum = {1'b0, base} + {1'b0, increment};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 16'd0;
    end else begin
      count <= sum[16] ? 16'hFFFF : sum[15:0];
    end
  end

endmodule
