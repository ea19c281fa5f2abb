// Scan shift through the four chains of spb_row, or of spb_top with SCAN_TOP
`timescale 1ns/1ps

module scan_shift_tb #(
  parameter int LENGTH0 = 1,
  parameter int LENGTH1 = 1,
  parameter int LENGTH2 = 1,
  parameter int LENGTH3 = 1
);

  localparam real SHIFT_PERIOD = 40.0;
  localparam int  CHAINS       = 4;
  localparam int  LEAD         = 8;
  localparam int  GAP          = 16;
  localparam int  LONGEST      = LENGTH0 > LENGTH1 ? (LENGTH0 > LENGTH2 ? (LENGTH0 > LENGTH3 ? LENGTH0 : LENGTH3)
                                                                        : (LENGTH2 > LENGTH3 ? LENGTH2 : LENGTH3))
                                                   : (LENGTH1 > LENGTH2 ? (LENGTH1 > LENGTH3 ? LENGTH1 : LENGTH3)
                                                                        : (LENGTH2 > LENGTH3 ? LENGTH2 : LENGTH3));
  localparam int  CYCLES       = 2 * LONGEST + LEAD + 3 * GAP + 4 * CHAINS;

  logic       clk = 1'b0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;

  always #(SHIFT_PERIOD / 2) clk = ~clk;

`ifdef SCAN_TOP
  spb_top dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .adc_strobe      (1'b0),
    .adc_event       (1'b0),
    .adc_data0       (180'd0),
    .adc_data1       (180'd0),
    .adc_data2       (180'd0),
    .adc_data3       (180'd0),
    .fit_req_valid   (1'b0),
    .fit_req_ready   (),
    .fit_req_col     (4'd0),
    .fit_req_index   (7'd0),
    .fit_req_count   (1'b0),
    .fit_rsp_valid   (),
    .fit_rsp_data    (),
    .fit_event_ready (),
    .fit_event_done  (1'b0),
    .sc_clk          (clk),
    .sc_rst_n        (1'b1),
    .cfg_req         (1'b0),
    .cfg_we          (1'b0),
    .cfg_addr        (12'd0),
    .cfg_wdata       (16'd0),
    .cfg_ack         (),
    .cfg_rdata       (),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );
`else
  spb_row dut (
    .clk                 (clk),
    .rst_n               (1'b1),
    .rst_thru_n          (),
    .row_id              (2'd0),
    .adc_in_strobe       (4'd0),
    .adc_in_data         (720'd0),
    .adc_out_strobe      (),
    .adc_out_data        (),
    .pt_out_valid        (),
    .pt_out_done         (),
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
    .scan_en             (1'b1),
    .scan_en_thru        (),
    .scan_in             (scan_in),
    .scan_out            (scan_out),
    .scan_ret_in         (4'd0),
    .scan_ret_out        ()
  );
`endif

  int lengths [CHAINS] = '{LENGTH0, LENGTH1, LENGTH2, LENGTH3};

  // Each chain gets 0011 repeated, in its own phase, for its length and a
  // few cycles more, then zeros with a single one at its own cycle.
  function automatic int single_one(int chain);
    return lengths[chain] + LEAD + GAP + 4 * chain;
  endfunction

  function automatic logic pattern(int chain, int cycle);
    if (cycle < 0) begin
      return 1'b0;
    end
    if (cycle < lengths[chain] + LEAD) begin
      return 1'((cycle + chain) >> 1);
    end
    return cycle == single_one(chain);
  endfunction

  initial begin
    int mismatches [CHAINS];
    int first_mismatch [CHAINS];
    int last_one [CHAINS];
    int failures;
    int delay;

    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      last_one[chain] = -1;
    end

    // Inputs change and outputs are read on the falling edge, so a bit put
    // on scan_in in cycle t is at scan_out in cycle t + length.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (scan_out[chain] === 1'b1) begin
          last_one[chain] = cycle;
        end
        if (cycle >= lengths[chain] && scan_out[chain] !== pattern(chain, cycle - lengths[chain])) begin
          if (mismatches[chain] == 0) begin
            first_mismatch[chain] = cycle;
          end
          mismatches[chain]++;
        end
        scan_in[chain] = pattern(chain, cycle);
      end
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      delay = last_one[chain] - single_one(chain);
      if (delay <= 0) begin
        $display("chain %0d: the single one did not come out within %0d cycles", chain, CYCLES - single_one(chain));
        failures++;
      end else if (delay != lengths[chain]) begin
        $display("chain %0d is %0d flip-flops long, not %0d", chain, delay, lengths[chain]);
        failures++;
      end
      if (mismatches[chain] != 0) begin
        $display("chain %0d: %0d bits wrong at scan_out, the first in cycle %0d", chain, mismatches[chain],
                 first_mismatch[chain]);
        failures++;
      end
      if (mismatches[chain] == 0 && delay == lengths[chain]) begin
        $display("chain %0d: %0d flip-flops, %0d bits compared", chain, lengths[chain], CYCLES - lengths[chain]);
      end
    end
    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
