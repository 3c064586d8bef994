// AXI4-Lite register block.
//
// The slave runs on axil_clk and raises its ready outputs for one cycle, the
// cycle after it sees a request and has no response pending, so every output
// comes straight from a flop. The core side (albatross_regs_core) runs on
// core_clk, which comes from the same divider, and the configuration, command
// and status signals pass between the two as ordinary timed paths. A core
// reset lowers the ready outputs on an axil_clk edge and holds the core logic
// in reset from the next core edge.

module albatross_regs (
  input  logic        core_clk,
  input  logic        axil_clk,
  input  logic        core_rst_sync_n,
  input  logic        axil_rst_sync_n,
  input  logic        scan_mode,
  output logic        core_logic_rst_n,

  // AXI4-Lite slave, axil_clk
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  // to the sequencer, core_clk (cfg_* are levels, cmd_* one-cycle pulses)
  output logic        cfg_enable,
  output logic        cfg_emphasis,
  output logic        cfg_window,
  output logic [15:0] cfg_peak_min,
  output logic        cmd_clear_counts,
  output logic        cmd_drop_ref,

  // from the sequencer, core_clk (record and pair_cycles valid with ev_record)
  input  logic        st_busy,
  input  logic        st_ref_valid,
  input  logic        st_live_valid,
  input  logic        st_result_waiting,
  input  logic [3:0]  st_pass,
  input  logic        ev_record,
  input  logic [63:0] record,
  input  logic [15:0] pair_cycles,
  input  logic        ev_tile_error
);

  // register words (address bits 11:2)
  localparam logic [9:0] WORD_ID = 10'd0;
  localparam logic [9:0] WORD_CTRL = 10'd1;
  localparam logic [9:0] WORD_PEAK_MIN = 10'd2;
  localparam logic [9:0] WORD_CMD = 10'd3;
  localparam logic [9:0] WORD_STATUS = 10'd4;
  localparam logic [9:0] WORD_PAIR_COUNT = 10'd5;
  localparam logic [9:0] WORD_TILE_ERRORS = 10'd6;
  localparam logic [9:0] WORD_LAST_LO = 10'd7;
  localparam logic [9:0] WORD_LAST_HI = 10'd8;
  localparam logic [9:0] WORD_PAIR_CYCLES = 10'd9;

  // ID register, 0x464D5201: bits 31:8 fixed, bits 7:0 the metal revision
  localparam logic [23:0] ID_BASE = 24'h464D_52;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // core-in-reset flag
  // Ready is refused as soon as the synchronized core reset is seen, which is
  // also the edge at which this flag sets, and again until one axil_clk cycle
  // after the flag clears, by which time the core logic has left reset.
  logic core_held_q;
  logic port_open;

  always_ff @(posedge axil_clk) begin
    core_held_q <= ~core_rst_sync_n;
  end

  assign port_open = core_rst_sync_n & ~core_held_q;

  // write channel
  logic [9:0] write_word;
  logic       write_mapped;
  logic       write_ready_q;
  logic       write_fire;
  logic       bvalid_q;
  logic [1:0] bresp_q;

  assign write_word = s_axil_awaddr[11:2];
  assign write_mapped = write_word <= WORD_PAIR_CYCLES;
  assign write_fire = write_ready_q & s_axil_awvalid & s_axil_wvalid;

  always_ff @(posedge axil_clk or negedge axil_rst_sync_n) begin
    if (!axil_rst_sync_n) begin
      write_ready_q <= 1'b0;
      bvalid_q <= 1'b0;
      bresp_q <= RESP_OKAY;
    end else begin
      write_ready_q <= ~write_ready_q & ~bvalid_q & s_axil_awvalid & s_axil_wvalid & port_open;
      if (write_fire) begin
        bvalid_q <= 1'b1;
        bresp_q <= write_mapped ? RESP_OKAY : RESP_SLVERR;
      end else if (s_axil_bready) begin
        bvalid_q <= 1'b0;
      end
    end
  end

  // configuration registers
  logic        enable_q;
  logic        emphasis_q;
  logic        window_q;
  logic [15:0] peak_min_q;

  always_ff @(posedge axil_clk or negedge axil_rst_sync_n) begin
    if (!axil_rst_sync_n) begin
      enable_q <= 1'b1;
      emphasis_q <= 1'b1;
      window_q <= 1'b1;
      peak_min_q <= '0;
    end else if (write_fire) begin
      if (write_word == WORD_CTRL && s_axil_wstrb[0]) begin
        enable_q <= s_axil_wdata[0];
        emphasis_q <= s_axil_wdata[1];
        window_q <= s_axil_wdata[2];
      end
      if (write_word == WORD_PEAK_MIN && s_axil_wstrb[0]) begin
        peak_min_q[7:0] <= s_axil_wdata[7:0];
      end
      if (write_word == WORD_PEAK_MIN && s_axil_wstrb[1]) begin
        peak_min_q[15:8] <= s_axil_wdata[15:8];
      end
    end
  end

  assign cfg_enable = enable_q;
  assign cfg_emphasis = emphasis_q;
  assign cfg_window = window_q;
  assign cfg_peak_min = peak_min_q;

  // command pulse, one axil_clk cycle
  // A CMD write taken on the edge at which a core reset closes the port sets
  // nothing, because the core enters reset before it could act on the pulse
  // and the reset itself clears the counts and drops the reference.
  logic [1:0] command_q;

  always_ff @(posedge axil_clk or negedge axil_rst_sync_n) begin
    if (!axil_rst_sync_n) begin
      command_q <= '0;
    end else if (write_fire && write_word == WORD_CMD && s_axil_wstrb[0] && core_rst_sync_n) begin
      command_q <= s_axil_wdata[1:0];
    end else begin
      command_q <= '0;
    end
  end

  // core side
  logic [31:0] pair_count;
  logic [15:0] tile_errors;
  logic [63:0] last_record;
  logic [15:0] last_pair_cycles;

  albatross_regs_core u_core (
    .clk              (core_clk),
    .scan_mode        (scan_mode),
    .core_rst_sync_n  (core_rst_sync_n),
    .core_held        (core_held_q),
    .core_logic_rst_n (core_logic_rst_n),
    .command          (command_q),
    .cmd_clear_counts (cmd_clear_counts),
    .cmd_drop_ref     (cmd_drop_ref),
    .ev_record        (ev_record),
    .record           (record),
    .pair_cycles      (pair_cycles),
    .ev_tile_error    (ev_tile_error),
    .pair_count       (pair_count),
    .tile_errors      (tile_errors),
    .last_record      (last_record),
    .last_pair_cycles (last_pair_cycles)
  );

  // metal revision byte
  // Each bit of ID[7:0] comes from a tie cell of its own, so that a
  // metal-only change can flip the bit by moving its net to the other output
  // of the same cell. The cells drive scalar nets because Verilator loses
  // the kit model's pullup on a bit of a vector and reads HI as 0.
  wire rev_0, rev_1, rev_2, rev_3, rev_4, rev_5, rev_6, rev_7;
  (* keep *) wire [7:0] rev_id;

  (* keep *) sky130_fd_sc_hd__conb_1 u_rev_0 (.HI(rev_0), .LO());
  (* keep *) sky130_fd_sc_hd__conb_1 u_rev_1 (.HI(), .LO(rev_1));
  (* keep *) sky130_fd_sc_hd__conb_1 u_rev_2 (.HI(), .LO(rev_2));
  (* keep *) sky130_fd_sc_hd__conb_1 u_rev_3 (.HI(), .LO(rev_3));
  (* keep *) sky130_fd_sc_hd__conb_1 u_rev_4 (.HI(), .LO(rev_4));
  (* keep *) sky130_fd_sc_hd__conb_1 u_rev_5 (.HI(), .LO(rev_5));
  (* keep *) sky130_fd_sc_hd__conb_1 u_rev_6 (.HI(), .LO(rev_6));
  (* keep *) sky130_fd_sc_hd__conb_1 u_rev_7 (.HI(), .LO(rev_7));

  assign rev_id = {rev_7, rev_6, rev_5, rev_4, rev_3, rev_2, rev_1, rev_0};

  // read mux
  // The core registers are read straight from their core_clk flops. Every
  // bit of one register is launched by the same core edge, so a read never
  // mixes two values of it.
  logic [9:0]  read_word;
  logic        read_mapped;
  logic [31:0] read_value;

  assign read_word = s_axil_araddr[11:2];
  assign read_mapped = read_word <= WORD_PAIR_CYCLES;

  always_comb begin
    case (read_word)
      WORD_ID:          read_value = {ID_BASE, rev_id};
      WORD_CTRL:        read_value = {29'b0, window_q, emphasis_q, enable_q};
      WORD_PEAK_MIN:    read_value = {16'b0, peak_min_q};
      WORD_STATUS:      read_value = {23'b0, ~core_rst_sync_n, st_pass, st_result_waiting, st_live_valid, st_ref_valid, st_busy};
      WORD_PAIR_COUNT:  read_value = pair_count;
      WORD_TILE_ERRORS: read_value = {16'b0, tile_errors};
      WORD_LAST_LO:     read_value = last_record[31:0];
      WORD_LAST_HI:     read_value = last_record[63:32];
      WORD_PAIR_CYCLES: read_value = {16'b0, last_pair_cycles};
      default:          read_value = '0;
    endcase
  end

  // read channel
  logic        read_ready_q;
  logic        read_fire;
  logic        rvalid_q;
  logic [1:0]  rresp_q;
  logic [31:0] rdata_q;

  assign read_fire = read_ready_q & s_axil_arvalid;

  always_ff @(posedge axil_clk or negedge axil_rst_sync_n) begin
    if (!axil_rst_sync_n) begin
      read_ready_q <= 1'b0;
      rvalid_q <= 1'b0;
      rresp_q <= RESP_OKAY;
      rdata_q <= '0;
    end else begin
      read_ready_q <= ~read_ready_q & ~rvalid_q & s_axil_arvalid & port_open;
      if (read_fire) begin
        rvalid_q <= 1'b1;
        rresp_q <= read_mapped ? RESP_OKAY : RESP_SLVERR;
        rdata_q <= read_value;
      end else if (s_axil_rready) begin
        rvalid_q <= 1'b0;
      end
    end
  end

  // outputs
  assign s_axil_awready = write_ready_q;
  assign s_axil_wready = write_ready_q;
  assign s_axil_bvalid = bvalid_q;
  assign s_axil_bresp = bresp_q;
  assign s_axil_arready = read_ready_q;
  assign s_axil_rvalid = rvalid_q;
  assign s_axil_rresp = rresp_q;
  assign s_axil_rdata = rdata_q;

endmodule
