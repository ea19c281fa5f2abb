// Mutant 99: u_cfg.u_clk.accept inverted as the condition that loads u_cfg.u_clk.write_data
module cfg_accept (
  input  logic        rst_n,
  input  logic        sc_rst_n,
  input  logic        scan_en,
  input  logic        sc_edge,

  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [11:0] cfg_addr,
  input  logic [15:0] cfg_wdata,

  input  logic [15:0] top_rdata,
  input  logic        reg_rdata_valid,
  input  logic [15:0] reg_rdata_data
);

  // clk half period and the shortest and longest sc_clk half period, in steps
  // of the global clock. With one step per clk half period (3.571 ns), the
  // specified 12.5 ns lies between 3 and 4 steps. The expected failure takes
  // two steps per clk half period and lets sc_clk run faster than clk.
`ifndef CLK_HALF
  `define CLK_HALF 1
`endif
`ifndef SC_HALF_MIN
  `define SC_HALF_MIN 3
`endif
`ifndef SC_HALF_MAX
  `define SC_HALF_MAX 4
`endif

  logic       clk = 1'b0;
  logic [1:0] clk_count = 2'd0;

  always @($global_clock) begin
    if (clk_count == `CLK_HALF - 1) begin
      clk <= !clk;
      clk_count <= 2'd0;
    end else begin
      clk_count <= clk_count + 2'd1;
    end
  end

  // sc_clk toggles at any step inside its half-period window, so its phase
  // and period drift freely against clk
  logic       sc_clk = 1'b0;
  logic [4:0] sc_count = 5'd`SC_HALF_MIN;

  always @($global_clock) begin
    if (sc_count >= `SC_HALF_MIN && (sc_edge || sc_count >= `SC_HALF_MAX)) begin
      sc_clk <= !sc_clk;
      sc_count <= 5'd1;
    end else begin
      sc_count <= sc_count + 5'd1;
    end
  end

  // both domains start in reset, in functional mode
  initial assume (!rst_n && !sc_rst_n && !scan_en);

  always @* begin
    assume (!scan_en);
  end

  // original and mutant
  logic [1:0]             cfg_ack;
  logic [1:0][15:0]       cfg_rdata;
  logic [1:0]             top_valid;
  logic [1:0]             top_we;
  logic [1:0][7:0]        top_addr;
  logic [1:0][15:0]       top_wdata;
  logic [1:0]             reg_valid;
  logic [1:0]             reg_we;
  logic [1:0][11:0]       reg_addr;
  logic [1:0][15:0]       reg_wdata;

  logic        rst_sync_n;

  spb_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_en   (scan_en),
    .rst_out_n (rst_sync_n)
  );

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    // spb_cfg here, spb_cfg_mutant in the second copy
    spb_cfg u_cfg (
      .sc_clk          (sc_clk),
      .sc_rst_n        (sc_rst_n),
      .clk             (clk),
      .rst_n_sync      (rst_sync_n),
      .scan_en         (scan_en),
      .cfg_req         (cfg_req),
      .cfg_we          (cfg_we),
      .cfg_addr        (cfg_addr),
      .cfg_wdata       (cfg_wdata),
      .cfg_ack         (cfg_ack[copy]),
      .cfg_rdata       (cfg_rdata[copy]),
      .top_valid       (top_valid[copy]),
      .top_we          (top_we[copy]),
      .top_addr        (top_addr[copy]),
      .top_wdata       (top_wdata[copy]),
      .top_rdata       (top_rdata),
      .reg_valid       (reg_valid[copy]),
      .reg_we          (reg_we[copy]),
      .reg_addr        (reg_addr[copy]),
      .reg_wdata       (reg_wdata[copy]),
      .reg_rdata_valid (reg_rdata_valid),
      .reg_rdata_data  (reg_rdata_data)
    );
  end

  // Same port outputs and register requests in every step. The write data
  // counts only with its valid, because the register blocks take it at no
  // other edge (the regs task).
  always @* begin
    assert (cfg_ack[1] == cfg_ack[0]);
    assert (cfg_rdata[1] == cfg_rdata[0]);
    assert (top_valid[1] == top_valid[0]);
    assert (top_we[1] == top_we[0]);
    assert (top_addr[1] == top_addr[0]);
    assert (!top_valid[0] || top_wdata[1] == top_wdata[0]);
    assert (reg_valid[1] == reg_valid[0]);
    assert (reg_we[1] == reg_we[0]);
    assert (reg_addr[1] == reg_addr[0]);
    assert (!reg_valid[0] || reg_wdata[1] == reg_wdata[0]);
  end

