// Scan shift harness: plays a stimulus file and records scan_out once a cycle

`timescale 1ns / 1ps

module scan_shift_tb #(
  parameter int CHAINS = 8,
  parameter int PERIOD_NS = 40
);

  logic clock = 1'b0;
  logic scan_enable = 1'b1;
  logic scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // scan_dut wraps the netlist under test and is written with the build
  scan_dut #(.CHAINS(CHAINS)) dut (
    .clock(clock),
    .scan_enable(scan_enable),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // A stimulus word is {clock running, scan_mode, scan_in}. The rising edge
  // opens a cycle, scan_in and scan_mode change a quarter period later, the
  // falling edge follows at half a period and scan_out is sampled at three
  // quarters.
  initial begin
    string stimulus_path;
    string response_path;
    int stimulus_file;
    int response_file;
    logic [CHAINS+1:0] word;
    logic [CHAINS+1:0] stimulus [$];

    if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("response=%s", response_path))
      $fatal(1, "scan harness: +stimulus= and +response= are needed");
    stimulus_file = $fopen(stimulus_path, "r");
    if (stimulus_file == 0)
      $fatal(1, "scan harness: cannot open %s", stimulus_path);
    while ($fscanf(stimulus_file, "%h\n", word) == 1)
      stimulus.push_back(word);
    $fclose(stimulus_file);
    if (stimulus.size() == 0)
      $fatal(1, "scan harness: empty stimulus %s", stimulus_path);
    response_file = $fopen(response_path, "w");
    if (response_file == 0)
      $fatal(1, "scan harness: cannot write %s", response_path);

    #(PERIOD_NS);
    foreach (stimulus[cycle]) begin
      if (stimulus[cycle][CHAINS+1])
        clock = 1'b1;
      #(PERIOD_NS / 4.0);
      scan_mode = stimulus[cycle][CHAINS];
      scan_in = stimulus[cycle][CHAINS-1:0];
      #(PERIOD_NS / 4.0);
      clock = 1'b0;
      #(PERIOD_NS / 4.0);
      $fdisplay(response_file, "%0d %h", cycle, scan_out);
      #(PERIOD_NS / 4.0);
    end
    $fdisplay(response_file, "end %0d", stimulus.size());
    $fclose(response_file);
    $finish;
  end

endmodule
