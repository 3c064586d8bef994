// Correlator: phasor former for the forward column passes and peak search for the inverse row passes

module albatross_corr #(
  parameter int W = 16
) (
  // ph_out_valid follows ph_valid by L_PHASOR = 3 cycles
  // pk_best_value and pk_best_index hold L_PEAK = 2 cycles after the last pk_valid
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ph_valid,
  input  logic [15:0]  ph_phase,
  input  logic [15:0]  ph_ref,
  output logic         ph_out_valid,
  output logic [W-1:0] ph_re,
  output logic [W-1:0] ph_im,
  input  logic         pk_clear,
  input  logic         pk_valid,
  input  logic [W-1:0] pk_value,
  input  logic [9:0]   pk_index,
  output logic [W-1:0] pk_best_value,
  output logic [9:0]   pk_best_index
);

  localparam int L_PHASOR = 3;
  localparam int L_PEAK = 2;

  albatross_phasor #(
    .W (W)
  ) u_phasor (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (ph_valid),
    .in_phase  (ph_phase),
    .in_ref    (ph_ref),
    .out_valid (ph_out_valid),
    .out_re    (ph_re),
    .out_im    (ph_im)
  );

  albatross_peak #(
    .W (W)
  ) u_peak (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (pk_clear),
    .in_valid   (pk_valid),
    .in_value   (pk_value),
    .in_index   (pk_index),
    .best_value (pk_best_value),
    .best_index (pk_best_index)
  );

endmodule