endmodule

// The register blocks behind the front end, given the same requests in both
// copies and write data that differs only where its valid is low
module cfg_accept_regs (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             top_valid,
  input  logic             top_we,
  input  logic [7:0]       top_addr,
  input  logic [1:0][15:0] top_wdata,
  input  logic [4:0]       unmatched,
  input  logic             dropped_event,
  input  logic             discarded_bin,
  input  logic [5:0]       status,

  input  logic             reg_valid,
  input  logic             reg_we,
  input  logic [11:0]      reg_addr,
  input  logic [1:0][15:0] reg_wdata,
  input  logic [3:0][3:0]  dropped
);

  initial assume (!rst_n);

  always @* begin
    assume (!top_valid || top_wdata[1] == top_wdata[0]);
    assume (!reg_valid || reg_wdata[1] == reg_wdata[0]);
  end

  logic [1:0][15:0]       top_rdata;
  logic [1:0][4:0]        event_bins;
  logic [1:0][7:0]        tilt0;
  logic [1:0][7:0]        tilt1;
  logic [1:0][7:0]        tilt2;
  logic [1:0]             rdata_valid;
  logic [1:0][15:0]       rdata_data;
  logic [1:0][3:0][179:0] pedestal;
  logic [1:0][3:0][143:0] gain;
  logic [1:0][3:0][9:0]   threshold;

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic [4:0]  valid;
    logic [4:0]  we;
    logic [59:0] addr;
    logic [79:0] wdata;
    logic [4:0]  back_valid;
    logic [79:0] back_data;

    assign valid[0] = reg_valid;
    assign we[0] = reg_we;
    assign addr[11:0] = reg_addr;
    assign wdata[15:0] = reg_wdata[copy];
    assign back_valid[4] = 1'b0;
    assign back_data[79:64] = 16'd0;
    assign rdata_valid[copy] = back_valid[0];
    assign rdata_data[copy] = back_data[15:0];

    spb_top_regs u_top_regs (
      .clk           (clk),
      .rst_n         (rst_n),
      .top_valid     (top_valid),
      .top_we        (top_we),
      .top_addr      (top_addr),
      .top_wdata     (top_wdata[copy]),
      .top_rdata     (top_rdata[copy]),
      .unmatched     (unmatched),
      .dropped_event (dropped_event),
      .discarded_bin (discarded_bin),
      .status        (status),
      .event_bins    (event_bins[copy]),
      .tilt0         (tilt0[copy]),
      .tilt1         (tilt1[copy]),
      .tilt2         (tilt2[copy])
    );

    // each row resets from its own register, as in spb_row
    for (genvar row = 0; row < 4; row++) begin : g_row
      logic reset_release;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          reset_release <= 1'b0;
        end else begin
          reset_release <= 1'b1;
        end
      end

      spb_row_regs u_regs (
        .clk                 (clk),
        .rst_n               (reset_release),
        .row_id              (2'(row)),
        .reg_in_valid        (valid[row]),
        .reg_in_we           (we[row]),
        .reg_in_addr         (addr[12*row +: 12]),
        .reg_in_wdata        (wdata[16*row +: 16]),
        .reg_out_valid       (valid[row+1]),
        .reg_out_we          (we[row+1]),
        .reg_out_addr        (addr[12*(row+1) +: 12]),
        .reg_out_wdata       (wdata[16*(row+1) +: 16]),
        .reg_rdata_out_valid (back_valid[row]),
        .reg_rdata_out_data  (back_data[16*row +: 16]),
        .reg_rdata_in_valid  (back_valid[row+1]),
        .reg_rdata_in_data   (back_data[16*(row+1) +: 16]),
        .pedestal            (pedestal[copy][row]),
        .gain                (gain[copy][row]),
        .threshold           (threshold[copy][row]),
        .dropped             (dropped[row])
      );
    end
  end

  // same settings and the same read values towards the front end
  always @* begin
    assert (top_rdata[1] == top_rdata[0]);
    assert (event_bins[1] == event_bins[0]);
    assert (tilt0[1] == tilt0[0]);
    assert (tilt1[1] == tilt1[0]);
    assert (tilt2[1] == tilt2[0]);
    assert (rdata_valid[1] == rdata_valid[0]);
    assert (rdata_data[1] == rdata_data[0]);
    assert (pedestal[1] == pedestal[0]);
    assert (gain[1] == gain[0]);
    assert (threshold[1] == threshold[0]);
  end

endmodule
