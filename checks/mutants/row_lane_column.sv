// Mutant 25 of spb_row's draw: g_lane[1].u_lane.result_column[2] inverted at the register's
// output. Copy 0 of spb_row is the original and copy 1 has the mutant lane in place of lane 1;
// both take the same inputs.
module row_lane_column (
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   row_id,
  input  logic [3:0]   adc_in_strobe,
  input  logic [719:0] adc_in_data,
  input  logic [2:0]   pt_in_valid,
  input  logic [2:0]   pt_in_done,
  input  logic [113:0] pt_in_data,
  input  logic         reg_in_valid,
  input  logic         reg_in_we,
  input  logic [11:0]  reg_in_addr,
  input  logic [15:0]  reg_in_wdata,
  input  logic         reg_rdata_in_valid,
  input  logic [15:0]  reg_rdata_in_data,
  input  logic [3:0]   scan_in,
  input  logic [3:0]   scan_ret_in
);

  // Strobes closer than this give undefined points. The expected failure
  // lowers it.
`ifndef STROBE_GAP
  `define STROBE_GAP 14
`endif

  // input rules: the row's own strobe at least STROBE_GAP cycles apart, no
  // scan, and rst_n low in the first step
  logic clk;

  proof_strobes #(.GAP(`STROBE_GAP)) u_strobes (
    .strobe (adc_in_strobe[0]),
    .clk    (clk)
  );

  initial assume (!rst_n);

  always @* begin
    assume (!scan_en);
  end

  logic         rst_thru_n [2];
  logic [2:0]   adc_out_strobe [2];
  logic [539:0] adc_out_data [2];
  logic [3:0]   pt_out_valid [2];
  logic [3:0]   pt_out_done [2];
  logic [151:0] pt_out_data [2];
  logic         reg_out_valid [2];
  logic         reg_out_we [2];
  logic [11:0]  reg_out_addr [2];
  logic [15:0]  reg_out_wdata [2];
  logic         reg_rdata_out_valid [2];
  logic [15:0]  reg_rdata_out_data [2];
  logic         scan_en_thru [2];
  logic [3:0]   scan_out [2];
  logic [3:0]   scan_ret_out [2];

  // the ports of copy K
`define ROW_PORTS(K) \
    .clk                 (clk),                    \
    .rst_n               (rst_n),                  \
    .rst_thru_n          (rst_thru_n[K]),          \
    .row_id              (row_id),                 \
    .adc_in_strobe       (adc_in_strobe),          \
    .adc_in_data         (adc_in_data),            \
    .adc_out_strobe      (adc_out_strobe[K]),      \
    .adc_out_data        (adc_out_data[K]),        \
    .pt_out_valid        (pt_out_valid[K]),        \
    .pt_out_done         (pt_out_done[K]),         \
    .pt_out_data         (pt_out_data[K]),         \
    .pt_in_valid         (pt_in_valid),            \
    .pt_in_done          (pt_in_done),             \
    .pt_in_data          (pt_in_data),             \
    .reg_in_valid        (reg_in_valid),           \
    .reg_in_we           (reg_in_we),              \
    .reg_in_addr         (reg_in_addr),            \
    .reg_in_wdata        (reg_in_wdata),           \
    .reg_out_valid       (reg_out_valid[K]),       \
    .reg_out_we          (reg_out_we[K]),          \
    .reg_out_addr        (reg_out_addr[K]),        \
    .reg_out_wdata       (reg_out_wdata[K]),       \
    .reg_rdata_out_valid (reg_rdata_out_valid[K]), \
    .reg_rdata_out_data  (reg_rdata_out_data[K]),  \
    .reg_rdata_in_valid  (reg_rdata_in_valid),     \
    .reg_rdata_in_data   (reg_rdata_in_data),      \
    .scan_en             (scan_en),                \
    .scan_en_thru        (scan_en_thru[K]),        \
    .scan_in             (scan_in),                \
    .scan_out            (scan_out[K]),            \
    .scan_ret_in         (scan_ret_in),            \
    .scan_ret_out        (scan_ret_out[K])

  // copy 0 the original, copy 1 with the mutant lane
  spb_row u_row_original (`ROW_PORTS(0));
  spb_row_mutant u_row_mutant (`ROW_PORTS(1));

  // same outputs in every step
  always @* begin
    assert (rst_thru_n[1] == rst_thru_n[0]);
    assert (adc_out_strobe[1] == adc_out_strobe[0]);
    assert (adc_out_data[1] == adc_out_data[0]);
    assert (pt_out_valid[1] == pt_out_valid[0]);
    assert (pt_out_done[1] == pt_out_done[0]);
    assert (pt_out_data[1] == pt_out_data[0]);
    assert (reg_out_valid[1] == reg_out_valid[0]);
    assert (reg_out_we[1] == reg_out_we[0]);
    assert (reg_out_addr[1] == reg_out_addr[0]);
    assert (reg_out_wdata[1] == reg_out_wdata[0]);
    assert (reg_rdata_out_valid[1] == reg_rdata_out_valid[0]);
    assert (reg_rdata_out_data[1] == reg_rdata_out_data[0]);
    assert (scan_en_thru[1] == scan_en_thru[0]);
    assert (scan_out[1] == scan_out[0]);
    assert (scan_ret_out[1] == scan_ret_out[0]);
  end

endmodule
