// sc_clk side of the register port. A request on the pins is copied into the
// holding registers and raised as a level towards clk. When the acknowledge
// level comes back, the read data is taken, the request falls and cfg_ack
// rises until cfg_req falls. We start a new request only when the clk side's
// acknowledge has fallen and it reports idle, so that an acknowledge left over
// from an earlier access or from a reset can never complete a later one.
module spb_cfg_sc (
  input  logic        sc_clk,
  input  logic        sc_rst_n,
  input  logic        scan_en,

  // register port
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [11:0] cfg_addr,
  input  logic [15:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [15:0] cfg_rdata,

  // towards clk
  output logic        request,
  output logic        held_we,
  output logic [11:0] held_addr,
  output logic [15:0] held_wdata,

  // from clk
  input  logic        clk_ack,
  input  logic        clk_idle,
  input  logic [15:0] clk_rdata
);

  logic rst_n;
  logic req_pin;
  logic ack_sync;
  logic idle_sync;
  logic start;
  logic finish;

  spb_reset_sync u_reset_sync (
    .clk       (sc_clk),
    .rst_in_n  (sc_rst_n),
    .scan_en   (scan_en),
    .rst_out_n (rst_n)
  );

  spb_sync u_ack_sync (
    .clk   (sc_clk),
    .rst_n (rst_n),
    .d     (clk_ack),
    .q     (ack_sync)
  );

  spb_sync u_idle_sync (
    .clk   (sc_clk),
    .rst_n (rst_n),
    .d     (clk_idle),
    .q     (idle_sync)
  );

  always_ff @(posedge sc_clk or negedge rst_n) begin
    if (!rst_n) begin
      req_pin <= 1'b0;
    end else begin
      req_pin <= cfg_req;
    end
  end

  // handshake, idle while request and cfg_ack are both low
  assign start = req_pin && !request && !cfg_ack && !ack_sync && idle_sync;
  assign finish = request && ack_sync;

  always_ff @(posedge sc_clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      cfg_ack <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (finish) begin
      request <= 1'b0;
      cfg_ack <= 1'b1;
    end else if (!req_pin) begin
      cfg_ack <= 1'b0;
    end
  end

  // The master holds address and data with cfg_req, so they are stable at
  // the pins when the registered request starts an access.
  always_ff @(posedge sc_clk) begin
    if (start) begin
      held_we <= cfg_we;
      held_addr <= cfg_addr;
      held_wdata <= cfg_wdata;
    end
  end

  // read data, stable since the acknowledge rose
  always_ff @(posedge sc_clk) begin
    if (finish) begin
      cfg_rdata <= clk_rdata;
    end
  end

endmodule
