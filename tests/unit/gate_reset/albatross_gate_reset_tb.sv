// Unit clock gates at the top level: open through the core logic reset, closed while the engine idles
`timescale 1ns/1ps

module albatross_gate_reset_tb;

  localparam int RESET_CYCLES = 16;
  localparam int IDLE_CYCLES = 256;
  localparam int SETTLE_LIMIT = 64;
  localparam int GATES = 4;

  // clocks from one divider, edge-aligned
  logic core_clk = 1'b0;
  logic axil_clk = 1'b0;

  always #6.6665 core_clk = !core_clk;
  always #13.333 axil_clk = !axil_clk;

  logic        core_rst_n = 1'b0;
  logic        axil_rst_n = 1'b0;
  logic        s_tile_tready;
  logic [63:0] m_res_tdata;
  logic        m_res_tvalid;
  logic [7:0]  scan_out;
  logic [11:0] awaddr = '0;
  logic        awvalid = 1'b0;
  logic [31:0] wdata = '0;
  logic        wvalid = 1'b0;
  logic        awready;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;

  albatross dut (
    .core_clk       (core_clk),
    .axil_clk       (axil_clk),
    .core_rst_n     (core_rst_n),
    .axil_rst_n     (axil_rst_n),
    .s_tile_tdata   (32'd0),
    .s_tile_tvalid  (1'b0),
    .s_tile_tready  (s_tile_tready),
    .s_tile_tlast   (1'b0),
    .s_tile_tuser   (1'b0),
    .m_res_tdata    (m_res_tdata),
    .m_res_tvalid   (m_res_tvalid),
    .m_res_tready   (1'b1),
    .s_axil_awaddr  (awaddr),
    .s_axil_awvalid (awvalid),
    .s_axil_awready (awready),
    .s_axil_wdata   (wdata),
    .s_axil_wstrb   (4'hF),
    .s_axil_wvalid  (wvalid),
    .s_axil_wready  (wready),
    .s_axil_bresp   (bresp),
    .s_axil_bvalid  (bvalid),
    .s_axil_bready  (1'b1),
    .s_axil_araddr  (12'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (arready),
    .s_axil_rdata   (rdata),
    .s_axil_rresp   (rresp),
    .s_axil_rvalid  (rvalid),
    .s_axil_rready  (1'b1),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // rising edges of each gated clock inside the counting window
  string gate_name [GATES] = '{"u_cg_fft", "u_cg_cordic", "u_cg_resamp", "u_cg_corr"};
  int    edges [GATES];
  bit    counting = 1'b0;

  always @(posedge dut.u_cg_fft.gclk) if (counting) edges[0]++;
  always @(posedge dut.u_cg_cordic.gclk) if (counting) edges[1]++;
  always @(posedge dut.u_cg_resamp.gclk) if (counting) edges[2]++;
  always @(posedge dut.u_cg_corr.gclk) if (counting) edges[3]++;

  int errors = 0;
  int checks = 0;

  // The window runs from one falling core_clk edge to another, so that it
  // holds exactly `cycles` rising edges and the gated edges that follow them.
  // The reset level is read at each falling edge of the window, and a window
  // whose reset level changes is itself an error.
  task automatic count_edges(input string phase, input logic in_reset, input int cycles);
    int expected;
    int changes;
    for (int gate = 0; gate < GATES; gate++) begin
      edges[gate] = 0;
    end
    changes = 0;
    @(negedge core_clk);
    counting = 1'b1;
    repeat (cycles) begin
      @(negedge core_clk);
      if (dut.core_logic_rst_n !== !in_reset) changes++;
    end
    counting = 1'b0;

    checks++;
    if (changes != 0) begin
      errors++;
      $display("error: %s: core_logic_rst_n left its level in %0d of %0d cycles", phase, changes, cycles);
    end
    expected = in_reset ? cycles : 0;
    for (int gate = 0; gate < GATES; gate++) begin
      checks++;
      if (edges[gate] != expected) begin
        errors++;
        $display("error: %s: %s.gclk gave %0d rising edges in %0d cycles, expected %0d",
                 phase, gate_name[gate], edges[gate], cycles, expected);
      end
    end
    $display("%s: gated edges in %0d cycles: fft %0d, cordic %0d, resampler %0d, correlator %0d",
             phase, cycles, edges[0], edges[1], edges[2], edges[3]);
  endtask

  // waits for the core logic reset to reach a level, read at falling edges
  task automatic wait_reset_level(input string phase, input logic in_reset);
    int waited;
    waited = 0;
    do begin
      @(negedge core_clk);
      waited++;
    end while (dut.core_logic_rst_n !== !in_reset && waited < SETTLE_LIMIT);
    if (dut.core_logic_rst_n !== !in_reset) begin
      $fatal(1, "FAIL gate_reset: %s: core_logic_rst_n is %b after %0d cycles", phase, dut.core_logic_rst_n, waited);
    end
  endtask

  // AXI4-Lite write, driven and sampled on the falling edge
  task automatic write_register(input logic [11:0] address, input logic [31:0] value);
    @(negedge axil_clk);
    awaddr = address;
    wdata = value;
    awvalid = 1'b1;
    wvalid = 1'b1;
    do begin
      @(negedge axil_clk);
    end while (!(awready && wready));
    @(negedge axil_clk);
    awvalid = 1'b0;
    wvalid = 1'b0;
    while (!bvalid) begin
      @(negedge axil_clk);
    end
  endtask

  // engine idle: nothing on the tile input and no record waiting
  task automatic expect_idle(input string phase);
    checks++;
    if (dut.st_busy !== 1'b0 || m_res_tvalid !== 1'b0) begin
      errors++;
      $display("error: %s: engine not idle (busy %b, m_res_tvalid %b)", phase, dut.st_busy, m_res_tvalid);
    end
  endtask

  initial begin
    // reset from time 0, both domains
    #1;
    $display("start: core_logic_rst_n %b, unit clock enables %b", dut.core_logic_rst_n,
             {dut.corr_clock_en, dut.resamp_clock_en, dut.cordic_clock_en, dut.fft_clock_en});
    wait_reset_level("first reset", 1'b1);
    count_edges("first reset", 1'b1, RESET_CYCLES);

    core_rst_n = 1'b1;
    axil_rst_n = 1'b1;
    wait_reset_level("after the first reset", 1'b0);
    count_edges("idle after the first reset", 1'b0, IDLE_CYCLES);
    expect_idle("idle after the first reset");

    // engine enabled, still with no tile sent
    write_register(12'h004, 32'h0000_0001);
    checks++;
    if (dut.cfg_enable !== 1'b1) begin
      errors++;
      $display("error: the engine enable reads %b after the write", dut.cfg_enable);
    end
    count_edges("idle and enabled", 1'b0, IDLE_CYCLES);
    expect_idle("idle and enabled");

    // core reset alone, asserted from a running core logic
    @(negedge core_clk);
    core_rst_n = 1'b0;
    wait_reset_level("second reset", 1'b1);
    count_edges("second reset", 1'b1, RESET_CYCLES);

    core_rst_n = 1'b1;
    wait_reset_level("after the second reset", 1'b0);
    count_edges("idle after the second reset", 1'b0, IDLE_CYCLES);
    expect_idle("idle after the second reset");

    if (errors != 0) $fatal(1, "FAIL gate_reset: %0d of %0d checks", errors, checks);
    $display("PASS gate_reset: %0d checks", checks);
    $finish;
  end

endmodule
