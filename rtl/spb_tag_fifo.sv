// Two-entry queue of bin tags between the ADC station and the pairing stage
module spb_tag_fifo #(
  parameter int WIDTH = 7
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             empty,
  output logic [WIDTH-1:0] head
);

  // Strobes are at least 14 cycles apart and a tag leaves by edge 25 of its
  // bin, so two entries are enough.
  logic [WIDTH-1:0] entries [2];
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;

  assign empty = write_pointer == read_pointer;
  assign head = entries[read_pointer[0]];

  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_pointer[0]] <= push_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop & ~empty) begin
        read_pointer <= read_pointer + 2'd1;
      end
    end
  end

endmodule
