// Bilinear resampler, the FFT input of every row pass.
//
// Each point gets its sample coordinates, and its four neighbours are read from
// both macros of the magnitude buffer or the pixel store, on both ports, in one
// cycle. Direct mode reads one pixel on port 1 and sends it through the same
// interpolator with zero fractions, so all modes share the latency L_RESAMP.
// The configuration inputs are held while points are in flight, and for the
// warp they settle 3 cycles before the first point, since ac and as are formed
// ahead of the points.

module albatross_resamp #(
  parameter int W = 16
) (
  // out_valid and out_re follow in_valid by L_RESAMP = 20 cycles
  input  logic              clk,
  input  logic              rst_n,
  input  logic [1:0]        mode,
  input  logic              emphasis,
  input  logic              window,
  input  logic signed [4:0] rot_bin,
  input  logic signed [4:0] scale_bin,
  input  logic              slot,
  input  logic              in_valid,
  input  logic [4:0]        in_row,
  input  logic [4:0]        in_col,
  output logic              mag_rd,
  output logic [7:0]        mag0_addr0,
  output logic [7:0]        mag0_addr1,
  output logic [7:0]        mag1_addr0,
  output logic [7:0]        mag1_addr1,
  output logic              pix_rd0,
  output logic              pix_rd1,
  output logic [7:0]        pix0_addr0,
  output logic [7:0]        pix0_addr1,
  output logic [7:0]        pix1_addr0,
  output logic [7:0]        pix1_addr1,
  input  logic [31:0]       mag0_dout0,
  input  logic [31:0]       mag0_dout1,
  input  logic [31:0]       mag1_dout0,
  input  logic [31:0]       mag1_dout1,
  input  logic [31:0]       pix0_dout0,
  input  logic [31:0]       pix0_dout1,
  input  logic [31:0]       pix1_dout0,
  input  logic [31:0]       pix1_dout1,
  output logic              out_valid,
  output logic [W-1:0]      out_re
);

  localparam int L_RESAMP = 20;
  localparam logic [1:0] MODE_DIRECT = 2'd0;
  localparam logic [1:0] MODE_LOG_POLAR = 2'd1;
  localparam logic [1:0] MODE_WARP = 2'd2;

  // Stage numbers count cycles from in_valid: coordinates in stage 5, read
  // addresses from stage 6 registers, read data in the wrappers' capture
  // registers in stage 9, neighbours in stage 10.
  localparam int ADDRESS_STAGE = 6;
  localparam int DATA_STAGE = 9;

  // configuration and point registers
  logic [1:0]        mode_q;
  logic              emphasis_q;
  logic              window_q;
  logic              slot_q;
  logic signed [4:0] rot_bin_q;
  logic signed [4:0] scale_bin_q;
  logic [4:0]        row_q;
  logic [4:0]        col_q;
  logic [L_RESAMP:1] valid_q;
  logic              direct;
  logic              log_polar;
  logic              warp;

  always_ff @(posedge clk) begin
    mode_q <= mode;
    emphasis_q <= emphasis;
    window_q <= window;
    slot_q <= slot;
    rot_bin_q <= rot_bin;
    scale_bin_q <= scale_bin;
    row_q <= in_row;
    col_q <= in_col;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[L_RESAMP-1:1], in_valid};
    end
  end

  assign direct = mode_q == MODE_DIRECT;
  assign log_polar = mode_q == MODE_LOG_POLAR;
  assign warp = mode_q == MODE_WARP;

  // coordinates
  logic signed [8:0] row_int;
  logic [5:0]        row_frac;
  logic signed [8:0] col_int;
  logic [5:0]        col_frac;
  logic [4:0]        row_index;
  logic [4:0]        col_index;

  albatross_resamp_coord u_coord (
    .clk       (clk),
    .mode      (mode_q),
    .rot_bin   (rot_bin_q),
    .scale_bin (scale_bin_q),
    .row       (row_q),
    .col       (col_q),
    .row_int   (row_int),
    .row_frac  (row_frac),
    .col_int   (col_int),
    .col_frac  (col_frac),
    .row_index (row_index),
    .col_index (col_index)
  );

  // Read addresses. Row r0 lies in macro r0[0] and row r0 + 1 in the other
  // one, so macro 0 reads row r0 or r0 + 1, whichever is even.
  logic [3:0] even_row_q;
  logic [3:0] odd_row_q;
  logic [3:0] mag_word0_q;
  logic [3:0] mag_word1_q;
  logic [2:0] pix_word0_q;
  logic [2:0] pix_word1_q;
  logic       mag_rd_q;
  logic       pix_rd0_q;
  logic       pix_rd1_q;

  always_ff @(posedge clk) begin
    even_row_q <= row_int[4:1] + 4'(row_int[0]);
    odd_row_q <= row_int[4:1];
    mag_word0_q <= col_int[4:1];
    mag_word1_q <= col_int[4:1] + 4'd1;
    pix_word0_q <= col_int[4:2];
    pix_word1_q <= col_int[4:2] + 3'(warp);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mag_rd_q <= 1'b0;
      pix_rd0_q <= 1'b0;
      pix_rd1_q <= 1'b0;
    end else begin
      mag_rd_q <= valid_q[ADDRESS_STAGE-1] && log_polar;
      pix_rd0_q <= valid_q[ADDRESS_STAGE-1] && warp;
      pix_rd1_q <= valid_q[ADDRESS_STAGE-1] && !log_polar;
    end
  end

  assign mag_rd = mag_rd_q;
  assign mag0_addr0 = {even_row_q, mag_word0_q};
  assign mag0_addr1 = {even_row_q, mag_word1_q};
  assign mag1_addr0 = {odd_row_q, mag_word0_q};
  assign mag1_addr1 = {odd_row_q, mag_word1_q};
  assign pix_rd0 = pix_rd0_q;
  assign pix_rd1 = pix_rd1_q;
  assign pix0_addr0 = {slot_q, even_row_q, pix_word0_q};
  assign pix0_addr1 = {slot_q, even_row_q, pix_word1_q};
  assign pix1_addr0 = {slot_q, odd_row_q, pix_word0_q};
  assign pix1_addr1 = {slot_q, odd_row_q, pix_word1_q};

  // neighbours inside the tile: r0, r0 + 1, c0, c0 + 1
  logic [3:0] in_tile;

  assign in_tile[0] = row_int[8:5] == 4'd0;
  assign in_tile[1] = (row_int[8:5] == 4'd0 && row_int[4:0] != 5'd31) || row_int == -9'sd1;
  assign in_tile[2] = col_int[8:5] == 4'd0;
  assign in_tile[3] = (col_int[8:5] == 4'd0 && col_int[4:0] != 5'd31) || col_int == -9'sd1;

  // selection pipeline up to the read data
  logic       row_odd_q [ADDRESS_STAGE:DATA_STAGE];
  logic [1:0] col_low_q [ADDRESS_STAGE:DATA_STAGE];
  logic [3:0] in_tile_q [ADDRESS_STAGE:DATA_STAGE];
  logic [5:0] row_frac_q [ADDRESS_STAGE:DATA_STAGE+1];
  logic [5:0] col_frac_q [ADDRESS_STAGE:DATA_STAGE+1];
  logic [4:0] row_index_q [ADDRESS_STAGE:DATA_STAGE+1];
  logic [4:0] col_index_q [ADDRESS_STAGE:DATA_STAGE+1];

  always_ff @(posedge clk) begin
    row_odd_q[ADDRESS_STAGE] <= row_int[0];
    col_low_q[ADDRESS_STAGE] <= col_int[1:0];
    in_tile_q[ADDRESS_STAGE] <= in_tile;
    row_frac_q[ADDRESS_STAGE] <= row_frac;
    col_frac_q[ADDRESS_STAGE] <= col_frac;
    row_index_q[ADDRESS_STAGE] <= row_index;
    col_index_q[ADDRESS_STAGE] <= col_index;
    for (int stage = ADDRESS_STAGE + 1; stage <= DATA_STAGE; stage++) begin
      row_odd_q[stage] <= row_odd_q[stage-1];
      col_low_q[stage] <= col_low_q[stage-1];
      in_tile_q[stage] <= in_tile_q[stage-1];
    end
    for (int stage = ADDRESS_STAGE + 1; stage <= DATA_STAGE + 1; stage++) begin
      row_frac_q[stage] <= row_frac_q[stage-1];
      col_frac_q[stage] <= col_frac_q[stage-1];
      row_index_q[stage] <= row_index_q[stage-1];
      col_index_q[stage] <= col_index_q[stage-1];
    end
  end

  // Magnitude halves: c0 and c0 + 1 from the port 0 word, or for odd c0 the
  // upper half of port 0 and the lower half of port 1. The upper half of the
  // port 1 word is never used.
  logic [31:0] mag_word0 [2];
  logic [31:0] mag_word1 [2];
  logic [15:0] mag_left [2];
  logic [15:0] mag_right [2];

  assign mag_word0[0] = mag0_dout0;
  assign mag_word0[1] = mag1_dout0;
  assign mag_word1[0] = mag0_dout1;
  assign mag_word1[1] = mag1_dout1;

  // Pixels: bytes c0[1:0] and c0[1:0] + 1 of the port 0 word followed by the
  // port 1 word. Direct mode reads port 1 alone and takes its byte x[1:0].
  logic [31:0] pix_word0 [2];
  logic [31:0] pix_word1 [2];
  logic [39:0] pix_window [2];
  logic [7:0]  pix_left [2];
  logic [7:0]  pix_right [2];

  assign pix_word0[0] = pix0_dout0;
  assign pix_word0[1] = pix1_dout0;
  assign pix_word1[0] = pix0_dout1;
  assign pix_word1[1] = pix1_dout1;

  always_comb begin
    for (int macro = 0; macro < 2; macro++) begin
      mag_left[macro] = col_low_q[DATA_STAGE][0] ? mag_word0[macro][31:16] : mag_word0[macro][15:0];
      mag_right[macro] = col_low_q[DATA_STAGE][0] ? mag_word1[macro][15:0] : mag_word0[macro][31:16];
      pix_window[macro][39:32] = pix_word1[macro][7:0];
      pix_window[macro][31:0] = direct ? pix_word1[macro] : pix_word0[macro];
      pix_left[macro] = pix_window[macro][8*col_low_q[DATA_STAGE] +: 8];
      pix_right[macro] = pix_window[macro][8*col_low_q[DATA_STAGE] + 8 +: 8];
    end
  end

  // neighbours, pixels outside the tile read as 128
  logic        top;
  logic        bottom;
  logic [3:0]  in_tile_data;
  logic [15:0] q00_q;
  logic [15:0] q01_q;
  logic [15:0] q10_q;
  logic [15:0] q11_q;

  assign top = row_odd_q[DATA_STAGE];
  assign bottom = !row_odd_q[DATA_STAGE];
  assign in_tile_data = in_tile_q[DATA_STAGE];

  always_ff @(posedge clk) begin
    if (log_polar) begin
      q00_q <= mag_left[top];
      q01_q <= mag_right[top];
      q10_q <= mag_left[bottom];
      q11_q <= mag_right[bottom];
    end else begin
      q00_q <= in_tile_data[0] && in_tile_data[2] ? {8'd0, pix_left[top]} : 16'd128;
      q01_q <= in_tile_data[0] && in_tile_data[3] ? {8'd0, pix_right[top]} : 16'd128;
      q10_q <= in_tile_data[1] && in_tile_data[2] ? {8'd0, pix_left[bottom]} : 16'd128;
      q11_q <= in_tile_data[1] && in_tile_data[3] ? {8'd0, pix_right[bottom]} : 16'd128;
    end
  end

  // interpolation and output
  albatross_resamp_interp #(
    .W (W)
  ) u_interp (
    .clk          (clk),
    .log_polar    (log_polar),
    .emphasis     (emphasis_q),
    .window       (window_q),
    .q00          (q00_q),
    .q01          (q01_q),
    .q10          (q10_q),
    .q11          (q11_q),
    .row_frac     (row_frac_q[DATA_STAGE+1]),
    .col_frac     (col_frac_q[DATA_STAGE+1]),
    .row_index    (row_index_q[DATA_STAGE+1]),
    .col_index    (col_index_q[DATA_STAGE+1]),
    .out_re       (out_re)
  );

  assign out_valid = valid_q[L_RESAMP];

endmodule
