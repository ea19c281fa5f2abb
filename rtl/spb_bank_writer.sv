// Column counts of both buffers and the write register beside each bank
module spb_bank_writer (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              frame_last,
  input  logic              frame_stored,
  input  logic              frame_buffer,
  input  logic [15:0]       record_valid,
  input  logic [15:0][31:0] records,

  input  logic              count_clear,
  input  logic              count_clear_buffer,

  output logic [15:0]       write_enable,
  output logic [15:0][7:0]  write_address,
  output logic [15:0][31:0] write_data,

  output logic              written,
  output logic              written_buffer,

  output logic [111:0]      counts0,
  output logic [111:0]      counts1
);

  logic [1:0][15:0][6:0] count;

  // A released buffer's counts are cleared at the sixth edge after the edge at
  // which the done that frees it is taken. A count read of the released event
  // taken at that edge reaches the banks up to four edges later and still sees
  // them; an event that takes the buffer is the oldest unreleased one four edges
  // after that edge at the earliest, so its first count read sees only its own.
  logic [4:0] clear_delay;
  logic [4:0] clear_buffer_delay;
  logic       clear;
  logic       clear_buffer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_delay <= 5'd0;
      clear_buffer_delay <= 5'd0;
    end else begin
      clear_delay <= {clear_delay[3:0], count_clear};
      clear_buffer_delay <= {clear_buffer_delay[3:0], count_clear_buffer};
    end
  end

  assign clear = clear_delay[4];
  assign clear_buffer = clear_buffer_delay[4];

  for (genvar c = 0; c < 16; c++) begin : g_column
    // counts
    for (genvar b = 0; b < 2; b++) begin : g_buffer
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          count[b][c] <= 7'd0;
        end else if (clear & (clear_buffer == b)) begin
          count[b][c] <= 7'd0;
        end else if (record_valid[c] & (frame_buffer == b)) begin
          count[b][c] <= count[b][c] + 7'd1;
        end
      end
    end

    assign counts0[7*c+:7] = count[0][c];
    assign counts1[7*c+:7] = count[1][c];

    // write register
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_enable[c] <= 1'b0;
      end else begin
        write_enable[c] <= record_valid[c];
      end
    end

    always_ff @(posedge clk) begin
      write_address[c] <= {frame_buffer, frame_buffer ? count[1][c] : count[0][c]};
      write_data[c] <= records[c];
    end
  end

  // last write of a stored bin
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= 1'b0;
      written_buffer <= 1'b0;
    end else begin
      written <= frame_last & frame_stored;
      written_buffer <= frame_buffer;
    end
  end

endmodule
