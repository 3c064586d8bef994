// Scan chain output held at 0 outside scan mode

module albatross_scan_out_gate (
  input  logic scan_mode,
  input  logic chain_tail,
  output logic scan_out
);

  sky130_fd_sc_hd__and2_2 u_and (
    .A (scan_mode),
    .B (chain_tail),
    .X (scan_out)
  );

endmodule
