// Event control: buffer assignment, close, offer and release.
// Every strobe from the ADC station is classified one edge after it is
// registered: it starts an event in the next free buffer, continues the open
// event, or is discarded. Each buffer counts its bins still in the pipeline,
// and the oldest event is offered on fit_event_ready once it is closed and that
// count is zero. A done taken while the offer is high frees the buffer.
module spb_event_ctrl (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       strobe,
  input  logic       event_start,
  input  logic [4:0] event_bins,

  // bin written (the last write of a stored bin)
  input  logic       written,
  input  logic       written_buffer,

  // fit unit
  input  logic       fit_event_done,
  output logic       fit_event_ready,

  // tag of every strobe, towards the pairing stage
  output logic       tag_push,
  output logic       tag_stored,
  output logic       tag_buffer,
  output logic [4:0] tag_bin,

  // column counts of a released buffer
  output logic       count_clear,
  output logic       count_clear_buffer,

  output logic       take_buffer,
  output logic       dropped_event,
  output logic       discarded_bin,
  output logic [5:0] status
);

  logic            done_pin;
  logic            taken;
  logic            read_buffer;
  logic            open;
  logic            open_buffer;
  logic [4:0]      bin_count;
  logic            next_buffer;
  logic [1:0]      held;
  logic [1:0]      closed;
  logic [1:0][2:0] outstanding;

  // classification of a strobe
  logic       take;
  logic       next_free;
  logic       new_event;
  logic       drop;
  logic       stored;
  logic       bin_buffer;
  logic [4:0] bin_number;
  logic       close_last;
  logic       close_open;

  assign take = done_pin & fit_event_ready;
  assign next_free = ~held[next_buffer] | (take & (read_buffer == next_buffer));
  assign new_event = strobe & event_start & next_free;
  assign drop = strobe & event_start & ~next_free;
  assign stored = new_event | (strobe & ~event_start & open);
  assign bin_buffer = new_event ? next_buffer : open_buffer;
  assign bin_number = new_event ? 5'd0 : bin_count;

  // An EVENT_BINS lowered during an event closes it at its next bin, so the
  // bin number cannot wrap.
  assign close_last = stored & (bin_number >= event_bins);
  assign close_open = strobe & event_start & open;

  // done pin
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_pin <= 1'b0;
      taken <= 1'b0;
    end else begin
      done_pin <= fit_event_done;
      taken <= take;
    end
  end

  // open event
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open <= 1'b0;
      open_buffer <= 1'b0;
      bin_count <= 5'd0;
      next_buffer <= 1'b0;
      read_buffer <= 1'b0;
    end else begin
      if (strobe & (event_start | open)) begin
        open <= stored & ~close_last;
      end
      if (new_event) begin
        open_buffer <= next_buffer;
        next_buffer <= ~next_buffer;
      end
      if (stored) begin
        bin_count <= bin_number + 5'd1;
      end
      if (take) begin
        read_buffer <= ~read_buffer;
      end
    end
  end

  // buffer state
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic assigned;
    logic released;
    logic close;
    logic bin_in;
    logic bin_out;

    assign assigned = new_event & (next_buffer == b);
    assign released = take & (read_buffer == b);
    assign close = (close_open & (open_buffer == b)) | (close_last & (bin_buffer == b));
    assign bin_in = stored & (bin_buffer == b);
    assign bin_out = written & (written_buffer == b);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        held[b] <= 1'b0;
        closed[b] <= 1'b0;
        outstanding[b] <= 3'd0;
      end else begin
        held[b] <= assigned | (held[b] & ~released);
        closed[b] <= close | (closed[b] & ~assigned);
        if (bin_in & ~bin_out) begin
          outstanding[b] <= outstanding[b] + 3'd1;
        end else if (bin_out & ~bin_in) begin
          outstanding[b] <= outstanding[b] - 3'd1;
        end
      end
    end
  end

  // offer, low for two edges after a take
  logic complete;

  assign complete = held[read_buffer] & closed[read_buffer] & (outstanding[read_buffer] == 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_event_ready <= 1'b0;
    end else begin
      fit_event_ready <= complete & ~take & ~taken;
    end
  end

  // bin tag and counter increments
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_push <= 1'b0;
      tag_stored <= 1'b0;
      tag_buffer <= 1'b0;
      tag_bin <= 5'd0;
      dropped_event <= 1'b0;
      discarded_bin <= 1'b0;
    end else begin
      tag_push <= strobe;
      tag_stored <= stored;
      tag_buffer <= bin_buffer;
      tag_bin <= bin_number;
      dropped_event <= drop;
      discarded_bin <= strobe & ~stored;
    end
  end

  assign count_clear = take;
  assign count_clear_buffer = read_buffer;

  // buffer for a fit request taken at the next edge
  assign take_buffer = read_buffer ^ take;

  assign status = {next_buffer, read_buffer, fit_event_ready, open, held};

endmodule
