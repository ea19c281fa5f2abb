// Space-point builder top level
module spb_top (
  input  logic         clk,
  input  logic         rst_n,

  // ADC bank
  input  logic         adc_strobe,
  input  logic         adc_event,
  input  logic [179:0] adc_data0,
  input  logic [179:0] adc_data1,
  input  logic [179:0] adc_data2,
  input  logic [179:0] adc_data3,

  // fit unit
  input  logic         fit_req_valid,
  output logic         fit_req_ready,
  input  logic [3:0]   fit_req_col,
  input  logic [6:0]   fit_req_index,
  input  logic         fit_req_count,
  output logic         fit_rsp_valid,
  output logic [127:0] fit_rsp_data,
  output logic         fit_event_ready,
  input  logic         fit_event_done,

  // register port
  input  logic         sc_clk,
  input  logic         sc_rst_n,
  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [11:0]  cfg_addr,
  input  logic [15:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [15:0]  cfg_rdata,

  // scan
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  logic rst_sync_n;
  logic scan_enable;

  // reset, also the rows' timed reset
  spb_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_en   (scan_enable),
    .rst_out_n (rst_sync_n)
  );

  // register front end
  logic        top_valid;
  logic        top_we;
  logic [7:0]  top_addr;
  logic [15:0] top_wdata;
  logic [15:0] top_rdata;
  logic        reg_valid;
  logic        reg_we;
  logic [11:0] reg_addr;
  logic [15:0] reg_wdata;
  logic        reg_rdata_valid;
  logic [15:0] reg_rdata_data;

  spb_cfg u_cfg (
    .sc_clk          (sc_clk),
    .sc_rst_n        (sc_rst_n),
    .clk             (clk),
    .rst_n_sync      (rst_sync_n),
    .scan_en         (scan_enable),
    .cfg_req         (cfg_req),
    .cfg_we          (cfg_we),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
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

  // ADC station
  logic         strobe;
  logic         event_start;
  logic [719:0] samples;

  spb_adc_station u_adc_station (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .scan_en     (scan_enable),
    .adc_strobe  (adc_strobe),
    .adc_event   (adc_event),
    .adc_data0   (adc_data0),
    .adc_data1   (adc_data1),
    .adc_data2   (adc_data2),
    .adc_data3   (adc_data3),
    .strobe      (strobe),
    .event_start (event_start),
    .samples     (samples)
  );

  // top registers
  logic [4:0] event_bins;
  logic [7:0] tilt0;
  logic [7:0] tilt1;
  logic [7:0] tilt2;
  logic [4:0] unmatched;
  logic       dropped_event;
  logic       discarded_bin;
  logic [5:0] status;

  spb_top_regs u_regs (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .top_valid     (top_valid),
    .top_we        (top_we),
    .top_addr      (top_addr),
    .top_wdata     (top_wdata),
    .top_rdata     (top_rdata),
    .unmatched     (unmatched),
    .dropped_event (dropped_event),
    .discarded_bin (discarded_bin),
    .status        (status),
    .event_bins    (event_bins),
    .tilt0         (tilt0),
    .tilt1         (tilt1),
    .tilt2         (tilt2)
  );

  // event control and bin tags
  logic       written;
  logic       written_buffer;
  logic       tag_push;
  logic       tag_stored;
  logic       tag_buffer;
  logic [4:0] tag_bin;
  logic       tag_pop;
  logic       tag_empty;
  logic [6:0] tag_head;
  logic       count_clear;
  logic       count_clear_buffer;
  logic       take_buffer;

  spb_event_ctrl u_event_ctrl (
    .clk                (clk),
    .rst_n              (rst_sync_n),
    .strobe             (strobe),
    .event_start        (event_start),
    .event_bins         (event_bins),
    .written            (written),
    .written_buffer     (written_buffer),
    .fit_event_done     (fit_event_done),
    .fit_event_ready    (fit_event_ready),
    .tag_push           (tag_push),
    .tag_stored         (tag_stored),
    .tag_buffer         (tag_buffer),
    .tag_bin            (tag_bin),
    .count_clear        (count_clear),
    .count_clear_buffer (count_clear_buffer),
    .take_buffer        (take_buffer),
    .dropped_event      (dropped_event),
    .discarded_bin      (discarded_bin),
    .status             (status)
  );

  spb_tag_fifo #(
    .WIDTH (7)
  ) u_tag_fifo (
    .clk       (clk),
    .rst_n     (rst_sync_n),
    .push      (tag_push),
    .push_data ({tag_stored, tag_buffer, tag_bin}),
    .pop       (tag_pop),
    .empty     (tag_empty),
    .head      (tag_head)
  );

  // rows
  logic [3:0]        row_rst_n;
  logic [3:0]        row_rst_thru_n;
  logic [3:0]        row_scan_en;
  logic [3:0]        row_scan_en_thru;
  logic [3:0][3:0]   row_scan_in;
  logic [3:0][3:0]   row_scan_out;
  logic [3:0][3:0]   row_scan_ret_in;
  logic [3:0][3:0]   row_scan_ret_out;
  logic [3:0][3:0]   row_adc_strobe;
  logic [3:0][719:0] row_adc_data;
  logic [3:0][2:0]   row_adc_out_strobe;
  logic [3:0][539:0] row_adc_out_data;
  logic [3:0][3:0]   row_pt_valid;
  logic [3:0][3:0]   row_pt_done;
  logic [3:0][151:0] row_pt_data;
  logic [3:0][2:0]   row_pt_in_valid;
  logic [3:0][2:0]   row_pt_in_done;
  logic [3:0][113:0] row_pt_in_data;
  logic [3:0]        row_reg_valid;
  logic [3:0]        row_reg_we;
  logic [3:0][11:0]  row_reg_addr;
  logic [3:0][15:0]  row_reg_wdata;
  logic [3:0]        row_reg_out_valid;
  logic [3:0]        row_reg_out_we;
  logic [3:0][11:0]  row_reg_out_addr;
  logic [3:0][15:0]  row_reg_out_wdata;
  logic [3:0]        row_rdata_out_valid;
  logic [3:0][15:0]  row_rdata_out_data;
  logic [3:0]        row_rdata_in_valid;
  logic [3:0][15:0]  row_rdata_in_data;

  // row 0 takes the top's signals, row k+1 those that row k passes south
  assign row_rst_n[0] = rst_sync_n;
  assign row_adc_strobe[0] = {4{strobe}};
  assign row_adc_data[0] = samples;
  assign row_reg_valid[0] = reg_valid;
  assign row_reg_we[0] = reg_we;
  assign row_reg_addr[0] = reg_addr;
  assign row_reg_wdata[0] = reg_wdata;
  assign row_scan_ret_in[0] = row_scan_out[0];

  for (genvar k = 1; k < 4; k++) begin : g_south
    assign row_rst_n[k] = row_rst_thru_n[k-1];
    assign row_adc_strobe[k] = {1'b0, row_adc_out_strobe[k-1]};
    assign row_adc_data[k] = {180'd0, row_adc_out_data[k-1]};
    assign row_reg_valid[k] = row_reg_out_valid[k-1];
    assign row_reg_we[k] = row_reg_out_we[k-1];
    assign row_reg_addr[k] = row_reg_out_addr[k-1];
    assign row_reg_wdata[k] = row_reg_out_wdata[k-1];
    assign row_scan_ret_in[k] = row_scan_ret_out[k-1];
  end

  // row k takes what row k+1 passes north, row 3 the south pins or ties
  for (genvar k = 0; k < 3; k++) begin : g_north
    assign row_pt_in_valid[k] = row_pt_valid[k+1][2:0];
    assign row_pt_in_done[k] = row_pt_done[k+1][2:0];
    assign row_pt_in_data[k] = row_pt_data[k+1][113:0];
    assign row_rdata_in_valid[k] = row_rdata_out_valid[k+1];
    assign row_rdata_in_data[k] = row_rdata_out_data[k+1];
    assign row_scan_en[k] = row_scan_en_thru[k+1];
    assign row_scan_in[k] = row_scan_out[k+1];
  end

  assign row_pt_in_valid[3] = 3'd0;
  assign row_pt_in_done[3] = 3'd0;
  assign row_pt_in_data[3] = 114'd0;
  assign row_rdata_in_valid[3] = 1'b0;
  assign row_rdata_in_data[3] = 16'd0;
  assign row_scan_en[3] = scan_en;
  assign row_scan_in[3] = scan_in;

  assign reg_rdata_valid = row_rdata_out_valid[0];
  assign reg_rdata_data = row_rdata_out_data[0];
  assign scan_out = row_scan_ret_out[3];

  // The top's own logic takes its scan enable from row 0, where the chains
  // enter the top, so that it is timed with the top's segment.
  assign scan_enable = row_scan_en_thru[0];

  spb_row u_row0 (
    .clk                 (clk),
    .rst_n               (row_rst_n[0]),
    .rst_thru_n          (row_rst_thru_n[0]),
    .row_id              (2'd0),
    .adc_in_strobe       (row_adc_strobe[0]),
    .adc_in_data         (row_adc_data[0]),
    .adc_out_strobe      (row_adc_out_strobe[0]),
    .adc_out_data        (row_adc_out_data[0]),
    .pt_out_valid        (row_pt_valid[0]),
    .pt_out_done         (row_pt_done[0]),
    .pt_out_data         (row_pt_data[0]),
    .pt_in_valid         (row_pt_in_valid[0]),
    .pt_in_done          (row_pt_in_done[0]),
    .pt_in_data          (row_pt_in_data[0]),
    .reg_in_valid        (row_reg_valid[0]),
    .reg_in_we           (row_reg_we[0]),
    .reg_in_addr         (row_reg_addr[0]),
    .reg_in_wdata        (row_reg_wdata[0]),
    .reg_out_valid       (row_reg_out_valid[0]),
    .reg_out_we          (row_reg_out_we[0]),
    .reg_out_addr        (row_reg_out_addr[0]),
    .reg_out_wdata       (row_reg_out_wdata[0]),
    .reg_rdata_out_valid (row_rdata_out_valid[0]),
    .reg_rdata_out_data  (row_rdata_out_data[0]),
    .reg_rdata_in_valid  (row_rdata_in_valid[0]),
    .reg_rdata_in_data   (row_rdata_in_data[0]),
    .scan_en             (row_scan_en[0]),
    .scan_en_thru        (row_scan_en_thru[0]),
    .scan_in             (row_scan_in[0]),
    .scan_out            (row_scan_out[0]),
    .scan_ret_in         (row_scan_ret_in[0]),
    .scan_ret_out        (row_scan_ret_out[0])
  );

  spb_row u_row1 (
    .clk                 (clk),
    .rst_n               (row_rst_n[1]),
    .rst_thru_n          (row_rst_thru_n[1]),
    .row_id              (2'd1),
    .adc_in_strobe       (row_adc_strobe[1]),
    .adc_in_data         (row_adc_data[1]),
    .adc_out_strobe      (row_adc_out_strobe[1]),
    .adc_out_data        (row_adc_out_data[1]),
    .pt_out_valid        (row_pt_valid[1]),
    .pt_out_done         (row_pt_done[1]),
    .pt_out_data         (row_pt_data[1]),
    .pt_in_valid         (row_pt_in_valid[1]),
    .pt_in_done          (row_pt_in_done[1]),
    .pt_in_data          (row_pt_in_data[1]),
    .reg_in_valid        (row_reg_valid[1]),
    .reg_in_we           (row_reg_we[1]),
    .reg_in_addr         (row_reg_addr[1]),
    .reg_in_wdata        (row_reg_wdata[1]),
    .reg_out_valid       (row_reg_out_valid[1]),
    .reg_out_we          (row_reg_out_we[1]),
    .reg_out_addr        (row_reg_out_addr[1]),
    .reg_out_wdata       (row_reg_out_wdata[1]),
    .reg_rdata_out_valid (row_rdata_out_valid[1]),
    .reg_rdata_out_data  (row_rdata_out_data[1]),
    .reg_rdata_in_valid  (row_rdata_in_valid[1]),
    .reg_rdata_in_data   (row_rdata_in_data[1]),
    .scan_en             (row_scan_en[1]),
    .scan_en_thru        (row_scan_en_thru[1]),
    .scan_in             (row_scan_in[1]),
    .scan_out            (row_scan_out[1]),
    .scan_ret_in         (row_scan_ret_in[1]),
    .scan_ret_out        (row_scan_ret_out[1])
  );

  spb_row u_row2 (
    .clk                 (clk),
    .rst_n               (row_rst_n[2]),
    .rst_thru_n          (row_rst_thru_n[2]),
    .row_id              (2'd2),
    .adc_in_strobe       (row_adc_strobe[2]),
    .adc_in_data         (row_adc_data[2]),
    .adc_out_strobe      (row_adc_out_strobe[2]),
    .adc_out_data        (row_adc_out_data[2]),
    .pt_out_valid        (row_pt_valid[2]),
    .pt_out_done         (row_pt_done[2]),
    .pt_out_data         (row_pt_data[2]),
    .pt_in_valid         (row_pt_in_valid[2]),
    .pt_in_done          (row_pt_in_done[2]),
    .pt_in_data          (row_pt_in_data[2]),
    .reg_in_valid        (row_reg_valid[2]),
    .reg_in_we           (row_reg_we[2]),
    .reg_in_addr         (row_reg_addr[2]),
    .reg_in_wdata        (row_reg_wdata[2]),
    .reg_out_valid       (row_reg_out_valid[2]),
    .reg_out_we          (row_reg_out_we[2]),
    .reg_out_addr        (row_reg_out_addr[2]),
    .reg_out_wdata       (row_reg_out_wdata[2]),
    .reg_rdata_out_valid (row_rdata_out_valid[2]),
    .reg_rdata_out_data  (row_rdata_out_data[2]),
    .reg_rdata_in_valid  (row_rdata_in_valid[2]),
    .reg_rdata_in_data   (row_rdata_in_data[2]),
    .scan_en             (row_scan_en[2]),
    .scan_en_thru        (row_scan_en_thru[2]),
    .scan_in             (row_scan_in[2]),
    .scan_out            (row_scan_out[2]),
    .scan_ret_in         (row_scan_ret_in[2]),
    .scan_ret_out        (row_scan_ret_out[2])
  );

  spb_row u_row3 (
    .clk                 (clk),
    .rst_n               (row_rst_n[3]),
    .rst_thru_n          (row_rst_thru_n[3]),
    .row_id              (2'd3),
    .adc_in_strobe       (row_adc_strobe[3]),
    .adc_in_data         (row_adc_data[3]),
    .adc_out_strobe      (row_adc_out_strobe[3]),
    .adc_out_data        (row_adc_out_data[3]),
    .pt_out_valid        (row_pt_valid[3]),
    .pt_out_done         (row_pt_done[3]),
    .pt_out_data         (row_pt_data[3]),
    .pt_in_valid         (row_pt_in_valid[3]),
    .pt_in_done          (row_pt_in_done[3]),
    .pt_in_data          (row_pt_in_data[3]),
    .reg_in_valid        (row_reg_valid[3]),
    .reg_in_we           (row_reg_we[3]),
    .reg_in_addr         (row_reg_addr[3]),
    .reg_in_wdata        (row_reg_wdata[3]),
    .reg_out_valid       (row_reg_out_valid[3]),
    .reg_out_we          (row_reg_out_we[3]),
    .reg_out_addr        (row_reg_out_addr[3]),
    .reg_out_wdata       (row_reg_out_wdata[3]),
    .reg_rdata_out_valid (row_rdata_out_valid[3]),
    .reg_rdata_out_data  (row_rdata_out_data[3]),
    .reg_rdata_in_valid  (row_rdata_in_valid[3]),
    .reg_rdata_in_data   (row_rdata_in_data[3]),
    .scan_en             (row_scan_en[3]),
    .scan_en_thru        (row_scan_en_thru[3]),
    .scan_in             (row_scan_in[3]),
    .scan_out            (row_scan_out[3]),
    .scan_ret_in         (row_scan_ret_in[3]),
    .scan_ret_out        (row_scan_ret_out[3])
  );

  // pairing and record frames
  logic              frame_last;
  logic              frame_stored;
  logic              frame_buffer;
  logic [15:0]       record_valid;
  logic [15:0][31:0] records;

  spb_pair u_pair (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .scan_en      (scan_enable),
    .pt_valid     (row_pt_valid[0]),
    .pt_done      (row_pt_done[0][0]),
    .pt_data      (row_pt_data[0]),
    .tilt0        (tilt0),
    .tilt1        (tilt1),
    .tilt2        (tilt2),
    .tag_empty    (tag_empty),
    .tag_head     (tag_head),
    .tag_pop      (tag_pop),
    .frame_last   (frame_last),
    .frame_stored (frame_stored),
    .frame_buffer (frame_buffer),
    .record_valid (record_valid),
    .records      (records),
    .unmatched    (unmatched)
  );

  // bank writes
  logic [15:0]       write_enable;
  logic [15:0][7:0]  write_address;
  logic [15:0][31:0] write_data;
  logic [111:0]      counts0;
  logic [111:0]      counts1;

  spb_bank_writer u_bank_writer (
    .clk                (clk),
    .rst_n              (rst_sync_n),
    .frame_last         (frame_last),
    .frame_stored       (frame_stored),
    .frame_buffer       (frame_buffer),
    .record_valid       (record_valid),
    .records            (records),
    .count_clear        (count_clear),
    .count_clear_buffer (count_clear_buffer),
    .write_enable       (write_enable),
    .write_address      (write_address),
    .write_data         (write_data),
    .written            (written),
    .written_buffer     (written_buffer),
    .counts0            (counts0),
    .counts1            (counts1)
  );

  // fit port
  logic [15:0]       read_enable;
  logic [7:0]        read_address;
  logic [15:0][31:0] bank_data;

  spb_fit_port u_fit_port (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .scan_en       (scan_enable),
    .fit_req_valid (fit_req_valid),
    .fit_req_ready (fit_req_ready),
    .fit_req_col   (fit_req_col),
    .fit_req_index (fit_req_index),
    .fit_req_count (fit_req_count),
    .fit_rsp_valid (fit_rsp_valid),
    .fit_rsp_data  (fit_rsp_data),
    .take_buffer   (take_buffer),
    .counts0       (counts0),
    .counts1       (counts1),
    .record_valid  (record_valid),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .bank_data     (bank_data)
  );

  // column banks, writes win
  for (genvar c = 0; c < 16; c++) begin : g_bank
    spb_bank u_bank (
      .clk    (clk),
      .enable (write_enable[c] | read_enable[c]),
      .write  (write_enable[c]),
      .addr   (write_enable[c] ? write_address[c] : read_address),
      .wdata  (write_data[c]),
      .rdata  (bank_data[c])
    );
  end

endmodule
