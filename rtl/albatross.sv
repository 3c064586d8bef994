// Albatross-FMR tile registration engine, top level

module albatross #(
  parameter int W = 16
) (
  input  logic        core_clk,
  input  logic        axil_clk,
  input  logic        core_rst_n,
  input  logic        axil_rst_n,
  input  logic [31:0] s_tile_tdata,
  input  logic        s_tile_tvalid,
  output logic        s_tile_tready,
  input  logic        s_tile_tlast,
  input  logic [0:0]  s_tile_tuser,
  output logic [63:0] m_res_tdata,
  output logic        m_res_tvalid,
  input  logic        m_res_tready,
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
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // resets
  logic core_rst_sync_n;
  logic axil_rst_sync_n;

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

  // register block
  logic        core_logic_rst_n;
  logic        cfg_enable;
  logic        cfg_emphasis;
  logic        cfg_window;
  logic [15:0] cfg_peak_min;
  logic        cmd_clear_counts;
  logic        cmd_drop_ref;
  logic        st_busy;
  logic        st_ref_valid;
  logic        st_live_valid;
  logic        st_result_waiting;
  logic [3:0]  st_pass;
  logic        ev_record;
  logic [63:0] last_record;
  logic [15:0] pair_cycles;
  logic        ev_tile_error;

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
    .record            (last_record),
    .pair_cycles       (pair_cycles),
    .ev_tile_error     (ev_tile_error)
  );

  // unit clock gates
  logic fft_clock_en;
  logic cordic_clock_en;
  logic resamp_clock_en;
  logic corr_clock_en;
  logic fft_clk;
  logic cordic_clk;
  logic resamp_clk;
  logic corr_clk;

  // The gates stay open while the core logic is in reset, so that every
  // gated register sees clock edges for as long as its reset lasts.
  logic core_logic_rst;

  assign core_logic_rst = ~core_logic_rst_n;

  albatross_clock_gate u_cg_fft (
    .clk     (core_clk),
    .enable  (fft_clock_en | core_logic_rst),
    .scan_en (scan_en),
    .gclk    (fft_clk)
  );

  albatross_clock_gate u_cg_cordic (
    .clk     (core_clk),
    .enable  (cordic_clock_en | core_logic_rst),
    .scan_en (scan_en),
    .gclk    (cordic_clk)
  );

  albatross_clock_gate u_cg_resamp (
    .clk     (core_clk),
    .enable  (resamp_clock_en | core_logic_rst),
    .scan_en (scan_en),
    .gclk    (resamp_clk)
  );

  albatross_clock_gate u_cg_corr (
    .clk     (core_clk),
    .enable  (corr_clock_en | core_logic_rst),
    .scan_en (scan_en),
    .gclk    (corr_clk)
  );

  // FFT
  logic         fft_start;
  logic         fft_inverse;
  logic         fft_in_valid;
  logic [W-1:0] fft_in_re;
  logic [W-1:0] fft_in_im;
  logic         fft_out_valid;
  logic [4:0]   fft_out_index;
  logic [W-1:0] fft_out_re;
  logic [W-1:0] fft_out_im;

  albatross_fft #(
    .W (W)
  ) u_fft (
    .clk       (fft_clk),
    .rst_n     (core_logic_rst_n),
    .start     (fft_start),
    .inverse   (fft_inverse),
    .in_valid  (fft_in_valid),
    .in_re     (fft_in_re),
    .in_im     (fft_in_im),
    .out_valid (fft_out_valid),
    .out_index (fft_out_index),
    .out_re    (fft_out_re),
    .out_im    (fft_out_im)
  );

  // CORDIC
  logic         cordic_in_valid;
  logic [W-1:0] cordic_in_x;
  logic [W-1:0] cordic_in_y;
  logic         cordic_out_valid;
  logic [15:0]  cordic_out_mag;
  logic [15:0]  cordic_out_phase;

  albatross_cordic #(
    .W (W)
  ) u_cordic (
    .clk       (cordic_clk),
    .rst_n     (core_logic_rst_n),
    .in_valid  (cordic_in_valid),
    .in_x      (cordic_in_x),
    .in_y      (cordic_in_y),
    .out_valid (cordic_out_valid),
    .out_mag   (cordic_out_mag),
    .out_phase (cordic_out_phase)
  );

  // correlator
  logic         ph_valid;
  logic [15:0]  ph_phase;
  logic [15:0]  ph_ref;
  logic         ph_out_valid;
  logic [W-1:0] ph_re;
  logic [W-1:0] ph_im;
  logic         pk_clear;
  logic         pk_valid;
  logic [W-1:0] pk_value;
  logic [9:0]   pk_index;
  logic [W-1:0] pk_best_value;
  logic [9:0]   pk_best_index;

  albatross_corr #(
    .W (W)
  ) u_corr (
    .clk           (corr_clk),
    .rst_n         (core_logic_rst_n),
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

  // resampler
  logic [1:0]        rs_mode;
  logic              rs_emphasis;
  logic              rs_window;
  logic signed [4:0] rs_rot_bin;
  logic signed [4:0] rs_scale_bin;
  logic              rs_slot;
  logic              rs_in_valid;
  logic [4:0]        rs_in_row;
  logic [4:0]        rs_in_col;
  logic              rs_mag_rd;
  logic [7:0]        rs_mag0_addr0;
  logic [7:0]        rs_mag0_addr1;
  logic [7:0]        rs_mag1_addr0;
  logic [7:0]        rs_mag1_addr1;
  logic              rs_pix_rd0;
  logic              rs_pix_rd1;
  logic [7:0]        rs_pix0_addr0;
  logic [7:0]        rs_pix0_addr1;
  logic [7:0]        rs_pix1_addr0;
  logic [7:0]        rs_pix1_addr1;
  logic              rs_out_valid;
  logic [W-1:0]      rs_out_re;

  logic [31:0] mag0_dout0;
  logic [31:0] mag0_dout1;
  logic [31:0] mag1_dout0;
  logic [31:0] mag1_dout1;
  logic [31:0] pix0_dout0;
  logic [31:0] pix0_dout1;
  logic [31:0] pix1_dout0;
  logic [31:0] pix1_dout1;

  albatross_resamp #(
    .W (W)
  ) u_resamp (
    .clk        (resamp_clk),
    .rst_n      (core_logic_rst_n),
    .mode       (rs_mode),
    .emphasis   (rs_emphasis),
    .window     (rs_window),
    .rot_bin    (rs_rot_bin),
    .scale_bin  (rs_scale_bin),
    .slot       (rs_slot),
    .in_valid   (rs_in_valid),
    .in_row     (rs_in_row),
    .in_col     (rs_in_col),
    .mag_rd     (rs_mag_rd),
    .mag0_addr0 (rs_mag0_addr0),
    .mag0_addr1 (rs_mag0_addr1),
    .mag1_addr0 (rs_mag1_addr0),
    .mag1_addr1 (rs_mag1_addr1),
    .pix_rd0    (rs_pix_rd0),
    .pix_rd1    (rs_pix_rd1),
    .pix0_addr0 (rs_pix0_addr0),
    .pix0_addr1 (rs_pix0_addr1),
    .pix1_addr0 (rs_pix1_addr0),
    .pix1_addr1 (rs_pix1_addr1),
    .mag0_dout0 (mag0_dout0),
    .mag0_dout1 (mag0_dout1),
    .mag1_dout0 (mag1_dout0),
    .mag1_dout1 (mag1_dout1),
    .pix0_dout0 (pix0_dout0),
    .pix0_dout1 (pix0_dout1),
    .pix1_dout0 (pix1_dout0),
    .pix1_dout1 (pix1_dout1),
    .out_valid  (rs_out_valid),
    .out_re     (rs_out_re)
  );

  // sequencer
  logic        ref_valid;
  logic        live_valid;
  logic        ref_begin;
  logic        live_complete;
  logic        slot0_free;
  logic        warp_hold;
  logic        live_release;
  logic        res_busy;
  logic        record_load;
  logic [63:0] record;

  logic [3:0]  tb_rd;
  logic [3:0]  tb_wr;
  logic [7:0]  tb_addr;
  logic [31:0] tb_din;
  logic [31:0] tb0_dout;
  logic [31:0] tb1_dout;
  logic [31:0] tb2_dout;
  logic [31:0] tb3_dout;
  logic [1:0]  mag_rd0;
  logic [1:0]  mag_wr0;
  logic [7:0]  mag0_addr0;
  logic [7:0]  mag1_addr0;
  logic [3:0]  mag_wmask0;
  logic [31:0] mag_din0;
  logic [1:0]  ref_rd;
  logic [1:0]  ref_wr;
  logic [7:0]  ref_addr;
  logic [3:0]  ref_wmask;
  logic [31:0] ref_din;
  logic [31:0] ref0_dout;
  logic [31:0] ref1_dout;

  albatross_seq #(
    .W (W)
  ) u_seq (
    .clk              (core_clk),
    .rst_n            (core_logic_rst_n),
    .cfg_enable       (cfg_enable),
    .cfg_emphasis     (cfg_emphasis),
    .cfg_window       (cfg_window),
    .cfg_peak_min     (cfg_peak_min),
    .cmd_drop_ref     (cmd_drop_ref),
    .st_busy          (st_busy),
    .st_pass          (st_pass),
    .pair_cycles      (pair_cycles),
    .ref_valid        (ref_valid),
    .live_valid       (live_valid),
    .ref_begin        (ref_begin),
    .live_complete    (live_complete),
    .tile_error       (ev_tile_error),
    .slot0_free       (slot0_free),
    .warp_hold        (warp_hold),
    .live_release     (live_release),
    .res_busy         (res_busy),
    .record_load      (record_load),
    .record           (record),
    .fft_clock_en     (fft_clock_en),
    .cordic_clock_en  (cordic_clock_en),
    .resamp_clock_en  (resamp_clock_en),
    .corr_clock_en    (corr_clock_en),
    .fft_start        (fft_start),
    .fft_inverse      (fft_inverse),
    .fft_in_valid     (fft_in_valid),
    .fft_in_re        (fft_in_re),
    .fft_in_im        (fft_in_im),
    .fft_out_valid    (fft_out_valid),
    .fft_out_index    (fft_out_index),
    .fft_out_re       (fft_out_re),
    .fft_out_im       (fft_out_im),
    .cordic_in_valid  (cordic_in_valid),
    .cordic_in_x      (cordic_in_x),
    .cordic_in_y      (cordic_in_y),
    .cordic_out_valid (cordic_out_valid),
    .cordic_out_mag   (cordic_out_mag),
    .cordic_out_phase (cordic_out_phase),
    .ph_valid         (ph_valid),
    .ph_phase         (ph_phase),
    .ph_ref           (ph_ref),
    .ph_out_valid     (ph_out_valid),
    .ph_re            (ph_re),
    .ph_im            (ph_im),
    .pk_clear         (pk_clear),
    .pk_valid         (pk_valid),
    .pk_value         (pk_value),
    .pk_index         (pk_index),
    .pk_best_value    (pk_best_value),
    .pk_best_index    (pk_best_index),
    .rs_mode          (rs_mode),
    .rs_emphasis      (rs_emphasis),
    .rs_window        (rs_window),
    .rs_rot_bin       (rs_rot_bin),
    .rs_scale_bin     (rs_scale_bin),
    .rs_slot          (rs_slot),
    .rs_in_valid      (rs_in_valid),
    .rs_in_row        (rs_in_row),
    .rs_in_col        (rs_in_col),
    .rs_mag_rd        (rs_mag_rd),
    .rs_mag0_addr0    (rs_mag0_addr0),
    .rs_mag1_addr0    (rs_mag1_addr0),
    .rs_out_valid     (rs_out_valid),
    .rs_out_re        (rs_out_re),
    .tb_rd            (tb_rd),
    .tb_wr            (tb_wr),
    .tb_addr          (tb_addr),
    .tb_din           (tb_din),
    .tb0_dout         (tb0_dout),
    .tb1_dout         (tb1_dout),
    .tb2_dout         (tb2_dout),
    .tb3_dout         (tb3_dout),
    .mag_rd0          (mag_rd0),
    .mag_wr0          (mag_wr0),
    .mag0_addr0       (mag0_addr0),
    .mag1_addr0       (mag1_addr0),
    .mag_wmask0       (mag_wmask0),
    .mag_din0         (mag_din0),
    .mag0_dout0       (mag0_dout0),
    .mag1_dout0       (mag1_dout0),
    .ref_rd           (ref_rd),
    .ref_wr           (ref_wr),
    .ref_addr         (ref_addr),
    .ref_wmask        (ref_wmask),
    .ref_din          (ref_din),
    .ref0_dout        (ref0_dout),
    .ref1_dout        (ref1_dout)
  );

  assign st_ref_valid = ref_valid;
  assign st_live_valid = live_valid;

  // tile input
  logic [1:0]  pix_rd0;
  logic [1:0]  pix_wr0;
  logic [7:0]  pix0_addr0;
  logic [7:0]  pix1_addr0;
  logic [31:0] pix_din0;

  albatross_tile_in u_tile_in (
    .clk           (core_clk),
    .rst_n         (core_logic_rst_n),
    .s_tile_tdata  (s_tile_tdata),
    .s_tile_tvalid (s_tile_tvalid),
    .s_tile_tready (s_tile_tready),
    .s_tile_tlast  (s_tile_tlast),
    .s_tile_tuser  (s_tile_tuser),
    .slot0_free    (slot0_free),
    .warp_hold     (warp_hold),
    .live_release  (live_release),
    .cmd_drop_ref  (cmd_drop_ref),
    .ref_valid     (ref_valid),
    .live_valid    (live_valid),
    .ref_begin     (ref_begin),
    .live_complete (live_complete),
    .tile_error    (ev_tile_error),
    .warp_rd       (rs_pix_rd0),
    .warp_addr0    (rs_pix0_addr0),
    .warp_addr1    (rs_pix1_addr0),
    .pix_rd0       (pix_rd0),
    .pix_wr0       (pix_wr0),
    .pix0_addr0    (pix0_addr0),
    .pix1_addr0    (pix1_addr0),
    .pix_din0      (pix_din0)
  );

  // result output
  albatross_res_out u_res_out (
    .clk          (core_clk),
    .rst_n        (core_logic_rst_n),
    .record_load  (record_load),
    .record       (record),
    .busy         (res_busy),
    .m_res_tdata  (m_res_tdata),
    .m_res_tvalid (m_res_tvalid),
    .m_res_tready (m_res_tready),
    .ev_record    (ev_record),
    .last_record  (last_record)
  );

  assign st_result_waiting = m_res_tvalid;

  // transpose buffer
  albatross_sram #(
    .DUAL_PORT (1'b0)
  ) u_mem_tb0 (
    .clk       (core_clk),
    .rst_n     (core_logic_rst_n),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .rd0       (tb_rd[0]),
    .wr0       (tb_wr[0]),
    .addr0     (tb_addr),
    .wmask0    (4'b1111),
    .din0      (tb_din),
    .rd1       (1'b0),
    .addr1     (8'd0),
    .dout0     (tb0_dout),
    .dout1     ()
  );

  albatross_sram #(
    .DUAL_PORT (1'b0)
  ) u_mem_tb1 (
    .clk       (core_clk),
    .rst_n     (core_logic_rst_n),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .rd0       (tb_rd[1]),
    .wr0       (tb_wr[1]),
    .addr0     (tb_addr),
    .wmask0    (4'b1111),
    .din0      (tb_din),
    .rd1       (1'b0),
    .addr1     (8'd0),
    .dout0     (tb1_dout),
    .dout1     ()
  );

  albatross_sram #(
    .DUAL_PORT (1'b0)
  ) u_mem_tb2 (
    .clk       (core_clk),
    .rst_n     (core_logic_rst_n),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .rd0       (tb_rd[2]),
    .wr0       (tb_wr[2]),
    .addr0     (tb_addr),
    .wmask0    (4'b1111),
    .din0      (tb_din),
    .rd1       (1'b0),
    .addr1     (8'd0),
    .dout0     (tb2_dout),
    .dout1     ()
  );

  albatross_sram #(
    .DUAL_PORT (1'b0)
  ) u_mem_tb3 (
    .clk       (core_clk),
    .rst_n     (core_logic_rst_n),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .rd0       (tb_rd[3]),
    .wr0       (tb_wr[3]),
    .addr0     (tb_addr),
    .wmask0    (4'b1111),
    .din0      (tb_din),
    .rd1       (1'b0),
    .addr1     (8'd0),
    .dout0     (tb3_dout),
    .dout1     ()
  );

  // magnitude buffer, port 1 for the resampler alone
  albatross_sram #(
    .DUAL_PORT (1'b1)
  ) u_mem_mag0 (
    .clk       (core_clk),
    .rst_n     (core_logic_rst_n),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .rd0       (mag_rd0[0]),
    .wr0       (mag_wr0[0]),
    .addr0     (mag0_addr0),
    .wmask0    (mag_wmask0),
    .din0      (mag_din0),
    .rd1       (rs_mag_rd),
    .addr1     (rs_mag0_addr1),
    .dout0     (mag0_dout0),
    .dout1     (mag0_dout1)
  );

  albatross_sram #(
    .DUAL_PORT (1'b1)
  ) u_mem_mag1 (
    .clk       (core_clk),
    .rst_n     (core_logic_rst_n),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .rd0       (mag_rd0[1]),
    .wr0       (mag_wr0[1]),
    .addr0     (mag1_addr0),
    .wmask0    (mag_wmask0),
    .din0      (mag_din0),
    .rd1       (rs_mag_rd),
    .addr1     (rs_mag1_addr1),
    .dout0     (mag1_dout0),
    .dout1     (mag1_dout1)
  );

  // reference phases
  albatross_sram #(
    .DUAL_PORT (1'b0)
  ) u_mem_ref0 (
    .clk       (core_clk),
    .rst_n     (core_logic_rst_n),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .rd0       (ref_rd[0]),
    .wr0       (ref_wr[0]),
    .addr0     (ref_addr),
    .wmask0    (ref_wmask),
    .din0      (ref_din),
    .rd1       (1'b0),
    .addr1     (8'd0),
    .dout0     (ref0_dout),
    .dout1     ()
  );

  albatross_sram #(
    .DUAL_PORT (1'b0)
  ) u_mem_ref1 (
    .clk       (core_clk),
    .rst_n     (core_logic_rst_n),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .rd0       (ref_rd[1]),
    .wr0       (ref_wr[1]),
    .addr0     (ref_addr),
    .wmask0    (ref_wmask),
    .din0      (ref_din),
    .rd1       (1'b0),
    .addr1     (8'd0),
    .dout0     (ref1_dout),
    .dout1     ()
  );

  // pixel store, port 0 shared by the tile writer and the warp fetch
  albatross_sram #(
    .DUAL_PORT (1'b1)
  ) u_mem_pix0 (
    .clk       (core_clk),
    .rst_n     (core_logic_rst_n),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .rd0       (pix_rd0[0]),
    .wr0       (pix_wr0[0]),
    .addr0     (pix0_addr0),
    .wmask0    (4'b1111),
    .din0      (pix_din0),
    .rd1       (rs_pix_rd1),
    .addr1     (rs_pix0_addr1),
    .dout0     (pix0_dout0),
    .dout1     (pix0_dout1)
  );

  albatross_sram #(
    .DUAL_PORT (1'b1)
  ) u_mem_pix1 (
    .clk       (core_clk),
    .rst_n     (core_logic_rst_n),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .rd0       (pix_rd0[1]),
    .wr0       (pix_wr0[1]),
    .addr0     (pix1_addr0),
    .wmask0    (4'b1111),
    .din0      (pix_din0),
    .rd1       (rs_pix_rd1),
    .addr1     (rs_pix1_addr1),
    .dout0     (pix1_dout0),
    .dout1     (pix1_dout1)
  );

  // Scan chains are stitched after placement. Until then each chain output
  // gate sees a constant tail and scan_in has no load.
  albatross_scan_out_gate u_scan_out_gate_0 (
    .scan_mode  (scan_mode),
    .chain_tail (1'b0),
    .scan_out   (scan_out[0])
  );

  albatross_scan_out_gate u_scan_out_gate_1 (
    .scan_mode  (scan_mode),
    .chain_tail (1'b0),
    .scan_out   (scan_out[1])
  );

  albatross_scan_out_gate u_scan_out_gate_2 (
    .scan_mode  (scan_mode),
    .chain_tail (1'b0),
    .scan_out   (scan_out[2])
  );

  albatross_scan_out_gate u_scan_out_gate_3 (
    .scan_mode  (scan_mode),
    .chain_tail (1'b0),
    .scan_out   (scan_out[3])
  );

  albatross_scan_out_gate u_scan_out_gate_4 (
    .scan_mode  (scan_mode),
    .chain_tail (1'b0),
    .scan_out   (scan_out[4])
  );

  albatross_scan_out_gate u_scan_out_gate_5 (
    .scan_mode  (scan_mode),
    .chain_tail (1'b0),
    .scan_out   (scan_out[5])
  );

  albatross_scan_out_gate u_scan_out_gate_6 (
    .scan_mode  (scan_mode),
    .chain_tail (1'b0),
    .scan_out   (scan_out[6])
  );

  albatross_scan_out_gate u_scan_out_gate_7 (
    .scan_mode  (scan_mode),
    .chain_tail (1'b0),
    .scan_out   (scan_out[7])
  );

endmodule
