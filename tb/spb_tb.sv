// Self-checking top-level testbench of spb_top
`timescale 1ns/1ps

module spb_tb;

  // case limits
  localparam int MAX_REGS    = 4096;
  localparam int MAX_BINS    = 16384;
  localparam int MAX_EVENTS  = 512;
  localparam int COLUMNS     = 16;
  localparam int DEPTH       = 96;
  localparam int EVENT_WORDS = COLUMNS + COLUMNS * DEPTH;

  // bounds from the specification
  localparam int MIN_GAP           = 14;
  localparam int WRITE_LATENCY_MAX = 37;
  localparam int FIT_LATENCY       = 5;
  localparam int CONTENDED_MAX     = 8;
  localparam int READY_EDGE        = 3;

  localparam int CFG_TIMEOUT  = 400;
  localparam int MAX_FAILURES = 20;
  localparam int MARK_SLOTS   = 4096;
  localparam int MAX_PLAN     = 1024;

  // plan.hex step kinds, 0 being a record read
  localparam int PLAN_COUNT       = 1;
  localparam int PLAN_DONE        = 2;
  localparam int PLAN_EARLY_COUNT = 3;
  localparam int PLAN_EARLY_DONE  = 4;

  localparam int ACCESS_DONE    = 0;
  localparam int ACCESS_CUT     = 1;
  localparam int ACCESS_TIMEOUT = 2;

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

  spb_top dut (.*);

  // case data

  string test_name = "workload";
  string case_dir = "";
  string phase = "setup";
  real   period_ns = 7.142;

  logic [31:0]  meta [0:5];
  logic [43:0]  reg_writes [0:MAX_REGS-1];
  logic [735:0] bin_words [0:MAX_BINS-1];
  logic [31:0]  event_words [0:MAX_EVENTS*EVENT_WORDS-1];
  logic [15:0]  counters [0:6];
  logic [31:0]  bins_with_records [0:MAX_EVENTS-1];
  logic [43:0]  plan_steps [0:MAX_PLAN-1];
  bit           plan_made [0:MAX_PLAN-1];

  int lanes = 0;
  int reg_count = 0;
  int bin_count = 0;
  int event_count = 0;
  int release_delay = 0;
  int idle_cycles = 0;
  int last_write = 0;
  int cycle_budget = 0;
  int writes_applied = 0;
  int plan_count = 0;
  int strobe_edges [0:MAX_BINS-1];
  int strobes_driven = 0;

  // edge numbering
  //
  // The bench drives inputs and looks at outputs at the falling edge of
  // clk. What it sees there is sampled at next_edge(), the rising edge that
  // follows, both by the design (inputs) and by the fit unit (outputs).

  int edge_count = 0;
  int edges_since_reset = 0;
  int reset_end_edge = 0;
  logic done_sampled = 1'b0;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    done_sampled <= fit_event_done;
    if (!rst_n) begin
      edges_since_reset <= 0;
    end else if (edges_since_reset < 1000000) begin
      edges_since_reset <= edges_since_reset + 1;
    end
    if (rst_n && edges_since_reset == 0) begin
      reset_end_edge <= edge_count + 1;
    end
  end

  function automatic int next_edge();
    return edge_count + 1;
  endfunction

  // failures

  int failures = 0;

  function automatic void fail(string what);
    failures++;
    $display("BENCH FAIL %s: %s (at %t, clk edge %0d, %s)", test_name, what, $realtime, edge_count, phase);
    if (failures >= MAX_FAILURES) begin
      $display("BENCH FAIL %s: stopped after %0d failures", test_name, failures);
      $finish;
    end
  endfunction

  // register map and shadow copy

  logic [15:0] shadow [0:4095];
  int ack_edge = 0;
  realtime sc_release_time = 0;
  realtime first_request_time = 0;
  bit first_request_pending = 1'b0;
  int accesses_since_sc_reset = 0;
  int accesses_since_clk_reset = 0;
  int register_accesses = 0;

  function automatic void reg_info(input logic [11:0] address, output bit mapped, output bit writable,
                                   output logic [15:0] reset_value, output logic [15:0] mask);
    logic [7:0] offset;
    offset = address[7:0];
    mapped = 1'b1;
    writable = 1'b1;
    reset_value = 16'h0000;
    mask = 16'hFFFF;
    if (address[11:8] == 4'd0) begin
      case (offset)
        8'h00: begin writable = 1'b0; reset_value = 16'h5B50; end
        8'h01: begin reset_value = 16'd31; mask = 16'h001F; end
        8'h02, 8'h03, 8'h04: mask = 16'h00FF;
        8'h10, 8'h11, 8'h12: mask = 16'hFFFF;
        8'h13: begin writable = 1'b0; mask = 16'h003F; end
        default: mapped = 1'b0;
      endcase
    end else if (address[11:8] <= 4'd4) begin
      if (offset <= 8'h11) begin
        mask = 16'h03FF;
      end else if (offset >= 8'h20 && offset <= 8'h31) begin
        mask = 16'h00FF;
        reset_value = 16'd128;
      end else if (offset == 8'h40) begin
        mask = 16'h03FF;
        reset_value = 16'd20;
      end else if (offset == 8'h42) begin
        writable = 1'b0;
        mask = 16'h0003;
        reset_value = 16'(lanes);
      end else if (offset != 8'h41) begin
        mapped = 1'b0;
      end
    end else begin
      mapped = 1'b0;
    end
    if (!mapped) begin
      writable = 1'b0;
      mask = 16'h0000;
    end
  endfunction

  function automatic void shadow_reset();
    bit mapped;
    bit writable;
    logic [15:0] reset_value;
    logic [15:0] mask;
    for (int address = 0; address < 4096; address++) begin
      reg_info(12'(address), mapped, writable, reset_value, mask);
      shadow[address] = reset_value;
    end
  endfunction

  function automatic void shadow_write(input logic [11:0] address, input logic [15:0] data);
    bit mapped;
    bit writable;
    logic [15:0] reset_value;
    logic [15:0] mask;
    reg_info(address, mapped, writable, reset_value, mask);
    if (writable) begin
      shadow[address] = data & mask;
    end
  endfunction

  // register port

  task automatic cfg_access(input bit write, input logic [11:0] address, input logic [15:0] data,
                            output logic [15:0] read_data, output int status);
    int waited;
    read_data = '0;
    waited = 0;
    @(negedge sc_clk);
    while (!sc_rst_n || cfg_ack) begin
      @(negedge sc_clk);
      if (++waited > CFG_TIMEOUT) begin
        fail("register port never became free");
        status = ACCESS_TIMEOUT;
        return;
      end
    end

    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
    if (first_request_pending) begin
      first_request_time = $realtime;
      first_request_pending = 1'b0;
    end
    waited = 0;
    do begin
      @(negedge sc_clk);
      if (!sc_rst_n) begin
        cfg_req = 1'b0;
        status = ACCESS_CUT;
        return;
      end
      waited++;
    end while (!cfg_ack && waited < CFG_TIMEOUT);
    if (!cfg_ack) begin
      fail($sformatf("no cfg_ack within %0d sc_clk cycles for %s of 0x%03h", CFG_TIMEOUT,
                     write ? "a write" : "a read", address));
      cfg_req = 1'b0;
      status = ACCESS_TIMEOUT;
      return;
    end
    ack_edge = edge_count;
    read_data = cfg_rdata;

    // Scramble the request fields once cfg_ack is up, so that a late sample
    // of them inside the design shows.
    cfg_req = 1'b0;
    cfg_we = ~write;
    cfg_addr = ~address;
    cfg_wdata = ~data;
    waited = 0;
    do begin
      @(negedge sc_clk);
      waited++;
    end while (cfg_ack && sc_rst_n && waited < 8);
    accesses_since_sc_reset++;
    accesses_since_clk_reset++;
    register_accesses++;
    status = ACCESS_DONE;
  endtask

  task automatic cfg_write(input logic [11:0] address, input logic [15:0] data);
    logic [15:0] read_data;
    int status;
    cfg_access(1'b1, address, data, read_data, status);
    if (status == ACCESS_DONE) begin
      if (read_data !== data) begin
        fail($sformatf("write of 0x%03h: cfg_rdata should hold the written 0x%04h, seen 0x%04h",
                       address, data, read_data));
      end
      shadow_write(address, data);
    end
  endtask

  task automatic cfg_read(input logic [11:0] address, output logic [15:0] value);
    int status;
    cfg_access(1'b0, address, 16'h0000, value, status);
    if (status == ACCESS_CUT) begin
      fail($sformatf("read of 0x%03h cut by sc_rst_n", address));
    end
  endtask

  task automatic cfg_check(input logic [11:0] address, input logic [15:0] expected);
    logic [15:0] value;
    cfg_read(address, value);
    if (value !== expected) begin
      fail($sformatf("register 0x%03h: expected 0x%04h, read 0x%04h", address, expected, value));
    end
  endtask

  // Compares with the shadow as it stands once the access has completed.
  task automatic cfg_check_shadow(input logic [11:0] address);
    logic [15:0] value;
    cfg_read(address, value);
    if (value !== shadow[address]) begin
      fail($sformatf("register 0x%03h: expected 0x%04h, read 0x%04h", address, shadow[address], value));
    end
  endtask

  // four-phase order
  logic req_at_edge = 1'b0;
  logic req_at_previous_edge = 1'b0;
  int clk_reset_sc_edges = 0;
  logic ack_seen = 1'b0;
  bit checks_on = 1'b0;

  always @(posedge sc_clk) begin
    req_at_previous_edge <= req_at_edge;
    req_at_edge <= cfg_req;
    clk_reset_sc_edges <= rst_n ? 0 : clk_reset_sc_edges + 1;
  end

  always @(negedge sc_clk) begin
    if (checks_on) begin
      if (!sc_rst_n) begin
        if (cfg_ack) begin
          fail("cfg_ack high while sc_rst_n is low");
        end
        ack_seen = 1'b0;
      end else begin
        if (cfg_ack && !ack_seen) begin
          if (!req_at_edge) begin
            fail("cfg_ack rose without cfg_req");
          end
          if (clk_reset_sc_edges > 3) begin
            fail("cfg_ack rose while rst_n was low");
          end
        end
        if (!cfg_ack && ack_seen && (req_at_edge || req_at_previous_edge)) begin
          fail("cfg_ack fell before the second sc_clk edge after cfg_req fell");
        end
        if (cfg_ack && ack_seen && !req_at_edge && !req_at_previous_edge) begin
          fail("cfg_ack still high at the second sc_clk edge after cfg_req fell");
        end
        ack_seen = cfg_ack;
      end
    end
  end

  // resets

  task automatic clk_reset_assert();
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    shadow_reset();
    accesses_since_clk_reset = 0;
  endtask

  task automatic clk_reset_release();
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
  endtask

  task automatic sc_reset_pulse(input int sc_cycles);
    @(posedge sc_clk);
    #5;
    sc_rst_n = 1'b0;
    accesses_since_sc_reset = 0;
    repeat (sc_cycles) @(posedge sc_clk);
    #5;
    sc_rst_n = 1'b1;
    sc_release_time = $realtime;
    first_request_pending = 1'b1;
  endtask

  // The access that follows a cut must go out in the first sc_clk cycle
  // after sc_rst_n rose, which is the case the interface names.
  task automatic check_first_request();
    if (first_request_pending || first_request_time - sc_release_time > 25.0) begin
      fail("the first register request after sc_rst_n was not raised in the first sc_clk cycle");
    end
  endtask

  // fit port checks

  typedef struct {
    int          taken;
    bit          count_read;
    int          column;
    int          index;
    int          event_index;
    logic [127:0] expected;
    logic [127:0] mask;
    int          latency;
  } fit_request_t;

  fit_request_t pending [$];
  int last_response_edge = 0;
  logic [127:0] held_data = '0;
  bit held_valid = 1'b0;
  int uncontended_requests = 0;
  int contended_requests = 0;
  int worst_uncontended = 0;
  int worst_contended = 0;

  int write_mark [0:MARK_SLOTS-1];

  function automatic void mark_writes(input int strobe_edge);
    for (int e = strobe_edge + last_write - 3; e <= strobe_edge + last_write - 1; e++) begin
      write_mark[e % MARK_SLOTS] = e;
    end
  endfunction

  function automatic bit is_write_edge(input int e);
    return write_mark[e % MARK_SLOTS] == e;
  endfunction

  function automatic void check_response(input fit_request_t request);
    int response_edge;
    int latency;
    bit contended;
    logic [31:0] seen;
    logic [31:0] expected;
    response_edge = next_edge();
    latency = response_edge - request.taken;
    contended = (!request.count_read && is_write_edge(request.taken + 1))
                || (last_response_edge >= request.taken + FIT_LATENCY);
    last_response_edge = response_edge;

    if (request.latency > 0 && latency != request.latency) begin
      fail($sformatf("request taken at edge %0d answered after %0d cycles, expected exactly %0d",
                     request.taken, latency, request.latency));
    end

    if (contended) begin
      contended_requests++;
      if (latency > worst_contended) worst_contended = latency;
      if (latency < FIT_LATENCY || latency > CONTENDED_MAX) begin
        fail($sformatf("contended request taken at edge %0d answered after %0d cycles, expected %0d to %0d",
                       request.taken, latency, FIT_LATENCY, CONTENDED_MAX));
      end
    end else begin
      uncontended_requests++;
      if (latency > worst_uncontended) worst_uncontended = latency;
      if (latency != FIT_LATENCY) begin
        fail($sformatf("request taken at edge %0d met no write but was answered after %0d cycles, expected %0d",
                       request.taken, latency, FIT_LATENCY));
      end
    end

    if ((fit_rsp_data & request.mask) !== (request.expected & request.mask)) begin
      if (request.count_read) begin
        for (int c = 0; c < COLUMNS; c++) begin
          if (fit_rsp_data[7*c +: 7] !== request.expected[7*c +: 7]) begin
            fail($sformatf("event %0d: count of column %0d expected %0d, seen %0d",
                           request.event_index, c, request.expected[7*c +: 7], fit_rsp_data[7*c +: 7]));
          end
        end
        if (fit_rsp_data[127:112] !== 16'h0000) begin
          fail($sformatf("event %0d: count word bits 127:112 expected 0, seen 0x%04h",
                         request.event_index, fit_rsp_data[127:112]));
        end
      end else begin
        for (int lane = 0; lane < 4; lane++) begin
          seen = fit_rsp_data[32*lane +: 32];
          expected = request.expected[32*lane +: 32];
          if (request.mask[32*lane] && seen !== expected) begin
            fail($sformatf("event %0d: record %0d of column %0d expected %08h, seen %08h",
                           request.event_index, request.index, (request.column + lane) % COLUMNS,
                           expected, seen));
          end
        end
      end
    end
  endfunction

  // release handshake
  bit ready_seen = 1'b0;
  bit taken_previous = 1'b0;
  int release_low_checks = 0;
  int ready_low_run = 0;

  always @(negedge clk) begin
    if (checks_on) begin

      // ports closed in reset
      if (!rst_n || edges_since_reset < READY_EDGE) begin
        if (fit_req_ready) fail("fit_req_ready high during reset");
        if (fit_event_ready) fail("fit_event_ready high during reset");
        ready_low_run = 0;
      end else if (edges_since_reset == READY_EDGE && !fit_req_ready) begin
        fail($sformatf("fit_req_ready low at the %0dth edge after rst_n rose", READY_EDGE));
      end else if (!fit_req_ready) begin
        if (++ready_low_run > 6) fail("fit_req_ready low for more than six edges");
      end else begin
        ready_low_run = 0;
      end

      // release handshake
      if (!rst_n) begin
        ready_seen = 1'b0;
        taken_previous = 1'b0;
        release_low_checks = 0;
      end else begin
        if (ready_seen && !fit_event_ready && !taken_previous) begin
          fail("fit_event_ready fell without a taken fit_event_done");
        end
        if (release_low_checks > 0) begin
          if (fit_event_ready) begin
            fail($sformatf("fit_event_ready high %0d edges after a taken fit_event_done", 3 - release_low_checks));
          end
          release_low_checks--;
        end
        taken_previous = done_sampled && fit_event_ready;
        if (taken_previous) release_low_checks = 2;
        ready_seen = fit_event_ready;
      end

      // responses
      if (!rst_n) begin
        if (fit_rsp_valid) fail("fit_rsp_valid high during reset");
        pending.delete();
        held_valid = 1'b0;
        last_response_edge = 0;
      end else begin
        if (fit_rsp_valid) begin
          if (pending.size() == 0) begin
            fail("fit_rsp_valid without a pending request");
          end else begin
            check_response(pending.pop_front());
          end
          held_data = fit_rsp_data;
          held_valid = 1'b1;
        end else if (held_valid && fit_rsp_data !== held_data) begin
          fail($sformatf("fit_rsp_data changed between responses, held %032h, seen %032h", held_data, fit_rsp_data));
        end
        if (pending.size() > 0 && next_edge() - pending[0].taken > CONTENDED_MAX) begin
          fail($sformatf("request taken at edge %0d got no response within %0d cycles",
                         pending[0].taken, CONTENDED_MAX));
          void'(pending.pop_front());
        end
      end
    end
  end

  // event bookkeeping
  //
  // The bench follows which events are stored from its own strobes and
  // releases, with the rules of the specification. It needs this for the
  // write latency, for the bank-write edges and for the stored bins.

  int event_bins_setting = 31;
  int held_buffers = 0;
  int releases_applied = 0;
  int stored_events = 0;
  bit event_open = 1'b0;
  int first_strobe_edge = 0;

  int first_strobe [0:MAX_EVENTS];
  int last_strobe [0:MAX_EVENTS];
  int close_strobe [0:MAX_EVENTS];
  int event_bins [0:MAX_EVENTS];
  bit closed_by_length [0:MAX_EVENTS];
  int release_edges [0:MAX_EVENTS];
  int release_count = 0;
  int early_done_edge = 0;

  function automatic void store_bin(input int k, input int strobe_edge);
    int bin;
    bin = event_bins[k];
    event_bins[k] = bin + 1;
    last_strobe[k] = strobe_edge;
    if (k >= event_count || bins_with_records[k][bin]) begin
      mark_writes(strobe_edge);
    end
    if (event_bins[k] >= event_bins_setting + 1) begin
      closed_by_length[k] = 1'b1;
      event_open = 1'b0;
      if (k == 0 && test_name == "event_pause") early_done_edge = strobe_edge + last_write - 1;
    end
  endfunction

  function automatic void track_strobe(input int strobe_edge, input bit starts_event);
    int k;
    while (releases_applied < release_count && release_edges[releases_applied] <= strobe_edge) begin
      held_buffers--;
      releases_applied++;
    end
    if (starts_event) begin
      if (event_open) begin
        close_strobe[stored_events - 1] = strobe_edge;
        event_open = 1'b0;
      end
      if (held_buffers < 2 && stored_events < MAX_EVENTS) begin
        k = stored_events;
        stored_events++;
        held_buffers++;
        event_open = 1'b1;
        event_bins[k] = 0;
        close_strobe[k] = 0;
        closed_by_length[k] = 1'b0;
        first_strobe[k] = strobe_edge;
        store_bin(k, strobe_edge);
      end
    end else if (event_open) begin
      store_bin(stored_events - 1, strobe_edge);
    end
  endfunction

  // ADC driver

  task automatic put_bin(input logic [735:0] word, input bit starts_event);
    adc_data0 = word[179:0];
    adc_data1 = word[359:180];
    adc_data2 = word[539:360];
    adc_data3 = word[719:540];
    adc_event = starts_event;
    adc_strobe = 1'b1;
    @(negedge clk);
    adc_strobe = 1'b0;
    adc_event = 1'b0;
  endtask

  // Register writes that the case puts before a later bin are made in the
  // gap before it, once the previous bin's last write is done.
  task automatic gap_writes(input int b, input int strobe_edge, input int next_strobe);
    if (writes_applied >= reg_count || int'(reg_writes[writes_applied][43:28]) != b + 1) return;
    while (next_edge() <= strobe_edge + last_write) @(negedge clk);
    while (writes_applied < reg_count && int'(reg_writes[writes_applied][43:28]) == b + 1) begin
      cfg_write(reg_writes[writes_applied][27:16], reg_writes[writes_applied][15:0]);
      writes_applied++;
    end
    event_bins_setting = int'(shadow[12'h001]);
    if (next_edge() > next_strobe) begin
      fail($sformatf("the writes before bin %0d ended at edge %0d, after its strobe at edge %0d",
                     b + 1, next_edge(), next_strobe));
    end
  endtask

  task automatic drive_bins();
    logic [735:0] word;
    int gap;
    int strobe_edge;
    @(negedge clk);
    for (int b = 0; b < bin_count; b++) begin
      word = bin_words[b];
      gap = int'(word[735:728]);
      if (b < bin_count - 1 && gap < MIN_GAP) begin
        fail($sformatf("case bin %0d: gap of %0d cycles, at least %0d needed", b, gap, MIN_GAP));
      end
      strobe_edge = next_edge();
      if (b == 0) first_strobe_edge = strobe_edge;
      strobe_edges[b] = strobe_edge;
      strobes_driven = b + 1;
      track_strobe(strobe_edge, word[720]);
      put_bin(word, word[720]);
      gap_writes(b, strobe_edge, strobe_edge + gap);
      while (next_edge() < strobe_edge + gap) @(negedge clk);
    end
  endtask

  // Bins outside the case for the clk reset phases. An event starts on the
  // first bin, or on every bin when asked.
  bit background_stop = 1'b0;

  task automatic background_bins(input bit every_bin_starts);
    logic [735:0] word;
    int b;
    b = 0;
    @(negedge clk);
    while (!background_stop) begin
      word = bin_count > 0 ? bin_words[b % bin_count] : '0;
      put_bin(word, every_bin_starts || b == 0);
      repeat (MIN_GAP - 1) @(negedge clk);
      b++;
    end
  endtask

  // fit unit

  bit fit_unit_on = 1'b0;
  bit fit_busy = 1'b0;
  bit done_probe_pending = 1'b1;
  int events_read = 0;
  int records_read = 0;
  int worst_write_latency = 0;
  int write_latency_samples = 0;
  int tightest_margin = 1000000;

  function automatic int expected_count(input int k, input int column);
    return int'(event_words[k * EVENT_WORDS + column]);
  endfunction

  function automatic logic [31:0] expected_record(input int k, input int column, input int index);
    return event_words[k * EVENT_WORDS + COLUMNS + column * DEPTH + index];
  endfunction

  // Presents one request at this falling edge and holds it until it is
  // taken. Returns at the next falling edge, or with ok low when the request
  // could not be taken by the deadline.
  task automatic send_request(input bit count_read, input int column, input int index, input int event_index,
                           input logic [127:0] expected, input logic [127:0] mask, input int deadline,
                           output bit ok, output int taken, input int latency = 0);
    ok = 1'b0;
    taken = 0;
    fit_req_valid = 1'b1;
    fit_req_count = count_read;
    fit_req_col = 4'(column);
    fit_req_index = 7'(index);
    while (!(fit_req_ready && rst_n) || next_edge() > deadline) begin
      if (next_edge() > deadline) begin
        fit_req_valid = 1'b0;
        return;
      end
      @(negedge clk);
    end
    taken = next_edge();
    pending.push_back('{taken, count_read, column, index, event_index, expected, mask, latency});
    @(negedge clk);
    ok = 1'b1;
  endtask

  task automatic read_records(input int k, input int release_at);
    logic [127:0] count_word;
    logic [127:0] expected;
    logic [127:0] mask;
    int largest;
    int step;
    int column;
    int taken;
    bit ok;

    count_word = '0;
    largest = 0;
    for (int c = 0; c < COLUMNS; c++) begin
      count_word[7*c +: 7] = 7'(expected_count(k, c));
      if (expected_count(k, c) > largest) largest = expected_count(k, c);
      records_read += expected_count(k, c);
    end

    // The count read carries a column and index, which must be ignored.
    send_request(1'b1, k % COLUMNS, (k * 37) % 128, k, count_word, '1,
              release_at - FIT_LATENCY, ok, taken);

    step = test_name == "fit_edges" ? 1 : 4;
    for (int index = 0; index < largest && ok; index++) begin
      for (int first = 0; first < COLUMNS && ok; first += step) begin
        expected = '0;
        mask = '0;
        for (int lane = 0; lane < 4; lane++) begin
          column = (first + lane) % COLUMNS;
          if (index < expected_count(k, column)) begin
            expected[32*lane +: 32] = expected_record(k, column, index);
            mask[32*lane +: 32] = '1;
          end
        end
        if (mask != '0) begin
          send_request(1'b0, first, index, k, expected, mask, release_at - FIT_LATENCY, ok, taken);
        end
      end
    end
    fit_req_valid = 1'b0;
    if (!ok) begin
      fail($sformatf("event %0d: the reads do not fit in the release delay of %0d cycles", k, release_delay));
    end
  endtask

  // Planned events
  //
  // For some events the case gives the fit unit's requests and done edge by
  // edge, counted from the edge at which it first sees fit_event_ready. Their
  // reads may still be in flight at the done, so they are answered after
  // the release and must return the released event.
  int plan_reads_sent = 0;
  int plan_reads_due = 0;

  function automatic int events_with_plan();
    int count;
    count = 0;
    for (int k = 0; k < event_count; k++) count += int'(plan_release(k) >= 0);
    for (int s = 0; s < plan_count; s++) count += int'(int'(plan_steps[s][19:16]) == PLAN_EARLY_DONE);
    return count;
  endfunction

  function automatic int plan_release(input int k);
    for (int s = 0; s < plan_count; s++) begin
      if (int'(plan_steps[s][43:32]) == k && int'(plan_steps[s][19:16]) == PLAN_DONE) begin
        return int'(plan_steps[s][31:20]);
      end
    end
    return -1;
  endfunction

  // Presents the request of one step for the next edge, which must take it.
  task automatic plan_request(input int k, input logic [43:0] step);
    logic [127:0] expected;
    logic [127:0] mask;
    int column;
    int index;
    bit count_read;
    count_read = int'(step[19:16]) == PLAN_COUNT;
    index = int'(step[11:4]);
    expected = '0;
    mask = '0;
    if (count_read) begin
      for (int c = 0; c < COLUMNS; c++) expected[7*c +: 7] = 7'(expected_count(k, c));
      mask = '1;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        column = (int'(step[15:12]) + lane) % COLUMNS;
        if (index < expected_count(k, column)) begin
          expected[32*lane +: 32] = expected_record(k, column, index);
          mask[32*lane +: 32] = '1;
        end
      end
    end
    fit_req_count = count_read;
    fit_req_col = step[15:12];
    fit_req_index = 7'(index);
    if (!fit_req_ready) begin
      fail($sformatf("event %0d: fit_req_ready low at edge %0d, before the planned request at edge %0d",
                     k, edge_count, next_edge()));
      fit_req_valid = 1'b0;
      return;
    end
    fit_req_valid = 1'b1;
    pending.push_back('{next_edge(), count_read, int'(step[15:12]), index, k, expected, mask, int'(step[3:0])});
    plan_reads_sent++;
  endtask

  // Requests up to the release edge. One due at that edge is left on the port
  // for the done cycle.
  task automatic run_plan(input int k, input int seen_edge, input int release_at);
    int due;
    for (int s = 0; s < plan_count; s++) begin
      if (int'(plan_steps[s][43:32]) != k || int'(plan_steps[s][19:16]) >= PLAN_DONE) continue;
      due = seen_edge + int'(plan_steps[s][31:20]);
      if (due < next_edge() || due > release_at) begin
        fail($sformatf("event %0d: planned request for edge %0d cannot be made", k, due));
        continue;
      end
      while (next_edge() < due) @(negedge clk);
      if (due == release_at) fit_event_done = 1'b1;
      plan_request(k, plan_steps[s]);
      if (due < release_at) begin
        @(negedge clk);
        fit_req_valid = 1'b0;
      end
    end
  endtask

  // Early steps
  //
  // Steps for the oldest unreleased event before the fit unit has seen its
  // offer, at edges counted from the strobe of its first bin. An early count
  // read must return the event's records of the bins below the step's index,
  // and an early done is sampled at the edge at which fit_event_ready rises.
  bit early_request = 1'b0;
  int early_release_event = -1;
  int early_release_edge = 0;

  function automatic int records_below(input int k, input int column, input int below);
    int count;
    count = 0;
    for (int i = 0; i < expected_count(k, column); i++) begin
      if (int'(expected_record(k, column, i) & 32'h1F) < below) count++;
    end
    return count;
  endfunction

  // Returns with offer_taken high when an early done has released the offered event.
  task automatic early_steps(output bit offer_taken);
    int k;
    int kind;
    int due;
    bit requested;
    logic [127:0] expected;
    offer_taken = 1'b0;

    if (early_release_event >= 0) begin
      k = early_release_event;
      early_release_event = -1;
      fit_event_done = 1'b0;
      if (!fit_event_ready) begin
        fail($sformatf("event %0d: fit_event_ready low at edge %0d, the edge of its early done", k, early_release_edge));
      end else begin
        measure_offer(k, early_release_edge + 1);
        events_read++;
        offer_taken = 1'b1;
      end
    end

    requested = 1'b0;
    for (int s = 0; s < plan_count; s++) begin
      k = int'(plan_steps[s][43:32]);
      kind = int'(plan_steps[s][19:16]);
      if (kind < PLAN_EARLY_COUNT || plan_made[s] || k >= stored_events) continue;
      due = first_strobe[k] + int'(plan_steps[s][31:20]);
      if (due > next_edge()) continue;
      plan_made[s] = 1'b1;
      if (due < next_edge() || k != events_read) begin
        fail($sformatf("event %0d: early step for edge %0d cannot be made", k, due));
        continue;
      end

      if (kind == PLAN_EARLY_DONE) begin
        release_edges[k] = due;
        release_count = k + 1;
        fit_event_done = 1'b1;
        early_release_event = k;
        early_release_edge = due;
        continue;
      end

      if (!fit_req_ready) begin
        fail($sformatf("event %0d: fit_req_ready low at edge %0d, before the early count read at edge %0d",
                       k, edge_count, due));
        continue;
      end
      expected = '0;
      for (int c = 0; c < COLUMNS; c++) expected[7*c +: 7] = 7'(records_below(k, c, int'(plan_steps[s][11:4])));
      fit_req_valid = 1'b1;
      fit_req_count = 1'b1;
      fit_req_col = plan_steps[s][15:12];
      fit_req_index = 7'(plan_steps[s][11:4]);
      pending.push_back('{due, 1'b1, 0, 0, k, expected, '1, int'(plan_steps[s][3:0])});
      plan_reads_sent++;
      requested = 1'b1;
    end
    if (early_request && !requested) fit_req_valid = 1'b0;
    early_request = requested;
  endtask

  // Offer latency against the closing strobe. An event closed by a later
  // adc_event counts against that strobe when it came too late for the
  // last writes, and is then left out of the figure.
  task automatic measure_offer(input int k, input int seen_edge);
    int reference;
    int latency;
    bit in_figure;
    reference = last_strobe[k];
    in_figure = 1'b1;
    if (k >= stored_events) begin
      fail($sformatf("event %0d offered, but the bench has seen only %0d stored events", k, stored_events));
      return;
    end
    if (seen_edge < reference + last_write + 1) begin
      fail($sformatf("event %0d offered at edge %0d, before the last write of its bin at edge %0d",
                     k, seen_edge, reference));
    end
    if (!closed_by_length[k]) begin
      if (close_strobe[k] == 0) begin
        fail($sformatf("event %0d offered at edge %0d before it was closed", k, seen_edge));
        return;
      end
      if (close_strobe[k] + 4 > reference + last_write) begin
        reference = close_strobe[k];
        in_figure = 1'b0;
        if (seen_edge < reference + 2) begin
          fail($sformatf("event %0d offered at edge %0d, before the strobe at edge %0d closed it",
                         k, seen_edge, reference));
        end
      end
    end

    // held back by the previous release
    if (k > 0 && release_edges[k-1] + 3 > reference + last_write) return;

    latency = seen_edge - reference - 1;
    if (latency > WRITE_LATENCY_MAX) begin
      fail($sformatf("event %0d offered %0d cycles after its closing strobe at edge %0d, at most %0d allowed",
                     k, latency, reference, WRITE_LATENCY_MAX));
    end
    if (in_figure) begin
      write_latency_samples++;
      if (latency > worst_write_latency) worst_write_latency = latency;
      if (latency != last_write) begin
        fail($sformatf("event %0d: fit_event_ready seen at edge %0d, expected %0d (closing strobe %0d + %0d + 1)",
                       k, seen_edge, reference + last_write + 1, reference, last_write));
      end
    end
  endtask

  // Reads of the open event in last_round_column, where all three pair units
  // write one column in every bin. A read of that column at the index that
  // unit 0 writes meets three write edges and returns the new record after 8
  // cycles, and so does the read taken behind it.
  function automatic int bin_of(input int column, input int index);
    return int'(expected_record(0, column, index) & 32'h1F);
  endfunction

  task automatic read_into_writes(input int b);
    int column;
    int index;
    int first;
    int taken;
    int edge_at;
    int found;
    bit ok;
    logic [127:0] expected;
    logic [127:0] mask;

    column = -1;
    index = 0;
    for (int c = 0; c < COLUMNS && column < 0; c++) begin
      found = 0;
      index = -1;
      for (int i = 0; i < expected_count(0, c); i++) begin
        if (bin_of(c, i) == b) begin
          found++;
          if (index < 0) index = i;
        end
      end
      if (found == 3) column = c;
    end
    if (column < 0) begin
      fail($sformatf("bin %0d writes no column three times", b));
      return;
    end

    wait (strobes_driven > b);
    edge_at = strobe_edges[b] + last_write - 4;
    while (next_edge() < edge_at) @(negedge clk);
    if (next_edge() != edge_at) fail($sformatf("bin %0d: too late for the read at edge %0d", b, edge_at));

    if (b == 1) begin
      send_request(1'b1, 0, 0, 0, '0, '0, edge_at + 1, ok, taken, FIT_LATENCY);
      fit_req_valid = 1'b0;
      return;
    end

    for (int request = 0; request < 2; request++) begin
      first = request == 0 ? column : (column + COLUMNS - 3) % COLUMNS;
      expected = '0;
      mask = '0;
      for (int lane = 0; lane < 4; lane++) begin
        if (index < expected_count(0, (first + lane) % COLUMNS) && bin_of((first + lane) % COLUMNS, index) <= b) begin
          expected[32*lane +: 32] = expected_record(0, (first + lane) % COLUMNS, index);
          mask[32*lane +: 32] = '1;
        end
      end
      send_request(1'b0, first, index, 0, expected, mask, edge_at + request, ok, taken, CONTENDED_MAX);
      if (taken != edge_at + request) begin
        fail($sformatf("bin %0d: read %0d taken at edge %0d, expected %0d", b, request, taken, edge_at + request));
      end
    end
    fit_req_valid = 1'b0;
  endtask

  task automatic read_event();
    int k;
    int seen_edge;
    int release_at;
    int waited;
    bit planned;

    fit_busy = 1'b1;
    k = events_read;
    seen_edge = next_edge();
    planned = plan_release(k) >= 0;
    release_at = seen_edge + (planned ? plan_release(k) : release_delay);
    if (k < MAX_EVENTS) begin
      release_edges[k] = release_at;
      release_count = k + 1;
    end

    if (k >= event_count) begin
      fail($sformatf("event %0d offered, the case expects %0d", k, event_count));
    end else begin
      measure_offer(k, seen_edge);
      if (planned) begin
        run_plan(k, seen_edge, release_at);
      end else begin
        read_records(k, release_at);
      end
    end

    while (next_edge() < release_at) @(negedge clk);
    fit_event_done = 1'b1;
    @(negedge clk);
    fit_req_valid = 1'b0;
    if (!fit_event_ready) begin
      fail($sformatf("event %0d: fit_event_ready fell before its release", k));
    end

    // A second done cycle, sampled while fit_event_ready is low, must be ignored.
    if (test_name == "buffers_full" && k == 0) @(negedge clk);
    fit_event_done = 1'b0;
    if (k < event_count && !planned && release_at - last_response_edge < tightest_margin) begin
      tightest_margin = release_at - last_response_edge;
    end
    if (!planned && (pending.size() != 0 || last_response_edge > release_at)) begin
      fail($sformatf("event %0d: responses still due at its release, edge %0d (%0d pending, last response at edge %0d)",
                     k, release_at, pending.size(), last_response_edge));
    end

    waited = 0;
    while (fit_event_ready && waited < 4) begin
      @(negedge clk);
      waited++;
    end
    events_read++;
    fit_busy = 1'b0;
  endtask

  task automatic probe_ignored_done();
    done_probe_pending = 1'b0;
    if (fit_event_ready) return;
    fit_event_done = 1'b1;
    @(negedge clk);
    fit_event_done = 1'b0;
    if (fit_event_ready) begin
      fail("fit_event_ready high five edges after the first strobe");
    end
  endtask

  // A done sampled one edge before fit_event_ready rises must be ignored, and
  // the event is then offered on time.
  task automatic done_before_offer();
    early_done_edge = 0;
    if (fit_event_ready) fail("fit_event_ready high before the last write of the closing bin");
    fit_event_done = 1'b1;
    @(negedge clk);
    fit_event_done = 1'b0;
  endtask

  initial begin : fit_unit
    bit offer_taken;
    forever begin
      @(negedge clk);
      offer_taken = 1'b0;
      if (fit_unit_on && rst_n) early_steps(offer_taken);
      if (offer_taken) begin
        continue;
      end else if (fit_unit_on && rst_n && fit_event_ready) begin
        read_event();
      end else if (early_done_edge > 0 && next_edge() == early_done_edge) begin
        done_before_offer();
      end else if (done_probe_pending && first_strobe_edge > 0 && next_edge() >= first_strobe_edge + 5) begin
        probe_ignored_done();
      end
    end
  end

  // case files

  function automatic bit readable(input string name);
    int fd;
    fd = $fopen(name, "r");
    if (fd == 0) begin
      fail($sformatf("cannot read %s", name));
      return 1'b0;
    end
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_plan();
    int fd;
    logic [43:0] step;
    plan_count = 0;
    fd = $fopen({case_dir, "plan.hex"}, "r");
    while (plan_count < MAX_PLAN && $fscanf(fd, "%h\n", step) == 1) begin
      if (int'(step[43:32]) >= event_count || int'(step[19:16]) > PLAN_EARLY_DONE) begin
        fail($sformatf("case %s: plan.hex line %0d out of range", test_name, plan_count + 1));
        $finish;
      end
      plan_steps[plan_count] = step;
      plan_made[plan_count] = 1'b0;
      if (int'(step[19:16]) != PLAN_DONE && int'(step[19:16]) != PLAN_EARLY_DONE) plan_reads_due++;
      plan_count++;
    end
    if (!$feof(fd)) begin
      fail($sformatf("case %s: plan.hex not read to its end", test_name));
      $finish;
    end
    $fclose(fd);
  endtask

  task automatic load_case();
    int count;
    int gaps;
    case_dir = {"tests/cases/", test_name, "/"};
    if (!readable({case_dir, "meta.hex"}) || !readable({case_dir, "regs.hex"}) || !readable({case_dir, "bins.hex"})
        || !readable({case_dir, "events.hex"}) || !readable({case_dir, "counters.hex"})
        || !readable({case_dir, "plan.hex"})) begin
      $finish;
    end
    $readmemh({case_dir, "meta.hex"}, meta);
    lanes = int'(meta[0]);
    reg_count = int'(meta[1]);
    bin_count = int'(meta[2]);
    event_count = int'(meta[3]);
    release_delay = int'(meta[4]);
    idle_cycles = int'(meta[5]);
    last_write = 28 + lanes;
    if (lanes < 1 || lanes > 3 || reg_count > MAX_REGS || bin_count > MAX_BINS || event_count > MAX_EVENTS
        || release_delay < 2 * FIT_LATENCY) begin
      fail($sformatf("case %s: meta.hex out of range (LANES %0d, %0d writes, %0d bins, %0d events, R %0d)",
                     test_name, lanes, reg_count, bin_count, event_count, release_delay));
      $finish;
    end
    if (reg_count > 0) $readmemh({case_dir, "regs.hex"}, reg_writes, 0, reg_count - 1);
    if (bin_count > 0) $readmemh({case_dir, "bins.hex"}, bin_words, 0, bin_count - 1);
    if (event_count > 0) $readmemh({case_dir, "events.hex"}, event_words, 0, event_count * EVENT_WORDS - 1);
    $readmemh({case_dir, "counters.hex"}, counters);
    load_plan();

    for (int k = 0; k < event_count; k++) begin
      bins_with_records[k] = '0;
      for (int c = 0; c < COLUMNS; c++) begin
        count = expected_count(k, c);
        if (count > DEPTH) begin
          fail($sformatf("case %s: event %0d column %0d holds %0d records", test_name, k, c, count));
          $finish;
        end
        for (int i = 0; i < count; i++) begin
          bins_with_records[k][expected_record(k, c, i) & 32'h1F] = 1'b1;
        end
      end
    end
    for (int s = 0; s < MARK_SLOTS; s++) write_mark[s] = -1;

    gaps = 0;
    for (int b = 0; b < bin_count; b++) gaps += int'(bin_words[b][735:728]);
    cycle_budget = 50000 + idle_cycles + gaps + event_count * (release_delay + 300) + reg_count * 300;
    if (test_name == "registers") cycle_budget += 400000;
    if (test_name == "reset_clk" || test_name == "reset_sc") cycle_budget += 60000;
  endtask

  // test phases

  bit cut_finished = 1'b0;
  bit cuts_finished = 1'b0;
  bit traffic_go = 1'b0;

  task automatic power_on_reset();
    rst_n = 1'b0;
    sc_rst_n = 1'b0;
    shadow_reset();
    repeat (4) @(negedge clk);
    checks_on = 1'b1;
    repeat (4) @(negedge clk);
    @(posedge sc_clk);
    #5;
    sc_rst_n = 1'b1;
    clk_reset_release();
  endtask

  task automatic check_lanes();
    logic [15:0] value;
    cfg_read(12'h142, value);
    if (value !== 16'(lanes)) begin
      fail($sformatf("the design has LANES = %0d but the case %s was generated for LANES = %0d, so the cases must be regenerated",
                     value, test_name, lanes));
      $finish;
    end
  endtask

  task automatic apply_case_registers();
    writes_applied = 0;
    while (writes_applied < reg_count && reg_writes[writes_applied][43:28] == 16'd0) begin
      cfg_write(reg_writes[writes_applied][27:16], reg_writes[writes_applied][15:0]);
      writes_applied++;
    end
    event_bins_setting = int'(shadow[12'h001]);
  endtask

  function automatic logic [15:0] pattern(input logic [11:0] address);
    return 16'(address * 16'h9E37) ^ 16'hA5C3;
  endfunction

  task automatic register_test();
    int mapped_list [$];
    int unmapped_list [$];
    bit mapped;
    bit writable;
    logic [15:0] reset_value;
    logic [15:0] mask;

    for (int address = 0; address < 12'h500; address++) begin
      reg_info(12'(address), mapped, writable, reset_value, mask);
      if (mapped) mapped_list.push_back(address);
    end
    unmapped_list = '{'h005, 'h00F, 'h014, 'h080, 'h0FF, 'h112, 'h11F, 'h132, 'h13F,
                      'h143, 'h1FF, 'h243, 'h380, 'h4FF, 'h500, 'h9A5, 'hFFF};

    phase = "register reset values";
    foreach (mapped_list[i]) cfg_check_shadow(12'(mapped_list[i]));
    foreach (unmapped_list[i]) cfg_check(12'(unmapped_list[i]), 16'h0000);

    // Every bit is written both ways, read-only and unmapped addresses too.
    for (int pass = 0; pass < 2; pass++) begin
      phase = $sformatf("register pattern %0d", pass);
      foreach (mapped_list[i]) cfg_write(12'(mapped_list[i]), pattern(12'(mapped_list[i])) ^ {16{pass[0]}});
      foreach (unmapped_list[i]) cfg_write(12'(unmapped_list[i]), 16'hFFFF);
      foreach (mapped_list[i]) cfg_check_shadow(12'(mapped_list[i]));
      foreach (unmapped_list[i]) cfg_check(12'(unmapped_list[i]), 16'h0000);
    end

    phase = "register values after rst_n";
    clk_reset_assert();
    repeat (10) @(posedge clk);
    clk_reset_release();
    foreach (mapped_list[i]) cfg_check_shadow(12'(mapped_list[i]));
  endtask

  // Eight maxima in every row, with every register at its reset value
  function automatic logic [735:0] peak_bin();
    logic [735:0] word;
    word = '0;
    for (int row = 0; row < 4; row++) begin
      for (int ch = 1; ch < 16; ch += 2) word[180*row + 10*ch +: 10] = 10'd500;
    end
    return word;
  endfunction

  function automatic int dropped_per_peak_bin();
    return 8 > 3 * lanes ? 8 - 3 * lanes : 0;
  endfunction

  // A strobe sampled at edge number edge_after counted from the first edge
  // after rst_n rose
  task automatic strobe_after_reset(input int edge_after);
    repeat (edge_after - 1) @(posedge clk);
    @(negedge clk);
    if (next_edge() != reset_end_edge + edge_after - 1) fail("strobe after the reset on the wrong edge");
    put_bin(peak_bin(), 1'b0);
  endtask

  // Counter writes that meet increments. The port cannot place a write on a
  // chosen clk edge, so the write starts at 18 successive offsets against
  // strobes 14 cycles apart, and at some offset an increment falls on its
  // edge. Every strobe sampled after cfg_ack rose must count on top of the
  // written value.
  localparam int SWEEP_STROBES = 8;
  localparam int SWEEP_OFFSETS = 18;

  task automatic counter_sweep(input logic [11:0] address, input int step, input logic [735:0] word,
                               input bit saturate);
    int strobe_at [SWEEP_STROBES];
    int write_ack;
    int after;
    int added;
    int lowest;
    int highest;
    bit matched;
    bit train_done;
    logic [15:0] value;
    logic [15:0] seen;

    lowest = SWEEP_STROBES + 1;
    highest = -1;
    for (int offset = 0; offset < SWEEP_OFFSETS; offset++) begin
      value = saturate ? 16'hFFFF - 16'(offset % 2) : 16'h4000 + 16'(offset * 256);
      phase = $sformatf("write of 0x%03h at offset %0d against increments", address, offset);
      train_done = 1'b0;
      @(negedge clk);
      fork
        begin
          for (int strobe = 0; strobe < SWEEP_STROBES; strobe++) begin
            strobe_at[strobe] = next_edge();
            put_bin(word, 1'b0);
            repeat (MIN_GAP - 1) @(negedge clk);
          end
          train_done = 1'b1;
        end
      join_none
      repeat (MIN_GAP + offset) @(negedge clk);
      cfg_write(address, value);
      write_ack = ack_edge;
      wait (train_done);
      repeat (2 * last_write) @(negedge clk);
      cfg_read(address, seen);

      after = 0;
      for (int strobe = 0; strobe < SWEEP_STROBES; strobe++) begin
        if (strobe_at[strobe] > write_ack) after++;
      end
      matched = 1'b0;
      for (int count = after; count <= SWEEP_STROBES; count++) begin
        if (seen == 16'(int'(value) + count * step > 65535 ? 65535 : int'(value) + count * step)) begin
          matched = 1'b1;
          added = count;
        end
      end
      if (!matched) begin
        fail($sformatf("0x%03h written with 0x%04h: read 0x%04h, expected it plus %0d to %0d increments of %0d",
                       address, value, seen, after, SWEEP_STROBES, step));
      end else if (!saturate) begin
        if (added < lowest) lowest = added;
        if (added > highest) highest = added;
      end
    end
    if (!saturate && lowest == highest) begin
      fail($sformatf("0x%03h: the sweep never moved the write past an increment", address));
    end
    shadow_write(address, seen);
  endtask

  task automatic counter_sweeps();
    for (int pass = 0; pass < 2; pass++) begin
      counter_sweep(12'h012, 1, '0, pass[0]);
      if (dropped_per_peak_bin() > 0) counter_sweep(12'h441, dropped_per_peak_bin(), peak_bin(), pass[0]);
    end
  endtask

  // The reset catches a fit request one edge after it was taken, or in the
  // cycle its response is on the port, which the reset must clear.
  task automatic clk_reset_cut(input int request_edges, input int strobe_edge);
    int taken;
    bit ok;
    wait (cfg_req);
    repeat (2) @(negedge sc_clk);
    if (cfg_ack) fail("cfg_ack up before the reset could cut the access");

    @(negedge clk);
    send_request(1'b1, 0, 0, -1, '0, '0, next_edge() + 20, ok, taken);
    fit_req_valid = 1'b0;
    repeat (request_edges - 1) @(posedge clk);
    clk_reset_assert();

    // held through the reset, so that it goes in the first cycle fit_req_ready is high
    fit_req_valid = 1'b1;
    fit_req_count = 1'b1;
    repeat (10) @(posedge clk);
    background_stop = 1'b1;
    repeat (10) @(posedge clk);
    clk_reset_release();
    fork
      begin
        strobe_after_reset(strobe_edge);
      end
    join_none
    @(negedge clk);
    send_request(1'b1, 0, 0, -1, '0, '0, next_edge() + 10, ok, taken);
    fit_req_valid = 1'b0;
    if (!ok) begin
      fail("no fit request taken after the reset");
    end else if (taken != reset_end_edge + READY_EDGE) begin
      fail($sformatf("first fit request after the reset taken at edge %0d, expected %0d",
                     taken, reset_end_edge + READY_EDGE));
    end
    cut_finished = 1'b1;
  endtask

  task automatic sc_reset_cut(input int sc_cycles);
    wait (cfg_req);
    repeat (sc_cycles) @(negedge sc_clk);
    sc_reset_pulse(3);
    cut_finished = 1'b1;
  endtask

  // Three maxima in rows 0 to 2, each with no point of the next row in its
  // column or the two beside it: rows 0 and 2 in columns 0, 2 and 4, row 1 in
  // columns 11, 13 and 15, row 3 empty. Each pair unit then has three points
  // without a partner, and a stored bin adds 9 to UNMATCHED.
  localparam int UNPAIRED_PER_BIN = 9;

  function automatic logic [735:0] unpaired_bin();
    logic [735:0] word;
    word = '0;
    for (int pad = 1; pad <= 5; pad += 2) begin
      word[180*0 + 10*pad +: 10] = 10'd500;
      word[180*2 + 10*pad +: 10] = 10'd500;
      word[180*1 + 10*(pad + 11) +: 10] = 10'd500;
    end
    return word;
  endfunction

  // rst_n falls after each edge from the first after a stored bin's strobe to
  // two past its last write, and so at the edges where the pair units' counts
  // of points without a partner are on their way to UNMATCHED. The reset must
  // clear them with the counter: UNMATCHED reads 0 after every cut. The same
  // bin without a reset then shows that it counts.
  task automatic clk_reset_pairing_edges();
    int strobe_edge;
    logic [15:0] value;
    phase = "rst_n after each edge of a bin with points without a partner";
    for (int cut = 1; cut <= last_write + 2; cut++) begin
      @(negedge clk);
      strobe_edge = next_edge();
      put_bin(unpaired_bin(), 1'b1);
      repeat (cut - 1) @(posedge clk);
      clk_reset_assert();
      if (edge_count != strobe_edge + cut) begin
        fail($sformatf("rst_n fell after edge %0d, not %0d", edge_count - strobe_edge, cut));
      end
      repeat (4) @(posedge clk);
      clk_reset_release();
      cfg_read(12'h010, value);
      if (value !== 16'h0000) begin
        fail($sformatf("UNMATCHED reads %0d after rst_n fell %0d edges after a stored bin's strobe, expected 0",
                       value, cut));
      end
    end

    phase = "a bin with points without a partner, no reset";
    @(negedge clk);
    strobe_edge = next_edge();
    put_bin(unpaired_bin(), 1'b1);
    while (next_edge() <= strobe_edge + last_write) @(negedge clk);
    cfg_check(12'h010, 16'(UNPAIRED_PER_BIN));
    clk_reset_assert();
    repeat (4) @(posedge clk);
    clk_reset_release();
  endtask

  // Reset of the clk domain cut into a register access and ADC traffic.
  // Number 0 comes after an odd count of accesses, writes the cut access and
  // holds an offered event. Number 1 comes after an even count and reads.
  task automatic clk_reset_phase(input int number);
    logic [11:0] first_address;
    logic [11:0] second_address;
    logic [15:0] second_value;
    bit want_odd;
    int waited;

    first_address = number == 0 ? 12'h002 : 12'h325;
    second_address = number == 0 ? 12'h240 : 12'h004;
    want_odd = number == 0;
    phase = $sformatf("rst_n cut %0d", number);

    if (number == 0) cfg_write(12'h001, 16'h0000);
    cfg_write(first_address, 16'h005A);
    if (((accesses_since_sc_reset + 1) % 2 == 1) != want_odd) cfg_write(first_address, 16'h005A);
    cfg_write(second_address, 16'h0033);

    background_stop = 1'b0;
    fork
      begin
        background_bins(number == 0);
      end
    join_none
    if (number == 0) begin
      waited = 0;
      while (!fit_event_ready && waited < 200) begin
        @(negedge clk);
        waited++;
      end
      if (!fit_event_ready) fail("no event offered before the reset");
    end else begin
      repeat (3 * MIN_GAP) @(negedge clk);
    end

    cut_finished = 1'b0;
    fork
      begin
        clk_reset_cut(number == 0 ? 1 : FIT_LATENCY - 1, number == 0 ? READY_EDGE - 1 : READY_EDGE);
      end
    join_none
    if (number == 0) begin
      cfg_write(first_address, 16'h00A5);
    end else begin
      cfg_check_shadow(first_address);
    end
    wait (cut_finished);

    // the first access after the reset, then the read back
    second_value = number == 0 ? 16'h0081 : 16'h007E;
    cfg_write(second_address, second_value);
    cfg_check_shadow(second_address);
    cfg_check_shadow(first_address);
    cfg_check_shadow(12'h001);
    cfg_check(12'h013, 16'h0000);

    // The strobe at the second edge after rst_n rose is ignored, the one at
    // the third is discarded and counted like any other, in the rows too.
    cfg_check(12'h012, number == 0 ? 16'd0 : 16'd1);
    for (int row = 0; row < 4; row++) begin
      cfg_check(12'h141 + 12'(row * 256), number == 0 ? 16'd0 : 16'(dropped_per_peak_bin()));
    end

    // leave the map as the case expects it
    cfg_write(second_address, shadow_reset_value(second_address));
    cfg_write(first_address, shadow_reset_value(first_address));
  endtask

  function automatic logic [15:0] shadow_reset_value(input logic [11:0] address);
    bit mapped;
    bit writable;
    logic [15:0] reset_value;
    logic [15:0] mask;
    reg_info(address, mapped, writable, reset_value, mask);
    return reset_value;
  endfunction

  // Resets of the sc_clk side cut into accesses while the case runs, the
  // first among the strobes and the second in the fit unit's reads. Only
  // reads and writes of the values already held are used, so the case's
  // results stay as the reference model has them.
  task automatic sc_cuts_in_traffic();
    logic [15:0] value;
    int status;

    phase = "sc_rst_n cut 0 in traffic";
    cfg_write(12'h002, shadow[12'h002]);
    if (accesses_since_clk_reset % 2 == 1) cfg_write(12'h002, shadow[12'h002]);
    cfg_write(12'h003, shadow[12'h003]);
    cut_finished = 1'b0;
    fork
      begin
        sc_reset_cut(3);
      end
    join_none

    // The case is short, so its bins start only once the cut access is under way.
    traffic_go = 1'b1;
    cfg_access(1'b0, 12'h000, 16'h0000, value, status);
    wait (cut_finished);
    cfg_check_shadow(12'h001);
    check_first_request();

    phase = "sc_rst_n cut 1 in traffic";
    while (!fit_busy && events_read < event_count) @(negedge clk);
    cut_finished = 1'b0;
    fork
      begin
        sc_reset_cut(2);
      end
    join_none
    cfg_access(1'b1, 12'h420, shadow[12'h420], value, status);
    wait (cut_finished);
    cfg_check_shadow(12'h340);
    check_first_request();
    cfg_check_shadow(12'h003);
    cfg_check_shadow(12'h420);
    cfg_check_shadow(12'h002);
    cfg_check(12'h000, 16'h5B50);
    cuts_finished = 1'b1;
  endtask

  // The same with new values once the case is over, after an odd and an
  // even count of accesses since rst_n. The read back of the cut write tells
  // whether it reached the clk side, which keeps the count exact.
  task automatic sc_cut_after_case(input int number);
    logic [11:0] first_address;
    logic [11:0] second_address;
    logic [15:0] first_value;
    logic [15:0] cut_value;
    logic [15:0] second_value;
    logic [15:0] value;
    int status;
    bit want_odd;

    first_address = number == 0 ? 12'h002 : 12'h131;
    second_address = number == 0 ? 12'h004 : 12'h440;
    first_value = number == 0 ? 16'h0011 : 16'h00C3;
    cut_value = number == 0 ? 16'h00EE : 16'h003C;
    second_value = number == 0 ? 16'h0077 : 16'h0155;
    want_odd = number == 0;
    phase = $sformatf("sc_rst_n cut %0d after the case", number);

    cfg_write(first_address, first_value);
    if (((accesses_since_clk_reset + 1) % 2 == 1) != want_odd) cfg_write(first_address, first_value);
    cfg_write(second_address, 16'h0022);

    cut_finished = 1'b0;
    fork
      begin
        sc_reset_cut(2 + 2 * number);
      end
    join_none
    cfg_access(1'b1, first_address, cut_value, value, status);
    wait (cut_finished);
    if (status == ACCESS_CUT) accesses_since_clk_reset++;

    cfg_write(second_address, second_value);
    check_first_request();
    cfg_check_shadow(second_address);
    cfg_read(first_address, value);
    if (value !== first_value && value !== cut_value) begin
      fail($sformatf("register 0x%03h: expected 0x%04h or 0x%04h, read 0x%04h",
                     first_address, first_value, cut_value, value));
    end
    if (status == ACCESS_CUT && value === first_value) accesses_since_clk_reset--;
    shadow_write(first_address, value);
    cfg_check(12'h000, 16'h5B50);
  endtask

  task automatic run_case();
    int waited;
    int limit;

    phase = "case registers";
    apply_case_registers();
    repeat (idle_cycles) @(negedge clk);
    fit_unit_on = 1'b1;

    phase = "case traffic";
    cuts_finished = test_name != "reset_sc";
    traffic_go = cuts_finished;
    if (!cuts_finished) begin
      fork
        begin
          sc_cuts_in_traffic();
        end
      join_none
    end
    wait (traffic_go);
    if (test_name == "last_round_column") begin
      fork
        begin
          for (int b = 0; b < 3 && b < bin_count - 1; b++) read_into_writes(b);
        end
      join_none
    end
    drive_bins();
    wait (cuts_finished);

    phase = "case drain";
    waited = 0;
    limit = (event_count - events_read + 1) * (release_delay + 4 * last_write) + 1000;
    while ((events_read < event_count || fit_busy) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    repeat (last_write + 20) @(negedge clk);
    if (events_read != event_count) begin
      fail($sformatf("%0d events offered, the case expects %0d", events_read, event_count));
    end
    if (stored_events - int'(event_open) != event_count) begin
      fail($sformatf("the bench counts %0d closed stored events, the case expects %0d",
                     stored_events - int'(event_open), event_count));
    end
  endtask

  task automatic check_counters();
    logic [11:0] addresses [7] = '{12'h010, 12'h011, 12'h012, 12'h141, 12'h241, 12'h341, 12'h441};
    string names [7] = '{"UNMATCHED", "DROPPED_EVENTS", "DISCARDED_BINS", "DROPPED_CLUSTERS row 0",
                         "DROPPED_CLUSTERS row 1", "DROPPED_CLUSTERS row 2", "DROPPED_CLUSTERS row 3"};
    logic [15:0] value;
    phase = "counters";
    for (int i = 0; i < 7; i++) begin
      cfg_read(addresses[i], value);
      if (value !== counters[i]) begin
        fail($sformatf("%s (0x%03h): expected %0d, read %0d", names[i], addresses[i], counters[i], value));
      end
    end
  endtask

  // Buffers are taken in turn from the last reset, so the bench's own count
  // of stored and released events gives every bit of STATUS. Bit 4 is left
  // out when no event is held.
  task automatic check_status();
    logic [15:0] expected;
    logic [15:0] mask;
    logic [15:0] value;
    expected = '0;
    mask = 16'h003F;
    for (int k = release_count; k < stored_events; k++) expected[k % 2] = 1'b1;
    expected[2] = event_open;
    expected[4] = 1'(release_count % 2);
    expected[5] = 1'(stored_events % 2);
    if (release_count == stored_events) mask[4] = 1'b0;
    cfg_read(12'h013, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("STATUS: expected 0x%02h (mask 0x%02h), read 0x%02h", expected, mask, value));
    end
  endtask

  task automatic report_figures();
    int stored_bins;
    real clusters;
    if (test_name == "workload") begin
      stored_bins = 0;
      for (int k = 0; k < events_read; k++) stored_bins += event_bins[k];
      clusters = stored_bins > 0 ? real'(records_read) / (3.0 * real'(stored_bins) * real'(lanes)) : 0.0;
      if (write_latency_samples == 0) fail("no event gave a write latency sample");
      if (uncontended_requests == 0) fail("no fit request met no write");
      $display("FIGURE write_latency_cycles %0d", worst_write_latency);
      $display("FIGURE fit_latency_cycles %0d", worst_uncontended);
      $display("FIGURE fit_latency_contended_cycles %0d", worst_contended);
      $display("FIGURE clusters_per_lane_bin %0.3f", clusters);
      $display("workload: %0d stored bins, %0d write latency samples", stored_bins, write_latency_samples);
      if (worst_write_latency > WRITE_LATENCY_MAX) fail($sformatf("write latency %0d", worst_write_latency));
      if (worst_uncontended > FIT_LATENCY) fail($sformatf("fit latency %0d", worst_uncontended));
      if (worst_contended > CONTENDED_MAX) fail($sformatf("contended fit latency %0d", worst_contended));
    end
    if (test_name == "fit_contention") begin
      $display("FIGURE fit_latency_contended_cycles %0d", worst_contended);
      if (contended_requests == 0) fail("no fit request met a bank write");
    end
  endtask

  // run

  initial begin : watchdog
    wait (cycle_budget > 0);
    repeat (cycle_budget) @(posedge clk);
    fail($sformatf("watchdog: run still going after %0d clk cycles", cycle_budget));
    $finish;
  end

  initial begin : run
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));

    // clocks, sc_clk with a phase of its own
    fork
      begin
        forever #(period_ns / 2.0) clk = ~clk;
      end
      begin
        #4.3;
        forever #12.5 sc_clk = ~sc_clk;
      end
    join_none

    load_case();
    phase = "power-on reset";
    power_on_reset();
    check_lanes();

    if (test_name == "registers") begin
      register_test();
      counter_sweeps();
    end else if (test_name == "reset_clk") begin
      clk_reset_pairing_edges();
      clk_reset_phase(0);
      clk_reset_phase(1);
    end

    run_case();
    check_counters();
    check_status();

    if (test_name == "reset_sc") begin
      phase = "rst_n before the sc_rst_n cuts";
      clk_reset_assert();
      repeat (10) @(posedge clk);
      clk_reset_release();
      sc_cut_after_case(0);
      sc_cut_after_case(1);
    end

    phase = "end";
    if (pending.size() != 0) fail($sformatf("%0d fit requests without a response", pending.size()));
    if (plan_reads_sent != plan_reads_due) begin
      fail($sformatf("%0d of the %0d planned fit requests made", plan_reads_sent, plan_reads_due));
    end
    for (int s = 0; s < plan_count; s++) begin
      if (int'(plan_steps[s][19:16]) == PLAN_EARLY_DONE && !plan_made[s]) begin
        fail($sformatf("event %0d: early done not made", int'(plan_steps[s][43:32])));
      end
    end
    report_figures();
    $display("%s: %0d events read, %0d records compared, %0d fit requests (%0d contended), %0d register accesses",
             test_name, events_read, records_read, uncontended_requests + contended_requests, contended_requests,
             register_accesses);
    if (plan_reads_due > 0) begin
      $display("%s: %0d planned fit requests around the releases of %0d events", test_name, plan_reads_sent,
               events_with_plan());
    end
    if (events_read > 0) begin
      $display("%s: the last response came at least %0d cycles before the release", test_name, tightest_margin);
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
