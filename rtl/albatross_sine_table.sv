// Quarter-wave sine and cosine table, 16383 * sin(pi * k / 128) for k = 0..64

module albatross_sine_table (
  // combinational
  input  logic [7:0]  angle,
  output logic [15:0] sin_value,
  output logic [15:0] cos_value
);

  function automatic logic [13:0] quarter_wave(input logic [6:0] index);
    case (index)
      7'd0: quarter_wave = 14'd0;
      7'd1: quarter_wave = 14'd402;
      7'd2: quarter_wave = 14'd804;
      7'd3: quarter_wave = 14'd1205;
      7'd4: quarter_wave = 14'd1606;
      7'd5: quarter_wave = 14'd2005;
      7'd6: quarter_wave = 14'd2404;
      7'd7: quarter_wave = 14'd2801;
      7'd8: quarter_wave = 14'd3196;
      7'd9: quarter_wave = 14'd3590;
      7'd10: quarter_wave = 14'd3981;
      7'd11: quarter_wave = 14'd4370;
      7'd12: quarter_wave = 14'd4756;
      7'd13: quarter_wave = 14'd5139;
      7'd14: quarter_wave = 14'd5519;
      7'd15: quarter_wave = 14'd5896;
      7'd16: quarter_wave = 14'd6270;
      7'd17: quarter_wave = 14'd6639;
      7'd18: quarter_wave = 14'd7005;
      7'd19: quarter_wave = 14'd7366;
      7'd20: quarter_wave = 14'd7723;
      7'd21: quarter_wave = 14'd8075;
      7'd22: quarter_wave = 14'd8423;
      7'd23: quarter_wave = 14'd8765;
      7'd24: quarter_wave = 14'd9102;
      7'd25: quarter_wave = 14'd9433;
      7'd26: quarter_wave = 14'd9759;
      7'd27: quarter_wave = 14'd10079;
      7'd28: quarter_wave = 14'd10393;
      7'd29: quarter_wave = 14'd10701;
      7'd30: quarter_wave = 14'd11002;
      7'd31: quarter_wave = 14'd11297;
      7'd32: quarter_wave = 14'd11585;
      7'd33: quarter_wave = 14'd11865;
      7'd34: quarter_wave = 14'd12139;
      7'd35: quarter_wave = 14'd12405;
      7'd36: quarter_wave = 14'd12664;
      7'd37: quarter_wave = 14'd12915;
      7'd38: quarter_wave = 14'd13159;
      7'd39: quarter_wave = 14'd13394;
      7'd40: quarter_wave = 14'd13622;
      7'd41: quarter_wave = 14'd13841;
      7'd42: quarter_wave = 14'd14052;
      7'd43: quarter_wave = 14'd14255;
      7'd44: quarter_wave = 14'd14449;
      7'd45: quarter_wave = 14'd14634;
      7'd46: quarter_wave = 14'd14810;
      7'd47: quarter_wave = 14'd14977;
      7'd48: quarter_wave = 14'd15136;
      7'd49: quarter_wave = 14'd15285;
      7'd50: quarter_wave = 14'd15425;
      7'd51: quarter_wave = 14'd15556;
      7'd52: quarter_wave = 14'd15678;
      7'd53: quarter_wave = 14'd15790;
      7'd54: quarter_wave = 14'd15892;
      7'd55: quarter_wave = 14'd15985;
      7'd56: quarter_wave = 14'd16068;
      7'd57: quarter_wave = 14'd16142;
      7'd58: quarter_wave = 14'd16206;
      7'd59: quarter_wave = 14'd16260;
      7'd60: quarter_wave = 14'd16304;
      7'd61: quarter_wave = 14'd16339;
      7'd62: quarter_wave = 14'd16363;
      7'd63: quarter_wave = 14'd16378;
      7'd64: quarter_wave = 14'd16383;
      default: quarter_wave = 14'd0;
    endcase
  endfunction

  logic [1:0]  quadrant;
  logic [5:0]  offset;
  logic [6:0]  sin_index;
  logic [6:0]  cos_index;
  logic        sin_negative;
  logic        cos_negative;
  logic [15:0] sin_magnitude;
  logic [15:0] cos_magnitude;

  assign quadrant = angle[7:6];
  assign offset = angle[5:0];

  // fold into the first quadrant
  assign sin_index = quadrant[0] ? 7'd64 - {1'b0, offset} : {1'b0, offset};
  assign cos_index = quadrant[0] ? {1'b0, offset} : 7'd64 - {1'b0, offset};
  assign sin_negative = quadrant[1];
  assign cos_negative = quadrant[1] ^ quadrant[0];

  assign sin_magnitude = {2'b00, quarter_wave(sin_index)};
  assign cos_magnitude = {2'b00, quarter_wave(cos_index)};

  assign sin_value = sin_negative ? 16'd0 - sin_magnitude : sin_magnitude;
  assign cos_value = cos_negative ? 16'd0 - cos_magnitude : cos_magnitude;

endmodule
