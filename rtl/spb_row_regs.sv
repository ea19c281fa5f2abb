// Row registers and this partition's stage of the register bus.
// Every request is passed south one cycle later, and the request register also
// notes whether the request is for this row's block. Such a request is carried
// out on the next edge, which also puts the response on the way back north. All
// other edges pass on the response of the rows further south.
module spb_row_regs #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   row_id,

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

  // row settings and the drop count
  output logic [179:0] pedestal,
  output logic [143:0] gain,
  output logic [9:0]   threshold,
  input  logic [3:0]   dropped
);

  localparam logic [7:0] THRESHOLD_OFFSET = 8'h40;
  localparam logic [7:0] DROPPED_OFFSET = 8'h41;
  localparam logic [7:0] LANES_OFFSET = 8'h42;

  // request register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_out_valid <= 1'b0;
    end else begin
      reg_out_valid <= reg_in_valid;
    end
  end

  // The block compare is registered with the request, so that row_id, which
  // arrives late like any other input, reaches one flip-flop only.
  logic own_block;

  always_ff @(posedge clk) begin
    reg_out_we <= reg_in_we;
    reg_out_addr <= reg_in_addr;
    reg_out_wdata <= reg_in_wdata;
    own_block <= reg_in_addr[11:8] == {2'b00, row_id} + 4'd1;
  end

  // own block decode
  logic       own_request;
  logic       own_write;
  logic [7:0] offset;

  assign own_request = reg_out_valid && own_block;
  assign own_write = own_request && reg_out_we;
  assign offset = reg_out_addr[7:0];

  // pedestals, gains and threshold
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pedestal <= '0;
    end else if (own_write) begin
      for (int ch = 0; ch < 18; ch++) begin
        if (offset == 8'(ch)) begin
          pedestal[10*ch +: 10] <= reg_out_wdata[9:0];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain <= {18{8'd128}};
    end else if (own_write) begin
      for (int ch = 0; ch < 18; ch++) begin
        if (offset == 8'(32 + ch)) begin
          gain[8*ch +: 8] <= reg_out_wdata[7:0];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= 10'd20;
    end else if (own_write && offset == THRESHOLD_OFFSET) begin
      threshold <= reg_out_wdata[9:0];
    end
  end

  // dropped-cluster counter, saturating
  logic [15:0] dropped_clusters;
  logic [15:0] count_base;
  logic [16:0] count_sum;

  assign count_base = own_write && offset == DROPPED_OFFSET ? reg_out_wdata : dropped_clusters;
  assign count_sum = {1'b0, count_base} + 17'(dropped);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_clusters <= '0;
    end else begin
      dropped_clusters <= count_sum[16] ? 16'hffff : count_sum[15:0];
    end
  end

  // read value, also returned for a write
  logic [15:0] read_value;

  always_comb begin
    read_value = '0;
    for (int ch = 0; ch < 18; ch++) begin
      read_value |= {16{offset == 8'(ch)}} & 16'(pedestal[10*ch +: 10]);
      read_value |= {16{offset == 8'(32 + ch)}} & 16'(gain[8*ch +: 8]);
    end
    read_value |= {16{offset == THRESHOLD_OFFSET}} & 16'(threshold);
    read_value |= {16{offset == DROPPED_OFFSET}} & dropped_clusters;
    read_value |= {16{offset == LANES_OFFSET}} & 16'(LANES);
  end

  // response towards the top
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata_out_valid <= 1'b0;
    end else begin
      reg_rdata_out_valid <= own_request || reg_rdata_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    reg_rdata_out_data <= own_request ? read_value : reg_rdata_in_data;
  end

endmodule
