// Resampler unit testbench: behavioural macros with the wrapper read timing, stimulus and model results from gen_vectors.py

module albatross_resamp_tb;
  timeunit 1ns;
  timeprecision 1ps;

  parameter int W = 16;
  parameter int L_RESAMP = 20;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic [1:0]        mode = '0;
  logic              emphasis = 1'b0;
  logic              window = 1'b0;
  logic signed [4:0] rot_bin = '0;
  logic signed [4:0] scale_bin = '0;
  logic              slot = 1'b0;
  logic              in_valid = 1'b0;
  logic [4:0]        in_row = '0;
  logic [4:0]        in_col = '0;
  logic              mag_rd;
  logic              pix_rd0;
  logic              pix_rd1;
  logic [7:0]        address [8];
  logic [31:0]       dout [8];
  logic              out_valid;
  logic [W-1:0]      out_re;

  // ports 0..7: mag0 port 0, mag0 port 1, mag1 port 0, mag1 port 1, then pix0 and pix1 alike
  albatross_resamp #(
    .W (W)
  ) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .mode       (mode),
    .emphasis   (emphasis),
    .window     (window),
    .rot_bin    (rot_bin),
    .scale_bin  (scale_bin),
    .slot       (slot),
    .in_valid   (in_valid),
    .in_row     (in_row),
    .in_col     (in_col),
    .mag_rd     (mag_rd),
    .mag0_addr0 (address[0]),
    .mag0_addr1 (address[1]),
    .mag1_addr0 (address[2]),
    .mag1_addr1 (address[3]),
    .pix_rd0    (pix_rd0),
    .pix_rd1    (pix_rd1),
    .pix0_addr0 (address[4]),
    .pix0_addr1 (address[5]),
    .pix1_addr0 (address[6]),
    .pix1_addr1 (address[7]),
    .mag0_dout0 (dout[0]),
    .mag0_dout1 (dout[1]),
    .mag1_dout0 (dout[2]),
    .mag1_dout1 (dout[3]),
    .pix0_dout0 (dout[4]),
    .pix0_dout1 (dout[5]),
    .pix1_dout0 (dout[6]),
    .pix1_dout1 (dout[7]),
    .out_valid  (out_valid),
    .out_re     (out_re)
  );

  always #5 clk = ~clk;

  // Behavioural macros. The wrapper registers the request at edge t+1, the
  // macro latches it at edge t+2, and the capture register loads the word at
  // edge t+3 and holds it until the next read.
  logic [31:0] mag0_memory [256];
  logic [31:0] mag1_memory [256];
  logic [31:0] pix0_memory [256];
  logic [31:0] pix1_memory [256];
  logic        read [8];
  logic        wrapper_read [8];
  logic [7:0]  wrapper_address [8];
  logic        macro_read [8];
  logic [7:0]  macro_address [8];

  always_comb begin
    for (int port = 0; port < 8; port++) begin
      if (port < 4) begin
        read[port] = mag_rd;
      end else begin
        read[port] = port[0] ? pix_rd1 : pix_rd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < 8; port++) begin
      wrapper_read[port] <= read[port];
      wrapper_address[port] <= address[port];
      macro_read[port] <= wrapper_read[port];
      macro_address[port] <= wrapper_address[port];
      if (macro_read[port]) begin
        case (port / 2)
          0: dout[port] <= mag0_memory[macro_address[port]];
          1: dout[port] <= mag1_memory[macro_address[port]];
          2: dout[port] <= pix0_memory[macro_address[port]];
          default: dout[port] <= pix1_memory[macro_address[port]];
        endcase
      end
    end
  end

  // stimulus and expected results
  string       directory;
  int          stimulus;
  int          cycle = 0;
  int          due [$];
  logic [15:0] expected [$];
  int          passed = 0;
  int          failed = 0;
  int          protocol_errors = 0;
  bit          done = 1'b0;

  initial begin
    if (!$value$plusargs("vectors=%s", directory)) begin
      $fatal(1, "no +vectors=DIR");
    end
    $readmemh({directory, "/mag0.hex"}, mag0_memory);
    $readmemh({directory, "/mag1.hex"}, mag1_memory);
    $readmemh({directory, "/pix0.hex"}, pix0_memory);
    $readmemh({directory, "/pix1.hex"}, pix1_memory);
    for (int port = 0; port < 8; port++) begin
      dout[port] = 32'hdead_beef;
    end
    stimulus = $fopen({directory, "/stimulus.txt"}, "r");
    if (stimulus == 0) begin
      $fatal(1, "cannot open %s/stimulus.txt", directory);
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
  end

  // inputs change and outputs are checked at the falling edge
  always @(negedge clk) begin
    int   fields;
    int   valid_value;
    int   mode_value;
    int   emphasis_value;
    int   window_value;
    int   rot_value;
    int   scale_value;
    int   slot_value;
    int   row_value;
    int   col_value;
    logic [15:0] value;

    if (rst_n && !done) begin
      cycle++;

      // output of the point given L_RESAMP cycles ago
      if (out_valid) begin
        if (due.size() == 0 || due[0] != cycle) begin
          $error("cycle %0d: out_valid without a point due", cycle);
          protocol_errors++;
        end else begin
          void'(due.pop_front());
          value = expected.pop_front();
          if (out_re == value[W-1:0]) begin
            passed++;
          end else begin
            if (failed < 20) begin
              $error("cycle %0d: out_re %0d, model %0d", cycle, $signed(out_re), $signed(value[W-1:0]));
            end
            failed++;
          end
        end
      end else if (due.size() != 0 && due[0] <= cycle) begin
        $error("cycle %0d: no out_valid for the point due", cycle);
        protocol_errors++;
        void'(due.pop_front());
        void'(expected.pop_front());
      end

      // next stimulus line
      fields = $fscanf(stimulus, "%d %d %d %d %d %d %d %d %d %h\n", valid_value, mode_value, emphasis_value,
                       window_value, rot_value, scale_value, slot_value, row_value, col_value, value);
      if (fields == 10) begin
        in_valid = valid_value[0];
        mode = mode_value[1:0];
        emphasis = emphasis_value[0];
        window = window_value[0];
        rot_bin = rot_value[4:0];
        scale_bin = scale_value[4:0];
        slot = slot_value[0];
        in_row = row_value[4:0];
        in_col = col_value[4:0];
        if (in_valid) begin
          due.push_back(cycle + L_RESAMP);
          expected.push_back(value);
        end
      end else begin
        in_valid = 1'b0;
        if (due.size() == 0) begin
          done = 1'b1;
        end
      end
    end
  end

  // Fetch rules. The log-polar fetch uses kx c0 and c0 + 1 <= 15 only, and
  // port 0, whose upper half is used, never reads word 8 (kx 16 and 17).
  // Direct mode keeps off port 0 of the pixel store, which the tile writer
  // owns, and each mode reads its own memory.
  always @(negedge clk) begin
    if (rst_n) begin
      if (dut.valid_q[5] && dut.log_polar && (dut.col_int < 0 || dut.col_int + 1 > 15)) begin
        $error("cycle %0d: log-polar fetch at kx %0d and %0d", cycle, dut.col_int, dut.col_int + 1);
        protocol_errors++;
      end
      if (mag_rd && (address[0][3:0] > 4'd7 || address[2][3:0] > 4'd7)) begin
        $error("cycle %0d: magnitude port 0 reads word %0d / %0d", cycle, address[0][3:0], address[2][3:0]);
        protocol_errors++;
      end
      if (mag_rd && (address[1][3:0] > 4'd8 || address[3][3:0] > 4'd8)) begin
        $error("cycle %0d: magnitude port 1 reads word %0d / %0d", cycle, address[1][3:0], address[3][3:0]);
        protocol_errors++;
      end
      if (mag_rd && !dut.log_polar) begin
        $error("cycle %0d: magnitude read outside log-polar mode", cycle);
        protocol_errors++;
      end
      if ((pix_rd0 || pix_rd1) && dut.log_polar) begin
        $error("cycle %0d: pixel read in log-polar mode", cycle);
        protocol_errors++;
      end
      if (pix_rd0 && !dut.warp) begin
        $error("cycle %0d: pixel port 0 read outside warp mode", cycle);
        protocol_errors++;
      end
      for (int port = 4; port < 8; port++) begin
        if ((port[0] ? pix_rd1 : pix_rd0) && address[port][7] != dut.slot_q) begin
          $error("cycle %0d: pixel read outside slot %0d", cycle, dut.slot_q);
          protocol_errors++;
        end
      end
    end
  end

  initial begin
    wait (done);
    $display("resampler W=%0d: %0d points compared with the model, %0d protocol errors", W, passed + failed,
             protocol_errors);
    $display("%0d passed, %0d failed", passed, failed + protocol_errors);
    if (failed != 0 || protocol_errors != 0 || passed == 0) begin
      $fatal(1, "resampler unit test failed");
    end
    $finish;
  end

endmodule
