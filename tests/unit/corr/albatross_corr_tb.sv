// Correlator unit testbench: sine table over every angle, phasor and peak streams against model vectors

module albatross_corr_tb;
  timeunit 1ns;
  timeprecision 1ps;

  parameter int W = 16;
  parameter int PHASOR_LATENCY = 3;
  parameter int PEAK_LATENCY = 2;

  localparam int IDLE = 0;
  localparam int CLEAR = 1;
  localparam int POINT = 2;
  localparam int CLEAR_POINT = 3;
  localparam int CHECK = 4;
  localparam int RESET = 5;
  localparam int RESET_CYCLES = 3;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ph_valid = 1'b0;
  logic [15:0]  ph_phase = '0;
  logic [15:0]  ph_ref = '0;
  logic         ph_out_valid;
  logic [W-1:0] ph_re;
  logic [W-1:0] ph_im;
  logic         pk_clear = 1'b0;
  logic         pk_valid = 1'b0;
  logic [W-1:0] pk_value = '0;
  logic [9:0]   pk_index = '0;
  logic [W-1:0] pk_best_value;
  logic [9:0]   pk_best_index;

  albatross_corr #(
    .W (W)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ph_valid      (ph_valid),
    .ph_phase      (ph_phase),
    .ph_ref        (ph_ref),
    .ph_out_valid  (ph_out_valid),
    .ph_re         (ph_re),
    .ph_im         (ph_im),
    .pk_clear      (pk_clear),
    .pk_valid      (pk_valid),
    .pk_value      (pk_value),
    .pk_index      (pk_index),
    .pk_best_value (pk_best_value),
    .pk_best_index (pk_best_index)
  );

  always #5 clk = ~clk;

  int errors = 0;
  string folder;

  // sine table, every angle
  logic [7:0]  table_angle = '0;
  logic [15:0] table_sin;
  logic [15:0] table_cos;
  int          table_checked = 0;
  bit          table_done = 1'b0;

  albatross_sine_table u_table (
    .angle     (table_angle),
    .sin_value (table_sin),
    .cos_value (table_cos)
  );

  initial begin
    int fd;
    logic [7:0] angle;
    logic [15:0] sin_expected, cos_expected;
    if (!$value$plusargs("vectors=%s", folder)) $fatal(1, "no +vectors= folder");
    fd = $fopen({folder, "/sine.hex"}, "r");
    if (fd == 0) $fatal(1, "cannot open sine.hex");
    while ($fscanf(fd, "%h %h %h\n", angle, sin_expected, cos_expected) == 3) begin
      table_angle = angle;
      #1;
      if (table_sin !== sin_expected || table_cos !== cos_expected) begin
        errors++;
        $error("table angle %0d: sin %0d cos %0d, expected %0d %0d", angle,
               $signed(table_sin), $signed(table_cos), $signed(sin_expected), $signed(cos_expected));
      end
      table_checked++;
    end
    $fclose(fd);
    table_done = 1'b1;
  end

  // phasor vectors
  logic [15:0] vec_phase [$];
  logic [15:0] vec_ref [$];
  logic [15:0] vec_re [$];
  logic [15:0] vec_im [$];

  // peak events
  int ev_op [$];
  int ev_value [$];
  int ev_index [$];
  int ev_best_value [$];
  int ev_best_index [$];
  bit loaded = 1'b0;

  initial begin
    int fd;
    logic [15:0] phase, reference, re, im;
    int op, value, index, best_value, best_index;
    wait (folder.len() != 0);
    fd = $fopen({folder, "/phasor.hex"}, "r");
    if (fd == 0) $fatal(1, "cannot open phasor.hex");
    while ($fscanf(fd, "%h %h %h %h\n", phase, reference, re, im) == 4) begin
      vec_phase.push_back(phase);
      vec_ref.push_back(reference);
      vec_re.push_back(re);
      vec_im.push_back(im);
    end
    $fclose(fd);
    fd = $fopen({folder, "/peak.txt"}, "r");
    if (fd == 0) $fatal(1, "cannot open peak.txt");
    while ($fscanf(fd, "%d %d %d %d %d\n", op, value, index, best_value, best_index) == 5) begin
      ev_op.push_back(op);
      ev_value.push_back(value);
      ev_index.push_back(index);
      ev_best_value.push_back(best_value);
      ev_best_index.push_back(best_index);
    end
    $fclose(fd);
    if (vec_phase.size() == 0 || ev_op.size() == 0) $fatal(1, "empty vector files in %s", folder);
    loaded = 1'b1;
  end

  // scoreboards
  int ph_sent [$];
  int ph_sent_cycle [$];
  int pk_due_cycle [$];
  int pk_due_value [$];
  int pk_due_index [$];
  int cycle = 0;
  int ph_next = 0;
  int ph_checked = 0;
  int ev_next = 0;
  int pk_checked = 0;
  int last_point_cycle = 0;
  int reset_left = RESET_CYCLES;
  int resets = 0;

  always @(posedge clk) cycle <= cycle + 1;

  always @(negedge clk) begin
    if (loaded) begin
      // phasor outputs
      if (!rst_n) begin
        if (ph_out_valid !== 1'b0) begin
          errors++;
          $error("ph_out_valid %b during reset, cycle %0d", ph_out_valid, cycle);
        end
      end else if (ph_out_valid === 1'b1) begin
        if (ph_sent.size() == 0) begin
          errors++;
          $error("unexpected ph_out_valid at cycle %0d", cycle);
        end else begin
          int n;
          int issued;
          n = ph_sent.pop_front();
          issued = ph_sent_cycle.pop_front();
          if (cycle - issued != PHASOR_LATENCY) begin
            errors++;
            $error("phasor %0d came out after %0d cycles", n, cycle - issued);
          end
          if (ph_re !== vec_re[n][W-1:0] || ph_im !== vec_im[n][W-1:0]) begin
            errors++;
            if (errors < 20) begin
              $error("phasor %0d (ref %h, phase %h): got %h %h, expected %h %h", n,
                     vec_ref[n], vec_phase[n], ph_re, ph_im, vec_re[n][W-1:0], vec_im[n][W-1:0]);
            end
          end
          ph_checked++;
        end
      end else begin
        if (ph_out_valid !== 1'b0) begin
          errors++;
          $error("ph_out_valid is %b at cycle %0d", ph_out_valid, cycle);
        end
        if (ph_sent_cycle.size() != 0 && cycle - ph_sent_cycle[0] >= PHASOR_LATENCY) begin
          errors++;
          $error("phasor %0d missing at cycle %0d", ph_sent[0], cycle);
          void'(ph_sent.pop_front());
          void'(ph_sent_cycle.pop_front());
        end
      end

      // peak outputs due this cycle
      while (pk_due_cycle.size() != 0 && pk_due_cycle[0] <= cycle) begin
        int due;
        int best_value;
        int best_index;
        due = pk_due_cycle.pop_front();
        best_value = pk_due_value.pop_front();
        best_index = pk_due_index.pop_front();
        if (due != cycle || $signed(pk_best_value) != best_value || int'(pk_best_index) != best_index) begin
          errors++;
          if (errors < 20) begin
            $error("peak at cycle %0d (due %0d): got %0d at %0d, expected %0d at %0d", cycle, due,
                   $signed(pk_best_value), pk_best_index, best_value, best_index);
          end
        end
        pk_checked++;
      end
      if (!rst_n && (pk_best_value !== '0 || pk_best_index !== '0)) begin
        errors++;
        $error("peak result not cleared by reset at cycle %0d", cycle);
      end

      // reset from the start, and again where the peak events ask for it
      if (!rst_n) begin
        if (reset_left > 0) begin
          reset_left--;
        end else begin
          rst_n = 1'b1;
        end
      end else if (ev_next < ev_op.size() && ev_op[ev_next] == RESET) begin
        ev_next++;
        resets++;
        rst_n = 1'b0;
        reset_left = RESET_CYCLES - 1;
        if (ph_sent.size() != 0) ph_next = ph_sent[0];
        ph_sent.delete();
        ph_sent_cycle.delete();
      end

      // phasor inputs, with random gaps and junk on idle cycles
      if (rst_n && ph_next < vec_phase.size() && $urandom_range(3) != 0) begin
        ph_valid = 1'b1;
        ph_phase = vec_phase[ph_next];
        ph_ref = vec_ref[ph_next];
        ph_sent.push_back(ph_next);
        ph_sent_cycle.push_back(cycle);
        ph_next++;
      end else begin
        ph_valid = 1'b0;
        ph_phase = 16'($urandom);
        ph_ref = 16'($urandom);
      end

      // peak inputs: checks take no cycle, every other event takes one
      pk_clear = 1'b0;
      pk_valid = 1'b0;
      pk_value = W'($urandom);
      pk_index = 10'($urandom);
      if (rst_n) begin
        while (ev_next < ev_op.size() && ev_op[ev_next] == CHECK) begin
          for (int hold = 0; hold < 2; hold++) begin
            pk_due_cycle.push_back(last_point_cycle + PEAK_LATENCY + hold);
            pk_due_value.push_back(ev_best_value[ev_next]);
            pk_due_index.push_back(ev_best_index[ev_next]);
          end
          ev_next++;
        end
        if (ev_next < ev_op.size() && ev_op[ev_next] != RESET) begin
          case (ev_op[ev_next])
            IDLE: begin
              pk_value = W'(ev_value[ev_next]);
              pk_index = 10'(ev_index[ev_next]);
            end
            CLEAR: pk_clear = 1'b1;
            POINT, CLEAR_POINT: begin
              pk_clear = (ev_op[ev_next] == CLEAR_POINT);
              pk_valid = 1'b1;
              pk_value = W'(ev_value[ev_next]);
              pk_index = 10'(ev_index[ev_next]);
              last_point_cycle = cycle;
              pk_due_cycle.push_back(cycle + PEAK_LATENCY);
              pk_due_value.push_back(ev_best_value[ev_next]);
              pk_due_index.push_back(ev_best_index[ev_next]);
            end
            default: $fatal(1, "bad peak event %0d", ev_op[ev_next]);
          endcase
          ev_next++;
        end
      end
    end
  end

  initial begin
    if (dut.L_PHASOR != PHASOR_LATENCY) $fatal(1, "L_PHASOR is %0d", dut.L_PHASOR);
    if (dut.L_PEAK != PEAK_LATENCY) $fatal(1, "L_PEAK is %0d", dut.L_PEAK);
    if (dut.u_phasor.L_PHASOR != PHASOR_LATENCY) $fatal(1, "u_phasor.L_PHASOR is %0d", dut.u_phasor.L_PHASOR);
    if (dut.u_peak.L_PEAK != PEAK_LATENCY) $fatal(1, "u_peak.L_PEAK is %0d", dut.u_peak.L_PEAK);
    wait (loaded && table_done);
    wait (ph_next == vec_phase.size() && ph_sent.size() == 0 && ev_next == ev_op.size()
          && pk_due_cycle.size() == 0);
    repeat (4) @(negedge clk);
    if (table_checked != 256) begin
      errors++;
      $error("checked %0d table angles", table_checked);
    end
    if (ph_checked != vec_phase.size()) begin
      errors++;
      $error("checked %0d of %0d phasors", ph_checked, vec_phase.size());
    end
    if (resets == 0) begin
      errors++;
      $error("no reset in the peak events");
    end
    if (errors != 0) $fatal(1, "FAIL corr W=%0d: %0d errors", W, errors);
    $display("PASS corr W=%0d: %0d table angles, %0d phasors and %0d peak results bit-exact, %0d reset in mid-pass",
             W, table_checked, ph_checked, pk_checked, resets);
    $finish;
  end

endmodule
