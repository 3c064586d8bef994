// Pass numbers and pass kinds shared by the sequencer modules

package albatross_pkg;

  localparam logic [3:0] PASS_IDLE = 4'd0;

  // forward rows from the resampler into the transpose buffer
  function automatic logic row_pass(input logic [3:0] pass);
    return pass == 4'd1 || pass == 4'd3 || pass == 4'd5 || pass == 4'd7 || pass == 4'd11;
  endfunction

  // forward columns from the transpose buffer through the CORDIC
  function automatic logic column_pass(input logic [3:0] pass);
    return pass == 4'd2 || pass == 4'd4 || pass == 4'd6 || pass == 4'd8 || pass == 4'd12;
  endfunction

  // column passes that end in the phasor former
  function automatic logic phasor_pass(input logic [3:0] pass);
    return pass == 4'd8 || pass == 4'd12;
  endfunction

  // inverse columns from the magnitude buffer into the transpose buffer
  function automatic logic inverse_column_pass(input logic [3:0] pass);
    return pass == 4'd9 || pass == 4'd13;
  endfunction

  // inverse rows from the transpose buffer into the peak search
  function automatic logic peak_pass(input logic [3:0] pass);
    return pass == 4'd10 || pass == 4'd14;
  endfunction

  // last point of the pass, counted from 0
  function automatic logic [9:0] last_point(input logic [3:0] pass);
    if (row_pass(pass) || peak_pass(pass)) begin
      return 10'd1023;
    end
    if (pass == 4'd2 || pass == 4'd6) begin
      return 10'd543;
    end
    return 10'd511;
  endfunction

  function automatic logic [4:0] bitrev5(input logic [4:0] value);
    return {value[0], value[1], value[2], value[3], value[4]};
  endfunction

endpackage
