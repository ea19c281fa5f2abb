// One pad column's record bank, 256 words of 32 bits
module spb_bank (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  // BIST port tied off; A_DLY at 1 as the macro's datasheet asks
  RM_IHPSG13_1P_256x32_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

endmodule
