// Delay-feedback butterfly stage of the FFT, halving, registered output

module albatross_fft_bf2i #(
  parameter int W = 16,
  parameter int DEPTH = 16
) (
  input  logic                clk,
  input  logic                second_half,
  input  logic signed [W-1:0] in_re,
  input  logic signed [W-1:0] in_im,
  output logic signed [W-1:0] out_re,
  output logic signed [W-1:0] out_im
);

  // While second_half is low the input enters the delay line and the line
  // emits the differences of the previous block. While it is high the input
  // meets the point stored DEPTH cycles earlier: the sum leaves at once and
  // the difference goes back into the line.
  logic signed [W-1:0] delay_re [DEPTH];
  logic signed [W-1:0] delay_im [DEPTH];
  logic signed [W-1:0] early_re;
  logic signed [W-1:0] early_im;
  logic signed [W:0]   sum_re;
  logic signed [W:0]   sum_im;
  logic signed [W:0]   difference_re;
  logic signed [W:0]   difference_im;

  assign early_re = delay_re[DEPTH-1];
  assign early_im = delay_im[DEPTH-1];

  // butterfly
  assign sum_re = early_re + in_re;
  assign sum_im = early_im + in_im;
  assign difference_re = early_re - in_re;
  assign difference_im = early_im - in_im;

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
