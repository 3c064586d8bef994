// Reads the ID register of the register block and compares it with +id=HEX
`timescale 1ns / 1ps

module albatross_revision_tb;

  localparam realtime HALF = 6.667;
  localparam int TIMEOUT = 20;

  // clocks, axil_clk rising on every second core_clk edge
  logic core_clk = 1'b0;
  logic axil_clk = 1'b0;
  int   core_n = -1;

  initial begin
    forever begin
      #(HALF);
      core_n = core_n + 1;
      core_clk = 1'b1;
      axil_clk = (core_n % 2 == 0);
      #(HALF);
      core_clk = 1'b0;
    end
  end

  // ports
  logic        core_rst_sync_n = 1'b0;
  logic        axil_rst_sync_n = 1'b0;
  logic        core_logic_rst_n;
  logic        s_axil_awready;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic [11:0] s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b0;
  logic        cfg_enable;
  logic        cfg_emphasis;
  logic        cfg_window;
  logic [15:0] cfg_peak_min;
  logic        cmd_clear_counts;
  logic        cmd_drop_ref;

  albatross_regs u_regs (
    .core_clk          (core_clk),
    .axil_clk          (axil_clk),
    .core_rst_sync_n   (core_rst_sync_n),
    .axil_rst_sync_n   (axil_rst_sync_n),
    .scan_mode         (1'b0),
    .core_logic_rst_n  (core_logic_rst_n),
    .s_axil_awaddr     (12'h000),
    .s_axil_awvalid    (1'b0),
    .s_axil_awready    (s_axil_awready),
    .s_axil_wdata      (32'h0),
    .s_axil_wstrb      (4'h0),
    .s_axil_wvalid     (1'b0),
    .s_axil_wready     (s_axil_wready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (1'b1),
    .s_axil_araddr     (s_axil_araddr),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (s_axil_arready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (s_axil_rready),
    .cfg_enable        (cfg_enable),
    .cfg_emphasis      (cfg_emphasis),
    .cfg_window        (cfg_window),
    .cfg_peak_min      (cfg_peak_min),
    .cmd_clear_counts  (cmd_clear_counts),
    .cmd_drop_ref      (cmd_drop_ref),
    .st_busy           (1'b0),
    .st_ref_valid      (1'b0),
    .st_live_valid     (1'b0),
    .st_result_waiting (1'b0),
    .st_pass           (4'h0),
    .ev_record         (1'b0),
    .record            (64'h0),
    .pair_cycles       (16'h0),
    .ev_tile_error     (1'b0)
  );

  task automatic axil_cycle();
    @(posedge axil_clk);
    #1;
  endtask

  // one read of word 0, address held until the edge that takes it
  task automatic read_id(output logic [31:0] data, output logic [1:0] resp, output bit done);
    bit taken;
    int waited;
    done = 1'b0;
    s_axil_araddr = 12'h000;
    s_axil_arvalid = 1'b1;
    waited = 0;
    do begin
      taken = s_axil_arready;
      axil_cycle();
      waited++;
    end while (!taken && waited < TIMEOUT);
    s_axil_arvalid = 1'b0;
    if (!taken) return;
    s_axil_rready = 1'b1;
    while (!s_axil_rvalid && waited < 2 * TIMEOUT) begin
      axil_cycle();
      waited++;
    end
    if (!s_axil_rvalid) return;
    data = s_axil_rdata;
    resp = s_axil_rresp;
    done = 1'b1;
    axil_cycle();
    s_axil_rready = 1'b0;
  endtask

  initial begin
    logic [31:0] expected;
    logic [31:0] data;
    logic [1:0]  resp;
    bit          done;
    if (!$value$plusargs("id=%h", expected)) begin
      $fatal(1, "FAIL revision: no +id=HEX given");
    end

    repeat (4) axil_cycle();
    axil_rst_sync_n = 1'b1;
    core_rst_sync_n = 1'b1;
    repeat (4) axil_cycle();

    read_id(data, resp, done);
    if (!done) begin
      $fatal(1, "FAIL revision: the read of ID did not complete");
    end
    $display("ID read 0x%08h, response %b", data, resp);
    if (resp !== 2'b00 || data !== expected) begin
      $fatal(1, "FAIL revision: ID reads 0x%08h, expected 0x%08h", data, expected);
    end
    $display("PASS revision: ID 0x%08h", data);
    $finish;
  end

endmodule
