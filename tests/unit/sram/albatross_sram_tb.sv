// Unit testbench of the SRAM wrapper, single and dual port, with the kit's macro model
`timescale 1ns / 1ps

module albatross_sram_tb;

  localparam realtime PERIOD = 13.333;
  localparam int WORDS = 24;
  localparam int HOLD_CYCLES = 6;
  localparam int TIMEOUT = 2000;

  logic clk = 1'b0;

  always #(PERIOD / 2) clk = !clk;

  logic        rst_n = 1'b0;
  logic        scan_mode = 1'b0;
  logic        rd0 = 1'b0;
  logic        wr0 = 1'b0;
  logic [7:0]  addr0 = '0;
  logic [3:0]  wmask0 = '0;
  logic [31:0] din0 = '0;
  logic        rd1 = 1'b0;
  logic [7:0]  addr1 = '0;
  logic [31:0] single_dout0;
  logic [31:0] single_dout1;
  logic [31:0] dual_dout0;
  logic [31:0] dual_dout1;

  albatross_sram #(
    .DUAL_PORT (1'b0)
  ) u_single (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .scan_en   (1'b0),
    .rd0       (rd0),
    .wr0       (wr0),
    .addr0     (addr0),
    .wmask0    (wmask0),
    .din0      (din0),
    .rd1       (rd1),
    .addr1     (addr1),
    .dout0     (single_dout0),
    .dout1     (single_dout1)
  );

  albatross_sram #(
    .DUAL_PORT (1'b1)
  ) u_dual (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .scan_en   (1'b0),
    .rd0       (rd0),
    .wr0       (wr0),
    .addr0     (addr0),
    .wmask0    (wmask0),
    .din0      (din0),
    .rd1       (rd1),
    .addr1     (addr1),
    .dout0     (dual_dout0),
    .dout1     (dual_dout1)
  );

  // expected contents, the same in both macros
  logic [31:0] expected [256];
  logic [7:0]  addresses [WORDS];
  int          errors = 0;
  int          checks = 0;
  int          seed = 1;
  logic [31:0] held0;
  logic [31:0] held1;

  task automatic check_word(input string what, input logic [31:0] received, input logic [31:0] wanted);
    checks++;
    if (received !== wanted) begin
      errors++;
      $error("%s: %h, expected %h", what, received, wanted);
    end
  endtask

  // One request a cycle, driven on the falling edge. The word is in dout0 or
  // dout1 three cycles after the cycle of its request.
  task automatic idle();
    @(negedge clk);
    rd0 = 1'b0;
    wr0 = 1'b0;
    rd1 = 1'b0;
  endtask

  task automatic write0(input logic [7:0] address, input logic [31:0] data, input logic [3:0] mask);
    @(negedge clk);
    rd0 = 1'b0;
    wr0 = 1'b1;
    rd1 = 1'b0;
    addr0 = address;
    din0 = data;
    wmask0 = mask;
    if (!scan_mode) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (mask[lane]) begin
          expected[address][8*lane +: 8] = data[8*lane +: 8];
        end
      end
    end
  endtask

  task automatic read(input logic [7:0] address0, input bit port1, input logic [7:0] address1);
    @(negedge clk);
    rd0 = 1'b1;
    wr0 = 1'b0;
    addr0 = address0;
    rd1 = port1;
    addr1 = address1;
  endtask

  // no lane of zero, so that no lane matches a capture of a zero fill
  function automatic logic [31:0] draw_word();
    logic [31:0] word;
    word = $urandom();
    for (int lane = 0; lane < 4; lane++) begin
      if (word[8*lane +: 8] == 8'd0) begin
        word[8*lane +: 8] = 8'd1;
      end
    end
    return word;
  endfunction

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) idle();

    // full words at spread addresses
    for (int n = 0; n < WORDS; n++) begin
      addresses[n] = 8'(n * 37 + seed);
      write0(addresses[n], draw_word(), 4'b1111);
    end

    // lane masks over half of them
    for (int n = 0; n < WORDS; n += 2) begin
      write0(addresses[n], draw_word(), 4'(n % 15 + 1));
    end

    // back-to-back reads, port 1 in the reverse order
    fork
      begin
        for (int n = 0; n < WORDS; n++) begin
          read(addresses[n], 1'b1, addresses[WORDS-1-n]);
        end
        idle();
      end
      begin
        repeat (3) @(negedge clk);
        for (int n = 0; n < WORDS; n++) begin
          @(negedge clk);
          check_word($sformatf("single port 0, read %0d", n), single_dout0, expected[addresses[n]]);
          check_word($sformatf("dual port 0, read %0d", n), dual_dout0, expected[addresses[n]]);
          check_word($sformatf("dual port 1, read %0d", n), dual_dout1, expected[addresses[WORDS-1-n]]);
          check_word("single port 1", single_dout1, '0);
        end
      end
    join

    // The capture registers load only after a real read, so the last word
    // stays in dout0 and dout1 through idle cycles and writes, while the
    // macro's own outputs are unknown.
    held0 = expected[addresses[3]];
    held1 = expected[addresses[5]];
    read(addresses[3], 1'b1, addresses[5]);
    repeat (3) idle();
    for (int cycle = 0; cycle < HOLD_CYCLES; cycle++) begin
      if (cycle % 2 == 0) begin
        idle();
      end else begin
        write0(addresses[cycle], draw_word(), 4'b1111);
      end
      check_word($sformatf("single port 0, held %0d", cycle), single_dout0, held0);
      check_word($sformatf("dual port 0, held %0d", cycle), dual_dout0, held0);
      check_word($sformatf("dual port 1, held %0d", cycle), dual_dout1, held1);
    end
    idle();
    check_word("single port 0, held after the writes", single_dout0, held0);
    check_word("dual port 1, held after the writes", dual_dout1, held1);

    // Scan mode holds the chip selects inactive: a write is lost and a read
    // leaves the held words in place.
    scan_mode = 1'b1;
    write0(addresses[7], draw_word(), 4'b1111);
    read(addresses[9], 1'b1, addresses[11]);
    repeat (4) begin
      idle();
      check_word("single port 0 in scan mode", single_dout0, held0);
      check_word("dual port 0 in scan mode", dual_dout0, held0);
      check_word("dual port 1 in scan mode", dual_dout1, held1);
    end
    scan_mode = 1'b0;
    read(addresses[7], 1'b1, addresses[7]);
    repeat (3) idle();
    check_word("single port 0 after the write in scan mode", single_dout0, expected[addresses[7]]);
    check_word("dual port 0 after the write in scan mode", dual_dout0, expected[addresses[7]]);
    check_word("dual port 1 after the write in scan mode", dual_dout1, expected[addresses[7]]);

    if (errors != 0) $fatal(1, "FAIL sram seed %0d: %0d of %0d checks", seed, errors, checks);
    $display("PASS sram seed %0d: %0d checks", seed, checks);
    $finish;
  end

  initial begin
    repeat (TIMEOUT) @(posedge clk);
    $fatal(1, "sram test timed out");
  end

endmodule
