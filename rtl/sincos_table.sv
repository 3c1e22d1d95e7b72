// Transmit sine and cosine table

module sincos_table (
  input  logic [7:0]        index,
  output logic signed [9:0] cosine,
  output logic signed [9:0] sine
);

  logic [5:0] cos_address;
  logic [5:0] sin_address;
  logic [8:0] cos_magnitude;
  logic [8:0] sin_magnitude;
  logic       cos_negative;
  logic       sin_negative;

  // Fold the angle into the first quadrant
  always_comb begin
    case (index[7:6])
      2'd0: begin
        cos_address = index[5:0];
        sin_address = ~index[5:0];
        cos_negative = 1'b0;
        sin_negative = 1'b0;
      end
      2'd1: begin
        cos_address = ~index[5:0];
        sin_address = index[5:0];
        cos_negative = 1'b1;
        sin_negative = 1'b0;
      end
      2'd2: begin
        cos_address = index[5:0];
        sin_address = ~index[5:0];
        cos_negative = 1'b1;
        sin_negative = 1'b1;
      end
      default: begin
        cos_address = ~index[5:0];
        sin_address = index[5:0];
        cos_negative = 1'b0;
        sin_negative = 1'b1;
      end
    endcase
  end

  assign cos_magnitude = quarter(cos_address);
  assign sin_magnitude = quarter(sin_address);

  // Apply the quadrant sign
  assign cosine = cos_negative ? -$signed({1'b0, cos_magnitude}) : $signed({1'b0, cos_magnitude});
  assign sine = sin_negative ? -$signed({1'b0, sin_magnitude}) : $signed({1'b0, sin_magnitude});

  // Quarter wave, round(480 cos(2 pi (j + 0.5) / 256))
  function automatic logic [8:0] quarter(input logic [5:0] address);
    case (address)
      6'd0: quarter = 9'd480;
      6'd1: quarter = 9'd480;
      6'd2: quarter = 9'd479;
      6'd3: quarter = 9'd478;
      6'd4: quarter = 9'd477;
      6'd5: quarter = 9'd476;
      6'd6: quarter = 9'd474;
      6'd7: quarter = 9'd472;
      6'd8: quarter = 9'd470;
      6'd9: quarter = 9'd467;
      6'd10: quarter = 9'd464;
      6'd11: quarter = 9'd461;
      6'd12: quarter = 9'd458;
      6'd13: quarter = 9'd454;
      6'd14: quarter = 9'd450;
      6'd15: quarter = 9'd446;
      6'd16: quarter = 9'd441;
      6'd17: quarter = 9'd436;
      6'd18: quarter = 9'd431;
      6'd19: quarter = 9'd426;
      6'd20: quarter = 9'd421;
      6'd21: quarter = 9'd415;
      6'd22: quarter = 9'd409;
      6'd23: quarter = 9'd402;
      6'd24: quarter = 9'd396;
      6'd25: quarter = 9'd389;
      6'd26: quarter = 9'd382;
      6'd27: quarter = 9'd375;
      6'd28: quarter = 9'd367;
      6'd29: quarter = 9'd360;
      6'd30: quarter = 9'd352;
      6'd31: quarter = 9'd344;
      6'd32: quarter = 9'd335;
      6'd33: quarter = 9'd327;
      6'd34: quarter = 9'd318;
      6'd35: quarter = 9'd309;
      6'd36: quarter = 9'd300;
      6'd37: quarter = 9'd291;
      6'd38: quarter = 9'd281;
      6'd39: quarter = 9'd272;
      6'd40: quarter = 9'd262;
      6'd41: quarter = 9'd252;
      6'd42: quarter = 9'd242;
      6'd43: quarter = 9'd231;
      6'd44: quarter = 9'd221;
      6'd45: quarter = 9'd211;
      6'd46: quarter = 9'd200;
      6'd47: quarter = 9'd189;
      6'd48: quarter = 9'd178;
      6'd49: quarter = 9'd167;
      6'd50: quarter = 9'd156;
      6'd51: quarter = 9'd145;
      6'd52: quarter = 9'd134;
      6'd53: quarter = 9'd122;
      6'd54: quarter = 9'd111;
      6'd55: quarter = 9'd99;
      6'd56: quarter = 9'd88;
      6'd57: quarter = 9'd76;
      6'd58: quarter = 9'd65;
      6'd59: quarter = 9'd53;
      6'd60: quarter = 9'd41;
      6'd61: quarter = 9'd29;
      6'd62: quarter = 9'd18;
      6'd63: quarter = 9'd6;
      default: quarter = 9'd0;
    endcase
  endfunction

endmodule
