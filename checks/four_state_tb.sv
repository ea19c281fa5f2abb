// Four-state check: no control output of spb_top is unknown after reset
`timescale 1ns/1ps

module four_state_tb;

  localparam real CLK_PERIOD    = 7.142;
  localparam real SC_CLK_PERIOD = 25.0;
  localparam int  RESET_CYCLES  = 16;
  localparam int  SETTLE_CYCLES = 4;
  localparam int  RUN_CYCLES    = 400;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         adc_strobe = 1'b0;
  logic         adc_event = 1'b0;
  logic [179:0] adc_data0 = '0;
  logic [179:0] adc_data1 = '0;
  logic [179:0] adc_data2 = '0;
  logic [179:0] adc_data3 = '0;
  logic         fit_req_valid = 1'b0;
  logic         fit_req_ready;
  logic [3:0]   fit_req_col = '0;
  logic [6:0]   fit_req_index = '0;
  logic         fit_req_count = 1'b0;
  logic         fit_rsp_valid;
  logic [127:0] fit_rsp_data;
  logic         fit_event_ready;
  logic         fit_event_done = 1'b0;
  logic         sc_clk = 1'b0;
  logic         sc_rst_n = 1'b0;
  logic         cfg_req = 1'b0;
  logic         cfg_we = 1'b0;
  logic [11:0]  cfg_addr = '0;
  logic [15:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic [15:0]  cfg_rdata;
  logic         scan_en = 1'b0;
  logic [3:0]   scan_in = '0;
  logic [3:0]   scan_out;

  spb_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .adc_strobe      (adc_strobe),
    .adc_event       (adc_event),
    .adc_data0       (adc_data0),
    .adc_data1       (adc_data1),
    .adc_data2       (adc_data2),
    .adc_data3       (adc_data3),
    .fit_req_valid   (fit_req_valid),
    .fit_req_ready   (fit_req_ready),
    .fit_req_col     (fit_req_col),
    .fit_req_index   (fit_req_index),
    .fit_req_count   (fit_req_count),
    .fit_rsp_valid   (fit_rsp_valid),
    .fit_rsp_data    (fit_rsp_data),
    .fit_event_ready (fit_event_ready),
    .fit_event_done  (fit_event_done),
    .sc_clk          (sc_clk),
    .sc_rst_n        (sc_rst_n),
    .cfg_req         (cfg_req),
    .cfg_we          (cfg_we),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(SC_CLK_PERIOD / 2) sc_clk = ~sc_clk;

  // cycles of each clock since both resets were released, -1 before
  int clk_cycle = -1;
  int sc_cycle = -1;
  int unknown_count [5];
  int checked_count [5];
  string names [5] = '{"fit_req_ready", "fit_rsp_valid", "fit_event_ready", "scan_out", "cfg_ack"};
  int widths [5] = '{1, 1, 1, 4, 1};

  function automatic void note(int index, logic [3:0] value, int cycle, string clock);
    string bits;
    checked_count[index]++;
    if ((^value) === 1'bx) begin
      if (unknown_count[index] == 0) begin
        bits = $sformatf("%b", value);
        $display("%s is unknown (%s) in %s cycle %0d after reset", names[index], bits.substr(4 - widths[index], 3),
                 clock, cycle);
      end
      unknown_count[index]++;
    end
  endfunction

  // Outputs are sampled on the falling edge, half a period away from the
  // edge that moves them.
  always @(negedge clk) begin
    if (clk_cycle >= 0) begin
      clk_cycle++;
    end
    if (clk_cycle >= SETTLE_CYCLES) begin
      note(0, {3'b000, fit_req_ready}, clk_cycle, "clk");
      note(1, {3'b000, fit_rsp_valid}, clk_cycle, "clk");
      note(2, {3'b000, fit_event_ready}, clk_cycle, "clk");
      note(3, scan_out, clk_cycle, "clk");
    end
  end

  always @(negedge sc_clk) begin
    if (sc_cycle >= 0) begin
      sc_cycle++;
    end
    if (sc_cycle >= SETTLE_CYCLES) begin
      note(4, {3'b000, cfg_ack}, sc_cycle, "sc_clk");
    end
  end

  initial begin
    int failures;

    for (int i = 0; i < 5; i++) begin
      unknown_count[i] = 0;
      checked_count[i] = 0;
    end

    // both resets low, released together between edges
    repeat (RESET_CYCLES) @(negedge clk);
    #1;
    rst_n = 1'b1;
    sc_rst_n = 1'b1;
    clk_cycle = 0;
    sc_cycle = 0;

    repeat (RUN_CYCLES) @(posedge clk);
    #1;

    failures = 0;
    for (int i = 0; i < 5; i++) begin
      $display("%-16s %4d cycles checked, %4d unknown", names[i], checked_count[i], unknown_count[i]);
      if (unknown_count[i] != 0 || checked_count[i] == 0) begin
        failures++;
      end
    end
    if (failures == 0) begin
      $display("FOUR-STATE PASS");
    end else begin
      $display("FOUR-STATE FAIL: %0d control outputs unknown or unchecked after reset", failures);
    end
    $finish;
  end

endmodule
