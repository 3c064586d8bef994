// Unit testbench of the scan output gate, every input pair
`timescale 1ns / 1ps

module albatross_scan_out_gate_tb;

  logic scan_mode;
  logic chain_tail;
  logic scan_out;
  int   errors = 0;

  albatross_scan_out_gate dut (
    .scan_mode  (scan_mode),
    .chain_tail (chain_tail),
    .scan_out   (scan_out)
  );

  // The chain tail reaches the port in scan mode only.
  initial begin
    for (int pair = 0; pair < 4; pair++) begin
      {scan_mode, chain_tail} = 2'(pair);
      #1;
      if (scan_out !== (scan_mode && chain_tail)) begin
        errors++;
        $display("scan_mode %b, chain_tail %b: scan_out %b", scan_mode, chain_tail, scan_out);
      end
    end
    if (errors != 0) $fatal(1, "FAIL scan output gate: %0d of 4 input pairs", errors);
    $display("PASS scan output gate: 4 input pairs");
    $finish;
  end

endmodule
