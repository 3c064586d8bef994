// Second twiddle multiplier of the FFT, eighth-turn factors only, three stages

module albatross_fft_twiddle8 #(
  parameter int W = 16
) (
  input  logic                clk,
  input  logic [2:0]          index,
  input  logic signed [W-1:0] in_re,
  input  logic signed [W-1:0] in_im,
  output logic signed [W-1:0] out_re,
  output logic signed [W-1:0] out_im
);

  // Point m is multiplied by W32^e with e = 4 * m0 * (m2 + 2*m1), so e is 0,
  // 4, 8 or 12. For e = 4 and 12 both table entries are 11585 in magnitude,
  // and each output part is (x * 11585 + 8192) >> 14 of one sum or
  // difference x of the input parts. For e = 0 and 8 the part is passed on
  // as x * 16384, which rounds back to x exactly.
  logic signed [W:0] sum;
  logic signed [W:0] difference;
  logic signed [W:0] negated_sum;
  logic signed [W:0] re_operand_q;
  logic signed [W:0] im_operand_q;
  logic              exact_q;

  assign sum = in_re + in_im;
  assign difference = in_im - in_re;
  assign negated_sum = -in_re - in_im;

  logic [1:0] eighth;

  assign eighth = index[0] ? index[2:1] : 2'b00;

  // operand select
  always_ff @(posedge clk) begin
    case (eighth)
      2'b00: begin
        re_operand_q <= (W+1)'(in_re);
        im_operand_q <= (W+1)'(in_im);
        exact_q <= 1'b1;
      end
      2'b01: begin
        re_operand_q <= (W+1)'(in_im);
        im_operand_q <= -(W+1)'(in_re);
        exact_q <= 1'b1;
      end
      2'b10: begin
        re_operand_q <= sum;
        im_operand_q <= difference;
        exact_q <= 1'b0;
      end
      default: begin
        re_operand_q <= difference;
        im_operand_q <= negated_sum;
        exact_q <= 1'b0;
      end
    endcase
  end

  // Partial sums of x * 11585, split as 1024 * (x * 11) + (x * 321 + 8192).
  // The high word is kept without its ten zero bits.
  localparam int P = W + 16;

  logic signed [P-1:0]  re_wide;
  logic signed [P-1:0]  im_wide;
  logic signed [P-11:0] re_high_q;
  logic signed [P-11:0] im_high_q;
  logic signed [P-1:0]  re_low_q;
  logic signed [P-1:0]  im_low_q;

  assign re_wide = P'(re_operand_q);
  assign im_wide = P'(im_operand_q);

  always_ff @(posedge clk) begin
    if (exact_q) begin
      re_high_q <= (P-10)'(re_wide <<< 4);
      im_high_q <= (P-10)'(im_wide <<< 4);
      re_low_q <= P'(8192);
      im_low_q <= P'(8192);
    end else begin
      re_high_q <= (P-10)'((re_wide <<< 3) + (re_wide <<< 1) + re_wide);
      im_high_q <= (P-10)'((im_wide <<< 3) + (im_wide <<< 1) + im_wide);
      re_low_q <= (re_wide <<< 8) + (re_wide <<< 6) + re_wide + P'(8192);
      im_low_q <= (im_wide <<< 8) + (im_wide <<< 6) + im_wide + P'(8192);
    end
  end

  // final sum and rounding shift
  logic signed [P-1:0] rounded_re;
  logic signed [P-1:0] rounded_im;

  assign rounded_re = {re_high_q, 10'd0} + re_low_q;
  assign rounded_im = {im_high_q, 10'd0} + im_low_q;

  always_ff @(posedge clk) begin
    out_re <= rounded_re[W+13:14];
    out_im <= rounded_im[W+13:14];
  end

endmodule
