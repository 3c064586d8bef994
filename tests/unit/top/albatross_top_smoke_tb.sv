// Smoke test of the top level: back-to-back pairs, memories checked after every pass
`timescale 1ns/1ps

module albatross_top_smoke_tb #(
  parameter int W = 16
);

  localparam int MAX_PAIRS = 8;
  localparam int MAX_CHECKS = 8 * 8192;
  localparam int MAX_BEATS = 2 * 256 * MAX_PAIRS;

  // clocks from one divider, edge-aligned
  logic core_clk = 1'b0;
  logic axil_clk = 1'b0;

  always #6.6665 core_clk = !core_clk;
  always #13.333 axil_clk = !axil_clk;

  logic        core_rst_n = 1'b0;
  logic        axil_rst_n = 1'b0;
  logic [31:0] s_tile_tdata;
  logic        s_tile_tvalid;
  logic        s_tile_tready;
  logic        s_tile_tlast;
  logic [0:0]  s_tile_tuser;
  logic [63:0] m_res_tdata;
  logic        m_res_tvalid;
  logic        m_res_tready;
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

  albatross #(
    .W (W)
  ) dut (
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

  // test data
  logic [35:0] beats [MAX_BEATS+1];
  logic [95:0] checks [MAX_CHECKS+1];
  logic [63:0] records [MAX_PAIRS+1];
  logic [31:0] config_words [2];
  int          pairs;
  int          check_count;
  int          errors;
  string       folder;

  // memory words, read inside the macros
  function automatic logic [31:0] macro_word(input int macro, input int word);
    case (macro)
      0: return dut.u_mem_tb0.u_macro.mem[word];
      1: return dut.u_mem_tb1.u_macro.mem[word];
      2: return dut.u_mem_tb2.u_macro.mem[word];
      3: return dut.u_mem_tb3.u_macro.mem[word];
      4: return dut.u_mem_mag0.u_macro.mem[word];
      5: return dut.u_mem_mag1.u_macro.mem[word];
      6: return dut.u_mem_ref0.u_macro.mem[word];
      7: return dut.u_mem_ref1.u_macro.mem[word];
      8: return dut.u_mem_pix0.u_macro.mem[word];
      default: return dut.u_mem_pix1.u_macro.mem[word];
    endcase
  endfunction

  task automatic check_pass(input int pair, input int pass);
    int checked = 0;
    int wrong = 0;
    for (int n = 1; n <= check_count; n++) begin
      if (checks[n][95:88] == pair[7:0] && checks[n][87:80] == pass[7:0]) begin
        int macro = int'(checks[n][79:72]);
        int word = int'(checks[n][71:64]);
        logic [31:0] mask = checks[n][63:32];
        logic [31:0] value = checks[n][31:0];
        logic [31:0] seen = macro_word(macro, word);
        checked++;
        if ((seen & mask) !== (value & mask)) begin
          if (wrong < 8) begin
            $display("pair %0d pass %0d: macro %0d word %0d is %08h, model %08h (mask %08h)",
                     pair, pass, macro, word, seen, value, mask);
          end
          wrong++;
        end
      end
    end
    if (checked > 0) begin
      $display("pair %0d pass %2d: %0d words checked, %0d wrong", pair, pass, checked, wrong);
    end
    errors += wrong;
  endtask

  // tile stream, back to back
  int beat;
  int total_beats;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      beat <= 0;
    end else if (s_tile_tvalid && s_tile_tready) begin
      beat <= beat + 1;
    end
  end

  logic stream_on = 1'b0;

  assign s_tile_tvalid = stream_on && beat < total_beats;
  assign s_tile_tdata = beats[beat+1][31:0];
  assign s_tile_tuser = beats[beat+1][32];
  assign s_tile_tlast = beats[beat+1][33];

  // pass tracking
  longint cycle;
  logic [3:0] pass_seen;
  logic       waiting_seen;
  int         pair_index;
  longint     pass_begin;
  longint     pass_cycles [15];
  longint     pair_begin [MAX_PAIRS];
  int         pending_pass;
  int         pending_pair;
  int         pending_wait;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge core_clk) begin
    logic [3:0] pass_now;
    logic       waiting_now;
    pass_now = dut.u_seq.pass_q;
    waiting_now = dut.u_seq.waiting_q;
    if (core_rst_n) begin
      if (pass_now != pass_seen || waiting_now != waiting_seen) begin
        if (pass_seen != 4'd0 && !waiting_seen) begin
          pass_cycles[pass_seen] = cycle - pass_begin;
          if (pass_seen == 4'd14 || pair_index == 0) begin
            $display("pair %0d pass %2d: %0d cycles", pair_index, pass_seen, cycle - pass_begin);
          end
          pending_pass = pass_seen;
          pending_pair = pair_index;
          pending_wait = 3;
          if (pass_seen == 4'd14) begin
            pair_index++;
          end
        end
        if (pass_now == 4'd1 && pair_index < MAX_PAIRS) begin
          pair_begin[pair_index] = cycle;
          if (pair_index > 0) begin
            $display("pair %0d starts %0d cycles after pair %0d", pair_index,
                     cycle - pair_begin[pair_index-1], pair_index - 1);
          end
        end
        pass_begin = cycle;
      end
      pass_seen = pass_now;
      waiting_seen = waiting_now;
      if (pending_wait > 0) begin
        pending_wait--;
        if (pending_wait == 0) begin
          check_pass(pending_pair, pending_pass);
        end
      end
    end
  end

  // gated clock activity
  longint fft_edges = 0;
  longint cordic_edges = 0;
  longint resamp_edges = 0;
  longint corr_edges = 0;

  always @(posedge dut.fft_clk) fft_edges++;
  always @(posedge dut.cordic_clk) cordic_edges++;
  always @(posedge dut.resamp_clk) resamp_edges++;
  always @(posedge dut.corr_clk) corr_edges++;

  // records, each held for stall cycles before it is taken
  int record_index;
  int stall;
  int held;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      held <= 0;
    end else if (m_res_tvalid && m_res_tready) begin
      held <= 0;
    end else if (m_res_tvalid) begin
      held <= held + 1;
    end
  end

  assign m_res_tready = held >= stall;

  always @(posedge core_clk) begin
    if (core_rst_n && m_res_tvalid && m_res_tready) begin
      if (m_res_tdata !== records[record_index+1]) begin
        $display("record %0d is %016h, model %016h", record_index, m_res_tdata, records[record_index+1]);
        errors++;
      end else begin
        $display("record %0d matches: %016h", record_index, m_res_tdata);
      end
      record_index++;
    end
  end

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

  initial begin
    if (!$value$plusargs("stall=%d", stall)) begin
      stall = 0;
    end
    if (!$value$plusargs("data=%s", folder)) begin
      folder = ".";
    end
    $readmemh({folder, "/stream.hex"}, beats);
    $readmemh({folder, "/records.hex"}, records);
    $readmemh({folder, "/config.hex"}, config_words);
    checks[0] = '0;
    if ($test$plusargs("checks")) begin
      $readmemh({folder, "/checks.hex"}, checks);
    end
    total_beats = int'(beats[0]);
    pairs = int'(records[0]);
    check_count = int'(checks[0]);
    cycle = 0;
    pass_seen = 4'd0;
    waiting_seen = 1'b0;
    pair_index = 0;
    pending_wait = 0;
    errors = 0;
    record_index = 0;
    $display("%0d beats, %0d records, %0d memory checks", total_beats, pairs, check_count);

    fork
      begin
        repeat (20000 * pairs + 4000) @(posedge core_clk);
        $display("SMOKE FAIL: watchdog after %0d cycles", cycle);
        $finish;
      end
    join_none

    repeat (8) @(posedge core_clk);
    core_rst_n <= 1'b1;
    axil_rst_n <= 1'b1;
    repeat (8) @(posedge axil_clk);
    write_register(12'h004, config_words[0]);
    write_register(12'h008, config_words[1]);
    @(posedge core_clk);
    stream_on <= 1'b1;

    fork
      wait (record_index == pairs);
      repeat (20000 * pairs + 2000) @(posedge core_clk);
    join_any
    repeat (4) @(posedge core_clk);

    $display("clock edges of %0d: fft %0d, cordic %0d, resampler %0d, correlator %0d",
             cycle, fft_edges, cordic_edges, resamp_edges, corr_edges);
    if (record_index != pairs) begin
      $display("only %0d of %0d records after %0d cycles", record_index, pairs, cycle);
      errors++;
    end
    if (errors == 0) begin
      $display("SMOKE PASS");
    end else begin
      $display("SMOKE FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
