// Delay-feedback butterfly stage of the FFT with the -j rotation, halving, registered output

module albatross_fft_bf2ii #(
  parameter int W = 16,
  parameter int DEPTH = 8
) (
  input  logic                clk,
  input  logic                second_half,
  input  logic                rotate,
  input  logic signed [W-1:0] in_re,
  input  logic signed [W-1:0] in_im,
  output logic signed [W-1:0] out_re,
  output logic signed [W-1:0] out_im
);

  // As the plain stage, but a second-half point with rotate set is first
  // multiplied by -j, (re, im) to (im, -re). The negation is folded into the
  // adders, which add where they would subtract, so no extra carry chain
  // sits in front of them.
  logic signed [W-1:0] delay_re [DEPTH];
  logic signed [W-1:0] delay_im [DEPTH];
  logic signed [W-1:0] early_re;
  logic signed [W-1:0] early_im;
  logic signed [W-1:0] late_re;
  logic signed [W-1:0] late_im;
  logic signed [W:0]   sum_re;
  logic signed [W:0]   sum_im;
  logic signed [W:0]   difference_re;
  logic signed [W:0]   difference_im;

  assign early_re = delay_re[DEPTH-1];
  assign early_im = delay_im[DEPTH-1];

  // rotated operand, imaginary part still to be negated
  assign late_re = rotate ? in_im : in_re;
  assign late_im = rotate ? in_re : in_im;

  // butterfly
  assign sum_re = early_re + late_re;
  assign difference_re = early_re - late_re;
  assign sum_im = rotate ? early_im - late_im : early_im + late_im;
  assign difference_im = rotate ? early_im + late_im : early_im - late_im;

  // delay line
  always_ff @(posedge clk) begin
    delay_re[0] <= second_half ? difference_re[W:1] : in_re;
    delay_im[0] <= second_half ? difference_im[W:1] : in_im;
    for (int i = 1; i < DEPTH; i++) begin
      delay_re[i] <= delay_re[i-1];
      delay_im[i] <= delay_im[i-1];
    end
  end

  // output
  always_ff @(posedge clk) begin
    out_re <= second_half ? sum_re[W:1] : early_re;
    out_im <= second_half ? sum_im[W:1] : early_im;
  end

endmodule
