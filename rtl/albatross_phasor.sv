// Unit phasor of the difference between a reference phase and a CORDIC phase

module albatross_phasor #(
  parameter int W = 16
) (
  // out_valid follows in_valid by L_PHASOR = 3 cycles
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [15:0]  in_phase,
  input  logic [15:0]  in_ref,
  output logic         out_valid,
  output logic [W-1:0] out_re,
  output logic [W-1:0] out_im
);

  localparam int L_PHASOR = 3;

  // valid pipeline
  logic [L_PHASOR-1:0] valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[L_PHASOR-2:0], in_valid};
    end
  end

  assign out_valid = valid_q[L_PHASOR-1];

  // input register
  logic [15:0] phase_q;
  logic [15:0] ref_q;

  always_ff @(posedge clk) begin
    phase_q <= in_phase;
    ref_q <= in_ref;
  end

  // difference rounded to 256ths of a turn
  logic [15:0] rounded;
  logic [7:0]  angle_q;

  assign rounded = ref_q - phase_q + 16'd128;

  always_ff @(posedge clk) begin
    angle_q <= rounded[15:8];
  end

  // table lookup and scaling to W bits
  logic signed [15:0] sin_value;
  logic signed [15:0] cos_value;

  albatross_sine_table u_table (
    .angle     (angle_q),
    .sin_value (sin_value),
    .cos_value (cos_value)
  );

  always_ff @(posedge clk) begin
    out_re <= W'(cos_value >>> (16 - W));
    out_im <= W'(sin_value >>> (16 - W));
  end

endmodule
