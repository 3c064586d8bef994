// Two-flop reset synchronizer, assertion and release both taken on clk

module albatross_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  // The port is sampled like data, with no reset on the chain, so that the
  // reset reaches the logic only just after a clock edge and never between
  // edges, where it would change a registered output that the other side
  // may already have sampled.
  logic [1:0] sync_q;

  always_ff @(posedge clk) begin
    sync_q[0] <= rst_n;
    sync_q[1] <= sync_q[0];
  end

  // scan bypass
  assign rst_sync_n = scan_mode ? rst_n : sync_q[1];

endmodule
