// Bilinear interpolation and output scaling of the resampler.
//
// The four neighbours are blended along the column as 64*q00 + fc*(q01 - q00),
// and the two rows are then blended the same way by fr, which gives exactly
// the bilinear sum of the specification with one multiplier per product term.
// One last multiplier weights log-polar samples by the emphasis gain E_j, which
// then saturate, and direct and warp samples, less mid-grey, by the window.

module albatross_resamp_interp #(
  parameter int W = 16
) (
  // out_re follows the neighbours by 10 cycles
  input  logic         clk,
  input  logic         log_polar,
  input  logic         emphasis,
  input  logic         window,
  input  logic [15:0]  q00,
  input  logic [15:0]  q01,
  input  logic [15:0]  q10,
  input  logic [15:0]  q11,
  input  logic [5:0]   row_frac,
  input  logic [5:0]   col_frac,
  input  logic [4:0]   row_index,
  input  logic [4:0]   col_index,
  output logic [W-1:0] out_re
);

  // differences
  logic signed [16:0] top_step_q;
  logic signed [16:0] bottom_step_q;
  logic signed [16:0] left_step_q [1:3];
  logic [15:0]        q00_q [1:3];
  logic [5:0]         col_frac_q;
  logic [5:0]         row_frac_q [1:4];
  logic [4:0]         row_index_q [1:3];
  logic [4:0]         col_index_q [1:7];

  always_ff @(posedge clk) begin
    top_step_q <= 17'(q01) - 17'(q00);
    bottom_step_q <= 17'(q11) - 17'(q10);
    left_step_q[1] <= 17'(q10) - 17'(q00);
    q00_q[1] <= q00;
    col_frac_q <= col_frac;
    row_frac_q[1] <= row_frac;
    row_index_q[1] <= row_index;
    col_index_q[1] <= col_index;
    for (int stage = 2; stage <= 3; stage++) begin
      left_step_q[stage] <= left_step_q[stage-1];
      q00_q[stage] <= q00_q[stage-1];
      row_index_q[stage] <= row_index_q[stage-1];
    end
    for (int stage = 2; stage <= 4; stage++) begin
      row_frac_q[stage] <= row_frac_q[stage-1];
    end
    for (int stage = 2; stage <= 7; stage++) begin
      col_index_q[stage] <= col_index_q[stage-1];
    end
  end

  // column blend, fc times the row steps
  logic signed [23:0] top_product;
  logic signed [23:0] bottom_product;

  albatross_mul #(
    .A_WIDTH (17),
    .B_WIDTH (7)
  ) u_mul_top (
    .clk     (clk),
    .a       (top_step_q),
    .b       ({1'b0, col_frac_q}),
    .product (top_product)
  );

  albatross_mul #(
    .A_WIDTH (17),
    .B_WIDTH (7)
  ) u_mul_bottom (
    .clk     (clk),
    .a       (bottom_step_q),
    .b       ({1'b0, col_frac_q}),
    .product (bottom_product)
  );

  // Top row h0 = 64*q00 + fc*(q01 - q00) and the row step h1 - h0. Both fit
  // 24 bits, so the three-term sum may wrap on the way.
  logic signed [23:0] top_sum;
  logic signed [23:0] row_step_sum;
  logic [21:0]        top_row_q [1:3];
  logic signed [23:0] row_step_q;

  assign top_sum = 24'({q00_q[3], 6'd0}) + top_product;
  assign row_step_sum = {left_step_q[3][16], left_step_q[3], 6'd0} + bottom_product - top_product;

  always_ff @(posedge clk) begin
    top_row_q[1] <= top_sum[21:0];
    row_step_q <= row_step_sum;
    for (int stage = 2; stage <= 3; stage++) begin
      top_row_q[stage] <= top_row_q[stage-1];
    end
  end

  // row blend, fr times the row step
  logic signed [30:0] row_product;

  albatross_mul #(
    .A_WIDTH (24),
    .B_WIDTH (7)
  ) u_mul_row (
    .clk     (clk),
    .a       (row_step_q),
    .b       ({1'b0, row_frac_q[4]}),
    .product (row_product)
  );

  // bil < 2^28
  logic signed [30:0] bilinear_sum;
  logic [27:0]        bilinear_q;

  assign bilinear_sum = 31'({top_row_q[3], 6'd0}) + row_product;

  always_ff @(posedge clk) begin
    bilinear_q <= bilinear_sum[27:0];
  end

  // Window gain h = (H[y] * H[x] + 128) >> 8, or 256 with the window off.
  // H[k] = round(255 * sin(pi * (k + 0.5) / 32)^2) is symmetric, H[k] = H[31 - k].
  function automatic logic [7:0] hann(input logic [4:0] index);
    case (index[4] ? ~index[3:0] : index[3:0])
      4'd0: hann = 8'd1;
      4'd1: hann = 8'd5;
      4'd2: hann = 8'd15;
      4'd3: hann = 8'd29;
      4'd4: hann = 8'd47;
      4'd5: hann = 8'd67;
      4'd6: hann = 8'd90;
      4'd7: hann = 8'd115;
      4'd8: hann = 8'd140;
      4'd9: hann = 8'd165;
      4'd10: hann = 8'd188;
      4'd11: hann = 8'd208;
      4'd12: hann = 8'd226;
      4'd13: hann = 8'd240;
      4'd14: hann = 8'd250;
      default: hann = 8'd254;
    endcase
  endfunction

  logic [7:0]         hann_row_q;
  logic [7:0]         hann_col_q;
  logic signed [17:0] window_product;
  logic [16:0]        window_sum;
  logic [8:0]         window_gain_q;

  always_ff @(posedge clk) begin
    hann_row_q <= hann(row_index_q[3]);
    hann_col_q <= hann(col_index_q[3]);
  end

  albatross_mul #(
    .A_WIDTH (9),
    .B_WIDTH (9)
  ) u_mul_window (
    .clk     (clk),
    .a       ({1'b0, hann_row_q}),
    .b       ({1'b0, hann_col_q}),
    .product (window_product)
  );

  assign window_sum = 17'(window_product[15:0]) + 17'd128;

  always_ff @(posedge clk) begin
    window_gain_q <= window ? {1'b0, window_sum[15:8]} : 9'd256;
  end

  // Output gain: m = bil >> 12 times E_j, or d = bil - 2^19 times h. Since
  // bil < 2^20 in direct and warp mode, d is bil with its bit 19 inverted,
  // read as signed.
  logic [11:0]        radius;
  logic [7:0]         emphasis_gain;
  logic signed [19:0] gain_operand;
  logic signed [9:0]  gain;
  logic signed [29:0] gain_product;

  albatross_resamp_radius u_radius (
    .index  (col_index_q[7]),
    .radius (radius)
  );

  assign emphasis_gain = emphasis ? radius[11:4] : 8'd16;
  assign gain_operand = log_polar ? {4'd0, bilinear_q[27:12]} : {~bilinear_q[19], bilinear_q[18:0]};
  assign gain = log_polar ? {2'b00, emphasis_gain} : {1'b0, window_gain_q};

  albatross_mul #(
    .A_WIDTH (20),
    .B_WIDTH (10)
  ) u_mul_gain (
    .clk     (clk),
    .a       (gain_operand),
    .b       (gain),
    .product (gain_product)
  );

  // Output. (m * E_j) >> (20 - W) saturates at 2^(W-2) - 1 exactly when the
  // product reaches 2^18, and (d * h) >> (29 - W) always fits W bits.
  logic         saturated;
  logic [W-1:0] magnitude_value;

  assign saturated = |gain_product[29:18];
  assign magnitude_value = saturated ? W'((1 << (W - 2)) - 1) : W'(gain_product[17:20-W]);

  always_ff @(posedge clk) begin
    if (log_polar) begin
      out_re <= magnitude_value;
    end else begin
      out_re <= gain_product[28:29-W];
    end
  end

endmodule
