// clk side of the register port. The synchronized request level loads the
// held access into local registers, which drive the top registers for one
// cycle or send one request down the row register bus and wait for its
// response. The read value, or the written data for a write, is kept in
// read_data before the acknowledge level rises, and the acknowledge falls
// again with the request. A registered idle status tells sc_clk when the next
// request may start.
module spb_cfg_clk (
  input  logic        clk,
  input  logic        rst_n,

  // from sc_clk
  input  logic        sc_request,
  input  logic        held_we,
  input  logic [11:0] held_addr,
  input  logic [15:0] held_wdata,

  // towards sc_clk
  output logic        ack,
  output logic        idle,
  output logic [15:0] read_data,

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
  logic [3:0]  wake_count;
  logic        awake;
  logic        decode;
  logic        row_wait;
  logic        busy;
  logic        accept;
  logic        write;
  logic [11:0] address;
  logic [15:0] write_data;
  logic        top_block;
  logic        row_block;
  logic        response_valid;
  logic [15:0] response_data;
  logic        complete;
  logic [15:0] read_value;

  spb_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (sc_request),
    .q     (request)
  );

  // After a reset we ignore requests for 15 cycles (more than four sc_clk
  // cycles). An acknowledge from before the reset may still be in the sc_clk
  // synchronizer and complete the access with the old read data, and that
  // capture must be over before a repeated access can load read_data again.
  assign awake = &wake_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wake_count <= 4'd0;
    end else if (!awake) begin
      wake_count <= wake_count + 4'd1;
    end
  end

  // one access at a time
  assign busy = decode || top_valid || row_wait || ack;
  assign accept = awake && request && !busy;

  always_ff @(posedge clk) begin
    if (accept) begin
      write <= held_we;
      address <= held_addr;
      write_data <= held_wdata;
    end
  end

  assign top_we = write;
  assign top_addr = address[7:0];
  assign top_wdata = write_data;
  assign reg_we = write;
  assign reg_addr = address;
  assign reg_wdata = write_data;

  // block decode, other blocks complete at once
  assign top_block = address[11:8] == 4'd0;
  assign row_block = address[11:8] >= 4'd1 && address[11:8] <= 4'd4;

  // row response, registered on entry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= reg_rdata_valid;
    end
  end

  always_ff @(posedge clk) begin
    response_data <= reg_rdata_data;
  end

  // access steps, all low when idle
  assign complete = top_valid || (row_wait && response_valid) || (decode && !top_block && !row_block);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decode <= 1'b0;
      top_valid <= 1'b0;
      reg_valid <= 1'b0;
      row_wait <= 1'b0;
      ack <= 1'b0;
      idle <= 1'b0;
    end else begin
      decode <= accept;
      top_valid <= decode && top_block;
      reg_valid <= decode && row_block;
      row_wait <= (decode && row_block) || (row_wait && !response_valid);
      ack <= complete || (ack && request);
      idle <= awake && !request && !busy;
    end
  end

  // read value or written data
  always_comb begin
    if (write) begin
      read_value = write_data;
    end else if (top_valid) begin
      read_value = top_rdata;
    end else if (row_wait) begin
      read_value = response_data;
    end else begin
      read_value = 16'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      read_data <= read_value;
    end
  end

endmodule
