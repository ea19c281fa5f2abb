// Row partition: one pad row's space points, hardened once and placed four times
module spb_row #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  output logic         rst_thru_n,
  input  logic [1:0]   row_id,

  // ADC slots
  input  logic [3:0]   adc_in_strobe,
  input  logic [719:0] adc_in_data,
  output logic [2:0]   adc_out_strobe,
  output logic [539:0] adc_out_data,

  // point slots
  output logic [3:0]   pt_out_valid,
  output logic [3:0]   pt_out_done,
  output logic [151:0] pt_out_data,
  input  logic [2:0]   pt_in_valid,
  input  logic [2:0]   pt_in_done,
  input  logic [113:0] pt_in_data,

  // register bus
  input  logic         reg_in_valid,
  input  logic         reg_in_we,
  input  logic [11:0]  reg_in_addr,
  input  logic [15:0]  reg_in_wdata,
  output logic         reg_out_valid,
  output logic         reg_out_we,
  output logic [11:0]  reg_out_addr,
  output logic [15:0]  reg_out_wdata,
  output logic         reg_rdata_out_valid,
  output logic [15:0]  reg_rdata_out_data,
  input  logic         reg_rdata_in_valid,
  input  logic [15:0]  reg_rdata_in_data,

  // scan
  input  logic         scan_en,
  output logic         scan_en_thru,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic [3:0]   scan_ret_in,
  output logic [3:0]   scan_ret_out
);

  localparam int LAST_EDGE = 19 + LANES;

  // feedthroughs
  assign rst_thru_n = rst_n;
  assign scan_en_thru = scan_en;
  assign scan_ret_out = scan_ret_in;
  assign adc_out_strobe = adc_in_strobe[3:1];
  assign adc_out_data = adc_in_data[719:180];

  // The scan chains are stitched after synthesis.
  assign scan_out = '0;

  // The timed reset is registered once here, so that its tree to the row's
  // flip-flops starts at a clock edge. Assertion stays asynchronous and the
  // release comes one edge later, in the same cycle in every row. The register
  // is forced inactive in scan shift like the top's synchronizer, so that a 0
  // shifted through it cannot clear the chains.
  logic reset_release;
  logic row_rst_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_release <= 1'b0;
    end else begin
      reset_release <= 1'b1;
    end
  end

  assign row_rst_n = reset_release | scan_en;

  // input register
  logic         sample_clk;
  logic [179:0] samples;

  spb_clock_gate u_sample_gate (
    .clk       (clk),
    .enable    (adc_in_strobe[0]),
    .scan_en   (scan_en),
    .gated_clk (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    samples <= adc_in_data[179:0];
  end

  // bin schedule, bit n set in the cycle after edge n of a bin
  logic [LAST_EDGE:2] bin_edge;

  always_ff @(posedge clk or negedge row_rst_n) begin
    if (!row_rst_n) begin
      bin_edge <= '0;
    end else begin
      bin_edge <= {bin_edge[LAST_EDGE-1:2], adc_in_strobe[0]};
    end
  end

  // row registers and register bus
  logic [179:0] pedestal;
  logic [143:0] gain;
  logic [9:0]   threshold;
  logic [3:0]   dropped;

  spb_row_regs #(.LANES(LANES)) u_regs (
    .clk                 (clk),
    .rst_n               (row_rst_n),
    .row_id              (row_id),
    .reg_in_valid        (reg_in_valid),
    .reg_in_we           (reg_in_we),
    .reg_in_addr         (reg_in_addr),
    .reg_in_wdata        (reg_in_wdata),
    .reg_out_valid       (reg_out_valid),
    .reg_out_we          (reg_out_we),
    .reg_out_addr        (reg_out_addr),
    .reg_out_wdata       (reg_out_wdata),
    .reg_rdata_out_valid (reg_rdata_out_valid),
    .reg_rdata_out_data  (reg_rdata_out_data),
    .reg_rdata_in_valid  (reg_rdata_in_valid),
    .reg_rdata_in_data   (reg_rdata_in_data),
    .pedestal            (pedestal),
    .gain                (gain),
    .threshold           (threshold),
    .dropped             (dropped)
  );

  // pedestal and gain, edges 3 and 4
  logic [179:0] charges;

  spb_row_calib u_calib (
    .clk      (clk),
    .samples  (samples),
    .pedestal (pedestal),
    .gain     (gain),
    .charges  (charges)
  );

  // maxima, edge 5
  logic [179:0] held_charges;
  logic [15:0]  maxima;

  spb_row_peak u_peak (
    .clk          (clk),
    .rst_n        (row_rst_n),
    .load         (bin_edge[4]),
    .charges      (charges),
    .threshold    (threshold),
    .held_charges (held_charges),
    .maxima       (maxima)
  );

  // rounds at edges 6, 10 and 14
  logic [2:0]             round;
  logic [LANES-1:0]       pick_valid;
  logic [LANES-1:0][3:0]  pick_column;
  logic [LANES-1:0][29:0] pick_charges;

  assign round = {bin_edge[13], bin_edge[9], bin_edge[5]};

  spb_row_dispatch #(.LANES(LANES)) u_dispatch (
    .clk          (clk),
    .rst_n        (row_rst_n),
    .round        (round),
    .maxima       (maxima),
    .charges      (held_charges),
    .pick_valid   (pick_valid),
    .pick_column  (pick_column),
    .pick_charges (pick_charges),
    .dropped      (dropped)
  );

  // estimator lanes
  logic                   divide_first;
  logic                   divide_last;
  logic [LANES-1:0]       lane_valid;
  logic [LANES-1:0][37:0] lane_point;

  assign divide_first = bin_edge[8] || bin_edge[12] || bin_edge[16];
  assign divide_last = bin_edge[11] || bin_edge[15] || bin_edge[19];

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    spb_row_lane u_lane (
      .clk          (clk),
      .rst_n        (row_rst_n),
      .load         (|round),
      .pick_valid   (pick_valid[i]),
      .pick_column  (pick_column[i]),
      .pick_charges (pick_charges[i]),
      .divide_first (divide_first),
      .divide_last  (divide_last),
      .point_valid  (lane_valid[i]),
      .point        (lane_point[i])
    );
  end

  // point slot 0, lane i of round k at edge 13 + 4k + i
  logic [LANES-1:0] slot;
  logic             point_valid;
  logic             point_done;
  logic [37:0]      point_data;

  for (genvar i = 0; i < LANES; i++) begin : g_slot
    assign slot[i] = bin_edge[12 + i] || bin_edge[16 + i] || bin_edge[20 + i];
  end

  spb_row_merge #(.LANES(LANES)) u_merge (
    .clk         (clk),
    .rst_n       (row_rst_n),
    .slot        (slot),
    .last_slot   (bin_edge[LAST_EDGE]),
    .lane_valid  (lane_valid),
    .lane_point  (lane_point),
    .point_valid (point_valid),
    .point_done  (point_done),
    .point_data  (point_data)
  );

  // point slots 1 to 3 pass through from the row below
  assign pt_out_valid = {pt_in_valid, point_valid};
  assign pt_out_done = {pt_in_done, point_done};
  assign pt_out_data = {pt_in_data, point_data};

endmodule
