// Fit unit read port.
// A taken request goes from its pin register to the banks at the next edge. A
// record read that finds a write in any of its four banks waits in the holding
// register and tries again at every later edge, while a request taken behind
// it stays in the pin register. fit_req_ready is low while the holding register
// is occupied, and responses leave four edges after the banks are clocked.
// Each request carries the buffer of the event it was taken for, so a release
// while it waits does not move it to the next event.
module spb_fit_port (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              fit_req_valid,
  output logic              fit_req_ready,
  input  logic [3:0]        fit_req_col,
  input  logic [6:0]        fit_req_index,
  input  logic              fit_req_count,
  output logic              fit_rsp_valid,
  output logic [127:0]      fit_rsp_data,

  input  logic              take_buffer,
  input  logic [111:0]      counts0,
  input  logic [111:0]      counts1,

  // banks
  input  logic [15:0]       record_valid,
  output logic [15:0]       read_enable,
  output logic [7:0]        read_address,
  input  logic [15:0][31:0] bank_data
);

  // pin register
  logic       pin_valid;
  logic [3:0] pin_col;
  logic [6:0] pin_index;
  logic       pin_count;
  logic       pin_buffer;

  // holding register
  logic       hold_valid;
  logic [3:0] hold_col;
  logic [6:0] hold_index;
  logic       hold_count;
  logic       hold_buffer;

  // request at the banks
  logic        request_valid;
  logic [3:0]  request_col;
  logic [6:0]  request_index;
  logic        request_count;
  logic        request_buffer;
  logic [15:0] covered;
  logic        conflict;
  logic        access;
  logic        hold_next;

  assign request_valid = hold_valid | pin_valid;
  assign request_col = hold_valid ? hold_col : pin_col;
  assign request_index = hold_valid ? hold_index : pin_index;
  assign request_count = hold_valid ? hold_count : pin_count;
  assign request_buffer = hold_valid ? hold_buffer : pin_buffer;

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      covered[b] = 4'(b - request_col) < 4'd4;
    end
  end

  // Our own copy of the bank writer's write enables, set from the same records. The
  // conflict test then stays beside the request registers instead of going down to the
  // banks and back within one cycle.
  logic [15:0] write_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_next <= 16'd0;
    end else begin
      write_next <= record_valid;
    end
  end

  assign conflict = ~request_count & ((covered & write_next) != 16'd0);
  assign access = request_valid & ~conflict;
  assign hold_next = hold_valid ? (~access | pin_valid) : (pin_valid & conflict);

  // Banks that the request covers are read even when another of its banks is
  // written, so the bank enables do not wait for the conflict decision.
  assign read_enable = {16{request_valid & ~request_count}} & covered & ~write_next;
  assign read_address = {request_buffer, request_index};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      hold_valid <= 1'b0;
      fit_req_ready <= 1'b0;
    end else begin
      if (fit_req_ready) begin
        pin_valid <= fit_req_valid;
      end else if (~hold_valid | access) begin
        pin_valid <= 1'b0;
      end
      hold_valid <= hold_next;
      fit_req_ready <= ~hold_next;
    end
  end

  always_ff @(posedge clk) begin
    if (fit_req_ready) begin
      pin_col <= fit_req_col;
      pin_index <= fit_req_index;
      pin_count <= fit_req_count;
      pin_buffer <= take_buffer;
    end
    if (~hold_valid | access) begin
      hold_col <= pin_col;
      hold_index <= pin_index;
      hold_count <= pin_count;
      hold_buffer <= pin_buffer;
    end
  end

  // read pipeline tags
  logic       read_valid;
  logic       read_count;
  logic [3:0] read_col;
  logic       read_count_buffer;
  logic       data_valid;
  logic       data_count;
  logic       data_count_buffer;
  logic [1:0] data_rotate;
  logic [1:0] data_group [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      read_valid <= access;
      data_valid <= read_valid;
    end
  end

  // Columns c to c+3 fall into the four bank groups b mod 4 exactly once, so
  // the select takes one bank in each group and then rotates the four words.
  always_ff @(posedge clk) begin
    read_count <= request_count;
    read_col <= request_col;
    read_count_buffer <= request_buffer;
    data_count <= read_count;
    data_count_buffer <= read_count_buffer;
    data_rotate <= read_col[1:0];

    // which bank of each group the request covers
    for (int g = 0; g < 4; g++) begin
      data_group[g] <= 2'((read_col + 4'(2'(g - read_col[1:0]))) >> 2);
    end
  end

  // Read data is registered beside each bank and nothing else happens in that
  // cycle, because the banks deliver it only about 1 ns before the next edge.
  logic [15:0][31:0] bank_data_q;

  always_ff @(posedge clk) begin
    bank_data_q <= bank_data;
  end

  // column select
  logic [31:0]  group_word [4];
  logic         select_valid;
  logic [127:0] select_data;
  logic [127:0] select_next;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      group_word[g] = bank_data_q[{data_group[g], 2'(g)}];
    end
  end

  always_comb begin
    if (data_count) begin
      select_next = {16'd0, data_count_buffer ? counts1 : counts0};
    end else begin
      for (int k = 0; k < 4; k++) begin
        select_next[32*k+:32] = group_word[2'(data_rotate + k)];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    select_data <= select_next;
  end

  // response at the pins, held until the next one
  logic response_clk;

  spb_clock_gate u_response_gate (
    .clk       (clk),
    .enable    (select_valid),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_rsp_valid <= 1'b0;
    end else begin
      fit_rsp_valid <= select_valid;
    end
  end

  always_ff @(posedge response_clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_rsp_data <= 128'd0;
    end else begin
      fit_rsp_data <= select_data;
    end
  end

endmodule
