// Reset synchronizer: asserts at once, releases two edges after the pin
module spb_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_en,
  output logic rst_out_n
);

  logic [1:0] stages;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // Forced inactive in scan shift, so that a shifted 0 never resets the chains
  assign rst_out_n = stages[1] | scan_en;

endmodule
