// ADC pin registers at the north edge
module spb_adc_station (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         adc_strobe,
  input  logic         adc_event,
  input  logic [179:0] adc_data0,
  input  logic [179:0] adc_data1,
  input  logic [179:0] adc_data2,
  input  logic [179:0] adc_data3,

  output logic         strobe,
  output logic         event_start,
  output logic [719:0] samples
);

  logic sample_clk;

  // The gate takes the strobe straight from its pin, so the samples load at
  // the same edge as the strobe register below.
  spb_clock_gate u_sample_gate (
    .clk       (clk),
    .enable    (adc_strobe),
    .scan_en   (scan_en),
    .gated_clk (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    samples <= {adc_data3, adc_data2, adc_data1, adc_data0};
  end

  // strobe and event
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe <= 1'b0;
      event_start <= 1'b0;
    end else begin
      strobe <= adc_strobe;
      event_start <= adc_event;
    end
  end

endmodule
