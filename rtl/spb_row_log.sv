// Base-2 logarithm in units of 1/64 from the 32-entry fraction table
module spb_row_log #(
  parameter int WIDTH = 10
) (
  input  logic [WIDTH-1:0] value,
  output logic [9:0]       log
);

  logic [3:0] exponent;
  logic [4:0] mantissa;
  logic [5:0] fraction;

  // leading one
  always_comb begin
    exponent = 4'd0;
    for (int b = 1; b < WIDTH; b++) begin
      if (value[b]) begin
        exponent = 4'(b);
      end
    end
  end

  // five bits below the leading one, zero filled
  assign mantissa = 5'({value, 5'd0} >> exponent);

  always_comb begin
    case (mantissa)
      5'd0:    fraction = 6'd0;
      5'd1:    fraction = 6'd3;
      5'd2:    fraction = 6'd6;
      5'd3:    fraction = 6'd8;
      5'd4:    fraction = 6'd11;
      5'd5:    fraction = 6'd13;
      5'd6:    fraction = 6'd16;
      5'd7:    fraction = 6'd18;
      5'd8:    fraction = 6'd21;
      5'd9:    fraction = 6'd23;
      5'd10:   fraction = 6'd25;
      5'd11:   fraction = 6'd27;
      5'd12:   fraction = 6'd29;
      5'd13:   fraction = 6'd31;
      5'd14:   fraction = 6'd34;
      5'd15:   fraction = 6'd35;
      5'd16:   fraction = 6'd37;
      5'd17:   fraction = 6'd39;
      5'd18:   fraction = 6'd41;
      5'd19:   fraction = 6'd43;
      5'd20:   fraction = 6'd45;
      5'd21:   fraction = 6'd47;
      5'd22:   fraction = 6'd48;
      5'd23:   fraction = 6'd50;
      5'd24:   fraction = 6'd52;
      5'd25:   fraction = 6'd53;
      5'd26:   fraction = 6'd55;
      5'd27:   fraction = 6'd56;
      5'd28:   fraction = 6'd58;
      5'd29:   fraction = 6'd60;
      5'd30:   fraction = 6'd61;
      default: fraction = 6'd63;
    endcase
  end

  // 64 * exponent + fraction, with the fraction below 64
  assign log = {exponent, fraction};

endmodule
