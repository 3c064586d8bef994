// Source side of a pass: point addresses, bank select and the FFT input.
//
// After a start pulse the source issues one point a cycle for the whole pass,
// either as a resampler point or as a read of the transpose or magnitude
// buffer. A read's tags travel three cycles beside it until the word is in the
// capture register at the macro, and the bank select register then picks the
// word, so the FFT input register loads four cycles after the macro's address
// register. The first valid point of the pass carries the FFT start pulse.

module albatross_seq_source
  import albatross_pkg::*;
#(
  parameter int W = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   pass,
  input  logic         start,

  // resampler points
  output logic         rs_in_valid,
  output logic [4:0]   rs_in_row,
  output logic [4:0]   rs_in_col,
  input  logic         rs_out_valid,
  input  logic [W-1:0] rs_out_re,

  // buffer reads
  output logic [3:0]   tb_rd,
  output logic [1:0]   mag_rd,
  output logic [7:0]   rd_addr,
  input  logic [31:0]  tb0_dout,
  input  logic [31:0]  tb1_dout,
  input  logic [31:0]  tb2_dout,
  input  logic [31:0]  tb3_dout,
  input  logic [31:0]  mag0_dout,
  input  logic [31:0]  mag1_dout,

  // FFT input
  output logic         fft_start,
  output logic         fft_in_valid,
  output logic [W-1:0] fft_in_re,
  output logic [W-1:0] fft_in_im
);

  // point counter
  logic       active_q;
  logic [9:0] count_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      count_q <= '0;
    end else if (start) begin
      active_q <= 1'b1;
      count_q <= '0;
    end else if (active_q) begin
      active_q <= count_q != last_point(pass);
      count_q <= count_q + 10'd1;
    end
  end

  // point coordinates
  logic [4:0] outer;
  logic [4:0] inner;
  logic       tb_source;
  logic       mag_source;
  logic       hermitian;
  logic       zero_point;
  logic       conjugate;
  logic [4:0] mirror_column;

  assign outer = count_q[9:5];
  assign inner = count_q[4:0];
  assign tb_source = column_pass(pass) || peak_pass(pass);
  assign mag_source = inverse_column_pass(pass);
  assign hermitian = peak_pass(pass);

  // Inverse rows rebuild kx 17..31 as conjugates of 15..1, and kx 16 is zero.
  assign zero_point = hermitian && inner == 5'd16;
  assign conjugate = hermitian && inner > 5'd16;
  assign mirror_column = conjugate ? 5'd0 - inner : inner;

  assign rs_in_valid = active_q && row_pass(pass);
  assign rs_in_row = outer;
  assign rs_in_col = inner;

  // read requests
  logic [1:0] bank;

  always_comb begin
    tb_rd = '0;
    mag_rd = '0;
    bank = '0;
    rd_addr = '0;
    if (hermitian) begin
      bank = outer[4:3];
      rd_addr = {outer[2:0], mirror_column};
    end else if (tb_source) begin
      bank = inner[4:3];
      rd_addr = {inner[2:0], outer};
    end else if (mag_source) begin
      bank = {1'b0, inner[0]};
      rd_addr = {inner[4:1], outer[3:0]};
    end
    if (active_q && tb_source && !zero_point) begin
      tb_rd[bank] = 1'b1;
    end
    if (active_q && mag_source) begin
      mag_rd[bank[0]] = 1'b1;
    end
  end

  // tags beside the read, up to the capture registers
  logic       tag_valid_q [1:3];
  logic       tag_mag_q [1:3];
  logic [1:0] tag_bank_q [1:3];
  logic       tag_zero_q [1:3];
  logic       tag_conjugate_q [1:3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= 3; stage++) begin
        tag_valid_q[stage] <= 1'b0;
      end
    end else begin
      tag_valid_q[1] <= active_q && (tb_source || mag_source);
      for (int stage = 2; stage <= 3; stage++) begin
        tag_valid_q[stage] <= tag_valid_q[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_mag_q[1] <= mag_source;
    tag_bank_q[1] <= bank;
    tag_zero_q[1] <= zero_point;
    tag_conjugate_q[1] <= conjugate;
    for (int stage = 2; stage <= 3; stage++) begin
      tag_mag_q[stage] <= tag_mag_q[stage-1];
      tag_bank_q[stage] <= tag_bank_q[stage-1];
      tag_zero_q[stage] <= tag_zero_q[stage-1];
      tag_conjugate_q[stage] <= tag_conjugate_q[stage-1];
    end
  end

  // bank select
  logic [31:0]  word;
  logic         point_valid;
  logic [W-1:0] point_re;
  logic [W-1:0] point_im;

  always_comb begin
    if (tag_mag_q[3]) begin
      word = tag_bank_q[3][0] ? mag1_dout : mag0_dout;
    end else begin
      case (tag_bank_q[3])
        2'd0: word = tb0_dout;
        2'd1: word = tb1_dout;
        2'd2: word = tb2_dout;
        default: word = tb3_dout;
      endcase
    end

    if (row_pass(pass)) begin
      point_valid = rs_out_valid;
      point_re = rs_out_re;
      point_im = '0;
    end else begin
      point_valid = tag_valid_q[3];
      point_re = word[16 +: W];
      point_im = tag_conjugate_q[3] ? -word[0 +: W] : word[0 +: W];
      if (tag_zero_q[3]) begin
        point_re = '0;
        point_im = '0;
      end
    end
  end

  // FFT input, start with the first point of the pass
  logic first_pending_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_pending_q <= 1'b0;
      fft_in_valid <= 1'b0;
      fft_start <= 1'b0;
    end else begin
      first_pending_q <= start || (first_pending_q && !point_valid);
      fft_in_valid <= point_valid;
      fft_start <= point_valid && first_pending_q;
    end
  end

  always_ff @(posedge clk) begin
    fft_in_re <= point_re;
    fft_in_im <= point_im;
  end

endmodule
