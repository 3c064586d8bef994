// SRAM wrapper, single and dual port: macro clock pulses against chip selects under directed and random requests
`timescale 1ns/1ps

module albatross_macro_clocks_tb;

  localparam realtime PERIOD = 13.333;
  localparam int RANDOM_CYCLES = 2000;
  localparam int RESETS = 16;

  logic clk = 1'b0;

  always #(PERIOD / 2) clk = !clk;

  // requests of the two wrappers, index 0 single port and 1 dual port
  logic       rst_n = 1'b0;
  logic [1:0] rd0 = '0;
  logic [1:0] wr0 = '0;
  logic [1:0] rd1 = '0;
  logic [7:0] addr = '0;
  logic [31:0] single_dout0;
  logic [31:0] single_dout1;
  logic [31:0] dual_dout0;
  logic [31:0] dual_dout1;

  albatross_sram #(
    .DUAL_PORT (1'b0)
  ) u_single (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (1'b0),
    .scan_en   (1'b0),
    .rd0       (rd0[0]),
    .wr0       (wr0[0]),
    .addr0     (addr),
    .wmask0    (4'hF),
    .din0      ({4{addr}}),
    .rd1       (rd1[0]),
    .addr1     (~addr),
    .dout0     (single_dout0),
    .dout1     (single_dout1)
  );

  albatross_sram #(
    .DUAL_PORT (1'b1)
  ) u_dual (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (1'b0),
    .scan_en   (1'b0),
    .rd0       (rd0[1]),
    .wr0       (wr0[1]),
    .addr0     (addr),
    .wmask0    (4'hF),
    .din0      ({4{addr}}),
    .rd1       (rd1[1]),
    .addr1     (~addr),
    .dout0     (dual_dout0),
    .dout1     (dual_dout1)
  );

  // checkers on the macro pins
  albatross_macro_clock_check #(
    .NAME      ("u_single"),
    .DUAL_PORT (1'b0)
  ) u_clocks_single (
    .clk         (u_single.clk),
    .rst_n       (u_single.rst_n),
    .other_rst_n (1'b1),
    .clk0        (u_single.u_macro.clk0),
    .csb0        (u_single.u_macro.csb0),
    .web0        (u_single.u_macro.web0),
    .clk1        (u_single.u_macro.clk1),
    .csb1        (u_single.u_macro.csb1)
  );

  albatross_macro_clock_check #(
    .NAME      ("u_dual"),
    .DUAL_PORT (1'b1)
  ) u_clocks_dual (
    .clk         (u_dual.clk),
    .rst_n       (u_dual.rst_n),
    .other_rst_n (1'b1),
    .clk0        (u_dual.u_macro.clk0),
    .csb0        (u_dual.u_macro.csb0),
    .web0        (u_dual.u_macro.web0),
    .clk1        (u_dual.u_macro.clk1),
    .csb1        (u_dual.u_macro.csb1)
  );

  // Requests change just after the rising edge, as they would from the
  // core's registers.
  task automatic next_cycle();
    @(posedge clk);
    #(PERIOD / 10);
  endtask

  task automatic request(input bit read0, input bit write0, input bit read1);
    rd0 = {2{read0}};
    wr0 = {2{write0}};
    rd1 = {2{read1}};
    addr = addr + 8'd1;
  endtask

  task automatic idle(input int cycles);
    request(1'b0, 1'b0, 1'b0);
    repeat (cycles) next_cycle();
  endtask

  // one cycle of requests, then idle
  task automatic single_access(input bit read0, input bit write0, input bit read1);
    request(read0, write0, read1);
    next_cycle();
    idle(20);
  endtask

  task automatic burst(input int cycles, input bit read0, input bit write0, input bit read1);
    request(read0, write0, read1);
    repeat (cycles) next_cycle();
    idle(20);
  endtask

  // the two wrappers draw their own requests at a density in percent
  task automatic random_requests(input int density);
    for (int index = 0; index < 2; index++) begin
      rd0[index] = $urandom_range(99) < density;
      wr0[index] = !rd0[index] && $urandom_range(99) < density;
      rd1[index] = $urandom_range(99) < density;
    end
    addr = 8'($urandom);
  endtask

  // An asynchronous reset asserted and released at a random point of the
  // cycle, edges included, with random requests on all the while.
  task automatic random_reset();
    int eighths;

    random_requests(60);
    @(posedge clk);
    eighths = $urandom_range(7);
    if (eighths != 0)
      #(PERIOD * eighths / 8.0);
    rst_n = 1'b0;
    repeat ($urandom_range(1, 5)) begin
      next_cycle();
      random_requests(60);
    end
    @(posedge clk);
    eighths = $urandom_range(7);
    if (eighths != 0)
      #(PERIOD * eighths / 8.0);
    rst_n = 1'b1;
    repeat ($urandom_range(1, 40)) begin
      next_cycle();
      random_requests(60);
    end
  endtask

  int seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // requests during the first reset, and in the first cycle after it
    repeat (4) begin
      next_cycle();
      request(1'b1, 1'b0, 1'b1);
    end
    request(1'b0, 1'b1, 1'b1);
    rst_n = 1'b1;
    next_cycle();
    idle(20);

    // isolated accesses on each port
    single_access(1'b0, 1'b1, 1'b0);
    single_access(1'b1, 1'b0, 1'b0);
    single_access(1'b0, 1'b0, 1'b1);
    single_access(1'b0, 1'b1, 1'b1);
    single_access(1'b1, 1'b0, 1'b1);

    // back to back, each port alone and both together
    burst(8, 1'b0, 1'b1, 1'b0);
    burst(8, 1'b1, 1'b0, 1'b0);
    burst(8, 1'b0, 1'b0, 1'b1);
    burst(8, 1'b1, 1'b0, 1'b1);
    burst(2, 1'b0, 1'b1, 1'b1);

    // one on and one or two off
    for (int gap = 1; gap <= 2; gap++)
      repeat (8) begin
        request(1'b1, 1'b0, 1'b1);
        next_cycle();
        idle(gap);
        request(1'b0, 1'b1, 1'b0);
        next_cycle();
        idle(gap);
      end

    // random traffic, sparse to dense, with idle stretches
    for (int cycle = 0; cycle < RANDOM_CYCLES; cycle++) begin
      if ((cycle / 100) % 5 == 4)
        request(1'b0, 1'b0, 1'b0);
      else
        random_requests(((cycle / 100) % 5) * 30);
      next_cycle();
    end

    // resets in the middle of traffic
    repeat (RESETS)
      random_reset();
    idle(40);
    @(negedge clk);
    #1;

    finish_test();
  end

  // no mismatch, and every kind of access on each port
  task automatic finish_test();
    longint errors;
    string missing;

    errors = u_clocks_single.u_port0.errors + u_clocks_single.u_port1.errors + u_clocks_dual.u_port0.errors
           + u_clocks_dual.u_port1.errors;
    missing = {u_clocks_single.u_port0.missing_kinds(), u_clocks_single.u_port1.missing_kinds(),
               u_clocks_dual.u_port0.missing_kinds(), u_clocks_dual.u_port1.missing_kinds()};
    if (errors != 0 || missing != "") begin
      $display("FAIL macro_clocks wrapper: seed %0d, %0d mismatches, accesses missing:%s", seed, errors,
               (missing == "") ? " none" : missing);
      $fatal(1, "macro clocks of the wrapper");
    end
    $display("PASS macro_clocks wrapper: seed %0d, %0d edges", seed, u_clocks_dual.u_port0.edges);
    $finish;
  endtask

endmodule
