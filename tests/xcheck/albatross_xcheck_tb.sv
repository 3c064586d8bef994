`timescale 1ns/1ps

// Four-state check: no unknown control output after reset, and a known first record

module albatross_xcheck_tb;

  localparam real CORE_HALF_NS = 13.333 / 2.0;

  // Both resets are held for twice the minimum length. Outputs are checked
  // from the end of the minimum length (8 core cycles, 4 AXI4-Lite cycles),
  // by which time each reset must have acted, while the resets are still low.
  localparam int MIN_RESET_CYCLES = 8;
  localparam int RESET_CYCLES = 16;
  localparam int IDLE_CYCLES = 64;
  localparam int AXIL_TIMEOUT = 200;
  localparam int PAIR_TIMEOUT = 40000;
  localparam int AFTER_RECORD_CYCLES = 200;
  localparam int STREAM_DEPTH = 4096;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_PEAK_MIN = 12'h008;
  localparam logic [31:0] ID_VALUE = 32'h464D_5201;

  logic        core_clk = 1'b0;
  logic        axil_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        axil_rst_n = 1'b0;
  logic [31:0] s_tile_tdata = '0;
  logic        s_tile_tvalid = 1'b0;
  logic        s_tile_tready;
  logic        s_tile_tlast = 1'b0;
  logic [0:0]  s_tile_tuser = '0;
  logic [63:0] m_res_tdata;
  logic        m_res_tvalid;
  logic        m_res_tready = 1'b1;
  logic [11:0] s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b1;
  logic [11:0] s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b1;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  albatross dut (.*);

  // clocks
  // Both edges are made in one process, so that every flop of either domain
  // sees the other domain's values from before the common edge.
  initial begin
    forever begin
      #(CORE_HALF_NS);
      core_clk = 1'b1;
      axil_clk = !axil_clk;
      #(CORE_HALF_NS);
      core_clk = 1'b0;
    end
  end

  // unknown outputs
  int core_cycle = 0;
  bit checking = 1'b0;
  int checked_cycles = 0;
  int unknown_count = 0;

  task automatic report_unknown(input string name, input string value);
    unknown_count++;
    if (unknown_count <= 20)
      $error("core cycle %0d: %s is %s", core_cycle, name, value);
  endtask

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  always @(negedge core_clk) begin
    if (checking) begin
      checked_cycles++;
      if ($isunknown(s_tile_tready))
        report_unknown("s_tile_tready", $sformatf("%b", s_tile_tready));
      if ($isunknown(m_res_tvalid))
        report_unknown("m_res_tvalid", $sformatf("%b", m_res_tvalid));
      if (m_res_tvalid === 1'b1 && $isunknown(m_res_tdata))
        report_unknown("m_res_tdata with m_res_tvalid", $sformatf("%b", m_res_tdata));
      if ($isunknown(scan_out))
        report_unknown("scan_out", $sformatf("%b", scan_out));
      if ($isunknown(s_axil_awready))
        report_unknown("s_axil_awready", $sformatf("%b", s_axil_awready));
      if ($isunknown(s_axil_wready))
        report_unknown("s_axil_wready", $sformatf("%b", s_axil_wready));
      if ($isunknown(s_axil_bvalid))
        report_unknown("s_axil_bvalid", $sformatf("%b", s_axil_bvalid));
      if ($isunknown(s_axil_bresp))
        report_unknown("s_axil_bresp", $sformatf("%b", s_axil_bresp));
      if ($isunknown(s_axil_arready))
        report_unknown("s_axil_arready", $sformatf("%b", s_axil_arready));
      if ($isunknown(s_axil_rvalid))
        report_unknown("s_axil_rvalid", $sformatf("%b", s_axil_rvalid));
      if ($isunknown(s_axil_rresp))
        report_unknown("s_axil_rresp", $sformatf("%b", s_axil_rresp));
      if (s_axil_rvalid === 1'b1 && $isunknown(s_axil_rdata))
        report_unknown("s_axil_rdata with s_axil_rvalid", $sformatf("%b", s_axil_rdata));
    end
  end

  // A bit that is unknown in the datapath can leave it as a wrong but known
  // value, since an if or case on it takes one branch, so unknown points at
  // the FFT input are counted as well.
  int fft_points = 0;
  int fft_unknown = 0;

  always @(negedge core_clk) begin
    if (checking && dut.fft_in_valid === 1'b1) begin
      fft_points++;
      if ($isunknown({dut.fft_in_re, dut.fft_in_im})) begin
        fft_unknown++;
        if (fft_unknown <= 5)
          $error("core cycle %0d, pass %0d: FFT input point is %b %b", core_cycle, dut.st_pass,
                 dut.fft_in_re, dut.fft_in_im);
      end
    end
  end

  // AXI4-Lite, inputs change after the falling core edge
  task automatic axil_write(input logic [11:0] address, input logic [31:0] data);
    int waited = 0;
    @(negedge core_clk);
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1'b1;
    do begin
      @(posedge axil_clk);
      waited++;
      if (waited > AXIL_TIMEOUT)
        $fatal(1, "write to 0x%03h: no awready", address);
    end while (s_axil_awready !== 1'b1);
    @(negedge core_clk);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    waited = 0;
    while (s_axil_bvalid !== 1'b1) begin
      @(posedge axil_clk);
      waited++;
      if (waited > AXIL_TIMEOUT)
        $fatal(1, "write to 0x%03h: no bvalid", address);
    end
    @(posedge axil_clk);
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data);
    int waited = 0;
    @(negedge core_clk);
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    do begin
      @(posedge axil_clk);
      waited++;
      if (waited > AXIL_TIMEOUT)
        $fatal(1, "read of 0x%03h: no arready", address);
    end while (s_axil_arready !== 1'b1);
    @(negedge core_clk);
    s_axil_arvalid = 1'b0;
    waited = 0;
    while (s_axil_rvalid !== 1'b1) begin
      @(posedge axil_clk);
      waited++;
      if (waited > AXIL_TIMEOUT)
        $fatal(1, "read of 0x%03h: no rvalid", address);
    end
    data = s_axil_rdata;
    @(posedge axil_clk);
  endtask

  // first pair of a case set
  logic [35:0] stream_words [0:STREAM_DEPTH];
  logic [63:0] record_words [0:1023];
  logic [35:0] config_words [0:1];
  int          pair_beats;

  task automatic load_pair(input string folder);
    int tiles = 0;
    $readmemh({folder, "stream.hex"}, stream_words);
    $readmemh({folder, "records.hex"}, record_words);
    $readmemh({folder, "config.hex"}, config_words);
    if ($isunknown(stream_words[0]) || $isunknown(config_words[1]) || $isunknown(record_words[1]))
      $fatal(1, "cannot read the case files in %s", folder);
    pair_beats = 0;
    for (int i = 1; i <= int'(stream_words[0]) && tiles < 2; i++) begin
      if ($isunknown(stream_words[i]))
        $fatal(1, "%sstream.hex has no beat %0d", folder, i);
      pair_beats = i;
      if (stream_words[i][33])
        tiles++;
    end
    if (tiles != 2)
      $fatal(1, "%sstream.hex holds no complete pair", folder);
  endtask

  // The seed sets where the stream pauses; a beat once offered stays until taken.
  task automatic send_pair();
    int beat = 1;
    int waited = 0;
    bit offered = 1'b0;
    while (beat <= pair_beats) begin
      @(negedge core_clk);
      if (!offered && $urandom_range(3) != 0) begin
        s_tile_tdata = stream_words[beat][31:0];
        s_tile_tuser = stream_words[beat][32];
        s_tile_tlast = stream_words[beat][33];
        s_tile_tvalid = 1'b1;
        offered = 1'b1;
      end else if (!offered) begin
        s_tile_tvalid = 1'b0;
      end
      @(posedge core_clk);
      if (offered && s_tile_tready === 1'b1) begin
        beat++;
        offered = 1'b0;
        waited = 0;
      end else if (++waited > PAIR_TIMEOUT) begin
        $fatal(1, "beat %0d not taken", beat);
      end
    end
    @(negedge core_clk);
    s_tile_tvalid = 1'b0;
    s_tile_tlast = 1'b0;
  endtask

  initial begin
    string folder;
    logic [31:0] id;
    logic [63:0] record;
    int waited;

    if (!$value$plusargs("cases=%s", folder))
      folder = "tests/cases/workload/";
    load_pair(folder);

    // both resets from the start
    repeat (MIN_RESET_CYCLES) @(posedge core_clk);
    checking = 1'b1;
    repeat (RESET_CYCLES - MIN_RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    axil_rst_n = 1'b1;
    repeat (IDLE_CYCLES) @(posedge core_clk);

    // configuration as the case set gives it
    axil_read(ADDR_ID, id);
    if (id !== ID_VALUE)
      $error("ID reads 0x%08h", id);
    axil_write(ADDR_CTRL, config_words[0][31:0]);
    axil_write(ADDR_PEAK_MIN, config_words[1][31:0]);

    // first pair, then its record
    waited = 0;
    fork
      send_pair();
      begin
        while (m_res_tvalid !== 1'b1) begin
          @(negedge core_clk);
          if (++waited > PAIR_TIMEOUT)
            $fatal(1, "no record within %0d core cycles", PAIR_TIMEOUT);
        end
        record = m_res_tdata;
      end
    join

    $display("record %016h at core cycle %0d, reference model %016h", record, core_cycle, record_words[1]);
    if ($isunknown(record))
      $error("the first record after reset has unknown bits: %b", record);
    else if (record !== record_words[1])
      $error("the first record after reset differs from the reference model");
    repeat (AFTER_RECORD_CYCLES) @(posedge core_clk);

    $display("%0d core cycles checked, %0d unknown outputs, %0d of %0d FFT input points unknown",
             checked_cycles, unknown_count, fft_unknown, fft_points);
    if (unknown_count != 0 || fft_unknown != 0 || record !== record_words[1])
      $display("XCHECK FAIL");
    else
      $display("XCHECK PASS");
    $finish;
  end

endmodule
