// First twiddle multiplier of the FFT: constant table and complex multiply over three stages

module albatross_fft_twiddle #(
  parameter int W = 16
) (
  input  logic                clk,
  input  logic [4:0]          next_index,
  input  logic signed [W-1:0] in_re,
  input  logic signed [W-1:0] in_im,
  output logic signed [W-1:0] out_re,
  output logic signed [W-1:0] out_im
);

  // Point m of the frame is multiplied by W32^e, e = (m mod 8) * (m4 + 2*m3).
  // The constants are looked up one cycle ahead from next_index, the index
  // of the point that arrives on in_re and in_im in the following cycle, so
  // the table read stays out of the multiplier's first stage. Two products
  // take two cycles in albatross_mul, and a third cycle rounds and adds.
  logic [4:0]         exponent;
  logic signed [15:0] cosine_q;
  logic signed [15:0] sine_q;

  // W32^e, round(16384 * cos(2*pi*e/32)) and round(16384 * sin(2*pi*e/32))
  function automatic logic signed [15:0] twiddle_cosine(input logic [4:0] e);
    case (e)
      5'd0:    twiddle_cosine = 16'sd16384;
      5'd1:    twiddle_cosine = 16'sd16069;
      5'd2:    twiddle_cosine = 16'sd15137;
      5'd3:    twiddle_cosine = 16'sd13623;
      5'd4:    twiddle_cosine = 16'sd11585;
      5'd5:    twiddle_cosine = 16'sd9102;
      5'd6:    twiddle_cosine = 16'sd6270;
      5'd7:    twiddle_cosine = 16'sd3196;
      5'd8:    twiddle_cosine = 16'sd0;
      5'd9:    twiddle_cosine = -16'sd3196;
      5'd10:   twiddle_cosine = -16'sd6270;
      5'd11:   twiddle_cosine = -16'sd9102;
      5'd12:   twiddle_cosine = -16'sd11585;
      5'd13:   twiddle_cosine = -16'sd13623;
      5'd14:   twiddle_cosine = -16'sd15137;
      5'd15:   twiddle_cosine = -16'sd16069;
      5'd16:   twiddle_cosine = -16'sd16384;
      5'd17:   twiddle_cosine = -16'sd16069;
      5'd18:   twiddle_cosine = -16'sd15137;
      5'd19:   twiddle_cosine = -16'sd13623;
      5'd20:   twiddle_cosine = -16'sd11585;
      5'd21:   twiddle_cosine = -16'sd9102;
      5'd22:   twiddle_cosine = -16'sd6270;
      5'd23:   twiddle_cosine = -16'sd3196;
      5'd24:   twiddle_cosine = 16'sd0;
      5'd25:   twiddle_cosine = 16'sd3196;
      5'd26:   twiddle_cosine = 16'sd6270;
      5'd27:   twiddle_cosine = 16'sd9102;
      5'd28:   twiddle_cosine = 16'sd11585;
      5'd29:   twiddle_cosine = 16'sd13623;
      5'd30:   twiddle_cosine = 16'sd15137;
      default: twiddle_cosine = 16'sd16069;
    endcase
  endfunction

  function automatic logic signed [15:0] twiddle_sine(input logic [4:0] e);
    case (e)
      5'd0:    twiddle_sine = 16'sd0;
      5'd1:    twiddle_sine = 16'sd3196;
      5'd2:    twiddle_sine = 16'sd6270;
      5'd3:    twiddle_sine = 16'sd9102;
      5'd4:    twiddle_sine = 16'sd11585;
      5'd5:    twiddle_sine = 16'sd13623;
      5'd6:    twiddle_sine = 16'sd15137;
      5'd7:    twiddle_sine = 16'sd16069;
      5'd8:    twiddle_sine = 16'sd16384;
      5'd9:    twiddle_sine = 16'sd16069;
      5'd10:   twiddle_sine = 16'sd15137;
      5'd11:   twiddle_sine = 16'sd13623;
      5'd12:   twiddle_sine = 16'sd11585;
      5'd13:   twiddle_sine = 16'sd9102;
      5'd14:   twiddle_sine = 16'sd6270;
      5'd15:   twiddle_sine = 16'sd3196;
      5'd16:   twiddle_sine = 16'sd0;
      5'd17:   twiddle_sine = -16'sd3196;
      5'd18:   twiddle_sine = -16'sd6270;
      5'd19:   twiddle_sine = -16'sd9102;
      5'd20:   twiddle_sine = -16'sd11585;
      5'd21:   twiddle_sine = -16'sd13623;
      5'd22:   twiddle_sine = -16'sd15137;
      5'd23:   twiddle_sine = -16'sd16069;
      5'd24:   twiddle_sine = -16'sd16384;
      5'd25:   twiddle_sine = -16'sd16069;
      5'd26:   twiddle_sine = -16'sd15137;
      5'd27:   twiddle_sine = -16'sd13623;
      5'd28:   twiddle_sine = -16'sd11585;
      5'd29:   twiddle_sine = -16'sd9102;
      5'd30:   twiddle_sine = -16'sd6270;
      default: twiddle_sine = -16'sd3196;
    endcase
  endfunction

  assign exponent = next_index[2:0] * {next_index[3], next_index[4]};

  always_ff @(posedge clk) begin
    cosine_q <= twiddle_cosine(exponent);
    sine_q <= twiddle_sine(exponent);
  end

  // products, two stages
  logic signed [W+15:0] re_cosine;
  logic signed [W+15:0] im_sine;
  logic signed [W+15:0] im_cosine;
  logic signed [W+15:0] re_sine;

  albatross_mul #(.A_WIDTH(W), .B_WIDTH(16)) u_re_cosine (
    .clk     (clk),
    .a       (in_re),
    .b       (cosine_q),
    .product (re_cosine)
  );

  albatross_mul #(.A_WIDTH(W), .B_WIDTH(16)) u_im_sine (
    .clk     (clk),
    .a       (in_im),
    .b       (sine_q),
    .product (im_sine)
  );

  albatross_mul #(.A_WIDTH(W), .B_WIDTH(16)) u_im_cosine (
    .clk     (clk),
    .a       (in_im),
    .b       (cosine_q),
    .product (im_cosine)
  );

  albatross_mul #(.A_WIDTH(W), .B_WIDTH(16)) u_re_sine (
    .clk     (clk),
    .a       (in_re),
    .b       (sine_q),
    .product (re_sine)
  );

  // rounded sums
  logic signed [W+16:0] rounded_re;
  logic signed [W+16:0] rounded_im;

  assign rounded_re = re_cosine + im_sine + (W+17)'(8192);
  assign rounded_im = im_cosine - re_sine + (W+17)'(8192);

  always_ff @(posedge clk) begin
    out_re <= rounded_re[W+13:14];
    out_im <= rounded_im[W+13:14];
  end

endmodule
