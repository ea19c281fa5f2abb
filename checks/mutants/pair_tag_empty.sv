// Mutant 110: u_pair.tag_empty stuck at 0 in '~tag_empty', in the logic of u_pair.bin_stored
module pair_tag_empty (
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         adc_strobe,
  input  logic         adc_event,
  input  logic [179:0] adc_data,
  input  logic [4:0]   event_bins,
  input  logic         written,
  input  logic         written_buffer,
  input  logic         fit_event_done,
  input  logic [3:0]   pt_valid,
  input  logic [151:0] pt_data,
  input  logic [7:0]   tilt0,
  input  logic [7:0]   tilt1,
  input  logic [7:0]   tilt2
);

  // Strobes closer than this give undefined records. The expected failure
  // lowers it.
`ifndef STROBE_GAP
  `define STROBE_GAP 14
`endif

  logic clk;

  proof_strobes #(.GAP(`STROBE_GAP)) u_strobes (
    .strobe (adc_strobe),
    .clk    (clk)
  );

  initial assume (!rst_n && !scan_en);

  // the top's logic between the pins and u_pair
  logic         rst_sync_n;
  logic         strobe;
  logic         event_start;
  logic [719:0] samples;
  logic         tag_push;
  logic         tag_stored;
  logic         tag_buffer;
  logic [4:0]   tag_bin;
  logic         tag_pop;
  logic         tag_empty;
  logic [6:0]   tag_head;
  logic [3:0]   row_done;

  spb_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_en   (scan_en),
    .rst_out_n (rst_sync_n)
  );

  spb_adc_station u_adc_station (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .scan_en     (scan_en),
    .adc_strobe  (adc_strobe),
    .adc_event   (adc_event),
    .adc_data0   (adc_data),
    .adc_data1   (adc_data),
    .adc_data2   (adc_data),
    .adc_data3   (adc_data),
    .strobe      (strobe),
    .event_start (event_start),
    .samples     (samples)
  );

  spb_event_ctrl u_event_ctrl (
    .clk                (clk),
    .rst_n              (rst_sync_n),
    .strobe             (strobe),
    .event_start        (event_start),
    .event_bins         (event_bins),
    .written            (written),
    .written_buffer     (written_buffer),
    .fit_event_done     (fit_event_done),
    .fit_event_ready    (),
    .tag_push           (tag_push),
    .tag_stored         (tag_stored),
    .tag_buffer         (tag_buffer),
    .tag_bin            (tag_bin),
    .count_clear        (),
    .count_clear_buffer (),
    .take_buffer        (),
    .dropped_event      (),
    .discarded_bin      (),
    .status             ()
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

  // Row 0 gives the done flag. Its points and those of the rows below are
  // free inputs, which covers every sequence that the rows can send.
  spb_row u_row0 (
    .clk                 (clk),
    .rst_n               (rst_sync_n),
    .rst_thru_n          (),
    .row_id              (2'd0),
    .adc_in_strobe       ({4{strobe}}),
    .adc_in_data         (samples),
    .adc_out_strobe      (),
    .adc_out_data        (),
    .pt_out_valid        (),
    .pt_out_done         (row_done),
    .pt_out_data         (),
    .pt_in_valid         (3'd0),
    .pt_in_done          (3'd0),
    .pt_in_data          (114'd0),
    .reg_in_valid        (1'b0),
    .reg_in_we           (1'b0),
    .reg_in_addr         (12'd0),
    .reg_in_wdata        (16'd0),
    .reg_out_valid       (),
    .reg_out_we          (),
    .reg_out_addr        (),
    .reg_out_wdata       (),
    .reg_rdata_out_valid (),
    .reg_rdata_out_data  (),
    .reg_rdata_in_valid  (1'b0),
    .reg_rdata_in_data   (16'd0),
    .scan_en             (scan_en),
    .scan_en_thru        (),
    .scan_in             (4'd0),
    .scan_out            (),
    .scan_ret_in         (4'd0),
    .scan_ret_out        ()
  );

  // original and mutant
  logic              tag_pop_mutant;
  logic              frame_last [2];
  logic              frame_stored [2];
  logic              frame_buffer [2];
  logic [15:0]       record_valid [2];
  logic [15:0][31:0] records [2];
  logic [4:0]        unmatched [2];

  spb_pair u_pair (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .scan_en      (scan_en),
    .pt_valid     (pt_valid),
    .pt_done      (row_done[0]),
    .pt_data      (pt_data),
    .tilt0        (tilt0),
    .tilt1        (tilt1),
    .tilt2        (tilt2),
    .tag_empty    (tag_empty),
    .tag_head     (tag_head),
    .tag_pop      (tag_pop),
    .frame_last   (frame_last[0]),
    .frame_stored (frame_stored[0]),
    .frame_buffer (frame_buffer[0]),
    .record_valid (record_valid[0]),
    .records      (records[0]),
    .unmatched    (unmatched[0])
  );

  // tag_empty is read in that one place only, so the stuck bit is a tied port
  spb_pair u_pair_mutant (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .scan_en      (scan_en),
    .pt_valid     (pt_valid),
    .pt_done      (row_done[0]),
    .pt_data      (pt_data),
    .tilt0        (tilt0),
    .tilt1        (tilt1),
    .tilt2        (tilt2),
    .tag_empty    (1'b0),
    .tag_head     (tag_head),
    .tag_pop      (tag_pop_mutant),
    .frame_last   (frame_last[1]),
    .frame_stored (frame_stored[1]),
    .frame_buffer (frame_buffer[1]),
    .record_valid (record_valid[1]),
    .records      (records[1]),
    .unmatched    (unmatched[1])
  );

  // same outputs in every step
  always @* begin
    assert (tag_pop_mutant == tag_pop);
    assert (frame_last[1] == frame_last[0]);
    assert (frame_stored[1] == frame_stored[0]);
    assert (frame_buffer[1] == frame_buffer[0]);
    assert (record_valid[1] == record_valid[0]);
    assert (records[1] == records[0]);
    assert (unmatched[1] == unmatched[0]);
  end

endmodule
