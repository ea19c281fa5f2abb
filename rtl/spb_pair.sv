// Pairing of adjacent rows, z estimate, tilt correction and record format.
// Points are registered from the row bus and kept in one column table per row.
// When a bin's done flag arrives, one 16-column datapath serves pair units 0, 1
// and 2 on three consecutive edges: partner choice, z and the charge sum, then
// the tilt correction and the record frame for the bank writer. The tables are
// cleared once the last unit has read them, long before the next bin's points.
module spb_pair (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // point slots of u_row0, slot s is row s
  input  logic [3:0]        pt_valid,
  input  logic              pt_done,
  input  logic [151:0]      pt_data,

  input  logic [7:0]        tilt0,
  input  logic [7:0]        tilt1,
  input  logic [7:0]        tilt2,

  // bin tag {stored, buffer, bin}
  input  logic              tag_empty,
  input  logic [6:0]        tag_head,
  output logic              tag_pop,

  // record frame of one pair unit
  output logic              frame_last,
  output logic              frame_stored,
  output logic              frame_buffer,
  output logic [15:0]       record_valid,
  output logic [15:0][31:0] records,

  output logic [4:0]        unmatched
);

  // point fields
  localparam int Col = 34;
  localparam int Pos = 22;
  localparam int Charge = 10;
  localparam int Logq = 0;

  logic [3:0]             point_valid;
  logic                   point_done;
  logic [3:0][37:0]       point_data;

  logic [3:0][15:0]       table_valid;
  logic [3:0][15:0][33:0] table_point;

  logic [2:0]             phase;
  logic                   bin_stored;
  logic                   bin_buffer;
  logic [4:0]             bin_number;

  // points at the top
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      point_valid <= 4'd0;
      point_done <= 1'b0;
    end else begin
      point_valid <= pt_valid;
      point_done <= pt_done;
    end
  end

  always_ff @(posedge clk) begin
    point_data <= pt_data;
  end

  // column tables
  for (genvar r = 0; r < 4; r++) begin : g_row
    for (genvar c = 0; c < 16; c++) begin : g_col
      logic write;
      logic entry_clk;

      assign write = point_valid[r] & (point_data[r][Col+:4] == c);

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          table_valid[r][c] <= 1'b0;
        end else if (write) begin
          table_valid[r][c] <= 1'b1;
        end else if (phase[2]) begin
          table_valid[r][c] <= 1'b0;
        end
      end

      // one gate per entry, so that the entries need no load multiplexer
      spb_clock_gate u_entry_gate (
        .clk       (clk),
        .enable    (write),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        table_point[r][c] <= point_data[r][33:0];
      end
    end
  end

  // bin tag and unit sequence
  assign tag_pop = point_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 3'd0;
      bin_stored <= 1'b0;
      bin_buffer <= 1'b0;
      bin_number <= 5'd0;
    end else begin
      phase <= {phase[1:0], point_done};
      if (point_done) begin
        bin_stored <= ~tag_empty & tag_head[6];
        bin_buffer <= tag_head[5];
        bin_number <= tag_head[4:0];
      end
    end
  end

  // partner choice, z and charge
  logic [1:0]        unit;
  logic [15:0]       a_valid;
  logic [15:0]       b_valid;
  logic [33:0]       a_point [16];
  logic [33:0]       b_point [16];

  assign unit = {phase[2], phase[1]};

  // The unit select drives every column's table multiplexers, 16 columns of two 35-bit
  // words. Each column and side keeps its own copy of the decoded select, loaded with the
  // value that unit takes on the next edge, so that the select starts beside its column
  // rather than at the end of one register's buffer tree. The copies are declared keep, since
  // synthesis would otherwise merge them back into one. Bits 2c and 2c + 1 of a_select and
  // b_select are unit == 1 and unit == 2 for column c at every edge.
  (* keep *) logic [31:0] a_select;
  (* keep *) logic [31:0] b_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_select <= '0;
      b_select <= '0;
    end else begin
      for (int c = 0; c < 16; c++) begin
        a_select[2*c+:2] <= {phase[1] & ~phase[0], ~phase[1] & phase[0]};
        b_select[2*c+:2] <= {phase[1] & ~phase[0], ~phase[1] & phase[0]};
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      if (a_select[2*c]) begin
        a_valid[c] = table_valid[1][c];
        a_point[c] = table_point[1][c];
      end else if (a_select[2*c+1]) begin
        a_valid[c] = table_valid[2][c];
        a_point[c] = table_point[2][c];
      end else begin
        a_valid[c] = table_valid[0][c];
        a_point[c] = table_point[0][c];
      end
      if (b_select[2*c]) begin
        b_valid[c] = table_valid[2][c];
        b_point[c] = table_point[2][c];
      end else if (b_select[2*c+1]) begin
        b_valid[c] = table_valid[3][c];
        b_point[c] = table_point[3][c];
      end else begin
        b_valid[c] = table_valid[1][c];
        b_point[c] = table_point[1][c];
      end
    end
  end

  logic              pair_valid;
  logic [1:0]        pair_unit;
  logic [15:0]       pair_matched;
  logic [15:0]       pair_unmatched;
  logic [11:0]       pair_pos [16];
  logic [8:0]        pair_charge [16];
  logic [5:0]        pair_z [16];
  logic [7:0]        pair_tilt;

  for (genvar c = 0; c < 16; c++) begin : g_partner
    logic        left;
    logic        right;
    logic        take_right;
    logic        found;
    logic [33:0] neighbour;
    logic [33:0] partner;
    logic [10:0] difference;
    logic [12:0] charge_sum;
    logic [8:0]  shifted;
    logic        below;
    logic        above;
    logic [5:0]  z;

    // Columns -1 and 16 hold no points, so the edge columns see only one neighbour.
    if (c == 0) begin : g_first
      assign left = 1'b0;
    end else begin : g_inner_left
      assign left = b_valid[c-1];
    end
    if (c == 15) begin : g_last
      assign right = 1'b0;
    end else begin : g_inner_right
      assign right = b_valid[c+1];
    end

    if (c == 0) begin : g_first_choice
      assign take_right = 1'b1;
    end else if (c == 15) begin : g_last_choice
      assign take_right = 1'b0;
    end else begin : g_inner_choice
      assign take_right = ~left | (right & (b_point[c+1][Charge+:12] > b_point[c-1][Charge+:12]));
    end

    assign found = b_valid[c] | left | right;

    assign neighbour = take_right ? b_point[(c == 15) ? c : c + 1] : b_point[(c == 0) ? c : c - 1];
    assign partner = b_valid[c] ? b_point[c] : neighbour;

    assign charge_sum = a_point[c][Charge+:12] + partner[Charge+:12];

    // z, clamped to six bits
    assign difference = {1'b0, a_point[c][Logq+:10]} - {1'b0, partner[Logq+:10]};
    assign shifted = difference[10:2];

    assign below = shifted[8] & (shifted[7:5] != 3'b111);
    assign above = ~shifted[8] & (shifted[7:5] != 3'b000);
    assign z = below ? 6'b100000 : (above ? 6'b011111 : shifted[5:0]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pair_matched[c] <= 1'b0;
        pair_unmatched[c] <= 1'b0;
      end else begin
        pair_matched[c] <= (phase != 3'd0) & a_valid[c] & found;
        pair_unmatched[c] <= (phase != 3'd0) & a_valid[c] & ~found;
      end
    end

    always_ff @(posedge clk) begin
      pair_pos[c] <= a_point[c][Pos+:12];
      pair_charge[c] <= charge_sum[12:4];
      pair_z[c] <= z;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_unit <= 2'd0;
    end else begin
      pair_valid <= phase != 3'd0;
      pair_unit <= unit;
    end
  end

  // The tilt of the unit is registered with its pairs, which keeps the unit
  // select out of the multipliers' path.
  always_ff @(posedge clk) begin
    case (unit)
      2'd1:    pair_tilt <= tilt1;
      2'd2:    pair_tilt <= tilt2;
      default: pair_tilt <= tilt0;
    endcase
  end

  // tilt correction and record
  for (genvar c = 0; c < 16; c++) begin : g_record
    logic signed [5:0]  z;
    logic signed [7:0]  tangent;
    logic signed [13:0] product;
    logic [11:0]        correction;
    logic [11:0]        position;

    assign z = pair_z[c];
    assign tangent = pair_tilt;
    assign product = z * tangent;
    assign correction = {{4{product[13]}}, product[13:6]};
    assign position = pair_pos[c] + correction;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        record_valid[c] <= 1'b0;
      end else begin
        record_valid[c] <= pair_matched[c] & bin_stored;
      end
    end

    always_ff @(posedge clk) begin
      records[c] <= {position, pair_z[c], pair_charge[c], bin_number};
    end
  end

  // frame and unmatched count
  logic [4:0] unmatched_sum;

  always_comb begin
    unmatched_sum = 5'd0;
    for (int c = 0; c < 16; c++) begin
      unmatched_sum = unmatched_sum + {4'd0, pair_unmatched[c]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_last <= 1'b0;
      unmatched <= 5'd0;
    end else begin
      frame_last <= pair_valid & (pair_unit == 2'd2);
      unmatched <= bin_stored ? unmatched_sum : 5'd0;
    end
  end

  assign frame_stored = bin_stored;
  assign frame_buffer = bin_buffer;

endmodule
