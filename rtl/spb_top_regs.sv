// Registers of the top block
module spb_top_regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        top_valid,
  input  logic        top_we,
  input  logic [7:0]  top_addr,
  input  logic [15:0] top_wdata,
  output logic [15:0] top_rdata,

  input  logic [4:0]  unmatched,
  input  logic        dropped_event,
  input  logic        discarded_bin,
  input  logic [5:0]  status,

  output logic [4:0]  event_bins,
  output logic [7:0]  tilt0,
  output logic [7:0]  tilt1,
  output logic [7:0]  tilt2
);

  localparam logic [15:0] Identifier = 16'h5B50;

  localparam logic [7:0] AddrId = 8'h00;
  localparam logic [7:0] AddrEventBins = 8'h01;
  localparam logic [7:0] AddrTilt0 = 8'h02;
  localparam logic [7:0] AddrTilt1 = 8'h03;
  localparam logic [7:0] AddrTilt2 = 8'h04;
  localparam logic [7:0] AddrUnmatched = 8'h10;
  localparam logic [7:0] AddrDroppedEvents = 8'h11;
  localparam logic [7:0] AddrDiscardedBins = 8'h12;
  localparam logic [7:0] AddrStatus = 8'h13;

  logic        write;
  logic [15:0] unmatched_count;
  logic [15:0] dropped_count;
  logic [15:0] discarded_count;

  assign write = top_valid & top_we;

  // settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_bins <= 5'd31;
      tilt0 <= 8'd0;
      tilt1 <= 8'd0;
      tilt2 <= 8'd0;
    end else if (write) begin
      case (top_addr)
        AddrEventBins: event_bins <= top_wdata[4:0];
        AddrTilt0:     tilt0 <= top_wdata[7:0];
        AddrTilt1:     tilt1 <= top_wdata[7:0];
        AddrTilt2:     tilt2 <= top_wdata[7:0];
        default:       ;
      endcase
    end
  end

  // counters
  spb_top_counter u_unmatched (
    .clk       (clk),
    .rst_n     (rst_n),
    .write     (write & (top_addr == AddrUnmatched)),
    .wdata     (top_wdata),
    .increment ({11'd0, unmatched}),
    .count     (unmatched_count)
  );

  spb_top_counter u_dropped_events (
    .clk       (clk),
    .rst_n     (rst_n),
    .write     (write & (top_addr == AddrDroppedEvents)),
    .wdata     (top_wdata),
    .increment ({15'd0, dropped_event}),
    .count     (dropped_count)
  );

  spb_top_counter u_discarded_bins (
    .clk       (clk),
    .rst_n     (rst_n),
    .write     (write & (top_addr == AddrDiscardedBins)),
    .wdata     (top_wdata),
    .increment ({15'd0, discarded_bin}),
    .count     (discarded_count)
  );

  // read
  always_comb begin
    case (top_addr)
      AddrId:            top_rdata = Identifier;
      AddrEventBins:     top_rdata = {11'd0, event_bins};
      AddrTilt0:         top_rdata = {8'd0, tilt0};
      AddrTilt1:         top_rdata = {8'd0, tilt1};
      AddrTilt2:         top_rdata = {8'd0, tilt2};
      AddrUnmatched:     top_rdata = unmatched_count;
      AddrDroppedEvents: top_rdata = dropped_count;
      AddrDiscardedBins: top_rdata = discarded_count;
      AddrStatus:        top_rdata = {10'd0, status};
      default:           top_rdata = 16'd0;
    endcase
  end

endmodule
