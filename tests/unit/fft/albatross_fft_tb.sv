// FFT unit testbench: passes of model vectors, drains, idle frames and a reset in mid-pass

module albatross_fft_tb;
  timeunit 1ns;
  timeprecision 1ps;

  parameter int W = 16;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         start = 1'b0;
  logic         inverse = 1'b0;
  logic         in_valid = 1'b0;
  logic [W-1:0] in_re = '0;
  logic [W-1:0] in_im = '0;
  logic         out_valid;
  logic [4:0]   out_index;
  logic [W-1:0] out_re;
  logic [W-1:0] out_im;

  albatross_fft #(
    .W (W)
  ) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start),
    .inverse   (inverse),
    .in_valid  (in_valid),
    .in_re     (in_re),
    .in_im     (in_im),
    .out_valid (out_valid),
    .out_index (out_index),
    .out_re    (out_re),
    .out_im    (out_im)
  );

  always #5 clk = ~clk;

  // expected outputs by cycle
  bit          expect_valid [int];
  logic [4:0]  expect_index [int];
  logic [15:0] expect_re [int];
  logic [15:0] expect_im [int];

  int cycle = 0;
  int latency;
  int errors = 0;
  int checked = 0;
  int frames_checked = 0;
  int passes_driven = 0;
  bit in_reset = 1'b1;
  bit release_pending = 1'b0;

  // Compares the outputs of the current cycle; called once a cycle at the
  // falling edge, before the inputs change.
  task automatic check_outputs();
    if (expect_valid.exists(cycle)) begin
      if (out_valid !== 1'b1 || out_index !== expect_index[cycle] ||
          out_re !== expect_re[cycle][W-1:0] || out_im !== expect_im[cycle][W-1:0]) begin
        errors++;
        if (errors < 20) begin
          $error("cycle %0d: got valid %b index %0d (%h, %h), expected index %0d (%h, %h)",
                 cycle, out_valid, out_index, out_re, out_im, expect_index[cycle],
                 expect_re[cycle][W-1:0], expect_im[cycle][W-1:0]);
        end
      end
      checked++;
      if (expect_index[cycle] == 5'd31) frames_checked++;
      expect_valid.delete(cycle);
      expect_index.delete(cycle);
      expect_re.delete(cycle);
      expect_im.delete(cycle);
    end else if (out_valid !== 1'b0 && !(in_reset && $isunknown(out_valid))) begin
      errors++;
      if (errors < 20) $error("cycle %0d: out_valid is %b, expected 0", cycle, out_valid);
    end
  endtask

  task automatic next_cycle();
    @(negedge clk);
    cycle++;
    check_outputs();
  endtask

  task automatic drive_idle(bit change_direction);
    start = 1'b0;
    in_valid = 1'b0;
    in_re = W'($urandom);
    in_im = W'($urandom);
    if (change_direction) inverse = 1'($urandom);
  endtask

  initial begin
    string path;
    string line;
    int fd;
    int status;
    int pass_inverse;
    int pass_frames;
    int pass_extra;
    int pass_reset;
    int valid;
    int point;
    logic [15:0] re, im, result_re, result_im;

    latency = dut.L_FFT;
    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "no +vectors= file");
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "cannot open %s", path);

    // reset
    repeat (4) begin
      next_cycle();
      drive_idle(1'b1);
    end
    rst_n = 1'b1;
    in_reset = 1'b0;

    forever begin
      status = $fgets(line, fd);
      if (status == 0) $fatal(1, "vector file ends without 'end'");
      if (line.substr(0, 2) == "end") break;
      if ($sscanf(line, "pass %d %d %d %d", pass_inverse, pass_frames, pass_extra, pass_reset) != 4) begin
        $fatal(1, "bad pass line: %s", line);
      end
      passes_driven++;

      // points of the pass, start with the first
      for (point = 0; point < 32 * pass_frames; point++) begin
        status = $fgets(line, fd);
        if ($sscanf(line, "%d %h %h %h %h", valid, re, im, result_re, result_im) != 5) begin
          $fatal(1, "bad point line: %s", line);
        end
        if (pass_reset >= 0 && point > pass_reset) begin
          continue;
        end
        next_cycle();
        if (release_pending) begin
          rst_n = 1'b1;
          release_pending = 1'b0;
        end
        if (point == pass_reset) begin
          rst_n = 1'b0;
          foreach (expect_valid[c]) begin
            expect_index.delete(c);
            expect_re.delete(c);
            expect_im.delete(c);
          end
          expect_valid.delete();
          drive_idle(1'b0);
          next_cycle();
          continue;
        end
        start = (point == 0);
        inverse = pass_inverse[0];
        in_valid = valid[0];
        in_re = re[W-1:0];
        in_im = im[W-1:0];
        if (valid != 0) begin
          expect_valid[cycle + latency] = 1'b1;
          expect_index[cycle + latency] = 5'(point);
          expect_re[cycle + latency] = result_re;
          expect_im[cycle + latency] = result_im;
        end
      end

      // The next start comes latency + extra cycles after the last point, or
      // after a reset in the first cycle that it ends.
      if (pass_reset >= 0) begin
        release_pending = 1'b1;
        continue;
      end
      for (int i = 0; i < latency - 1 + pass_extra; i++) begin
        next_cycle();
        drive_idle(1'b1);
      end
    end
    $fclose(fd);

    while (expect_valid.size() != 0) begin
      next_cycle();
      drive_idle(1'b1);
    end
    repeat (4) begin
      next_cycle();
      drive_idle(1'b1);
    end

    $display("FFT W=%0d latency %0d: %0d passes, %0d whole frames, %0d points checked, %0d errors",
             W, latency, passes_driven, frames_checked, checked, errors);
    if (errors != 0 || checked == 0) $fatal(1, "FFT unit test failed");
    $finish;
  end

endmodule
