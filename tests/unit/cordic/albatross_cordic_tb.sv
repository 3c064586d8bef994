// CORDIC unit testbench: streams model vectors with random gaps and a reset in mid-traffic

module albatross_cordic_tb;
  timeunit 1ns;
  timeprecision 1ps;

  parameter int W = 16;
  parameter int LATENCY = 10;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic [W-1:0] in_x = '0;
  logic [W-1:0] in_y = '0;
  logic         out_valid;
  logic [15:0]  out_mag;
  logic [15:0]  out_phase;

  albatross_cordic #(
    .W (W)
  ) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_x      (in_x),
    .in_y      (in_y),
    .out_valid (out_valid),
    .out_mag   (out_mag),
    .out_phase (out_phase)
  );

  always #5 clk = ~clk;

  // vectors
  logic [15:0] vec_x [$];
  logic [15:0] vec_y [$];
  logic [15:0] vec_mag [$];
  logic [15:0] vec_phase [$];

  initial begin
    string path;
    int fd;
    logic [15:0] x, y, mag, phase;
    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "no +vectors= file");
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "cannot open %s", path);
    while ($fscanf(fd, "%h %h %h %h\n", x, y, mag, phase) == 4) begin
      vec_x.push_back(x);
      vec_y.push_back(y);
      vec_mag.push_back(mag);
      vec_phase.push_back(phase);
    end
    $fclose(fd);
    if (vec_x.size() == 0) $fatal(1, "no vectors in %s", path);
  end

  // scoreboard of vector numbers and their input cycles
  int sent_vector [$];
  int sent_cycle [$];
  int cycle = 0;
  int next_vector = 0;
  int checked = 0;
  int errors = 0;
  int reset_at = -1;
  bit in_reset = 1'b1;

  always @(posedge clk) cycle <= cycle + 1;

  always @(negedge clk) begin
    // outputs of this cycle
    if (in_reset) begin
      if (out_valid !== 1'b0) begin
        errors++;
        $error("out_valid %b during reset, cycle %0d", out_valid, cycle);
      end
    end else if (out_valid === 1'b1) begin
      if (sent_vector.size() == 0) begin
        errors++;
        $error("unexpected out_valid at cycle %0d", cycle);
      end else begin
        int n;
        int issued;
        n = sent_vector.pop_front();
        issued = sent_cycle.pop_front();
        if (cycle - issued != LATENCY) begin
          errors++;
          $error("vector %0d came out after %0d cycles", n, cycle - issued);
        end
        if (out_mag !== vec_mag[n] || out_phase !== vec_phase[n]) begin
          errors++;
          if (errors < 20) begin
            $error("vector %0d (x %h, y %h): got mag %h phase %h, expected %h %h",
                   n, vec_x[n], vec_y[n], out_mag, out_phase, vec_mag[n], vec_phase[n]);
          end
        end
        checked++;
      end
    end else begin
      if (out_valid !== 1'b0) begin
        errors++;
        $error("out_valid is %b at cycle %0d", out_valid, cycle);
      end
      if (sent_cycle.size() != 0 && cycle - sent_cycle[0] >= LATENCY) begin
        errors++;
        $error("vector %0d missing at cycle %0d", sent_vector[0], cycle);
        void'(sent_vector.pop_front());
        void'(sent_cycle.pop_front());
      end
    end

    // reset in mid-traffic: vectors in flight are dropped and sent again
    if (!in_reset && reset_at < 0 && next_vector == vec_x.size() / 2) begin
      reset_at = cycle;
      rst_n = 1'b0;
      in_reset = 1'b1;
      if (sent_vector.size() != 0) next_vector = sent_vector[0];
      sent_vector.delete();
      sent_cycle.delete();
    end else if (in_reset && cycle >= 3 && (reset_at < 0 || cycle >= reset_at + 3)) begin
      rst_n = 1'b1;
      in_reset = 1'b0;
    end

    // inputs for this cycle, with random gaps and junk data on idle cycles
    if (!in_reset && next_vector < vec_x.size() && $urandom_range(3) != 0) begin
      in_valid = 1'b1;
      in_x = vec_x[next_vector][W-1:0];
      in_y = vec_y[next_vector][W-1:0];
      sent_vector.push_back(next_vector);
      sent_cycle.push_back(cycle);
      next_vector++;
    end else begin
      in_valid = 1'b0;
      in_x = W'($urandom);
      in_y = W'($urandom);
    end
  end

  initial begin
    if (dut.L_CORDIC != LATENCY) $fatal(1, "L_CORDIC is %0d, expected %0d", dut.L_CORDIC, LATENCY);
    wait (vec_x.size() != 0);
    wait (next_vector == vec_x.size() && sent_vector.size() == 0);
    repeat (LATENCY + 2) @(negedge clk);
    if (checked != vec_x.size()) begin
      errors++;
      $error("checked %0d of %0d vectors", checked, vec_x.size());
    end
    if (errors != 0) $fatal(1, "FAIL cordic W=%0d: %0d errors in %0d vectors", W, errors, checked);
    $display("PASS cordic W=%0d: %0d vectors bit-exact, reset at cycle %0d", W, checked, reset_at);
    $finish;
  end

endmodule
