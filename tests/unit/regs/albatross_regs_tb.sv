// Unit testbench of the register block, its reset synchronizers and the crossings
`timescale 1ns / 1ps

module albatross_regs_tb;

  localparam realtime HALF = 6.667;
  localparam realtime CORE_PERIOD = 2 * HALF;
  localparam realtime AXIL_PERIOD = 4 * HALF;
  localparam realtime CORE_RESET_MIN = 3 * CORE_PERIOD;
  localparam realtime AXIL_RESET_MIN = 2 * AXIL_PERIOD;
  localparam int TIMEOUT = 400;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_PEAK_MIN = 12'h008;
  localparam logic [11:0] ADDR_CMD = 12'h00C;
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [11:0] ADDR_PAIR_COUNT = 12'h014;
  localparam logic [11:0] ADDR_TILE_ERRORS = 12'h018;
  localparam logic [11:0] ADDR_LAST_LO = 12'h01C;
  localparam logic [11:0] ADDR_LAST_HI = 12'h020;
  localparam logic [11:0] ADDR_PAIR_CYCLES = 12'h024;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // clocks
  // Both clocks are toggled by one process, so every axil_clk edge falls on
  // a core_clk edge in the same time step, as the divider gives them. Edge n
  // of core_clk is at HALF * (2n + 1), and axil_clk rises on the even ones.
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
  logic        core_rst_n = 1'b0;
  logic        axil_rst_n = 1'b0;
  logic        scan_mode = 1'b0;
  logic        core_rst_sync_n;
  logic        axil_rst_sync_n;
  logic        core_logic_rst_n;

  logic [11:0] s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b0;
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

  logic        st_busy = 1'b0;
  logic        st_ref_valid = 1'b0;
  logic        st_live_valid = 1'b0;
  logic        st_result_waiting = 1'b0;
  logic [3:0]  st_pass = '0;
  logic        ev_record = 1'b0;
  logic [63:0] record = '0;
  logic [15:0] pair_cycles = '0;
  logic        ev_tile_error = 1'b0;

  albatross_reset_sync u_rst_core (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_rst_sync_n)
  );

  albatross_reset_sync u_rst_axil (
    .clk        (axil_clk),
    .rst_n      (axil_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (axil_rst_sync_n)
  );

  albatross_regs u_regs (
    .core_clk          (core_clk),
    .axil_clk          (axil_clk),
    .core_rst_sync_n   (core_rst_sync_n),
    .axil_rst_sync_n   (axil_rst_sync_n),
    .scan_mode         (scan_mode),
    .core_logic_rst_n  (core_logic_rst_n),
    .s_axil_awaddr     (s_axil_awaddr),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (s_axil_awready),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wstrb      (s_axil_wstrb),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_wready     (s_axil_wready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (s_axil_bready),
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
    .st_busy           (st_busy),
    .st_ref_valid      (st_ref_valid),
    .st_live_valid     (st_live_valid),
    .st_result_waiting (st_result_waiting),
    .st_pass           (st_pass),
    .ev_record         (ev_record),
    .record            (record),
    .pair_cycles       (pair_cycles),
    .ev_tile_error     (ev_tile_error)
  );

  // error count
  int errors = 0;
  string test_name = "start";

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d, %s: %s", core_n, test_name, message);
  endfunction

  // reset windows, in core_clk edge numbers
  // Each raw reset takes effect on the second axil_clk edge after it falls
  // and ends with the second axil_clk edge after it rises. The windows below
  // follow the specification and are checked against the design, not taken
  // from it.
  int core_fall_edge[$];
  int core_rise_edge[$];
  int axil_fall_edge[$];
  int axil_rise_edge[$];
  localparam int OPEN = 32'h7fff_ffff;

  function automatic int second_axil_edge_after(realtime at);
    int last_edge;
    int first_axil;
    last_edge = int'($floor((at / HALF - 1.0) / 2.0));
    first_axil = (last_edge % 2 == 0) ? last_edge + 2 : last_edge + 1;
    return first_axil + 2;
  endfunction

  // core logic in reset after edge c
  function automatic bit core_logic_low(int c);
    foreach (core_fall_edge[i]) begin
      if (c >= core_fall_edge[i] + 1 && c <= core_rise_edge[i]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // ready outputs held low by a core reset after edge c
  function automatic bit core_blocks_ready(int c);
    foreach (core_fall_edge[i]) begin
      if (c >= core_fall_edge[i] && (core_rise_edge[i] == OPEN || c < core_rise_edge[i] + 2)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit axil_logic_low(int c);
    foreach (axil_fall_edge[i]) begin
      if (c >= axil_fall_edge[i] && c < axil_rise_edge[i]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit axil_blocks_ready(int c);
    foreach (axil_fall_edge[i]) begin
      if (c >= axil_fall_edge[i] && (axil_rise_edge[i] == OPEN || c < axil_rise_edge[i] + 2)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // the edge at which a core reset closes the port
  function automatic bit core_closes_at(int e);
    foreach (core_fall_edge[i]) begin
      if (e == core_fall_edge[i]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // raw reset drivers
  // The master is reset with axil_rst_n, so it drops its valid and ready
  // signals as the port falls.
  int master_epoch = 0;

  task automatic core_reset_fall();
    core_rst_n = 1'b0;
    core_fall_edge.push_back(second_axil_edge_after($realtime));
    core_rise_edge.push_back(OPEN);
  endtask

  task automatic core_reset_rise();
    core_rst_n = 1'b1;
    core_rise_edge[core_rise_edge.size() - 1] = second_axil_edge_after($realtime);
  endtask

  task automatic axil_reset_fall();
    axil_rst_n = 1'b0;
    master_epoch++;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    axil_fall_edge.push_back(second_axil_edge_after($realtime));
    axil_rise_edge.push_back(OPEN);
  endtask

  task automatic axil_reset_rise();
    axil_rst_n = 1'b1;
    axil_rise_edge[axil_rise_edge.size() - 1] = second_axil_edge_after($realtime);
  endtask

  task automatic core_reset_pulse(realtime length);
    core_reset_fall();
    #(length);
    core_reset_rise();
  endtask

  task automatic axil_reset_pulse(realtime length);
    axil_reset_fall();
    #(length);
    axil_reset_rise();
  endtask

  // reference model
  logic        m_enable;
  logic        m_emphasis;
  logic        m_window;
  logic [15:0] m_peak_min;
  logic [31:0] m_pair_count;
  logic [15:0] m_tile_errors;
  logic [63:0] m_last_record;
  logic [15:0] m_last_pair_cycles;

  logic        seen_record;
  logic [63:0] seen_record_value;
  logic [15:0] seen_pair_cycles;
  logic        seen_tile_error;
  logic        seen_clear;

  logic [1:0]  pulse_expected [int];
  logic [1:0]  expected_bresp [$];
  logic [1:0]  expected_rresp [$];
  logic [31:0] expected_rdata [$];

  int  checking_from = 6;
  int  last_write_edge = -1;
  int  last_read_edge = -1;
  int  pulse_count = 0;
  int  write_count = 0;
  int  read_count = 0;
  int  dropped_commands = 0;
  int  status_in_reset = 0;

  function automatic logic [31:0] model_read(logic [9:0] word, int accept_edge);
    case (word)
      10'd0: return 32'h464D_5201;
      10'd1: return {29'b0, m_window, m_emphasis, m_enable};
      10'd2: return {16'b0, m_peak_min};
      10'd3: return '0;
      10'd4: return {23'b0, core_closes_at(accept_edge), st_pass, st_result_waiting, st_live_valid, st_ref_valid, st_busy};
      10'd5: return m_pair_count;
      10'd6: return {16'b0, m_tile_errors};
      10'd7: return m_last_record[31:0];
      10'd8: return m_last_record[63:32];
      10'd9: return {16'b0, m_last_pair_cycles};
      default: return '0;
    endcase
  endfunction

  // Checks and model updates run in the middle of every core cycle, where
  // nothing switches. Cycle c is the time between core edges c and c + 1.
  always @(negedge core_clk) begin
    int c;
    logic [1:0] pulses;
    logic [1:0] expected;
    c = core_n;

    // core registers after edge c
    if (core_logic_low(c)) begin
      m_pair_count = '0;
      m_tile_errors = '0;
      m_last_record = '0;
      m_last_pair_cycles = '0;
    end else begin
      if (seen_clear) begin
        m_pair_count = {31'b0, seen_record};
        m_tile_errors = {15'b0, seen_tile_error};
      end else begin
        m_pair_count = m_pair_count + {31'b0, seen_record};
        if (seen_tile_error && m_tile_errors != 16'hFFFF) begin
          m_tile_errors = m_tile_errors + 16'd1;
        end
      end
      if (seen_record) begin
        m_last_record = seen_record_value;
        m_last_pair_cycles = seen_pair_cycles;
      end
    end

    // command pulses in cycle c
    pulses = {cmd_drop_ref, cmd_clear_counts};
    expected = pulse_expected.exists(c) ? pulse_expected[c] : 2'b00;
    if (pulse_expected.exists(c)) begin
      pulse_expected.delete(c);
    end
    if (c >= checking_from && pulses != expected) begin
      fail($sformatf("command pulses %b, expected %b", pulses, expected));
    end
    if (pulses != 2'b00) begin
      pulse_count++;
    end

    seen_record = ev_record;
    seen_record_value = record;
    seen_pair_cycles = pair_cycles;
    seen_tile_error = ev_tile_error;
    seen_clear = expected[0];

    if (c >= checking_from) begin
      // core logic reset
      if (core_logic_rst_n !== !core_logic_low(c)) begin
        fail($sformatf("core_logic_rst_n is %b", core_logic_rst_n));
      end

      // configuration levels
      if ({cfg_enable, cfg_emphasis, cfg_window, cfg_peak_min} !== {m_enable, m_emphasis, m_window, m_peak_min}) begin
        fail($sformatf("configuration %b %b %b %h, expected %b %b %b %h", cfg_enable, cfg_emphasis, cfg_window,
                       cfg_peak_min, m_enable, m_emphasis, m_window, m_peak_min));
      end

      // ready outputs
      if (s_axil_awready !== s_axil_wready) begin
        fail("awready and wready differ");
      end
      if (s_axil_awready || s_axil_arready) begin
        if (!core_logic_rst_n || !axil_rst_sync_n) begin
          fail("a ready output is high while the logic behind it is in reset");
        end
        if (core_blocks_ready(c) || axil_blocks_ready(c)) begin
          fail("a ready output is high inside a reset window");
        end
      end
      if (s_axil_awready && s_axil_bvalid) begin
        fail("write ready with a write response pending");
      end
      if (s_axil_arready && s_axil_rvalid) begin
        fail("read ready with a read response pending");
      end
      if (axil_logic_low(c) && (s_axil_bvalid || s_axil_rvalid)) begin
        fail("a response is valid during the AXI4-Lite reset");
      end
    end

  end

  // Transfers are taken on the axil_clk edge itself. This block runs before
  // the flops of the design update, so it reads what the edge samples, and
  // it sees a master reset that drops a request just before the edge.
  always @(posedge axil_clk) begin
    int e;
    e = core_n;

    if (s_axil_bvalid && s_axil_bready) begin
      if (expected_bresp.size() == 0) begin
        fail("write response without a write");
      end else begin
        logic [1:0] resp;
        resp = expected_bresp.pop_front();
        if (s_axil_bresp !== resp) begin
          fail($sformatf("bresp %b, expected %b", s_axil_bresp, resp));
        end
      end
    end

    if (s_axil_rvalid && s_axil_rready) begin
      if (expected_rresp.size() == 0) begin
        fail("read response without a read");
      end else begin
        logic [1:0] resp;
        logic [31:0] data;
        resp = expected_rresp.pop_front();
        data = expected_rdata.pop_front();
        if (s_axil_rresp !== resp || s_axil_rdata !== data) begin
          fail($sformatf("read %b %h, expected %b %h", s_axil_rresp, s_axil_rdata, resp, data));
        end
      end
    end

    if (s_axil_arvalid && s_axil_arready) begin
      logic [9:0] word;
      word = s_axil_araddr[11:2];
      expected_rresp.push_back(word <= 10'd9 ? OKAY : SLVERR);
      expected_rdata.push_back(model_read(word, e));
      if (word == 10'd4 && core_closes_at(e)) begin
        status_in_reset++;
      end
      last_read_edge = e;
      read_count++;
    end

    if (s_axil_awvalid && s_axil_awready && s_axil_wvalid && s_axil_wready) begin
      logic [9:0] word;
      word = s_axil_awaddr[11:2];
      expected_bresp.push_back(word <= 10'd9 ? OKAY : SLVERR);
      last_write_edge = e;
      write_count++;
      if (word == 10'd1 && s_axil_wstrb[0]) begin
        m_enable = s_axil_wdata[0];
        m_emphasis = s_axil_wdata[1];
        m_window = s_axil_wdata[2];
      end
      if (word == 10'd2 && s_axil_wstrb[0]) begin
        m_peak_min[7:0] = s_axil_wdata[7:0];
      end
      if (word == 10'd2 && s_axil_wstrb[1]) begin
        m_peak_min[15:8] = s_axil_wdata[15:8];
      end
      if (word == 10'd3 && s_axil_wstrb[0] && s_axil_wdata[1:0] != 2'b00) begin
        if (core_closes_at(e)) begin
          dropped_commands++;
        end else begin
          pulse_expected[e] = s_axil_wdata[1:0];
        end
      end
    end

    // The AXI4-Lite reset drops every response still owed.
    if (axil_logic_low(e)) begin
      m_enable = 1'b1;
      m_emphasis = 1'b1;
      m_window = 1'b1;
      m_peak_min = '0;
      expected_bresp.delete();
      expected_rresp.delete();
      expected_rdata.delete();
    end
  end

  // AXI4-Lite master
  // Every task starts and ends just after an axil_clk edge, drives what the
  // next edge samples and reads what the slave drives in that cycle.
  task automatic axil_cycle();
    @(posedge axil_clk);
    #1;
  endtask

  task automatic wait_master_out_of_reset();
    while (!axil_rst_n) begin
      axil_cycle();
    end
  endtask

  task automatic axil_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                            input int response_delay, output logic [1:0] resp, output bit done);
    int epoch;
    int waited;
    done = 1'b0;
    resp = 2'bxx;
    wait_master_out_of_reset();
    epoch = master_epoch;
    s_axil_awaddr = addr;
    s_axil_wdata = data;
    s_axil_wstrb = strb;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;

    waited = 0;
    while (!(s_axil_awready && s_axil_wready)) begin
      axil_cycle();
      if (master_epoch != epoch) begin
        return;
      end
      waited++;
      if (waited > TIMEOUT) begin
        fail("write never accepted");
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        return;
      end
    end
    axil_cycle();
    if (master_epoch != epoch) begin
      return;
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_awaddr = 12'($urandom);
    s_axil_wdata = $urandom;

    waited = 0;
    s_axil_bready = (response_delay == 0);
    while (!(s_axil_bvalid && s_axil_bready)) begin
      logic [1:0] held;
      logic was_valid;
      was_valid = s_axil_bvalid;
      held = s_axil_bresp;
      axil_cycle();
      if (master_epoch != epoch) begin
        return;
      end
      if (was_valid && (!s_axil_bvalid || s_axil_bresp !== held)) begin
        fail("write response changed before it was taken");
      end
      waited++;
      if (waited >= response_delay) begin
        s_axil_bready = 1'b1;
      end
      if (waited > TIMEOUT) begin
        fail("write response never came");
        s_axil_bready = 1'b0;
        return;
      end
    end
    resp = s_axil_bresp;
    axil_cycle();
    if (master_epoch != epoch) begin
      return;
    end
    s_axil_bready = 1'b0;
    done = 1'b1;
  endtask

  task automatic axil_read(input logic [11:0] addr, input int response_delay,
                           output logic [31:0] data, output logic [1:0] resp, output bit done);
    int epoch;
    int waited;
    done = 1'b0;
    resp = 2'bxx;
    data = 'x;
    wait_master_out_of_reset();
    epoch = master_epoch;
    s_axil_araddr = addr;
    s_axil_arvalid = 1'b1;

    waited = 0;
    while (!s_axil_arready) begin
      axil_cycle();
      if (master_epoch != epoch) begin
        return;
      end
      waited++;
      if (waited > TIMEOUT) begin
        fail("read never accepted");
        s_axil_arvalid = 1'b0;
        return;
      end
    end
    axil_cycle();
    if (master_epoch != epoch) begin
      return;
    end
    s_axil_arvalid = 1'b0;
    s_axil_araddr = 12'($urandom);

    waited = 0;
    s_axil_rready = (response_delay == 0);
    while (!(s_axil_rvalid && s_axil_rready)) begin
      logic [33:0] held;
      logic was_valid;
      was_valid = s_axil_rvalid;
      held = {s_axil_rresp, s_axil_rdata};
      axil_cycle();
      if (master_epoch != epoch) begin
        return;
      end
      if (was_valid && (!s_axil_rvalid || {s_axil_rresp, s_axil_rdata} !== held)) begin
        fail("read response changed before it was taken");
      end
      waited++;
      if (waited >= response_delay) begin
        s_axil_rready = 1'b1;
      end
      if (waited > TIMEOUT) begin
        fail("read response never came");
        s_axil_rready = 1'b0;
        return;
      end
    end
    resp = s_axil_rresp;
    data = s_axil_rdata;
    axil_cycle();
    if (master_epoch != epoch) begin
      return;
    end
    s_axil_rready = 1'b0;
    done = 1'b1;
  endtask

  // Plain accesses for directed tests, checked against a given value as well
  // as against the model.
  task automatic write_ok(logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF);
    logic [1:0] resp;
    bit done;
    axil_write(addr, data, strb, 0, resp, done);
    if (!done) begin
      fail($sformatf("write of %h did not complete", addr));
    end
  endtask

  task automatic read_expect(logic [11:0] addr, logic [31:0] value, logic [1:0] resp_expected = OKAY);
    logic [31:0] data;
    logic [1:0] resp;
    bit done;
    axil_read(addr, 0, data, resp, done);
    if (!done) begin
      fail($sformatf("read of %h did not complete", addr));
    end else if (data !== value || resp !== resp_expected) begin
      fail($sformatf("read of %h gave %b %h, expected %b %h", addr, resp, data, resp_expected, value));
    end
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      axil_cycle();
    end
  endtask

  task automatic expect_drained();
    idle(4);
    if (expected_bresp.size() != 0 || expected_rresp.size() != 0) begin
      fail("an accepted transfer has no response");
    end
    if (pulse_expected.size() != 0) begin
      fail("an expected command pulse never came");
      pulse_expected.delete();
    end
  endtask

  // sequencer stand-in
  task automatic core_cycle();
    @(posedge core_clk);
    #1;
  endtask

  task automatic send_events(int records, int tile_errors_sent);
    while (records > 0 || tile_errors_sent > 0) begin
      core_cycle();
      ev_record = (records > 0);
      record = {$urandom, $urandom};
      pair_cycles = 16'($urandom);
      ev_tile_error = (tile_errors_sent > 0);
      records = records - (records > 0 ? 1 : 0);
      tile_errors_sent = tile_errors_sent - (tile_errors_sent > 0 ? 1 : 0);
    end
    core_cycle();
    ev_record = 1'b0;
    ev_tile_error = 1'b0;
  endtask

  task automatic random_status();
    {st_busy, st_ref_valid, st_live_valid, st_result_waiting} = 4'($urandom);
    st_pass = 4'($urandom_range(0, 14));
  endtask

  // background traffic
  bit traffic_on = 1'b0;

  task automatic traffic_writer();
    logic [1:0] resp;
    bit done;
    while (traffic_on) begin
      int pick;
      logic [11:0] addr;
      logic [31:0] data;
      pick = $urandom_range(0, 9);
      data = $urandom;
      case (pick)
        0, 1, 2: addr = ADDR_CTRL;
        3, 4:    addr = ADDR_PEAK_MIN;
        5:       addr = ADDR_CMD;
        6:       addr = {10'($urandom_range(10, 1023)), 2'($urandom)};
        default: addr = {10'($urandom_range(0, 9)), 2'b00};
      endcase
      axil_write(addr, data, 4'($urandom), $urandom_range(0, 3), resp, done);
      repeat ($urandom_range(0, 2)) begin
        axil_cycle();
      end
    end
  endtask

  task automatic traffic_reader();
    logic [31:0] data;
    logic [1:0] resp;
    bit done;
    while (traffic_on) begin
      axil_read({10'($urandom_range(0, 11)), 2'($urandom)}, $urandom_range(0, 3), data, resp, done);
      repeat ($urandom_range(0, 2)) begin
        axil_cycle();
      end
    end
  endtask

  task automatic traffic_events();
    while (traffic_on) begin
      core_cycle();
      ev_record = core_logic_rst_n && ($urandom_range(0, 5) == 0);
      record = {$urandom, $urandom};
      pair_cycles = 16'($urandom);
      ev_tile_error = core_logic_rst_n && ($urandom_range(0, 7) == 0);
      if ($urandom_range(0, 15) == 0) begin
        random_status();
      end
    end
    core_cycle();
    ev_record = 1'b0;
    ev_tile_error = 1'b0;
  endtask

  task automatic run_traffic_during(int axil_cycles);
    traffic_on = 1'b1;
    fork
      traffic_writer();
      traffic_reader();
      traffic_events();
      begin
        idle(axil_cycles);
        traffic_on = 1'b0;
      end
    join
  endtask

  // start just after an axil_clk edge plus a fraction of the period
  task automatic at_offset(realtime offset);
    axil_cycle();
    #(offset - 1.0);
  endtask

  // tests

  task automatic test_reset_values();
    test_name = "reset_values";
    axil_cycle();
    random_status();
    axil_cycle();
    if (cfg_enable !== 1'b1 || cfg_emphasis !== 1'b1 || cfg_window !== 1'b1 || cfg_peak_min !== 16'h0000) begin
      fail("configuration outputs are not at their reset values");
    end
    read_expect(ADDR_ID, 32'h464D_5201);
    read_expect(ADDR_CTRL, 32'h0000_0007);
    read_expect(ADDR_PEAK_MIN, 32'h0000_0000);
    read_expect(ADDR_CMD, 32'h0000_0000);
    read_expect(ADDR_STATUS, {23'b0, 1'b0, st_pass, st_result_waiting, st_live_valid, st_ref_valid, st_busy});
    read_expect(ADDR_PAIR_COUNT, 32'h0000_0000);
    read_expect(ADDR_TILE_ERRORS, 32'h0000_0000);
    read_expect(ADDR_LAST_LO, 32'h0000_0000);
    read_expect(ADDR_LAST_HI, 32'h0000_0000);
    read_expect(ADDR_PAIR_CYCLES, 32'h0000_0000);
    expect_drained();
  endtask

  task automatic test_read_write();
    logic [2:0] ctrl;
    logic [15:0] peak;
    test_name = "read_write";
    ctrl = 3'b111;
    peak = 16'h0000;
    repeat (60) begin
      logic [31:0] data;
      logic [3:0] strb;
      logic [1:0] low;
      data = $urandom;
      strb = 4'($urandom);
      low = 2'($urandom);
      if ($urandom_range(0, 1) == 0) begin
        write_ok(ADDR_CTRL | low, data, strb);
        if (strb[0]) begin
          ctrl = data[2:0];
        end
      end else begin
        write_ok(ADDR_PEAK_MIN | low, data, strb);
        if (strb[0]) begin
          peak[7:0] = data[7:0];
        end
        if (strb[1]) begin
          peak[15:8] = data[15:8];
        end
      end
      read_expect(ADDR_CTRL | 12'($urandom_range(0, 3)), {29'b0, ctrl});
      read_expect(ADDR_PEAK_MIN | 12'($urandom_range(0, 3)), {16'b0, peak});
      if ({cfg_window, cfg_emphasis, cfg_enable} !== ctrl || cfg_peak_min !== peak) begin
        fail("configuration outputs do not follow the registers");
      end
    end

    // read-only registers ignore writes, CMD reads 0
    begin
      logic [11:0] read_only [7];
      read_only = '{ADDR_ID, ADDR_STATUS, ADDR_PAIR_COUNT, ADDR_TILE_ERRORS, ADDR_LAST_LO, ADDR_LAST_HI, ADDR_PAIR_CYCLES};
      foreach (read_only[i]) begin
        write_ok(read_only[i], 32'hFFFF_FFFF);
      end
    end
    read_expect(ADDR_ID, 32'h464D_5201);
    read_expect(ADDR_PAIR_COUNT, 32'h0);
    read_expect(ADDR_LAST_HI, 32'h0);
    write_ok(ADDR_CMD, 32'h0000_0000);
    read_expect(ADDR_CMD, 32'h0);
    read_expect(ADDR_CTRL, {29'b0, ctrl});
    expect_drained();
  endtask

  task automatic test_unmapped();
    int pulses_before;
    test_name = "unmapped";
    write_ok(ADDR_CTRL, 32'h2);
    write_ok(ADDR_PEAK_MIN, 32'h1234);
    pulses_before = pulse_count;
    for (int word = 10; word < 1024; word++) begin
      logic [1:0] resp;
      logic [31:0] data;
      bit done;
      axil_write({word[9:0], 2'($urandom)}, 32'hFFFF_FFFF, 4'hF, 0, resp, done);
      if (!done || resp !== SLVERR) begin
        fail($sformatf("write to word %0d answered %b", word, resp));
      end
      axil_read({word[9:0], 2'($urandom)}, 0, data, resp, done);
      if (!done || resp !== SLVERR || data !== 32'h0) begin
        fail($sformatf("read of word %0d answered %b %h", word, resp, data));
      end
    end
    read_expect(ADDR_CTRL, 32'h2);
    read_expect(ADDR_PEAK_MIN, 32'h1234);
    if (pulse_count != pulses_before) begin
      fail("an unmapped write gave a command pulse");
    end
    expect_drained();
  endtask

  task automatic test_backpressure();
    test_name = "backpressure";
    fork
      begin
        repeat (80) begin
          logic [1:0] resp;
          bit done;
          axil_write($urandom_range(0, 1) ? ADDR_PEAK_MIN : {10'($urandom_range(10, 1023)), 2'b00},
                     $urandom, 4'hF, $urandom_range(0, 12), resp, done);
          if (!done) begin
            fail("write under back-pressure did not complete");
          end
        end
      end
      begin
        repeat (80) begin
          logic [31:0] data;
          logic [1:0] resp;
          bit done;
          axil_read({10'($urandom_range(0, 14)), 2'b00}, $urandom_range(0, 12), data, resp, done);
          if (!done) begin
            fail("read under back-pressure did not complete");
          end
        end
      end
    join
    expect_drained();
  endtask

  // A read and a write of one register taken on the same edge: the read
  // returns the value from before the write.
  task automatic same_cycle(logic [11:0] addr, logic [31:0] data, logic [31:0] old_value);
    logic [31:0] read_data;
    logic [1:0] read_resp;
    logic [1:0] write_resp;
    bit read_done;
    bit write_done;
    fork
      axil_write(addr, data, 4'hF, 0, write_resp, write_done);
      axil_read(addr, 0, read_data, read_resp, read_done);
    join
    if (last_read_edge != last_write_edge) begin
      fail("the read and the write were not taken on the same edge");
    end
    if (!read_done || !write_done || read_data !== old_value) begin
      fail($sformatf("same-edge read of %h gave %h, expected the old value %h", addr, read_data, old_value));
    end
  endtask

  task automatic test_same_cycle();
    test_name = "same_cycle";
    write_ok(ADDR_CTRL, 32'h1);
    same_cycle(ADDR_CTRL, 32'h6, 32'h1);
    read_expect(ADDR_CTRL, 32'h6);
    write_ok(ADDR_PEAK_MIN, 32'h00AB);
    same_cycle(ADDR_PEAK_MIN, 32'hCD12, 32'h00AB);
    read_expect(ADDR_PEAK_MIN, 32'hCD12);

    // CLEAR_COUNTS with a read of a count on the same edge, then on the next
    send_events(5, 3);
    read_expect(ADDR_PAIR_COUNT, 32'd5);
    begin
      logic [31:0] read_data;
      logic [1:0] read_resp;
      logic [1:0] write_resp;
      bit read_done;
      bit write_done;
      fork
        axil_write(ADDR_CMD, 32'h1, 4'hF, 0, write_resp, write_done);
        axil_read(ADDR_PAIR_COUNT, 0, read_data, read_resp, read_done);
      join
      if (last_read_edge != last_write_edge || read_data !== 32'd5) begin
        fail($sformatf("count read with CLEAR_COUNTS gave %0d", read_data));
      end
    end
    read_expect(ADDR_PAIR_COUNT, 32'd0);
    read_expect(ADDR_TILE_ERRORS, 32'd0);
    expect_drained();
  endtask

  task automatic test_commands_and_counts();
    int pulses_before;
    test_name = "commands";
    for (int bits = 0; bits < 4; bits++) begin
      pulses_before = pulse_count;
      write_ok(ADDR_CMD, bits);
      idle(3);
      if (pulse_count - pulses_before != (bits != 0 ? 1 : 0)) begin
        fail($sformatf("CMD %b gave %0d pulse cycles", bits[1:0], pulse_count - pulses_before));
      end
    end
    pulses_before = pulse_count;
    write_ok(ADDR_CMD, 32'h3, 4'hE);
    idle(3);
    if (pulse_count != pulses_before) begin
      fail("CMD without byte 0 gave a pulse");
    end

    // counts and the last record
    repeat (3) begin
      random_status();
      send_events($urandom_range(1, 9), $urandom_range(0, 9));
      read_expect(ADDR_STATUS, {23'b0, 1'b0, st_pass, st_result_waiting, st_live_valid, st_ref_valid, st_busy});
      read_expect(ADDR_PAIR_COUNT, m_pair_count);
      read_expect(ADDR_TILE_ERRORS, {16'b0, m_tile_errors});
      read_expect(ADDR_LAST_LO, m_last_record[31:0]);
      read_expect(ADDR_LAST_HI, m_last_record[63:32]);
      read_expect(ADDR_PAIR_CYCLES, {16'b0, m_last_pair_cycles});
    end

    // an event in the cycle of the clear is counted after it
    write_ok(ADDR_CMD, 32'h1);
    send_events(2, 2);
    begin
      logic [1:0] resp;
      bit done;
      fork
        axil_write(ADDR_CMD, 32'h1, 4'hF, 0, resp, done);
        begin
          int waited;
          waited = 0;
          while (!cmd_clear_counts && waited < 200) begin
            #1;
            waited++;
          end
          if (!cmd_clear_counts) begin
            fail("no CLEAR_COUNTS pulse");
          end
          ev_record = 1'b1;
          ev_tile_error = 1'b1;
          core_cycle();
          ev_record = 1'b0;
          ev_tile_error = 1'b0;
        end
      join
    end
    read_expect(ADDR_PAIR_COUNT, 32'd1);
    read_expect(ADDR_TILE_ERRORS, 32'd1);

    // TILE_ERRORS saturates, PAIR_COUNT does not stop
    send_events(70000, 70000);
    read_expect(ADDR_TILE_ERRORS, 32'h0000_FFFF);
    read_expect(ADDR_PAIR_COUNT, 32'd70001);
    send_events(0, 5);
    read_expect(ADDR_TILE_ERRORS, 32'h0000_FFFF);
    write_ok(ADDR_CMD, 32'h1);
    read_expect(ADDR_TILE_ERRORS, 32'h0);
    read_expect(ADDR_PAIR_COUNT, 32'h0);
    expect_drained();
  endtask

  // mid-traffic resets
  task automatic test_core_reset_traffic();
    test_name = "core_reset_traffic";
    repeat (12) begin
      fork
        run_traffic_during(120);
        begin
          idle($urandom_range(5, 60));
          #($urandom_range(0, 2666) / 100.0);
          core_reset_pulse(CORE_RESET_MIN + $urandom_range(0, 4000) / 100.0);
        end
      join
      expect_drained();
      read_expect(ADDR_CTRL, {29'b0, m_window, m_emphasis, m_enable});
      read_expect(ADDR_PEAK_MIN, {16'b0, m_peak_min});
      read_expect(ADDR_PAIR_COUNT, m_pair_count);
    end
  endtask

  task automatic test_axil_reset_traffic();
    test_name = "axil_reset_traffic";
    repeat (12) begin
      bit core_reset_seen;
      core_reset_seen = 1'b0;
      fork
        run_traffic_during(120);
        begin
          idle($urandom_range(5, 60));
          #($urandom_range(0, 2666) / 100.0);
          axil_reset_pulse(AXIL_RESET_MIN + $urandom_range(0, 4000) / 100.0);
        end
        begin
          repeat (250) begin
            @(negedge core_clk);
            if (!core_logic_rst_n) begin
              core_reset_seen = 1'b1;
            end
          end
        end
      join
      if (core_reset_seen) begin
        fail("an AXI4-Lite reset reset the core logic");
      end
      expect_drained();
      read_expect(ADDR_CTRL, {29'b0, m_window, m_emphasis, m_enable});
      read_expect(ADDR_PAIR_COUNT, m_pair_count);
      read_expect(ADDR_LAST_LO, m_last_record[31:0]);
    end
  endtask

  // first access after each reset ends
  task automatic first_access(int kind, bit is_read, realtime offset);
    int expected_edge;
    logic [31:0] data;
    logic [1:0] resp;
    bit done;
    at_offset(2.0);
    if (kind != 1) begin
      core_reset_fall();
    end
    if (kind != 0) begin
      axil_reset_fall();
    end
    fork
      begin
        if (kind == 0) begin
          // the master is not reset and waits with its request up
          idle(3);
          if (is_read) begin
            axil_read(ADDR_PEAK_MIN, 0, data, resp, done);
          end else begin
            axil_write(ADDR_PEAK_MIN, 32'h5A5A, 4'hF, 0, resp, done);
          end
        end else begin
          while (!axil_rst_n) begin
            #0.5;
          end
          axil_cycle();
          if (is_read) begin
            axil_read(ADDR_PEAK_MIN, 0, data, resp, done);
          end else begin
            axil_write(ADDR_PEAK_MIN, 32'h5A5A, 4'hF, 0, resp, done);
          end
        end
      end
      begin
        idle(10);
        #(offset);
        expected_edge = second_axil_edge_after($realtime) + 4;
        if (kind != 1) begin
          core_reset_rise();
        end
        if (kind != 0) begin
          axil_reset_rise();
        end
      end
    join
    if (!done) begin
      fail("the first access after the reset did not complete");
    end
    if ((is_read ? last_read_edge : last_write_edge) != expected_edge) begin
      fail($sformatf("first access after the reset taken on edge %0d, expected %0d",
                     is_read ? last_read_edge : last_write_edge, expected_edge));
    end
    expect_drained();
  endtask

  task automatic test_first_access();
    test_name = "first_access";
    for (int kind = 0; kind < 3; kind++) begin
      for (int phase = 0; phase < 8; phase++) begin
        first_access(kind, phase % 2 == 1, 0.7 + phase * 3.3);
      end
    end
  endtask

  // minimum reset lengths, alone and together, from a running state
  task automatic min_length(int kind, realtime offset, realtime skew);
    int cycles_low;
    write_ok(ADDR_CTRL, {29'b0, 3'($urandom)});
    write_ok(ADDR_PEAK_MIN, $urandom);
    send_events($urandom_range(1, 6), $urandom_range(1, 6));
    cycles_low = 0;
    fork
      run_traffic_during(40);
      begin
        idle(8);
        #(offset);
        if (kind == 0) begin
          core_reset_pulse(CORE_RESET_MIN);
        end else if (kind == 1) begin
          axil_reset_pulse(AXIL_RESET_MIN);
        end else begin
          fork
            core_reset_pulse(CORE_RESET_MIN);
            begin
              #(skew);
              axil_reset_pulse(AXIL_RESET_MIN);
            end
          join
        end
      end
      begin
        repeat (70) begin
          @(negedge core_clk);
          if (!core_logic_rst_n) begin
            cycles_low++;
          end
        end
      end
    join
    expect_drained();
    if ((kind != 1) != (cycles_low > 0)) begin
      fail($sformatf("core logic reset for %0d cycles", cycles_low));
    end
    if (kind != 1 && cycles_low < 2) begin
      fail("core logic reset shorter than one axil_clk cycle");
    end
    read_expect(ADDR_CTRL, {29'b0, m_window, m_emphasis, m_enable});
    read_expect(ADDR_PAIR_COUNT, m_pair_count);
  endtask

  task automatic test_min_length();
    test_name = "min_length";
    for (int kind = 0; kind < 3; kind++) begin
      for (int phase = 0; phase < 16; phase++) begin
        min_length(kind, 0.3 + phase * 1.66, $urandom_range(0, 3000) / 100.0);
      end
    end
  endtask

  // A reset falling in every cycle of a command write. The model decides
  // whether the pulse comes and when, and a second pulse or a pulse after
  // the release fails in the monitor. Then a fresh command must work.
  task automatic reset_in_command(int kind, int step, bit long_reset);
    int pulses_before;
    logic [1:0] bits;
    logic [1:0] resp;
    bit done;
    bits = 2'($urandom_range(1, 3));
    test_name = $sformatf("reset_in_command %0d %0d", kind, step);
    at_offset(1.5);
    pulses_before = pulse_count;
    fork
      axil_write(ADDR_CMD, {30'b0, bits}, 4'h1, $urandom_range(0, 2), resp, done);
      begin
        logic [31:0] data;
        logic [1:0] read_resp;
        bit read_done;
        if (kind == 0 && step % 3 == 0) begin
          axil_read(ADDR_STATUS, 0, data, read_resp, read_done);
        end
      end
      begin
        #(step * 1.9);
        if (kind == 0) begin
          core_reset_pulse(long_reset ? CORE_RESET_MIN * 3 : CORE_RESET_MIN);
        end else if (kind == 1) begin
          axil_reset_pulse(long_reset ? AXIL_RESET_MIN * 3 : AXIL_RESET_MIN);
        end else begin
          fork
            core_reset_pulse(long_reset ? CORE_RESET_MIN * 3 : CORE_RESET_MIN);
            axil_reset_pulse(long_reset ? AXIL_RESET_MIN * 3 : AXIL_RESET_MIN);
          join
        end
      end
    join
    idle(8);
    if (pulse_count - pulses_before > 1) begin
      fail($sformatf("one command gave %0d pulse cycles", pulse_count - pulses_before));
    end
    expect_drained();
    pulses_before = pulse_count;
    write_ok(ADDR_CMD, {30'b0, bits});
    idle(2);
    if (pulse_count - pulses_before != 1) begin
      fail("a command after the reset gave no pulse");
    end
    expect_drained();
  endtask

  task automatic test_reset_in_command();
    for (int kind = 0; kind < 3; kind++) begin
      for (int step = 0; step < 64; step++) begin
        reset_in_command(kind, step, step % 2 == 1);
      end
    end
  endtask

  // a long core reset with requests waiting on both channels
  task automatic test_core_reset_hold();
    int accepted;
    test_name = "core_reset_hold";
    accepted = write_count + read_count;
    at_offset(5.0);
    fork
      core_reset_pulse(60 * CORE_PERIOD);
      begin
        logic [1:0] resp;
        bit done;
        idle(3);
        axil_write(ADDR_CMD, 32'h2, 4'hF, 0, resp, done);
      end
      begin
        logic [31:0] data;
        logic [1:0] resp;
        bit done;
        idle(3);
        axil_read(ADDR_STATUS, 0, data, resp, done);
        if (data[8] !== 1'b0) begin
          fail("STATUS read after the core reset shows CORE_RESET");
        end
      end
    join
    if (write_count + read_count - accepted != 2) begin
      fail("the waiting requests were not taken exactly once each");
    end
    expect_drained();
  endtask

  // scan bypass of the synchronizers and of the core logic reset
  task automatic test_scan_bypass();
    test_name = "scan_bypass";
    checking_from = OPEN;
    at_offset(3.0);
    scan_mode = 1'b1;
    core_rst_n = 1'b0;
    axil_rst_n = 1'b0;
    #0.1;
    if (core_rst_sync_n !== 1'b0 || axil_rst_sync_n !== 1'b0 || core_logic_rst_n !== 1'b0) begin
      fail("scan_mode does not pass the reset ports through");
    end
    #2.0;
    core_rst_n = 1'b1;
    axil_rst_n = 1'b1;
    #0.1;
    if (core_rst_sync_n !== 1'b1 || axil_rst_sync_n !== 1'b1 || core_logic_rst_n !== 1'b1) begin
      fail("scan_mode does not release the reset ports straight through");
    end
    scan_mode = 1'b0;
  endtask

  // watchdog
  initial begin
    #(5ms);
    fail("the test did not finish");
    $fatal(1, "register block test timed out");
  end

  // main
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    m_enable = 1'b1;
    m_emphasis = 1'b1;
    m_window = 1'b1;
    m_peak_min = '0;
    m_pair_count = '0;
    m_tile_errors = '0;
    m_last_record = '0;
    m_last_pair_cycles = '0;
    seen_record = 1'b0;
    seen_record_value = '0;
    seen_pair_cycles = '0;
    seen_tile_error = 1'b0;
    seen_clear = 1'b0;

    // From a random start state both resets at their minimum length,
    // starting at time zero with a random skew between them.
    core_fall_edge.push_back(second_axil_edge_after(0.0));
    core_rise_edge.push_back(OPEN);
    axil_fall_edge.push_back(second_axil_edge_after(0.0));
    axil_rise_edge.push_back(OPEN);
    fork
      begin
        #(CORE_RESET_MIN + $urandom_range(0, 1000) / 100.0);
        core_reset_rise();
      end
      begin
        #(AXIL_RESET_MIN + $urandom_range(0, 1000) / 100.0);
        axil_reset_rise();
      end
    join
    checking_from = core_fall_edge[0] + 1;

    test_reset_values();
    test_read_write();
    test_unmapped();
    test_backpressure();
    test_same_cycle();
    test_commands_and_counts();
    test_core_reset_traffic();
    test_axil_reset_traffic();
    test_first_access();
    test_min_length();
    test_reset_in_command();
    test_core_reset_hold();
    test_scan_bypass();

    $display("writes %0d, reads %0d, command pulse cycles %0d, commands taken as a core reset closed the port %0d, STATUS reads with CORE_RESET %0d, core cycles %0d",
             write_count, read_count, pulse_count, dropped_commands, status_in_reset, core_n);
    if (errors != 0) begin
      $display("FAIL seed %0d: %0d errors", seed, errors);
      $fatal(1, "register block test failed");
    end
    $display("PASS seed %0d", seed);
    $finish;
  end

endmodule
