// Sample coordinates of the resampler.
//
// In log-polar mode the angle row picks a sine and cosine and the radius column
// picks R_j, and two multipliers give KX and KY in 1/256 bin. In warp mode the
// same two multipliers turn the rotation and scale bins into the coefficients
// ac and as on every cycle, and four small multipliers rotate the centred
// output position by them. Direct mode passes the pixel position through with
// zero fractions.

module albatross_resamp_coord (
  // row_int .. col_index follow row and col by 4 cycles
  input  logic              clk,
  input  logic [1:0]        mode,
  input  logic signed [4:0] rot_bin,
  input  logic signed [4:0] scale_bin,
  input  logic [4:0]        row,
  input  logic [4:0]        col,
  output logic signed [8:0] row_int,
  output logic [5:0]        row_frac,
  output logic signed [8:0] col_int,
  output logic [5:0]        col_frac,
  output logic [4:0]        row_index,
  output logic [4:0]        col_index
);

  localparam logic [1:0] MODE_LOG_POLAR = 2'd1;
  localparam logic [1:0] MODE_WARP = 2'd2;

  // S = round(16384 * 2^(d_s/8))
  function automatic logic [15:0] scale_factor(input logic [4:0] bin);
    case (bin)
      5'b10000: scale_factor = 16'd4096;
      5'b10001: scale_factor = 16'd4467;
      5'b10010: scale_factor = 16'd4871;
      5'b10011: scale_factor = 16'd5312;
      5'b10100: scale_factor = 16'd5793;
      5'b10101: scale_factor = 16'd6317;
      5'b10110: scale_factor = 16'd6889;
      5'b10111: scale_factor = 16'd7512;
      5'b11000: scale_factor = 16'd8192;
      5'b11001: scale_factor = 16'd8933;
      5'b11010: scale_factor = 16'd9742;
      5'b11011: scale_factor = 16'd10624;
      5'b11100: scale_factor = 16'd11585;
      5'b11101: scale_factor = 16'd12634;
      5'b11110: scale_factor = 16'd13777;
      5'b11111: scale_factor = 16'd15024;
      5'b00000: scale_factor = 16'd16384;
      5'b00001: scale_factor = 16'd17867;
      5'b00010: scale_factor = 16'd19484;
      5'b00011: scale_factor = 16'd21247;
      5'b00100: scale_factor = 16'd23170;
      5'b00101: scale_factor = 16'd25268;
      5'b00110: scale_factor = 16'd27554;
      5'b00111: scale_factor = 16'd30048;
      5'b01000: scale_factor = 16'd32768;
      5'b01001: scale_factor = 16'd35734;
      5'b01010: scale_factor = 16'd38968;
      5'b01011: scale_factor = 16'd42495;
      5'b01100: scale_factor = 16'd46341;
      5'b01101: scale_factor = 16'd50535;
      5'b01110: scale_factor = 16'd55109;
      default: scale_factor = 16'd60097;
    endcase
  endfunction

  logic        warp;
  logic        log_polar;
  logic [5:0]  rot_negated;
  logic [7:0]  angle;
  logic [15:0] sin_value;
  logic [15:0] cos_value;
  logic [11:0] radius;

  logic [15:0]        amplitude_q;
  logic signed [14:0] sin_q;
  logic signed [14:0] cos_q;
  logic [4:0]         row_q [2:5];
  logic [4:0]         col_q [2:5];

  assign warp = mode == MODE_WARP;
  assign log_polar = mode == MODE_LOG_POLAR;

  // angle q_i = 192 + 4i for log-polar row i, -4 * d_r for the warp
  assign rot_negated = 6'd0 - {rot_bin[4], rot_bin};
  assign angle = warp ? {rot_negated, 2'b00} : {~row[4], ~row[4], row[3:0], 2'b00};

  albatross_sine_table u_sine (
    .angle     (angle),
    .sin_value (sin_value),
    .cos_value (cos_value)
  );

  albatross_resamp_radius u_radius (
    .index  (col),
    .radius (radius)
  );

  // multiplier operands, |sinT| <= 16383 fits 15 bits
  always_ff @(posedge clk) begin
    amplitude_q <= warp ? scale_factor(scale_bin) : {4'd0, radius};
    sin_q <= sin_value[14:0];
    cos_q <= cos_value[14:0];
  end

  // position pipeline
  always_ff @(posedge clk) begin
    row_q[2] <= row;
    col_q[2] <= col;
    for (int stage = 3; stage <= 5; stage++) begin
      row_q[stage] <= row_q[stage-1];
      col_q[stage] <= col_q[stage-1];
    end
  end

  // amplitude times cosine and sine
  logic signed [31:0] cos_product;
  logic signed [31:0] sin_product;

  albatross_mul #(
    .A_WIDTH (17),
    .B_WIDTH (15)
  ) u_mul_cos (
    .clk     (clk),
    .a       ({1'b0, amplitude_q}),
    .b       (cos_q),
    .product (cos_product)
  );

  albatross_mul #(
    .A_WIDTH (17),
    .B_WIDTH (15)
  ) u_mul_sin (
    .clk     (clk),
    .a       ({1'b0, amplitude_q}),
    .b       (sin_q),
    .product (sin_product)
  );

  // Rounding of (P + 2^13) >> 14 for KX and KY, or (P + 2^17) >> 18 for ac
  // and as: one bit below the result is kept and the rounding adds one to it.
  // |P| < 2^26 in log-polar mode and < 2^30 in warp mode, so 15 bits hold the
  // shifted product.
  logic signed [14:0] cos_shifted;
  logic signed [14:0] sin_shifted;
  logic signed [15:0] cos_rounded;
  logic signed [15:0] sin_rounded;
  logic signed [13:0] cos_term_q;
  logic signed [13:0] sin_term_q;

  assign cos_shifted = warp ? cos_product[31:17] : cos_product[27:13];
  assign sin_shifted = warp ? sin_product[31:17] : sin_product[27:13];
  assign cos_rounded = 16'(cos_shifted) + 16'sd1;
  assign sin_rounded = 16'(sin_shifted) + 16'sd1;

  always_ff @(posedge clk) begin
    cos_term_q <= cos_rounded[14:1];
    sin_term_q <= sin_rounded[14:1];
  end

  // Warp position. While the pass runs, cos_term_q and sin_term_q hold ac and
  // as, since mode and bins are constant.
  logic signed [5:0]  x_centred;
  logic signed [5:0]  y_centred;
  logic signed [19:0] ac_x;
  logic signed [19:0] as_y;
  logic signed [19:0] as_x;
  logic signed [19:0] ac_y;
  logic signed [19:0] sx_sum;
  logic signed [19:0] sy_sum;
  logic signed [18:0] sx_q;
  logic signed [18:0] sy_q;

  // 2x - 31 and 2y - 31
  assign x_centred = {~col_q[2][4], col_q[2][3:0], 1'b1};
  assign y_centred = {~row_q[2][4], row_q[2][3:0], 1'b1};

  albatross_mul #(
    .A_WIDTH (14),
    .B_WIDTH (6)
  ) u_mul_ac_x (
    .clk     (clk),
    .a       (cos_term_q),
    .b       (x_centred),
    .product (ac_x)
  );

  albatross_mul #(
    .A_WIDTH (14),
    .B_WIDTH (6)
  ) u_mul_as_y (
    .clk     (clk),
    .a       (sin_term_q),
    .b       (y_centred),
    .product (as_y)
  );

  albatross_mul #(
    .A_WIDTH (14),
    .B_WIDTH (6)
  ) u_mul_as_x (
    .clk     (clk),
    .a       (sin_term_q),
    .b       (x_centred),
    .product (as_x)
  );

  albatross_mul #(
    .A_WIDTH (14),
    .B_WIDTH (6)
  ) u_mul_ac_y (
    .clk     (clk),
    .a       (cos_term_q),
    .b       (y_centred),
    .product (ac_y)
  );

  // 31744 is twice the tile centre 15.5 in 1/1024 pixel
  assign sx_sum = 20'sd31744 + ac_x - as_y;
  assign sy_sum = 20'sd31744 + as_x + ac_y;

  always_ff @(posedge clk) begin
    sx_q <= sx_sum[19:1];
    sy_q <= sy_sum[19:1];
  end

  // coordinate of the selected mode
  always_comb begin
    if (log_polar) begin
      row_int = {{3{sin_term_q[13]}}, sin_term_q[13:8]};
      row_frac = sin_term_q[7:2];
      col_int = {{3{cos_term_q[13]}}, cos_term_q[13:8]};
      col_frac = cos_term_q[7:2];
    end else if (warp) begin
      row_int = sy_q[18:10];
      row_frac = sy_q[9:4];
      col_int = sx_q[18:10];
      col_frac = sx_q[9:4];
    end else begin
      row_int = {4'd0, row_q[5]};
      row_frac = 6'd0;
      col_int = {4'd0, col_q[5]};
      col_frac = 6'd0;
    end
  end

  assign row_index = row_q[5];
  assign col_index = col_q[5];

endmodule
