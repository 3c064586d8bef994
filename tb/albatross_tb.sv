`timescale 1ns/1ps

module albatross_tb;

  // register map
  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CTRL        = 12'h004;
  localparam logic [11:0] ADDR_PEAK_MIN    = 12'h008;
  localparam logic [11:0] ADDR_CMD         = 12'h00C;
  localparam logic [11:0] ADDR_STATUS      = 12'h010;
  localparam logic [11:0] ADDR_PAIR_COUNT  = 12'h014;
  localparam logic [11:0] ADDR_TILE_ERRORS = 12'h018;
  localparam logic [11:0] ADDR_LAST_LO     = 12'h01C;
  localparam logic [11:0] ADDR_LAST_HI     = 12'h020;
  localparam logic [11:0] ADDR_PAIR_CYCLES = 12'h024;

  localparam logic [31:0] ID_VALUE   = 32'h464D_5201;
  localparam logic [31:0] CTRL_RESET = 32'h0000_0007;
  localparam logic [31:0] CTRL_MASK  = 32'h0000_0007;
  localparam logic [31:0] PEAK_MASK  = 32'h0000_FFFF;
  localparam logic [1:0]  OKAY       = 2'b00;
  localparam logic [1:0]  SLVERR     = 2'b10;

  localparam logic [31:0] CLEAR_COUNTS = 32'h1;
  localparam logic [31:0] DROP_REF     = 32'h2;

  // STATUS bits
  localparam int BUSY           = 0;
  localparam int REF_VALID      = 1;
  localparam int LIVE_VALID     = 2;
  localparam int RESULT_WAITING = 3;
  localparam int CORE_RESET     = 8;

  // record bits
  localparam int AMBIGUOUS  = 20;
  localparam int WEAK       = 21;
  localparam int REUSED     = 22;
  localparam int TILE_ERROR = 23;

  localparam int TILE_BEATS  = 256;
  localparam int PAIR_LIMIT  = 15000;

  // Minimum reset lengths, each in cycles of its own clock.
  localparam int CORE_RESET_CYCLES = 3;
  localparam int AXIL_RESET_CYCLES = 2;

  // Core cycles allowed for one pair before a wait is judged hung.
  localparam int PAIR_TIMEOUT = 2 * PAIR_LIMIT;
  localparam int AXIL_TIMEOUT = 4000;
  localparam int NEVER = 32'h3FFF_FFFF;

  localparam int STREAM_DEPTH = 65536;
  localparam int RECORD_DEPTH = 1024;
  localparam int TILE_DEPTH   = 512;

  // Case files carry two more bits than the data, so an entry that no line filled
  // keeps its marker in the top bits.
  localparam logic [35:0] STREAM_EMPTY = {4'hF, 32'h0};
  localparam logic [67:0] RECORD_EMPTY = {4'hF, 64'h0};

  // clocks and resets
  logic core_clk   = 1'b0;
  logic axil_clk   = 1'b0;
  logic core_rst_n = 1'b0;
  logic axil_rst_n = 1'b0;

  // tile input
  logic [31:0] s_tile_tdata  = '0;
  logic        s_tile_tvalid = 1'b0;
  logic        s_tile_tready;
  logic        s_tile_tlast  = 1'b0;
  logic [0:0]  s_tile_tuser  = '0;

  // result output
  logic [63:0] m_res_tdata;
  logic        m_res_tvalid;
  logic        m_res_tready = 1'b0;

  // configuration
  logic [11:0] s_axil_awaddr  = '0;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata   = '0;
  logic [3:0]  s_axil_wstrb   = '0;
  logic        s_axil_wvalid  = 1'b0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready  = 1'b0;
  logic [11:0] s_axil_araddr  = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready  = 1'b0;

  // scan, held off
  logic       scan_en   = 1'b0;
  logic       scan_mode = 1'b0;
  logic [7:0] scan_in   = '0;
  logic [7:0] scan_out;

  albatross dut (
    .core_clk       (core_clk),
    .axil_clk       (axil_clk),
    .core_rst_n     (core_rst_n),
    .axil_rst_n     (axil_rst_n),
    .s_tile_tdata   (s_tile_tdata),
    .s_tile_tvalid  (s_tile_tvalid),
    .s_tile_tready  (s_tile_tready),
    .s_tile_tlast   (s_tile_tlast),
    .s_tile_tuser   (s_tile_tuser),
    .m_res_tdata    (m_res_tdata),
    .m_res_tvalid   (m_res_tvalid),
    .m_res_tready   (m_res_tready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // The AXI4-Lite clock toggles on every rising core edge, in the same process, so
  // both clocks rise in the same time step and neither domain sees the other's
  // registers update first.
  real period_ns = 13.333;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_clk = 1'b1;
      axil_clk = ~axil_clk;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  longint core_cycle = 0;

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  // failure and watchdog
  string test_name = "";
  string pair_set = "workload";

  task automatic fail(input string message);
    $display("BENCH FAIL %s: %s (time %0t, core cycle %0d)", test_name, message, $time, core_cycle);
    $error("%s", message);
    $finish;
  endtask

  longint watchdog_cycles = 0;

  always @(posedge core_clk)
    if (watchdog_cycles != 0 && core_cycle > watchdog_cycles)
      fail($sformatf("watchdog expired after %0d core cycles", watchdog_cycles));

  task automatic extend_watchdog(input longint cycles);
    watchdog_cycles = core_cycle + cycles;
  endtask

  // Bench-local generator, so a run repeats on any simulator and any start state.
  logic [31:0] random_state = 32'h2545_F491;

  function automatic int unsigned random_below(input int unsigned bound);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return (bound == 0) ? 0 : (random_state % bound);
  endfunction

  // checks
  task automatic check_value(input string what, input logic [63:0] expected, input logic [63:0] received);
    if (received !== expected)
      fail($sformatf("%s: expected %h, received %h", what, expected, received));
  endtask

  function automatic string record_text(input logic [63:0] record);
    return $sformatf("rot %0d scale %0d dy %0d dx %0d amb %0d weak %0d reused %0d tile_error %0d seq %0d lp %0d sp %0d",
                     $signed(record[4:0]), $signed(record[9:5]), $signed(record[14:10]), $signed(record[19:15]),
                     record[AMBIGUOUS], record[WEAK], record[REUSED], record[TILE_ERROR], record[31:24],
                     $signed(record[47:32]), $signed(record[63:48]));
  endfunction

  function automatic logic [63:0] with_seq(input logic [63:0] record, input int seq);
    logic [63:0] result = record;
    result[31:24] = seq[7:0];
    return result;
  endfunction

  function automatic logic [63:0] with_weak(input logic [63:0] record, input logic [31:0] peak_min);
    logic [63:0] result = record;
    result[WEAK] = $signed(record[63:48]) < $signed(peak_min[15:0]);
    return result;
  endfunction

  function automatic logic [63:0] with_flags(input logic [63:0] record, input bit reused, input bit tile_error);
    logic [63:0] result = record;
    result[REUSED] = reused;
    result[TILE_ERROR] = tile_error;
    return result;
  endfunction

  // Reset timing
  // Edges are counted from 0 in each domain. For each reset port, a1 is the first
  // AXI4-Lite edge after the port changed, and the AXI4-Lite readies are closed from
  // a3 after the fall to a3 after the rise. The core logic holds its reset values
  // from two core edges after a2 of the fall to two core edges after a2 of the rise.
  // Both ports start low, as if they fell just before edge 0.
  int     axil_edge = 0;
  int     core_fall_a1 = 0;
  int     core_rise_a1 = NEVER;
  int     axil_fall_a1 = 0;
  int     axil_rise_a1 = NEVER;
  logic   core_port_seen = 1'b0;
  logic   axil_port_seen = 1'b0;
  longint core_logic_first = NEVER;
  longint core_logic_last = NEVER;
  longint core_judged_from = NEVER;

  function automatic bit ready_closed(input int edge_index);
    return (edge_index >= core_fall_a1 + 2 && edge_index <= core_rise_a1 + 2) ||
           (edge_index >= axil_fall_a1 + 2 && edge_index <= axil_rise_a1 + 2);
  endfunction

  // The edge that accepts a transfer whose valid signals the slave first sees on
  // the given edge: the readies rise on the first edge allowed and accept on the next.
  function automatic int acceptance_edge(input int seen);
    int edge_index = seen;
    while ((edge_index >= core_fall_a1 + 1 && edge_index <= core_rise_a1 + 1) ||
           (edge_index >= axil_fall_a1 + 1 && edge_index <= axil_rise_a1 + 1))
      edge_index++;
    return edge_index + 1;
  endfunction

  function automatic bit core_logic_in_reset(input longint cycle);
    return cycle >= core_logic_first && cycle <= core_logic_last;
  endfunction

  // Outputs are judged from the point that the first reset reaches every register.
  bit monitor_on = 1'b0;

  // AXI4-Lite protocol and reset monitor
  int  aw_count = 0;
  int  w_count = 0;
  int  b_count = 0;
  int  ar_count = 0;
  int  r_count = 0;
  bit  b_held = 1'b0;
  bit  r_held = 1'b0;
  logic [1:0]  b_held_resp = '0;
  logic [33:0] r_held_data = '0;
  int  write_accept_edge = -2;
  int  read_accept_edge = -2;

  always @(posedge axil_clk) begin
    if (core_rst_n !== core_port_seen) begin
      if (!core_rst_n) begin
        core_fall_a1 = axil_edge;
        core_rise_a1 = NEVER;
        core_logic_first = NEVER;
        core_logic_last = NEVER;
      end else
        core_rise_a1 = axil_edge;
      core_port_seen = core_rst_n;
    end
    if (axil_rst_n !== axil_port_seen) begin
      if (!axil_rst_n) begin
        axil_fall_a1 = axil_edge;
        axil_rise_a1 = NEVER;
      end else
        axil_rise_a1 = axil_edge;
      axil_port_seen = axil_rst_n;
    end
    if (axil_edge == core_fall_a1 + 1) begin
      core_logic_first = core_cycle + 2;
      if (core_judged_from == NEVER)
        core_judged_from = core_logic_first;
    end
    if (axil_edge == core_rise_a1 + 1)
      core_logic_last = core_cycle + 2;

    if (monitor_on) begin
      if (ready_closed(axil_edge) && (s_axil_awready || s_axil_wready || s_axil_arready))
        fail($sformatf("AXI4-Lite ready high on edge %0d of a closed port (awready %b, wready %b, arready %b)",
                       axil_edge, s_axil_awready, s_axil_wready, s_axil_arready));
      if (axil_edge >= axil_fall_a1 + 2 && axil_edge <= axil_rise_a1 + 3 && (s_axil_bvalid || s_axil_rvalid))
        fail("AXI4-Lite response valid while the register block is in reset");
      if (b_held && (s_axil_bvalid !== 1'b1 || s_axil_bresp !== b_held_resp))
        fail("write response changed before its transfer");
      if (r_held && (s_axil_rvalid !== 1'b1 || {s_axil_rresp, s_axil_rdata} !== r_held_data))
        fail("read response changed before its transfer");
      if (s_axil_bvalid && b_count >= ((aw_count < w_count) ? aw_count : w_count))
        fail("write response without an accepted write");
      if (s_axil_rvalid && r_count >= ar_count)
        fail("read response without an accepted read");
      if (axil_edge == write_accept_edge + 1 && s_axil_bvalid !== 1'b1)
        fail("no write response on the edge after the write was accepted");
      if (axil_edge == read_accept_edge + 1 && s_axil_rvalid !== 1'b1)
        fail("no read response on the edge after the read was accepted");
      if (s_axil_awvalid && s_axil_awready)
        aw_count++;
      if (s_axil_wvalid && s_axil_wready)
        w_count++;
      if (s_axil_arvalid && s_axil_arready)
        ar_count++;
      if (s_axil_bvalid && s_axil_bready)
        b_count++;
      if (s_axil_rvalid && s_axil_rready)
        r_count++;
      b_held = s_axil_bvalid && !s_axil_bready;
      b_held_resp = s_axil_bresp;
      r_held = s_axil_rvalid && !s_axil_rready;
      r_held_data = {s_axil_rresp, s_axil_rdata};
    end

    // The register block drops its pending responses just after a2.
    if (axil_edge == axil_fall_a1 + 1) begin
      aw_count = 0;
      w_count = 0;
      b_count = 0;
      ar_count = 0;
      r_count = 0;
      b_held = 1'b0;
      r_held = 1'b0;
    end
    axil_edge <= axil_edge + 1;
  end

  // record scoreboard and core outputs in reset
  logic [63:0] expected_records[$];
  longint      record_cycles[$];
  logic [63:0] last_record = '0;
  int          records_received = 0;
  bit          result_held = 1'b0;
  logic [63:0] result_held_data = '0;
  logic [63:0] expected_record = '0;

  always @(posedge core_clk) begin
    if (monitor_on && core_cycle >= core_judged_from) begin
      if (scan_out !== 8'h00)
        fail($sformatf("scan_out %h with scan_mode low", scan_out));
      if (core_logic_in_reset(core_cycle)) begin
        if (m_res_tvalid !== 1'b0)
          fail("m_res_tvalid high while the core logic is in reset");
        if (s_tile_tready !== 1'b0)
          fail("s_tile_tready high while the core logic is in reset");
        result_held <= 1'b0;
      end else begin
        if (result_held && m_res_tvalid !== 1'b1)
          fail("m_res_tvalid fell before its transfer");
        if (result_held && m_res_tdata !== result_held_data)
          fail($sformatf("m_res_tdata changed while waiting: %h then %h", result_held_data, m_res_tdata));
        result_held <= m_res_tvalid && !m_res_tready;
        result_held_data <= m_res_tdata;
        if (m_res_tvalid && m_res_tready) begin
          if (expected_records.size() == 0)
            fail($sformatf("unexpected record %h (%s)", m_res_tdata, record_text(m_res_tdata)));
          else begin
            expected_record = expected_records.pop_front();
            if (m_res_tdata !== expected_record) begin
              $display("  expected %s", record_text(expected_record));
              $display("  received %s", record_text(m_res_tdata));
              fail($sformatf("record %0d: expected %h, received %h", records_received, expected_record, m_res_tdata));
            end
          end
          records_received <= records_received + 1;
          record_cycles.push_back(core_cycle);
          last_record <= m_res_tdata;
        end
      end
    end
  end

  // result ready: 0 always, 1 random, 2 held low
  int ready_mode = 0;
  int ready_low_percent = 0;

  always @(negedge core_clk) begin
    if (ready_mode == 0)
      m_res_tready = 1'b1;
    else if (ready_mode == 1)
      m_res_tready = random_below(100) >= ready_low_percent;
    else
      m_res_tready = 1'b0;
  end

  // AXI4-Lite master
  // Every input of the engine changes on a falling core edge, which no edge of
  // either clock shares, or later in that half period: Verilator lets a driver's
  // nonblocking update at a rising edge reach flops on that same edge. Outputs are
  // sampled at rising edges. The master is reset with the AXI4-Lite port: it drops
  // its signals when the port falls, raises nothing while it is low, and a transfer
  // cut that way ends with axil_aborted set. With immediate set, the caller stands
  // on a falling edge and the transfer starts there. Every transfer that completes
  // is checked against the acceptance edge that the reset timing gives.
  bit axil_shuffle = 1'b0;
  bit axil_aborted = 1'b0;
  bit axil_write_accepted = 1'b0;

  task automatic axil_write_strobe(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                   output logic [1:0] response, input bit immediate = 1'b0);
    int aw_delay = axil_shuffle ? random_below(3) : 0;
    int w_delay = axil_shuffle ? random_below(3) : 0;
    int b_delay = axil_shuffle ? random_below(3) : 0;
    int aw_seen = -1;
    int w_seen = -1;
    int aw_edge = -1;
    int w_edge = -1;
    int expected_edge;
    int waited = 0;
    bit aborted = 1'b0;

    response = 2'bxx;
    axil_write_accepted = 1'b0;
    fork
      begin
        repeat (aw_delay) @(posedge axil_clk);
        if (aw_delay != 0 || !immediate)
          @(negedge core_clk);
        if (!axil_rst_n)
          aborted = 1'b1;
        else begin
          s_axil_awaddr = address;
          s_axil_awvalid = 1'b1;
          forever begin
            @(posedge axil_clk);
            if (!axil_rst_n) begin
              aborted = 1'b1;
              break;
            end
            if (aw_seen < 0)
              aw_seen = axil_edge;
            if (s_axil_awready) begin
              aw_edge = axil_edge;
              break;
            end
            if (++waited > AXIL_TIMEOUT)
              fail($sformatf("write address %h not accepted", address));
          end
          @(negedge core_clk);
          s_axil_awvalid = 1'b0;
        end
      end
      begin
        repeat (w_delay) @(posedge axil_clk);
        if (w_delay != 0 || !immediate)
          @(negedge core_clk);
        if (!axil_rst_n)
          aborted = 1'b1;
        else begin
          s_axil_wdata = data;
          s_axil_wstrb = strobe;
          s_axil_wvalid = 1'b1;
          forever begin
            @(posedge axil_clk);
            if (!axil_rst_n) begin
              aborted = 1'b1;
              break;
            end
            if (w_seen < 0)
              w_seen = axil_edge;
            if (s_axil_wready) begin
              w_edge = axil_edge;
              break;
            end
            if (++waited > AXIL_TIMEOUT)
              fail($sformatf("write data for %h not accepted", address));
          end
          @(negedge core_clk);
          s_axil_wvalid = 1'b0;
        end
      end
    join

    if (!aborted) begin
      expected_edge = acceptance_edge((aw_seen > w_seen) ? aw_seen : w_seen);
      if (aw_edge != expected_edge || w_edge != expected_edge)
        fail($sformatf("write to %h accepted on edges %0d (address) and %0d (data), expected %0d",
                       address, aw_edge, w_edge, expected_edge));
      axil_write_accepted = 1'b1;
      write_accept_edge = aw_edge;
      repeat (b_delay) @(posedge axil_clk);
      if (b_delay != 0)
        @(negedge core_clk);
      s_axil_bready = 1'b1;
      waited = 0;
      forever begin
        @(posedge axil_clk);
        if (!axil_rst_n) begin
          aborted = 1'b1;
          break;
        end
        if (s_axil_bvalid) begin
          response = s_axil_bresp;
          break;
        end
        if (++waited > AXIL_TIMEOUT)
          fail($sformatf("no write response for %h", address));
      end
      @(negedge core_clk);
      s_axil_bready = 1'b0;
    end
    axil_aborted = aborted;
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                           input bit immediate = 1'b0);
    int r_delay = axil_shuffle ? random_below(3) : 0;
    int seen = -1;
    int accepted = -1;
    int waited = 0;
    bit aborted = 1'b0;

    data = 'x;
    response = 2'bxx;
    if (!immediate)
      @(negedge core_clk);
    if (!axil_rst_n)
      aborted = 1'b1;
    else begin
      s_axil_araddr = address;
      s_axil_arvalid = 1'b1;
      forever begin
        @(posedge axil_clk);
        if (!axil_rst_n) begin
          aborted = 1'b1;
          break;
        end
        if (seen < 0)
          seen = axil_edge;
        if (s_axil_arready) begin
          accepted = axil_edge;
          break;
        end
        if (++waited > AXIL_TIMEOUT)
          fail($sformatf("read address %h not accepted", address));
      end
      @(negedge core_clk);
      s_axil_arvalid = 1'b0;
    end

    if (!aborted) begin
      if (accepted != acceptance_edge(seen))
        fail($sformatf("read of %h accepted on edge %0d, expected %0d", address, accepted, acceptance_edge(seen)));
      read_accept_edge = accepted;
      repeat (r_delay) @(posedge axil_clk);
      if (r_delay != 0)
        @(negedge core_clk);
      s_axil_rready = 1'b1;
      waited = 0;
      forever begin
        @(posedge axil_clk);
        if (!axil_rst_n) begin
          aborted = 1'b1;
          break;
        end
        if (s_axil_rvalid) begin
          data = s_axil_rdata;
          response = s_axil_rresp;
          break;
        end
        if (++waited > AXIL_TIMEOUT)
          fail($sformatf("no read response for %h", address));
      end
      @(negedge core_clk);
      s_axil_rready = 1'b0;

      // CORE_RESET reads 1 only in a read accepted on a2 after a core reset falls.
      if (!aborted && address[11:2] == ADDR_STATUS[11:2] && response == OKAY &&
          data[CORE_RESET] !== (accepted == core_fall_a1 + 1))
        fail($sformatf("STATUS %h read on edge %0d, a core reset fell before edge %0d", data, accepted, core_fall_a1));
    end
    axil_aborted = aborted;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input bit immediate = 1'b0);
    logic [1:0] response;
    axil_write_strobe(address, data, 4'hF, response, immediate);
    check_value($sformatf("write response at %h", address), OKAY, response);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data, input bit immediate = 1'b0);
    logic [1:0] response;
    axil_read(address, data, response, immediate);
    check_value($sformatf("read response at %h", address), OKAY, response);
  endtask

  task automatic check_register(input string name, input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    read_register(address, data);
    check_value(name, expected, data);
  endtask

  task automatic read_status(output logic [31:0] status);
    read_register(ADDR_STATUS, status);
  endtask

  // Registers that report core events (counts, last record, status) are read a few
  // AXI4-Lite cycles after the event.
  task automatic settle();
    repeat (8) @(posedge axil_clk);
  endtask

  // case data
  logic [35:0] stream_words[0:STREAM_DEPTH];
  logic [67:0] record_words[0:RECORD_DEPTH];
  logic [35:0] config_words[0:1];
  int          stream_length = 0;
  int          record_count = 0;
  logic [31:0] set_ctrl = '0;
  logic [31:0] set_peak_min = '0;
  string       set_name = "";

  // Tiles as the stream cuts them: every tlast closes one.
  int  tile_count = 0;
  int  tile_first[TILE_DEPTH];
  int  tile_beats[TILE_DEPTH];
  bit  tile_reference[TILE_DEPTH];

  // The same rules as the engine applies to the stream, at tile level: the pairs and
  // discarded tiles that a stream makes when it starts after a core reset.
  int  expected_pairs = 0;
  int  expected_tile_errors = 0;
  bit  pair_reused[RECORD_DEPTH];
  bit  pair_tile_error[RECORD_DEPTH];

  task automatic load_set(input string name);
    string folder = {"tests/cases/", name, "/"};
    int first;
    bit reference_stored;
    bit reference_used;
    bit discarded;

    set_name = name;
    foreach (stream_words[i])
      stream_words[i] = STREAM_EMPTY;
    foreach (record_words[i])
      record_words[i] = RECORD_EMPTY;
    config_words[0] = STREAM_EMPTY;
    config_words[1] = STREAM_EMPTY;
    $readmemh({folder, "stream.hex"}, stream_words);
    $readmemh({folder, "records.hex"}, record_words);
    $readmemh({folder, "config.hex"}, config_words);

    if (stream_words[0][35:32] != 4'h0 || stream_words[0] > STREAM_DEPTH || stream_words[0] == 0)
      fail({"cannot read ", folder, "stream.hex"});
    stream_length = int'(stream_words[0]);
    for (int i = 1; i <= stream_length; i++)
      if (stream_words[i][35:34] != 2'b00)
        fail($sformatf("%sstream.hex has no beat %0d", folder, i));
    if (record_words[0][67:64] != 4'h0 || record_words[0] > RECORD_DEPTH)
      fail({"cannot read ", folder, "records.hex"});
    record_count = int'(record_words[0]);
    for (int i = 1; i <= record_count; i++)
      if (record_words[i][67:64] != 4'h0)
        fail($sformatf("%srecords.hex has no record %0d", folder, i));
    if (config_words[0][35:32] != 4'h0 || config_words[1][35:32] != 4'h0)
      fail({"cannot read ", folder, "config.hex"});
    set_ctrl = config_words[0][31:0];
    set_peak_min = config_words[1][31:0];

    tile_count = 0;
    first = 1;
    for (int i = 1; i <= stream_length; i++)
      if (stream_words[i][33] || i == stream_length) begin
        if (tile_count == TILE_DEPTH)
          fail({folder, "stream.hex has more tiles than the bench holds"});
        tile_first[tile_count] = first;
        tile_beats[tile_count] = i - first + 1;
        tile_reference[tile_count] = stream_words[first][32];
        tile_count++;
        first = i + 1;
      end

    expected_pairs = 0;
    expected_tile_errors = 0;
    reference_stored = 1'b0;
    reference_used = 1'b0;
    discarded = 1'b0;
    for (int tile = 0; tile < tile_count; tile++) begin
      if (tile_beats[tile] != TILE_BEATS || !stream_words[tile_first[tile] + TILE_BEATS - 1][33]) begin
        expected_tile_errors++;
        discarded = 1'b1;
        if (tile_reference[tile])
          reference_stored = 1'b0;
      end else if (tile_reference[tile]) begin
        reference_stored = 1'b1;
        reference_used = 1'b0;
      end else if (!reference_stored) begin
        expected_tile_errors++;
        discarded = 1'b1;
      end else begin
        pair_reused[expected_pairs] = reference_used;
        pair_tile_error[expected_pairs] = discarded;
        reference_used = 1'b1;
        discarded = 1'b0;
        expected_pairs++;
      end
    end

    // The case data and the bench's reading of the tile rules must agree.
    if (expected_pairs != record_count)
      fail($sformatf("%s: the stream makes %0d pairs by the tile rules, records.hex has %0d",
                     name, expected_pairs, record_count));
    for (int pair = 0; pair < record_count; pair++) begin
      if (record_words[pair + 1][REUSED] != pair_reused[pair])
        fail($sformatf("%s: record %0d has REUSED %0d, the tile rules give %0d",
                       name, pair, record_words[pair + 1][REUSED], pair_reused[pair]));
      if (record_words[pair + 1][TILE_ERROR] != pair_tile_error[pair])
        fail($sformatf("%s: record %0d has TILE_ERROR %0d, the tile rules give %0d",
                       name, pair, record_words[pair + 1][TILE_ERROR], pair_tile_error[pair]));
      if (record_words[pair + 1][31:24] != pair[7:0])
        fail($sformatf("%s: record %0d has SEQ %0d", name, pair, record_words[pair + 1][31:24]));
      if (with_weak(record_words[pair + 1][63:0], set_peak_min) != record_words[pair + 1][63:0])
        fail($sformatf("%s: record %0d has a WEAK flag that disagrees with PEAK_MIN %h",
                       name, pair, set_peak_min));
    end
    $display("set %s: %0d beats, %0d tiles, %0d records, %0d tile errors, CTRL %h, PEAK_MIN %h",
             name, stream_length, tile_count, record_count, expected_tile_errors, set_ctrl, set_peak_min);
  endtask

  function automatic logic [63:0] set_record(input int pair);
    return record_words[pair + 1][63:0];
  endfunction

  // A set of plain pairs: reference and live tile alternate and every tile is whole.
  task automatic require_plain_pairs(input int minimum);
    if (tile_count != 2 * record_count || record_count < minimum)
      fail($sformatf("%s has %0d tiles for %0d records, not %0d or more plain pairs",
                     set_name, tile_count, record_count, minimum));
    for (int pair = 0; pair < record_count; pair++)
      if (!tile_reference[2 * pair] || tile_reference[2 * pair + 1] ||
          tile_beats[2 * pair] != TILE_BEATS || tile_beats[2 * pair + 1] != TILE_BEATS ||
          set_record(pair)[REUSED] || set_record(pair)[TILE_ERROR])
        fail($sformatf("%s pair %0d is not a plain pair", set_name, pair));
  endtask

  // tile input driver
  int  gap_percent = 0;
  int  pause_percent = 0;
  int  pause_longest = 0;
  bit  stream_aborted = 1'b0;
  int  beats_accepted = 0;

  // Sends one tile. With count below zero the beats go as the case file has them;
  // otherwise count beats are sent, repeating the tile, with tlast on the last only.
  // With stream_immediate set, the caller stands on a falling edge and the first
  // beat is driven there.
  bit stream_immediate = 1'b0;

  task automatic send_tile(input int tile, input int count = -1);
    int beat = 0;
    int beats = (count < 0) ? tile_beats[tile] : count;
    bit presented = 1'b0;
    logic [35:0] word;

    stream_aborted = 1'b0;
    if (!stream_immediate)
      @(negedge core_clk);
    stream_immediate = 1'b0;
    if (pause_percent != 0 && random_below(100) < pause_percent)
      repeat (random_below(pause_longest) + 1) @(negedge core_clk);

    while (beat < beats) begin
      if (!presented) begin
        if (gap_percent != 0 && random_below(100) < gap_percent)
          s_tile_tvalid = 1'b0;
        else begin
          if (count < 0)
            word = stream_words[tile_first[tile] + beat];
          else begin
            word = stream_words[tile_first[tile] + (beat % tile_beats[tile])];
            word[33] = (beat == beats - 1);
            word[32] = tile_reference[tile];
          end
          s_tile_tdata = word[31:0];
          s_tile_tuser = word[32];
          s_tile_tlast = word[33];
          s_tile_tvalid = 1'b1;
          presented = 1'b1;
        end
      end
      @(posedge core_clk);
      if (!core_rst_n) begin
        @(negedge core_clk);
        s_tile_tvalid = 1'b0;
        stream_aborted = 1'b1;
        return;
      end
      if (s_tile_tvalid && s_tile_tready) begin
        beat++;
        beats_accepted++;
        presented = 1'b0;
      end
      @(negedge core_clk);
    end
    s_tile_tvalid = 1'b0;
  endtask

  task automatic send_tiles(input int first, input int last);
    for (int tile = first; tile <= last; tile++) begin
      send_tile(tile);
      if (stream_aborted)
        return;
    end
  endtask

  // Pair numbers past the end of a plain set wrap around.
  task automatic send_pair(input int pair);
    send_tiles(2 * (pair % record_count), 2 * (pair % record_count) + 1);
  endtask

  task automatic expect_pair(input int pair, input int seq, input logic [31:0] peak_min);
    expected_records.push_back(with_weak(with_seq(set_record(pair % record_count), seq), peak_min));
  endtask

  task automatic wait_records(input int count);
    longint start = core_cycle;
    while (records_received < count) begin
      @(posedge core_clk);
      if (core_cycle - start > longint'(count - records_received + 1) * PAIR_TIMEOUT)
        fail($sformatf("%0d records received, %0d awaited", records_received, count));
    end
  endtask

  // resets
  // A reset changes a quarter period after a falling core edge, so it is low for
  // exactly the given number of rising edges of its own clock. Verilator can miss an
  // asynchronous reset edge that shares its time step with a clock edge.
  task automatic reset_point();
    @(negedge core_clk);
    #(period_ns / 4.0);
  endtask

  // The tile source is reset with the core and the AXI4-Lite master with its port.
  task automatic assert_core_reset();
    core_rst_n = 1'b0;
    s_tile_tvalid = 1'b0;
  endtask

  task automatic assert_axil_reset();
    axil_rst_n = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
  endtask

  task automatic hold_reset(input bit core, input bit axil, input int core_cycles, input int axil_cycles);
    reset_point();
    if (core)
      assert_core_reset();
    if (axil)
      assert_axil_reset();
    fork
      if (core) begin
        repeat (core_cycles) @(posedge core_clk);
        reset_point();
        core_rst_n = 1'b1;
      end
      if (axil) begin
        repeat (axil_cycles) @(posedge axil_clk);
        reset_point();
        axil_rst_n = 1'b1;
      end
    join
  endtask

  task automatic core_reset(input int cycles = CORE_RESET_CYCLES);
    hold_reset(1'b1, 1'b0, cycles, 0);
    expected_records.delete();
  endtask

  task automatic axil_reset(input int cycles = AXIL_RESET_CYCLES);
    hold_reset(1'b0, 1'b1, 0, cycles);
  endtask

  task automatic both_reset(input int core_cycles = CORE_RESET_CYCLES, input int axil_cycles = AXIL_RESET_CYCLES);
    hold_reset(1'b1, 1'b1, core_cycles, axil_cycles);
    expected_records.delete();
  endtask

  // Both resets are low from time zero. Outputs are judged from a3 on, since a
  // reset only reaches the logic through the synchronizers.
  task automatic first_reset(input int core_cycles = 8, input int axil_cycles = 4);
    fork
      begin
        repeat (2) @(posedge axil_clk);
        @(negedge core_clk);
        monitor_on = 1'b1;
      end
      begin
        repeat (core_cycles) @(posedge core_clk);
        reset_point();
        core_rst_n = 1'b1;
      end
      begin
        repeat (axil_cycles) @(posedge axil_clk);
        reset_point();
        axil_rst_n = 1'b1;
      end
    join
  endtask

  task automatic configure(input logic [31:0] ctrl, input logic [31:0] peak_min);
    write_register(ADDR_CTRL, ctrl);
    write_register(ADDR_PEAK_MIN, peak_min);
    check_register("CTRL", ADDR_CTRL, ctrl & CTRL_MASK);
    check_register("PEAK_MIN", ADDR_PEAK_MIN, peak_min & PEAK_MASK);
  endtask

  task automatic check_counts(input int pairs, input int errors);
    settle();
    check_register("PAIR_COUNT", ADDR_PAIR_COUNT, pairs);
    check_register("TILE_ERRORS", ADDR_TILE_ERRORS, errors);
    check_register("LAST_LO", ADDR_LAST_LO, last_record[31:0]);
    check_register("LAST_HI", ADDR_LAST_HI, last_record[63:32]);
  endtask

  task automatic check_reset_values(input bit after_core_reset);
    check_register("ID", ADDR_ID, ID_VALUE);
    check_register("CTRL", ADDR_CTRL, CTRL_RESET);
    check_register("PEAK_MIN", ADDR_PEAK_MIN, 32'h0);
    check_register("CMD", ADDR_CMD, 32'h0);
    check_register("STATUS", ADDR_STATUS, 32'h0);
    if (after_core_reset) begin
      check_register("PAIR_COUNT", ADDR_PAIR_COUNT, 32'h0);
      check_register("TILE_ERRORS", ADDR_TILE_ERRORS, 32'h0);
      check_register("LAST_LO", ADDR_LAST_LO, 32'h0);
      check_register("LAST_HI", ADDR_LAST_HI, 32'h0);
      check_register("PAIR_CYCLES", ADDR_PAIR_CYCLES, 32'h0);
    end
  endtask

  // Polls STATUS until a pair is running and its pass lies in the range.
  task automatic wait_pass(input int lowest, input int highest);
    logic [31:0] status;
    longint start = core_cycle;
    do begin
      read_status(status);
      if (core_cycle - start > PAIR_TIMEOUT)
        fail($sformatf("no pass between %0d and %0d seen, STATUS %h", lowest, highest, status));
    end while (!(status[BUSY] && status[7:4] >= lowest && status[7:4] <= highest));
  endtask

  // Configuration, stream and records of a case set. Every set but the first
  // starts from a reset of both domains.
  task automatic run_set(input string name, input bit fresh);
    load_set(name);
    if (!fresh)
      both_reset();
    configure(set_ctrl, set_peak_min);
    last_record = '0;
    records_received = 0;
    for (int pair = 0; pair < record_count; pair++)
      expected_records.push_back(set_record(pair));
    extend_watchdog(longint'(record_count + 2) * PAIR_TIMEOUT + 20 * stream_length);
    send_tiles(0, tile_count - 1);
    wait_records(record_count);
    check_counts(record_count, expected_tile_errors);
  endtask

  // test: workload
  // Records of a sustained run leave exactly PAIR_TOTAL cycles apart. FIGURE
  // pair_cycles is the largest gap between consecutive records from the second
  // record on, so one slow pair anywhere in the run shows.
  localparam int PAIR_TOTAL = 11642;

  task automatic test_workload();
    longint gap;
    longint largest = 0;
    logic [31:0] status;

    load_set(pair_set);
    require_plain_pairs(3);
    extend_watchdog(20000);
    first_reset();
    check_reset_values(1'b1);
    configure(set_ctrl, set_peak_min);
    for (int pair = 0; pair < record_count; pair++)
      expected_records.push_back(set_record(pair));
    extend_watchdog(longint'(record_count + 2) * PAIR_TIMEOUT);

    // With the first pair's live tile stored, the next reference waits only for
    // the end of pass 1, not for slot 1 to be released after pass 11.
    send_tiles(0, 2);
    read_status(status);
    if (!status[BUSY] || status[7:4] < 2 || status[7:4] > 4)
      fail($sformatf("STATUS %h when the second reference has been taken", status));
    send_tiles(3, tile_count - 1);
    wait_records(record_count);

    for (int index = 2; index < record_count; index++) begin
      gap = record_cycles[index] - record_cycles[index - 1];
      if (gap > largest)
        largest = gap;
    end
    $display("FIGURE pair_cycles %0d", largest);
    if (largest > PAIR_LIMIT)
      fail($sformatf("pair_cycles %0d exceeds %0d", largest, PAIR_LIMIT));
    for (int index = 1; index < record_count; index++)
      if (record_cycles[index] - record_cycles[index - 1] != PAIR_TOTAL)
        fail($sformatf("records %0d and %0d left %0d cycles apart, expected %0d", index - 1, index,
                       record_cycles[index] - record_cycles[index - 1], PAIR_TOTAL));
    check_counts(record_count, 0);
    check_register("PAIR_CYCLES", ADDR_PAIR_CYCLES, PAIR_TOTAL);
  endtask

  // test: stalls
  task automatic test_stalls();
    int hold_record = 1;
    logic [31:0] status;

    load_set(pair_set);
    require_plain_pairs(3);
    extend_watchdog(20000);
    first_reset();
    configure(set_ctrl, set_peak_min);
    axil_shuffle = 1'b1;
    gap_percent = 30;
    pause_percent = 20;
    pause_longest = 3000;
    ready_mode = 1;
    ready_low_percent = 40;
    for (int pair = 0; pair < record_count; pair++)
      expected_records.push_back(set_record(pair));
    extend_watchdog(longint'(record_count + 3) * PAIR_TIMEOUT);

    fork
      send_tiles(0, tile_count - 1);
      begin
        // One record waits while the next pair runs up to the end of its pass 14.
        wait (records_received == hold_record);
        ready_mode = 2;
        wait (m_res_tvalid === 1'b1);
        wait_pass(14, 14);
        // Pass 14 ends about 1,060 cycles after STATUS first shows it, so by
        // 3,000 cycles the waiting record holds its end.
        repeat (3000) @(posedge core_clk);
        read_status(status);
        if (!status[BUSY] || status[7:4] != 14 || !status[RESULT_WAITING])
          fail($sformatf("STATUS %h while a record waits and the next pair ends", status));
        check_value("records while held", hold_record, records_received);
        ready_mode = 1;
        wait (records_received == hold_record + 2);
      end
    join
    wait_records(record_count);
    gap_percent = 0;
    pause_percent = 0;
    ready_mode = 0;
    check_counts(record_count, 0);
  endtask

  // test: regs
  // Picks a threshold that changes the WEAK flag of as many of the given records as
  // it can, starting from the current threshold.
  function automatic logic [31:0] flipping_threshold(input logic [63:0] first, input logic [63:0] second,
                                                     input logic [31:0] current);
    logic [31:0] best = current;
    int best_flips = 0;
    logic signed [16:0] peaks[4];
    peaks[0] = 17'($signed(first[63:48]));
    peaks[1] = 17'($signed(second[63:48]));
    peaks[2] = 17'($signed(first[63:48])) + 17'sd1;
    peaks[3] = 17'($signed(second[63:48])) + 17'sd1;
    for (int i = 0; i < 4; i++) begin
      logic [31:0] candidate;
      int flips;
      if (peaks[i] > 17'sd32767)
        continue;
      candidate = {16'h0, peaks[i][15:0]};
      flips = int'(with_weak(first, candidate) != with_weak(first, current)) +
              int'(with_weak(second, candidate) != with_weak(second, current));
      if (flips > best_flips) begin
        best = candidate;
        best_flips = flips;
      end
    end
    return best;
  endfunction

  task automatic check_reset_values_except_config();
    check_register("ID", ADDR_ID, ID_VALUE);
    check_register("STATUS", ADDR_STATUS, 32'h0);
    check_register("PAIR_COUNT", ADDR_PAIR_COUNT, 32'h0);
    check_register("TILE_ERRORS", ADDR_TILE_ERRORS, 32'h0);
    check_register("LAST_LO", ADDR_LAST_LO, 32'h0);
    check_register("LAST_HI", ADDR_LAST_HI, 32'h0);
    check_register("PAIR_CYCLES", ADDR_PAIR_CYCLES, 32'h0);
    check_register("CMD", ADDR_CMD, 32'h0);
  endtask

  // A read and a write of one register presented together, so both are accepted on
  // one edge: the read returns the value from before the write.
  task automatic same_edge_access(input logic [11:0] write_address, input logic [31:0] write_data,
                                  input logic [11:0] read_address, output logic [31:0] read_data);
    logic [1:0] read_response;
    logic [1:0] write_response;
    bit shuffle = axil_shuffle;

    axil_shuffle = 1'b0;
    @(negedge core_clk);
    fork
      axil_write_strobe(write_address, write_data, 4'hF, write_response, 1'b1);
      axil_read(read_address, read_data, read_response, 1'b1);
    join
    axil_shuffle = shuffle;
    check_value("same-edge write response", OKAY, write_response);
    check_value("same-edge read response", OKAY, read_response);
    if (write_accept_edge != read_accept_edge)
      fail($sformatf("write and read presented together accepted on edges %0d and %0d",
                     write_accept_edge, read_accept_edge));
  endtask

  // A read presented one AXI4-Lite cycle after a write, so it is accepted on the
  // edge after the write's: it returns the value after the write has acted.
  task automatic next_edge_access(input logic [11:0] write_address, input logic [31:0] write_data,
                                  input logic [11:0] read_address, output logic [31:0] read_data);
    logic [1:0] read_response;
    logic [1:0] write_response;
    bit shuffle = axil_shuffle;

    axil_shuffle = 1'b0;
    @(negedge core_clk);
    fork
      axil_write_strobe(write_address, write_data, 4'hF, write_response, 1'b1);
      begin
        @(posedge axil_clk);
        @(negedge core_clk);
        axil_read(read_address, read_data, read_response, 1'b1);
      end
    join
    axil_shuffle = shuffle;
    check_value("next-edge write response", OKAY, write_response);
    check_value("next-edge read response", OKAY, read_response);
    if (read_accept_edge != write_accept_edge + 1)
      fail($sformatf("read presented a cycle after a write accepted on edge %0d, the write on %0d",
                     read_accept_edge, write_accept_edge));
  endtask

  task automatic test_regs();
    logic [31:0] data;
    logic [1:0] response;
    logic [31:0] threshold;
    logic [31:0] status;
    logic [11:0] unmapped[6] = '{12'h028, 12'h02C, 12'h040, 12'h400, 12'h814, 12'hFFC};
    bit seen[16];
    int pass_now;
    int pass_last;

    load_set(pair_set);
    require_plain_pairs(4);
    extend_watchdog(20000);
    first_reset();
    axil_shuffle = 1'b1;

    // reset values
    check_reset_values(1'b1);

    // read and write, byte strobes
    write_register(ADDR_CTRL, 32'h0);
    check_register("CTRL", ADDR_CTRL, 32'h0);
    write_register(ADDR_CTRL, 32'hFFFF_FFFF);
    check_register("CTRL", ADDR_CTRL, CTRL_MASK);
    axil_write_strobe(ADDR_CTRL, 32'h0, 4'h0, response);
    check_value("CTRL write response", OKAY, response);
    check_register("CTRL after empty strobe", ADDR_CTRL, CTRL_MASK);
    axil_write_strobe(ADDR_CTRL, 32'hFFFF_FF02, 4'h1, response);
    check_register("CTRL after byte 0", ADDR_CTRL, 32'h2);
    axil_write_strobe(ADDR_CTRL, 32'hFFFF_FF05, 4'hE, response);
    check_register("CTRL after bytes 1 to 3", ADDR_CTRL, 32'h2);
    write_register(ADDR_PEAK_MIN, 32'h0000_1234);
    check_register("PEAK_MIN", ADDR_PEAK_MIN, 32'h0000_1234);
    axil_write_strobe(ADDR_PEAK_MIN, 32'hFFFF_AB00, 4'h2, response);
    check_register("PEAK_MIN after byte 1", ADDR_PEAK_MIN, 32'h0000_AB34);
    axil_write_strobe(ADDR_PEAK_MIN, 32'h0000_00CD, 4'h1, response);
    check_register("PEAK_MIN after byte 0", ADDR_PEAK_MIN, 32'h0000_ABCD);
    axil_write_strobe(ADDR_PEAK_MIN, 32'h5555_5555, 4'hC, response);
    check_register("PEAK_MIN after bytes 2 and 3", ADDR_PEAK_MIN, 32'h0000_ABCD);
    axil_write_strobe(ADDR_PEAK_MIN, 32'h1111_1111, 4'h0, response);
    check_register("PEAK_MIN after empty strobe", ADDR_PEAK_MIN, 32'h0000_ABCD);

    // address bits 1:0 are ignored
    check_register("CTRL at 0x007", 12'h007, 32'h2);
    write_register(12'h00B, 32'h0000_7FFF);
    check_register("PEAK_MIN at 0x009", 12'h009, 32'h0000_7FFF);

    // read-only registers and CMD
    check_register("CMD", ADDR_CMD, 32'h0);
    write_register(ADDR_ID, 32'h0);
    write_register(ADDR_STATUS, 32'hFFFF_FFFF);
    write_register(ADDR_PAIR_COUNT, 32'hFFFF_FFFF);
    write_register(ADDR_TILE_ERRORS, 32'hFFFF_FFFF);
    write_register(ADDR_LAST_LO, 32'hFFFF_FFFF);
    write_register(ADDR_LAST_HI, 32'hFFFF_FFFF);
    write_register(ADDR_PAIR_CYCLES, 32'hFFFF_FFFF);
    check_reset_values_except_config();

    // unmapped addresses
    foreach (unmapped[i]) begin
      axil_read(unmapped[i], data, response);
      check_value($sformatf("read response at %h", unmapped[i]), SLVERR, response);
      axil_write_strobe(unmapped[i], 32'hFFFF_FFFF, 4'hF, response);
      check_value($sformatf("write response at %h", unmapped[i]), SLVERR, response);
    end
    check_register("CTRL after unmapped writes", ADDR_CTRL, 32'h2);
    check_register("PEAK_MIN after unmapped writes", ADDR_PEAK_MIN, 32'h0000_7FFF);
    check_reset_values_except_config();

    // a read and a write of one register on the same edge
    same_edge_access(ADDR_PEAK_MIN, 32'h0000_0123, ADDR_PEAK_MIN, data);
    check_value("PEAK_MIN read on the edge of its write", 32'h0000_7FFF, data);
    check_register("PEAK_MIN after a same-edge write", ADDR_PEAK_MIN, 32'h0000_0123);
    same_edge_access(ADDR_CTRL, 32'h5, ADDR_CTRL, data);
    check_value("CTRL read on the edge of its write", 32'h2, data);
    check_register("CTRL after a same-edge write", ADDR_CTRL, 32'h5);

    // configuration written during a pair takes effect at the next one
    axil_shuffle = 1'b0;
    configure(set_ctrl, set_peak_min);
    threshold = flipping_threshold(set_record(1), set_record(2), set_peak_min);
    if (threshold == set_peak_min)
      fail("no PEAK_MIN changes a WEAK flag of records 1 and 2");
    expect_pair(0, 0, set_peak_min);
    expect_pair(1, 1, set_peak_min);
    expect_pair(2, 2, threshold);
    extend_watchdog(12 * PAIR_TIMEOUT);
    fork
      send_tiles(0, 5);
      begin
        wait_records(1);
        wait_pass(2, 13);
        write_register(ADDR_PEAK_MIN, threshold);
        write_register(ADDR_CTRL, set_ctrl & ~32'h1);
      end
    join
    wait_records(2);

    // with ENABLE low the stored reference and live tile wait
    repeat (2000) @(posedge core_clk);
    read_status(status);
    check_value("STATUS with ENABLE low", 32'h0000_0006, status);
    check_value("records with ENABLE low", 2, records_received);
    check_counts(2, 0);

    // PASS runs 1 to 14 in order while the pair runs
    write_register(ADDR_CTRL, set_ctrl);
    pass_last = 0;
    foreach (seen[i])
      seen[i] = 1'b0;
    while (records_received < 3) begin
      read_status(status);
      pass_now = int'(status[7:4]);
      if (records_received < 3) begin
        if (pass_now != 0 && !status[BUSY])
          fail($sformatf("STATUS %h shows a pass without BUSY", status));
        if (pass_now < pass_last || pass_now > pass_last + 1)
          fail($sformatf("PASS went from %0d to %0d", pass_last, pass_now));
        seen[pass_now] = 1'b1;
        pass_last = pass_now;
      end
    end
    for (int pass = 1; pass <= 14; pass++)
      if (!seen[pass])
        fail($sformatf("PASS %0d never seen", pass));
    check_counts(3, 0);

    // After the record the stored reference starts a new pair that waits for a live tile.
    repeat (5000) @(posedge core_clk);
    read_status(status);
    if (status[3:0] != 4'b0011 || (status[7:4] != 4 && status[7:4] != 5))
      fail($sformatf("STATUS %h while a pair waits for its live tile", status));

    // short and long live tiles, then the live tile again against the same reference
    send_tile(5, 10);
    send_tile(5, TILE_BEATS + 5);
    settle();
    check_register("TILE_ERRORS", ADDR_TILE_ERRORS, 2);
    check_register("STATUS after live tile errors", ADDR_STATUS, status);
    expected_records.push_back(with_flags(with_weak(with_seq(set_record(2), 3), threshold), 1'b1, 1'b1));
    send_tile(5);
    wait_records(4);
    check_counts(4, 2);

    // CMD writes that give no command
    axil_write_strobe(ADDR_CMD, CLEAR_COUNTS | DROP_REF, 4'hE, response);
    check_value("CMD write response", OKAY, response);
    write_register(ADDR_CMD, 32'h0);
    write_register(ADDR_CMD, 32'hFFFF_FFFC);
    check_counts(4, 2);
    read_status(status);
    if (!status[REF_VALID])
      fail($sformatf("STATUS %h after CMD writes without a command", status));

    // CLEAR_COUNTS: a read on the write's edge sees the count before the clear
    same_edge_access(ADDR_CMD, CLEAR_COUNTS, ADDR_TILE_ERRORS, data);
    check_value("TILE_ERRORS read on the edge of CLEAR_COUNTS", 2, data);
    check_counts(0, 0);

    // DROP_REF abandons a pair that waits for its live tile
    repeat (5000) @(posedge core_clk);
    read_status(status);
    if (status[3:0] != 4'b0011)
      fail($sformatf("STATUS %h before DROP_REF", status));
    write_register(ADDR_CMD, DROP_REF);
    check_register("STATUS after DROP_REF", ADDR_STATUS, 32'h0);
    send_tile(5);
    settle();
    check_register("TILE_ERRORS after a live tile without reference", ADDR_TILE_ERRORS, 1);
    expected_records.push_back(with_flags(with_weak(with_seq(set_record(3), 4), threshold), 1'b0, 1'b1));
    send_tiles(6, 7);
    wait_records(5);
    check_counts(1, 1);

    // DROP_REF after pass 5 lets the pair finish
    expected_records.push_back(with_flags(with_weak(with_seq(set_record(3), 5), threshold), 1'b1, 1'b0));
    fork
      send_tile(7);
      begin
        wait_pass(6, 13);
        write_register(ADDR_CMD, DROP_REF);
      end
    join
    wait_records(6);
    check_counts(2, 1);
    check_register("STATUS after the dropped reference's pair", ADDR_STATUS, 32'h0);

    // DROP_REF before pass 5 lets the pair finish when its live tile is complete
    expected_records.push_back(with_weak(with_seq(set_record(0), 6), threshold));
    send_tiles(0, 1);
    wait_pass(2, 4);
    read_status(status);
    if (!status[LIVE_VALID])
      fail($sformatf("STATUS %h: the live tile is not complete in pass 2 to 4", status));
    write_register(ADDR_CMD, DROP_REF);
    wait_records(7);
    check_counts(3, 1);
    check_register("STATUS after the dropped reference's pair", ADDR_STATUS, 32'h0);

    // CLEAR_COUNTS: a read on the edge after the write's sees the count after the clear
    next_edge_access(ADDR_CMD, CLEAR_COUNTS, ADDR_PAIR_COUNT, data);
    check_value("PAIR_COUNT read on the edge after CLEAR_COUNTS", 0, data);
    check_counts(0, 0);
  endtask

  // test: malformed
  // One-beat tiles, each taken and discarded in three cycles.
  task automatic send_error_tiles(input int count);
    int taken = 0;

    @(negedge core_clk);
    s_tile_tdata = '0;
    s_tile_tuser = 1'b0;
    s_tile_tlast = 1'b1;
    s_tile_tvalid = 1'b1;
    while (taken < count) begin
      @(posedge core_clk);
      if (s_tile_tready)
        taken++;
      @(negedge core_clk);
      if (taken == count)
        s_tile_tvalid = 1'b0;
    end
    s_tile_tlast = 1'b0;
  endtask

  task automatic test_malformed();
    extend_watchdog(20000);
    first_reset();
    run_set("malformed", 1'b1);

    // TILE_ERRORS saturates at 0xFFFF
    extend_watchdog(5 * 65536);
    write_register(ADDR_CMD, CLEAR_COUNTS);
    send_error_tiles(32'hFFFE);
    settle();
    check_register("TILE_ERRORS one below saturation", ADDR_TILE_ERRORS, 32'hFFFE);
    send_error_tiles(1);
    settle();
    check_register("TILE_ERRORS at saturation", ADDR_TILE_ERRORS, 32'hFFFF);
    send_error_tiles(2);
    settle();
    check_register("TILE_ERRORS past saturation", ADDR_TILE_ERRORS, 32'hFFFF);
    write_register(ADDR_CMD, CLEAR_COUNTS);
    send_error_tiles(1);
    check_counts(0, 1);
  endtask

  // test: cases
  task automatic test_cases(input string sets);
    int start = 0;
    bit fresh = 1'b1;
    extend_watchdog(20000);
    first_reset();
    for (int i = 0; i <= sets.len(); i++)
      if (i == sets.len() || sets[i] == ",") begin
        if (i > start) begin
          run_set(sets.substr(start, i - 1), fresh);
          fresh = 1'b0;
        end
        start = i + 1;
      end
  endtask

  // Starts a read and a write once a core reset has fallen. Both must wait until
  // a4 after the rise, which every transfer checks.
  task automatic core_reset_with_access(input int cycles, input logic [11:0] read_address,
                                        output logic [31:0] read_data, input logic [11:0] write_address,
                                        input logic [31:0] write_data);
    logic [1:0] read_response;
    logic [1:0] write_response;

    fork
      core_reset(cycles);
      begin
        wait (core_rst_n === 1'b0);
        @(posedge axil_clk);
        fork
          axil_read(read_address, read_data, read_response);
          axil_write_strobe(write_address, write_data, 4'hF, write_response);
        join
      end
    join
    check_value("read response after a core reset", OKAY, read_response);
    check_value("write response after a core reset", OKAY, write_response);
  endtask

  task automatic check_core_reset_values(input bit idle = 1'b1);
    if (idle)
      check_register("STATUS after a core reset", ADDR_STATUS, 32'h0);
    check_register("PAIR_COUNT after a core reset", ADDR_PAIR_COUNT, 32'h0);
    check_register("TILE_ERRORS after a core reset", ADDR_TILE_ERRORS, 32'h0);
    check_register("LAST_LO after a core reset", ADDR_LAST_LO, 32'h0);
    check_register("LAST_HI after a core reset", ADDR_LAST_HI, 32'h0);
    check_register("PAIR_CYCLES after a core reset", ADDR_PAIR_CYCLES, 32'h0);
  endtask

  // test: reset_core
  task automatic test_reset_core();
    logic [31:0] kept;
    logic [31:0] written;
    logic [31:0] data;
    logic [31:0] status;
    logic [1:0] response;
    int earlier;

    load_set(pair_set);
    require_plain_pairs(2);
    extend_watchdog(20000);
    first_reset();
    kept = flipping_threshold(set_record(2 % record_count), set_record(4 % record_count), set_peak_min);
    written = flipping_threshold(set_record(4 % record_count), set_record(6 % record_count), kept);
    configure(set_ctrl, kept);
    extend_watchdog(12 * PAIR_TIMEOUT);

    // mid-pair, with a read and a write waiting, and a tile in the first cycle after
    expect_pair(0, 0, kept);
    send_pair(0);
    send_pair(1);
    wait_records(1);
    wait_pass(6, 12);
    earlier = records_received;
    fork
      core_reset_with_access(8, ADDR_PEAK_MIN, data, ADDR_CTRL, set_ctrl);
      begin
        wait (core_rst_n === 1'b0);
        wait (core_rst_n === 1'b1);
        stream_immediate = 1'b1;
        send_pair(2);
      end
    join
    expect_pair(2, 0, kept);
    check_value("PEAK_MIN through a core reset", kept, data);
    check_register("CTRL through a core reset", ADDR_CTRL, set_ctrl & CTRL_MASK);
    check_core_reset_values(1'b0);
    last_record = '0;
    wait_records(earlier + 1);
    check_counts(1, 0);

    // mid-tile, in pass 1 of the next pair, then a write in the first cycle after
    earlier = beats_accepted;
    fork
      send_pair(3);
      begin
        wait (beats_accepted >= earlier + TILE_BEATS + 100);
        fork
          core_reset(CORE_RESET_CYCLES + 3);
          begin
            wait (core_rst_n === 1'b0);
            wait (core_rst_n === 1'b1);
            write_register(ADDR_PEAK_MIN, written, 1'b1);
          end
        join
      end
    join
    if (!stream_aborted)
      fail("the core reset did not cut the live tile");
    check_core_reset_values();
    check_register("PEAK_MIN written right after a core reset", ADDR_PEAK_MIN, written);
    earlier = records_received;
    expect_pair(4, 0, written);
    send_pair(4);
    wait_records(earlier + 1);
    check_counts(1, 0);

    // with a record waiting, and a STATUS read accepted on a2 of the reset
    ready_mode = 2;
    send_pair(5);
    wait (m_res_tvalid === 1'b1);
    repeat (50) @(posedge core_clk);
    read_status(status);
    if (!status[RESULT_WAITING])
      fail($sformatf("STATUS %h while a record waits", status));
    do
      @(negedge core_clk);
    while (axil_clk !== 1'b0);
    fork
      axil_read(ADDR_STATUS, data, response, 1'b1);
      begin
        #(period_ns / 4.0);
        assert_core_reset();
        repeat (CORE_RESET_CYCLES + 2) @(posedge core_clk);
        reset_point();
        core_rst_n = 1'b1;
        expected_records.delete();
      end
    join
    if (read_accept_edge != core_fall_a1 + 1 || !data[CORE_RESET])
      fail($sformatf("STATUS %h read on edge %0d, a2 of the core reset is edge %0d", data, read_accept_edge,
                     core_fall_a1 + 1));
    ready_mode = 0;
    repeat (20) @(posedge core_clk);
    if (m_res_tvalid !== 1'b0)
      fail("the waiting record survived a core reset");
    check_core_reset_values();
    last_record = '0;
    earlier = records_received;
    expect_pair(6, 0, written);
    send_pair(6);
    wait_records(earlier + 1);
    check_counts(1, 0);
  endtask

  // test: reset_axil
  task automatic test_reset_axil();
    logic [31:0] shadow;
    logic [31:0] data;
    logic [31:0] status;
    int waited;
    bit aw_taken;
    bit w_taken;

    load_set(pair_set);
    require_plain_pairs(3);
    extend_watchdog(20000);
    first_reset();
    shadow = flipping_threshold(set_record(1), set_record(1), 32'h0);
    if (shadow == 0)
      fail("no PEAK_MIN changes the WEAK flag of record 1");
    configure(set_ctrl, shadow);
    extend_watchdog(8 * PAIR_TIMEOUT);

    // mid-pair: the registers return to their reset values, the pair keeps its copy
    expect_pair(0, 0, shadow);
    expect_pair(1, 1, shadow);
    send_pair(0);
    send_pair(1);
    wait_records(1);
    wait_pass(6, 12);
    fork
      axil_reset(AXIL_RESET_CYCLES + 2);
      begin
        wait (axil_rst_n === 1'b0);
        wait (axil_rst_n === 1'b1);
        read_register(ADDR_PEAK_MIN, data, 1'b1);
      end
    join
    check_value("PEAK_MIN after an AXI4-Lite reset", 32'h0, data);
    check_register("CTRL after an AXI4-Lite reset", ADDR_CTRL, CTRL_RESET);
    read_status(status);
    if (!status[BUSY] || !status[REF_VALID] || status[7:4] < 6)
      fail($sformatf("STATUS %h: the pair did not run on through an AXI4-Lite reset", status));
    check_counts(1, 0);
    if (set_ctrl != CTRL_RESET)
      write_register(ADDR_CTRL, set_ctrl);
    wait_records(2);

    // the next pair takes the reset value of PEAK_MIN
    expect_pair(2, 2, 32'h0);
    send_pair(2);
    wait_records(3);
    check_counts(3, 0);

    // a write response held back when the port resets is dropped, and a write in
    // the first cycle after the reset is accepted on a4
    @(negedge core_clk);
    s_axil_awaddr = ADDR_PEAK_MIN;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = 32'h0000_1111;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1'b1;
    waited = 0;
    while (s_axil_awvalid || s_axil_wvalid) begin
      @(posedge axil_clk);
      aw_taken = s_axil_awvalid && s_axil_awready;
      w_taken = s_axil_wvalid && s_axil_wready;
      @(negedge core_clk);
      if (aw_taken)
        s_axil_awvalid = 1'b0;
      if (w_taken)
        s_axil_wvalid = 1'b0;
      if (++waited > AXIL_TIMEOUT)
        fail("write not accepted");
    end
    wait (s_axil_bvalid === 1'b1);
    repeat (3) @(posedge axil_clk);
    fork
      axil_reset(AXIL_RESET_CYCLES);
      begin
        wait (axil_rst_n === 1'b0);
        wait (axil_rst_n === 1'b1);
        write_register(ADDR_PEAK_MIN, 32'h0000_2222, 1'b1);
      end
    join
    check_register("PEAK_MIN written right after an AXI4-Lite reset", ADDR_PEAK_MIN, 32'h0000_2222);
    check_register("CTRL after an AXI4-Lite reset", ADDR_CTRL, CTRL_RESET);
    check_counts(3, 0);
  endtask

  // test: reset_min
  // Both ports at their minimum length: together from the start state (random when
  // the run is so seeded), each alone in mid-traffic, and both staggered either way.
  task automatic staggered_reset(input bit core_first, input int gap_cycles);
    reset_point();
    if (core_first)
      assert_core_reset();
    else
      assert_axil_reset();
    fork
      begin
        if (core_first) begin
          repeat (CORE_RESET_CYCLES) @(posedge core_clk);
          reset_point();
          core_rst_n = 1'b1;
        end else begin
          repeat (AXIL_RESET_CYCLES) @(posedge axil_clk);
          reset_point();
          axil_rst_n = 1'b1;
        end
      end
      begin
        repeat (gap_cycles) @(posedge core_clk);
        reset_point();
        if (core_first) begin
          assert_axil_reset();
          repeat (AXIL_RESET_CYCLES) @(posedge axil_clk);
          reset_point();
          axil_rst_n = 1'b1;
        end else begin
          assert_core_reset();
          repeat (CORE_RESET_CYCLES) @(posedge core_clk);
          reset_point();
          core_rst_n = 1'b1;
        end
      end
    join
    expected_records.delete();
  endtask

  task automatic both_reset_mid_pair(input int pair, input bit core_first, input int gap_cycles);
    int earlier = beats_accepted;
    fork
      send_pair(pair);
      begin
        wait (beats_accepted >= earlier + TILE_BEATS + 40);
        staggered_reset(core_first, gap_cycles);
      end
    join
    check_reset_values(1'b1);
    configure(set_ctrl, set_peak_min);
    last_record = '0;
  endtask

  task automatic test_reset_min();
    int earlier;

    load_set(pair_set);
    require_plain_pairs(3);
    extend_watchdog(20000);
    first_reset(CORE_RESET_CYCLES, AXIL_RESET_CYCLES);
    check_reset_values(1'b1);
    configure(set_ctrl, set_peak_min);
    extend_watchdog(16 * PAIR_TIMEOUT);
    expect_pair(0, 0, set_peak_min);
    send_pair(0);
    wait_records(1);

    // core reset alone
    send_pair(1);
    wait_pass(3, 12);
    core_reset(CORE_RESET_CYCLES);
    check_core_reset_values();
    last_record = '0;
    earlier = records_received;
    expect_pair(2, 0, set_peak_min);
    send_pair(2);
    wait_records(earlier + 1);
    check_counts(1, 0);

    // AXI4-Lite reset alone
    expect_pair(3, 1, set_peak_min);
    send_pair(3);
    wait_pass(6, 12);
    axil_reset(AXIL_RESET_CYCLES);
    check_register("CTRL after an AXI4-Lite reset", ADDR_CTRL, CTRL_RESET);
    check_register("PEAK_MIN after an AXI4-Lite reset", ADDR_PEAK_MIN, 32'h0);
    configure(set_ctrl, set_peak_min);
    wait_records(earlier + 2);
    check_counts(2, 0);

    // both, the core reset first and the AXI4-Lite reset one cycle later
    both_reset_mid_pair(4, 1'b1, 1);
    earlier = records_received;
    expect_pair(5, 0, set_peak_min);
    send_pair(5);
    wait_records(earlier + 1);
    check_counts(1, 0);

    // both, the AXI4-Lite reset first and the core reset as it ends
    both_reset_mid_pair(6, 1'b0, 3);
    earlier = records_received;
    expect_pair(7, 0, set_peak_min);
    send_pair(7);
    wait_records(earlier + 1);
    check_counts(1, 0);
  endtask

  // test: reset_cross
  // A reset of one port at each core cycle around a CMD write, from before the write
  // is raised to after the core has acted on it, and around a tile error report.
  // An AXI4-Lite reset lets a command act exactly when its write was accepted; a
  // core reset clears what either command would. Afterwards nothing may act again
  // and the counts go on from where they stand.
  task automatic send_short_tiles(input int count);
    for (int i = 0; i < count; i++)
      send_tile(1, 1 + (i % 3));
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    longint start = core_cycle;
    do begin
      read_status(status);
      if (core_cycle - start > PAIR_TIMEOUT)
        fail($sformatf("STATUS %h: the engine does not go idle", status));
    end while (status[BUSY]);
  endtask

  task automatic cross_command(input bit core, input logic [31:0] command, input int offset);
    logic [31:0] errors;
    logic [31:0] status;
    logic [1:0] response;
    bit accepted = 1'b0;

    // known state: ENABLE clear, two tile errors, a reference only for DROP_REF
    write_register(ADDR_CTRL, set_ctrl & ~32'h1);
    write_register(ADDR_CMD, DROP_REF);
    wait_idle();
    write_register(ADDR_CMD, CLEAR_COUNTS);
    send_short_tiles(2);
    if (command == DROP_REF)
      send_tile(0);
    settle();
    check_register("TILE_ERRORS before the command", ADDR_TILE_ERRORS, 2);
    check_register("STATUS before the command", ADDR_STATUS, (command == DROP_REF) ? 32'h2 : 32'h0);

    fork
      begin
        if (offset < 0)
          repeat (-offset) @(posedge core_clk);
        axil_write_strobe(ADDR_CMD, command, 4'hF, response);
        accepted = axil_write_accepted;
      end
      begin
        if (offset > 0)
          repeat (offset) @(posedge core_clk);
        if (core)
          core_reset(CORE_RESET_CYCLES);
        else
          axil_reset(AXIL_RESET_CYCLES);
      end
    join
    if (!axil_aborted)
      check_value("CMD write response", OKAY, response);

    read_register(ADDR_TILE_ERRORS, errors);
    read_status(status);
    if (core) begin
      check_value($sformatf("TILE_ERRORS after a core reset at offset %0d", offset), 0, errors);
      check_value($sformatf("STATUS after a core reset at offset %0d", offset), 0, status);
    end else if (command == CLEAR_COUNTS)
      check_value($sformatf("TILE_ERRORS after CLEAR_COUNTS (accepted %0d) and an AXI4-Lite reset at offset %0d",
                            accepted, offset), accepted ? 0 : 2, errors);
    else begin
      check_value("TILE_ERRORS after DROP_REF", 2, errors);
      check_value($sformatf("REF_VALID after DROP_REF (accepted %0d) and an AXI4-Lite reset at offset %0d",
                            accepted, offset), !accepted, status[REF_VALID]);
    end

    // nothing acts again: the counts go on by one a tile and a new reference stays
    write_register(ADDR_CTRL, set_ctrl & ~32'h1);
    send_short_tiles(3);
    if (command == DROP_REF)
      send_tile(0);
    wait_idle();
    check_register($sformatf("TILE_ERRORS after the command at offset %0d", offset), ADDR_TILE_ERRORS, errors + 3);
    if (command == DROP_REF)
      check_register($sformatf("STATUS after the command at offset %0d", offset), ADDR_STATUS, 32'h2);
  endtask

  task automatic cross_event(input bit core, input int offset);
    logic [31:0] errors;

    write_register(ADDR_CMD, CLEAR_COUNTS);
    send_short_tiles(1);
    settle();
    check_register("TILE_ERRORS before the event", ADDR_TILE_ERRORS, 1);

    fork
      send_short_tiles(1);
      begin
        if (offset > 0)
          repeat (offset) @(posedge core_clk);
        if (core)
          core_reset(CORE_RESET_CYCLES);
        else
          axil_reset(AXIL_RESET_CYCLES);
      end
    join
    read_register(ADDR_TILE_ERRORS, errors);
    check_value($sformatf("TILE_ERRORS after a %s reset at offset %0d of a tile error",
                          core ? "core" : "AXI4-Lite", offset), core ? 0 : 2, errors);
    send_short_tiles(2);
    settle();
    check_register($sformatf("TILE_ERRORS after the event at offset %0d", offset), ADDR_TILE_ERRORS, errors + 2);
  endtask

  // A command acted on well before a reset must not act again when the reset
  // clears the crossing state on one side only.
  task automatic stale_command(input bit core, input logic [31:0] command);
    logic [31:0] status;

    write_register(ADDR_CTRL, set_ctrl & ~32'h1);
    write_register(ADDR_CMD, CLEAR_COUNTS | DROP_REF);
    wait_idle();
    write_register(ADDR_CMD, command);
    send_short_tiles(2);
    send_tile(0);
    wait_idle();
    check_register("TILE_ERRORS before the reset", ADDR_TILE_ERRORS, 2);
    check_register("STATUS before the reset", ADDR_STATUS, 32'h2);
    if (core) begin
      core_reset(CORE_RESET_CYCLES);
      check_core_reset_values();
      send_short_tiles(2);
      send_tile(0);
      wait_idle();
      check_register("TILE_ERRORS after a core reset", ADDR_TILE_ERRORS, 2);
      check_register("STATUS after a core reset", ADDR_STATUS, 32'h2);
    end else begin
      axil_reset(AXIL_RESET_CYCLES);
      check_register("TILE_ERRORS after an AXI4-Lite reset", ADDR_TILE_ERRORS, 2);
      read_status(status);
      if (!status[REF_VALID])
        fail($sformatf("STATUS %h: an old DROP_REF acted again after an AXI4-Lite reset", status));
    end
  endtask

  task automatic test_reset_cross();
    load_set(pair_set);
    require_plain_pairs(1);
    extend_watchdog(20000);
    first_reset();
    for (int domain = 0; domain < 2; domain++) begin
      stale_command(domain == 0, CLEAR_COUNTS);
      stale_command(domain == 0, DROP_REF);
    end
    for (int domain = 0; domain < 2; domain++)
      for (int offset = -4; offset <= 8; offset++) begin
        extend_watchdog(3 * PAIR_TIMEOUT);
        cross_command(domain == 0, CLEAR_COUNTS, offset);
        cross_command(domain == 0, DROP_REF, offset);
        if (offset >= 0)
          cross_event(domain == 0, offset);
      end
  endtask

  initial begin
    int seed;
    string sets;

    if (!$value$plusargs("test=%s", test_name))
      fail("no +test given");
    void'($value$plusargs("pairs=%s", pair_set));
    if ($value$plusargs("seed=%d", seed))
      random_state = 32'h2545_F491 ^ seed;
    if (random_state == 0)
      random_state = 32'h2545_F491;

    case (test_name)
      "workload":    test_workload();
      "stalls":      test_stalls();
      "regs":        test_regs();
      "malformed":   test_malformed();
      "cases": begin
        if (!$value$plusargs("sets=%s", sets))
          fail("+test=cases needs +sets=NAME,NAME");
        test_cases(sets);
      end
      "reset_core":  test_reset_core();
      "reset_axil":  test_reset_axil();
      "reset_min":   test_reset_min();
      "reset_cross": test_reset_cross();
      default:       fail({"unknown test ", test_name});
    endcase

    if (expected_records.size() != 0)
      fail($sformatf("%0d expected records never came", expected_records.size()));
    $display("%0d records checked in %0d core cycles", records_received, core_cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
