// The proofs' clock and strobe rule: clk toggles at every step of the global clock, and
// strobe rises at most once in GAP cycles of clk.
module proof_strobes #(
  parameter int GAP = 14
) (
  input  logic strobe,
  output logic clk
);

  initial clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  logic [4:0] since_strobe = 5'd31;

  always_ff @(posedge clk) begin
    if (strobe) begin
      since_strobe <= 5'd1;
    end else if (since_strobe != 5'd31) begin
      since_strobe <= since_strobe + 5'd1;
    end
  end

  always @* begin
    assume (!strobe || since_strobe >= GAP);
  end

endmodule
