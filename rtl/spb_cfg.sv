// Register port front end, split at the sc_clk to clk crossing
module spb_cfg (
  input  logic        sc_clk,
  input  logic        sc_rst_n,
  input  logic        clk,
  input  logic        rst_n_sync,
  input  logic        scan_en,

  // register port
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [11:0] cfg_addr,
  input  logic [15:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [15:0] cfg_rdata,

  // top registers
  output logic        top_valid,
  output logic        top_we,
  output logic [7:0]  top_addr,
  output logic [15:0] top_wdata,
  input  logic [15:0] top_rdata,

  // row register bus
  output logic        reg_valid,
  output logic        reg_we,
  output logic [11:0] reg_addr,
  output logic [15:0] reg_wdata,
  input  logic        reg_rdata_valid,
  input  logic [15:0] reg_rdata_data
);

  logic        request;
  logic        held_we;
  logic [11:0] held_addr;
  logic [15:0] held_wdata;
  logic        ack;
  logic        idle;
  logic [15:0] read_data;

  spb_cfg_sc u_sc (
    .sc_clk     (sc_clk),
    .sc_rst_n   (sc_rst_n),
    .scan_en    (scan_en),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .request    (request),
    .held_we    (held_we),
    .held_addr  (held_addr),
    .held_wdata (held_wdata),
    .clk_ack    (ack),
    .clk_idle   (idle),
    .clk_rdata  (read_data)
  );

  spb_cfg_clk u_clk (
    .clk             (clk),
    .rst_n           (rst_n_sync),
    .sc_request      (request),
    .held_we         (held_we),
    .held_addr       (held_addr),
    .held_wdata      (held_wdata),
    .ack             (ack),
    .idle            (idle),
    .read_data       (read_data),
    .top_valid       (top_valid),
    .top_we          (top_we),
    .top_addr        (top_addr),
    .top_wdata       (top_wdata),
    .top_rdata       (top_rdata),
    .reg_valid       (reg_valid),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata_valid (reg_rdata_valid),
    .reg_rdata_data  (reg_rdata_data)
  );

endmodule
