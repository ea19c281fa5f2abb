// Position estimate of one cluster every four cycles.
// The lane takes the charges of a maximum and its two neighbours, looks up
// their logarithms and divides ln(Q+/Q-) by 2 ln(Q0^2/(Q+ Q-)) with a radix-4
// restoring divider, two quotient bits per cycle. The two stages behind the
// load register run free, so they repeat the loaded cluster until the next
// load, and the divider reads its operands straight from the second of them.
module spb_row_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic        pick_valid,
  input  logic [3:0]  pick_column,
  input  logic [29:0] pick_charges,
  input  logic        divide_first,
  input  logic        divide_last,
  output logic        point_valid,
  output logic [37:0] point
);

  // loaded cluster
  logic       loaded_valid;
  logic [3:0] loaded_column;
  logic [9:0] loaded_minus;
  logic [9:0] loaded_centre;
  logic [9:0] loaded_plus;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded_valid <= 1'b0;
    end else if (load) begin
      loaded_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      loaded_column <= pick_column;
      loaded_minus <= pick_charges[9:0];
      loaded_centre <= pick_charges[19:10];
      loaded_plus <= pick_charges[29:20];
    end
  end

  // logarithms and charge sum
  logic [9:0]  log_minus_next;
  logic [9:0]  log_centre_next;
  logic [9:0]  log_plus_next;
  logic        logs_valid;
  logic [3:0]  logs_column;
  logic [9:0]  log_minus;
  logic [9:0]  log_centre;
  logic [9:0]  log_plus;
  logic [11:0] logs_sum;

  // The neighbours need no clamp at 1 before the table, because L(0) and L(1) are both 0.
  spb_row_log #(.WIDTH(10)) u_log_minus (
    .value (loaded_minus),
    .log   (log_minus_next)
  );

  spb_row_log #(.WIDTH(10)) u_log_centre (
    .value (loaded_centre),
    .log   (log_centre_next)
  );

  spb_row_log #(.WIDTH(10)) u_log_plus (
    .value (loaded_plus),
    .log   (log_plus_next)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      logs_valid <= 1'b0;
    end else begin
      logs_valid <= loaded_valid;
    end
  end

  always_ff @(posedge clk) begin
    logs_column <= loaded_column;
    log_minus <= log_minus_next;
    log_centre <= log_centre_next;
    log_plus <= log_plus_next;
    logs_sum <= 12'(loaded_minus) + 12'(loaded_centre) + 12'(loaded_plus);
  end

  // numerator, denominator and the log of the sum
  logic [9:0]  sum_log_next;
  logic        ratio_valid;
  logic [3:0]  ratio_column;
  logic        negative;
  logic [9:0]  magnitude;
  logic [11:0] divisor_next;
  logic [11:0] divisor;
  logic [13:0] divisor_triple;
  logic [11:0] ratio_sum;
  logic [9:0]  sum_log;

  spb_row_log #(.WIDTH(12)) u_log_sum (
    .value (logs_sum),
    .log   (sum_log_next)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ratio_valid <= 1'b0;
    end else begin
      ratio_valid <= logs_valid;
    end
  end

  assign divisor_next = {({1'b0, log_centre} << 1) - {1'b0, log_plus} - {1'b0, log_minus}, 1'b0};

  always_ff @(posedge clk) begin
    ratio_column <= logs_column;
    negative <= log_plus < log_minus;
    magnitude <= log_plus < log_minus ? log_minus - log_plus : log_plus - log_minus;
    divisor <= divisor_next;
    divisor_triple <= 14'(divisor_next) + 14'({divisor_next, 1'b0});
    ratio_sum <= logs_sum;
    sum_log <= sum_log_next;
  end

  // divider, one radix-4 step per cycle
  logic [11:0] partial_start;
  logic [1:0]  bits_in;
  logic [13:0] trial;
  logic        fits_one;
  logic        fits_two;
  logic        fits_three;
  logic [11:0] rest_one;
  logic [11:0] rest_two;
  logic [11:0] rest_three;
  logic [1:0]  digit;
  logic [11:0] rest;
  logic [11:0] partial;
  logic [4:0]  quotient;

  // The dividend is magnitude * 128 and only its last eight bits produce
  // quotient bits, so the remainder starts at magnitude / 2 and the first two
  // bits shifted in are magnitude[0] and a zero.
  assign partial_start = divide_first ? {3'd0, magnitude[9:1]} : partial;
  assign bits_in = {divide_first & magnitude[0], 1'b0};

  // The remainder stays below the divisor, so the trial is below four divisors
  // and the three subtractions decide the digit between them.
  assign trial = {partial_start, bits_in};
  assign fits_one = trial >= 14'(divisor);
  assign fits_two = trial >= 14'({divisor, 1'b0});
  assign fits_three = trial >= divisor_triple;
  assign rest_one = 12'(trial - 14'(divisor));
  assign rest_two = 12'(trial - 14'({divisor, 1'b0}));
  assign rest_three = 12'(trial - divisor_triple);

  always_comb begin
    if (fits_three) begin
      digit = 2'd3;
      rest = rest_three;
    end else if (fits_two) begin
      digit = 2'd2;
      rest = rest_two;
    end else if (fits_one) begin
      digit = 2'd1;
      rest = rest_one;
    end else begin
      digit = 2'd0;
      rest = trial[11:0];
    end
  end

  always_ff @(posedge clk) begin
    partial <= rest;
    quotient <= {quotient[2:0], digit};
  end

  // result, held until the point bus has taken it
  logic        result_negative;
  logic [6:0]  result_quotient;
  logic [3:0]  result_column;
  logic [11:0] result_sum;
  logic [9:0]  result_sum_log;
  logic [4:0]  pad;
  logic [11:0] position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      point_valid <= 1'b0;
    end else if (divide_last) begin
      point_valid <= ratio_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (divide_last) begin
      result_negative <= negative;
      result_quotient <= divisor == 12'd0 ? 7'd0 : {quotient, digit};
      result_column <= ratio_column;
      result_sum <= ratio_sum;
      result_sum_log <= sum_log;
    end
  end

  // The quotient is at most 64, so adding it to a multiple of 128 is a concatenation.
  assign pad = 5'(result_column) + 5'd1;
  assign position = result_negative ? {pad, 7'd0} - 12'(result_quotient) : {pad, result_quotient};
  assign point = {result_column, position, result_sum, result_sum_log};

endmodule
