// 32-point radix-2^2 single-path delay-feedback FFT, forward and inverse
//
// Points stream in one a cycle in natural order and leave in bit-reversed
// order, output position m carrying frequency bitrev5(m). Five halving
// butterfly stages with feedback delays of 16, 8, 4, 2 and 1 points are
// joined by two twiddle multipliers, and the frame counter that steers them
// restarts on start and then advances every cycle, valid or not. An inverse
// pass conjugates the points on the way in and on the way out.

module albatross_fft #(
  parameter int W = 16
) (
  // output m of frame f leaves at cycle start + 32*f + m + L_FFT
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic         inverse,
  input  logic         in_valid,
  input  logic [W-1:0] in_re,
  input  logic [W-1:0] in_im,
  output logic         out_valid,
  output logic [4:0]   out_index,
  output logic [W-1:0] out_re,
  output logic [W-1:0] out_im
);

  // Cycles from the input register to each stage's input register, the last
  // being the output register. L_FFT counts from the input ports, so it is
  // the 31 points of feedback delay plus 13 register stages: input, five
  // butterfly outputs, three in each twiddle multiplier, and output.
  localparam int TWIDDLE_LATENCY = 3;
  localparam int OFFSET_B = 16 + 1;
  localparam int OFFSET_TWIDDLE = OFFSET_B + 8 + 1;
  localparam int OFFSET_D = OFFSET_TWIDDLE + TWIDDLE_LATENCY;
  localparam int OFFSET_E = OFFSET_D + 4 + 1;
  localparam int OFFSET_TWIDDLE8 = OFFSET_E + 2 + 1;
  localparam int OFFSET_G = OFFSET_TWIDDLE8 + TWIDDLE_LATENCY;
  localparam int OFFSET_OUT = OFFSET_G + 1 + 1 + 1;
  localparam int L_FFT = OFFSET_OUT + 1;

  // Frame counter, index of the point in the input register. A start moves
  // every stage's index at once and sets the output direction, so it must
  // wait until the last point of the previous pass has left, L_FFT cycles
  // after that point went in.
  logic [4:0] index_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index_q <= '0;
    end else if (start) begin
      index_q <= '0;
    end else begin
      index_q <= index_q + 5'd1;
    end
  end

  // Each stage takes the index bits of the point at its input from a
  // register of its own, loaded one cycle ahead, which keeps the counter's
  // fanout low. The first twiddle multiplier wants its index a further
  // cycle early.
  logic [4:0] index_b;
  logic [4:0] index_twiddle_next;
  logic [4:0] index_d;
  logic [4:0] index_e;
  logic [4:0] index_twiddle8;
  logic [4:0] index_g;
  logic [4:0] index_out;

  assign index_b = index_q - 5'(OFFSET_B - 1);
  assign index_twiddle_next = index_q - 5'(OFFSET_TWIDDLE - 2);
  assign index_d = index_q - 5'(OFFSET_D - 1);
  assign index_e = index_q - 5'(OFFSET_E - 1);
  assign index_twiddle8 = index_q - 5'(OFFSET_TWIDDLE8 - 1);
  assign index_g = index_q - 5'(OFFSET_G - 1);
  assign index_out = index_q - 5'(OFFSET_OUT - 1);

  logic [4:3] index_b_q;
  logic [4:0] index_twiddle_next_q;
  logic [2:2] index_d_q;
  logic [2:1] index_e_q;
  logic [2:0] index_twiddle8_q;
  logic [0:0] index_g_q;
  logic [4:0] index_out_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index_b_q <= '0;
      index_twiddle_next_q <= '0;
      index_d_q <= '0;
      index_e_q <= '0;
      index_twiddle8_q <= '0;
      index_g_q <= '0;
      index_out_q <= '0;
    end else begin
      index_b_q <= index_b[4:3];
      index_twiddle_next_q <= index_twiddle_next;
      index_d_q <= index_d[2:2];
      index_e_q <= index_e[2:1];
      index_twiddle8_q <= index_twiddle8[2:0];
      index_g_q <= index_g[0:0];
      index_out_q <= index_out;
    end
  end

  // pass direction, kept for the output side until the next start
  logic inverse_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inverse_q <= 1'b0;
    end else if (start) begin
      inverse_q <= inverse;
    end
  end

  // valid, delayed with the data
  logic [L_FFT-1:0] valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[L_FFT-2:0], in_valid};
    end
  end

  assign out_valid = valid_q[L_FFT-1];

  // input register, conjugated for an inverse pass
  logic signed [W-1:0] x_re_q;
  logic signed [W-1:0] x_im_q;

  always_ff @(posedge clk) begin
    x_re_q <= in_re;
    x_im_q <= inverse ? -in_im : in_im;
  end

  // stage A, span 16
  logic signed [W-1:0] u_re;
  logic signed [W-1:0] u_im;

  albatross_fft_bf2i #(.W(W), .DEPTH(16)) u_stage_a (
    .clk         (clk),
    .second_half (index_q[4]),
    .in_re       (x_re_q),
    .in_im       (x_im_q),
    .out_re      (u_re),
    .out_im      (u_im)
  );

  // stage B, span 8, -j on the upper block
  logic signed [W-1:0] v_re;
  logic signed [W-1:0] v_im;

  albatross_fft_bf2ii #(.W(W), .DEPTH(8)) u_stage_b (
    .clk         (clk),
    .second_half (index_b_q[3]),
    .rotate      (index_b_q[4]),
    .in_re       (u_re),
    .in_im       (u_im),
    .out_re      (v_re),
    .out_im      (v_im)
  );

  // twiddle 1
  logic signed [W-1:0] vt_re;
  logic signed [W-1:0] vt_im;

  albatross_fft_twiddle #(.W(W)) u_twiddle (
    .clk        (clk),
    .next_index (index_twiddle_next_q),
    .in_re      (v_re),
    .in_im      (v_im),
    .out_re     (vt_re),
    .out_im     (vt_im)
  );

  // stage D, span 4
  logic signed [W-1:0] w_re;
  logic signed [W-1:0] w_im;

  albatross_fft_bf2i #(.W(W), .DEPTH(4)) u_stage_d (
    .clk         (clk),
    .second_half (index_d_q[2]),
    .in_re       (vt_re),
    .in_im       (vt_im),
    .out_re      (w_re),
    .out_im      (w_im)
  );

  // stage E, span 2, -j where bit 2 is set
  logic signed [W-1:0] y_re;
  logic signed [W-1:0] y_im;

  albatross_fft_bf2ii #(.W(W), .DEPTH(2)) u_stage_e (
    .clk         (clk),
    .second_half (index_e_q[1]),
    .rotate      (index_e_q[2]),
    .in_re       (w_re),
    .in_im       (w_im),
    .out_re      (y_re),
    .out_im      (y_im)
  );

  // twiddle 2
  logic signed [W-1:0] yt_re;
  logic signed [W-1:0] yt_im;

  albatross_fft_twiddle8 #(.W(W)) u_twiddle8 (
    .clk    (clk),
    .index  (index_twiddle8_q),
    .in_re  (y_re),
    .in_im  (y_im),
    .out_re (yt_re),
    .out_im (yt_im)
  );

  // stage G, span 1
  logic signed [W-1:0] z_re;
  logic signed [W-1:0] z_im;

  albatross_fft_bf2i #(.W(W), .DEPTH(1)) u_stage_g (
    .clk         (clk),
    .second_half (index_g_q[0]),
    .in_re       (yt_re),
    .in_im       (yt_im),
    .out_re      (z_re),
    .out_im      (z_im)
  );

  // output register, conjugated for an inverse pass
  always_ff @(posedge clk) begin
    out_re <= z_re;
    out_im <= inverse_q ? -z_im : z_im;
  end

  assign out_index = index_out_q;

endmodule
