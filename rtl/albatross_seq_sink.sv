// Sink side of a pass: destination writes, reference phase reads and the end of the pass.
//
// The sink counts the valid outputs of the last unit of the pass (FFT, CORDIC
// or phasor former) and takes the frame and the bit-reversed position from
// that count, so it needs no unit latency. The pass ends with its last write,
// or for the inverse row passes once the peak search holds its result. In the
// phasor passes the reference phase is read as the CORDIC result leaves, and
// the CORDIC phase waits three cycles beside the read.

module albatross_seq_sink
  import albatross_pkg::*;
#(
  parameter int W = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   pass,
  input  logic         start,
  input  logic         hold_end,
  output logic         done,
  output logic         drained,

  // unit outputs
  input  logic         fft_out_valid,
  input  logic [4:0]   fft_out_index,
  input  logic [W-1:0] fft_out_re,
  input  logic [W-1:0] fft_out_im,
  output logic         cordic_in_valid,
  input  logic         cordic_out_valid,
  input  logic [15:0]  cordic_out_mag,
  input  logic [15:0]  cordic_out_phase,
  output logic         ph_valid,
  output logic [15:0]  ph_phase,
  output logic [15:0]  ph_ref,
  input  logic         ph_out_valid,
  input  logic [W-1:0] ph_re,
  input  logic [W-1:0] ph_im,
  output logic         pk_clear,
  output logic         pk_valid,
  output logic [W-1:0] pk_value,
  output logic [9:0]   pk_index,

  // destination writes
  output logic [3:0]   tb_wr,
  output logic [7:0]   tb_addr,
  output logic [31:0]  tb_din,
  output logic [1:0]   mag_wr,
  output logic [7:0]   mag_addr,
  output logic [3:0]   mag_wmask,
  output logic [31:0]  mag_din,
  output logic [1:0]   ref_rd,
  output logic [1:0]   ref_wr,
  output logic [7:0]   ref_addr,
  output logic [3:0]   ref_wmask,
  output logic [31:0]  ref_din,
  input  logic [31:0]  ref0_dout,
  input  logic [31:0]  ref1_dout
);

  // The correlator holds the peak two cycles after its last input point.
  localparam int PEAK_LATENCY = 2;

  // output count of the last unit
  logic       counted_valid;
  logic [9:0] count_q;
  logic       last;

  always_comb begin
    if (column_pass(pass)) begin
      counted_valid = phasor_pass(pass) ? ph_out_valid : cordic_out_valid;
    end else begin
      counted_valid = fft_out_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= '0;
    end else if (start) begin
      count_q <= '0;
    end else if (counted_valid) begin
      count_q <= count_q + 10'd1;
    end
  end

  assign last = counted_valid && count_q == last_point(pass);

  // frame and frequency of the counted point
  logic [4:0] frame;
  logic [4:0] position;

  assign frame = count_q[9:5];
  assign position = bitrev5(count_q[4:0]);

  // transpose buffer: row spectra kx 0..16, inverse columns kx 0..15
  always_comb begin
    tb_wr = '0;
    tb_addr = '0;
    if (row_pass(pass)) begin
      tb_addr = {frame[2:0], position};
      if (fft_out_valid && position <= 5'd16) begin
        tb_wr[frame[4:3]] = 1'b1;
      end
    end else if (inverse_column_pass(pass)) begin
      tb_addr = {position[2:0], frame};
      if (fft_out_valid) begin
        tb_wr[position[4:3]] = 1'b1;
      end
    end
  end

  assign tb_din = {16'(signed'(fft_out_re)), 16'(signed'(fft_out_im))};

  // magnitude buffer: magnitudes by half word, or one phasor a word
  always_comb begin
    mag_wr = '0;
    mag_wmask = 4'b1111;
    mag_addr = {position[4:1], frame[3:0]};
    mag_din = {16'(signed'(ph_re)), 16'(signed'(ph_im))};
    if (phasor_pass(pass)) begin
      if (ph_out_valid) begin
        mag_wr[position[0]] = 1'b1;
      end
    end else if (pass == 4'd2 || pass == 4'd6) begin
      mag_addr = {position[4:1], frame[4:1]};
      mag_wmask = frame[0] ? 4'b1100 : 4'b0011;
      mag_din = {cordic_out_mag, cordic_out_mag};
      if (cordic_out_valid) begin
        mag_wr[position[0]] = 1'b1;
      end
    end
  end

  // phasor passes: reference phase read as the CORDIC result leaves
  logic [9:0] polar_count_q;
  logic [4:0] polar_frame;
  logic [4:0] polar_position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      polar_count_q <= '0;
    end else if (start) begin
      polar_count_q <= '0;
    end else if (cordic_out_valid) begin
      polar_count_q <= polar_count_q + 10'd1;
    end
  end

  assign polar_frame = polar_count_q[9:5];
  assign polar_position = bitrev5(polar_count_q[4:0]);

  logic        phase_valid_q [1:3];
  logic [15:0] phase_q [1:3];
  logic        half_q [1:3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= 3; stage++) begin
        phase_valid_q[stage] <= 1'b0;
      end
    end else begin
      phase_valid_q[1] <= cordic_out_valid && phasor_pass(pass);
      for (int stage = 2; stage <= 3; stage++) begin
        phase_valid_q[stage] <= phase_valid_q[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    phase_q[1] <= cordic_out_phase;
    half_q[1] <= polar_frame[0];
    for (int stage = 2; stage <= 3; stage++) begin
      phase_q[stage] <= phase_q[stage-1];
      half_q[stage] <= half_q[stage-1];
    end
  end

  logic [31:0] ref_word;

  assign ref_word = pass == 4'd8 ? ref0_dout : ref1_dout;
  assign ph_valid = phase_valid_q[3];
  assign ph_phase = phase_q[3];
  assign ph_ref = half_q[3] ? ref_word[31:16] : ref_word[15:0];

  // reference phases: ref1 in pass 2, ref0 in pass 4, read in passes 8 and 12
  always_comb begin
    ref_wr = '0;
    ref_rd = '0;
    ref_addr = {position, frame[3:1]};
    ref_wmask = frame[0] ? 4'b1100 : 4'b0011;
    ref_din = {cordic_out_phase, cordic_out_phase};
    if (phasor_pass(pass)) begin
      ref_addr = {polar_position, polar_frame[3:1]};
      if (cordic_out_valid) begin
        ref_rd[pass == 4'd8 ? 0 : 1] = 1'b1;
      end
    end else if (cordic_out_valid && frame <= 5'd15) begin
      if (pass == 4'd2) begin
        ref_wr[1] = 1'b1;
      end
      if (pass == 4'd4) begin
        ref_wr[0] = 1'b1;
      end
    end
  end

  // CORDIC input straight from the FFT output
  assign cordic_in_valid = fft_out_valid && column_pass(pass);

  // peak search on the real part, index 32 * row + column
  logic pk_clear_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pk_clear_q <= 1'b0;
    end else begin
      pk_clear_q <= start;
    end
  end

  // start comes in the last cycle of the previous pass
  assign pk_clear = pk_clear_q && peak_pass(pass);
  assign pk_valid = fft_out_valid && peak_pass(pass);
  assign pk_value = fft_out_re;
  assign pk_index = {frame, position};

  logic [PEAK_LATENCY:1] peak_wait_q;
  logic                  peak_ready_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_wait_q <= '0;
      peak_ready_q <= 1'b0;
    end else if (start) begin
      peak_wait_q <= '0;
      peak_ready_q <= 1'b0;
    end else begin
      peak_wait_q <= {peak_wait_q[PEAK_LATENCY-1:1], last && peak_pass(pass)};
      peak_ready_q <= peak_ready_q || peak_wait_q[PEAK_LATENCY];
    end
  end

  assign drained = peak_ready_q || peak_wait_q != '0;

  // end of the pass
  always_comb begin
    if (peak_pass(pass)) begin
      done = (peak_ready_q || peak_wait_q[PEAK_LATENCY]) && !hold_end;
    end else begin
      done = last;
    end
  end

  // The FFT reports its own output position, which must match the count.
  // Its valid delay line has no reset, so for the FFT latency after a reset
  // it can still show points of no pass; those are left out. Until a clock
  // edge has seen rst_n low, the count and the pass hold a state that no
  // reset made, so the check waits for that edge. The flag exists only in
  // simulation.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && pass != 4'd0 && fft_out_valid && !column_pass(pass)) begin
      assert (fft_out_index == count_q[4:0])
        else $error("FFT output position %0d where the sink expects %0d", fft_out_index, count_q[4:0]);
    end
  end
`endif

endmodule
