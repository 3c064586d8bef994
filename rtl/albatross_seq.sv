// Pass sequencer of the engine.
//
// A pair runs the fourteen passes one after the other. Each pass starts in the
// cycle after the sink reports its end, except that pass 11 lets the warp
// coefficients settle for three cycles before its first point, and pass 5
// waits for a complete live tile. The sequencer also decides when a pair
// starts, restarts or is abandoned as the stored reference changes, keeps the
// shadow configuration, gates the unit clocks, and assembles the result record.

module albatross_seq
  import albatross_pkg::*;
#(
  parameter int W = 16
) (
  input  logic              clk,
  input  logic              rst_n,

  // configuration and status
  input  logic              cfg_enable,
  input  logic              cfg_emphasis,
  input  logic              cfg_window,
  input  logic [15:0]       cfg_peak_min,
  input  logic              cmd_drop_ref,
  output logic              st_busy,
  output logic [3:0]        st_pass,
  output logic [15:0]       pair_cycles,

  // tile writer
  input  logic              ref_valid,
  input  logic              live_valid,
  input  logic              ref_begin,
  input  logic              live_complete,
  input  logic              tile_error,
  output logic              slot0_free,
  output logic              warp_hold,
  output logic              live_release,

  // result output
  input  logic              res_busy,
  output logic              record_load,
  output logic [63:0]       record,

  // unit clock enables
  output logic              fft_clock_en,
  output logic              cordic_clock_en,
  output logic              resamp_clock_en,
  output logic              corr_clock_en,

  // FFT
  output logic              fft_start,
  output logic              fft_inverse,
  output logic              fft_in_valid,
  output logic [W-1:0]      fft_in_re,
  output logic [W-1:0]      fft_in_im,
  input  logic              fft_out_valid,
  input  logic [4:0]        fft_out_index,
  input  logic [W-1:0]      fft_out_re,
  input  logic [W-1:0]      fft_out_im,

  // CORDIC
  output logic              cordic_in_valid,
  output logic [W-1:0]      cordic_in_x,
  output logic [W-1:0]      cordic_in_y,
  input  logic              cordic_out_valid,
  input  logic [15:0]       cordic_out_mag,
  input  logic [15:0]       cordic_out_phase,

  // correlator
  output logic              ph_valid,
  output logic [15:0]       ph_phase,
  output logic [15:0]       ph_ref,
  input  logic              ph_out_valid,
  input  logic [W-1:0]      ph_re,
  input  logic [W-1:0]      ph_im,
  output logic              pk_clear,
  output logic              pk_valid,
  output logic [W-1:0]      pk_value,
  output logic [9:0]        pk_index,
  input  logic [W-1:0]      pk_best_value,
  input  logic [9:0]        pk_best_index,

  // resampler
  output logic [1:0]        rs_mode,
  output logic              rs_emphasis,
  output logic              rs_window,
  output logic signed [4:0] rs_rot_bin,
  output logic signed [4:0] rs_scale_bin,
  output logic              rs_slot,
  output logic              rs_in_valid,
  output logic [4:0]        rs_in_row,
  output logic [4:0]        rs_in_col,
  input  logic              rs_mag_rd,
  input  logic [7:0]        rs_mag0_addr0,
  input  logic [7:0]        rs_mag1_addr0,
  input  logic              rs_out_valid,
  input  logic [W-1:0]      rs_out_re,

  // transpose buffer
  output logic [3:0]        tb_rd,
  output logic [3:0]        tb_wr,
  output logic [7:0]        tb_addr,
  output logic [31:0]       tb_din,
  input  logic [31:0]       tb0_dout,
  input  logic [31:0]       tb1_dout,
  input  logic [31:0]       tb2_dout,
  input  logic [31:0]       tb3_dout,

  // magnitude buffer port 0
  output logic [1:0]        mag_rd0,
  output logic [1:0]        mag_wr0,
  output logic [7:0]        mag0_addr0,
  output logic [7:0]        mag1_addr0,
  output logic [3:0]        mag_wmask0,
  output logic [31:0]       mag_din0,
  input  logic [31:0]       mag0_dout0,
  input  logic [31:0]       mag1_dout0,

  // reference phases
  output logic [1:0]        ref_rd,
  output logic [1:0]        ref_wr,
  output logic [7:0]        ref_addr,
  output logic [3:0]        ref_wmask,
  output logic [31:0]       ref_din,
  input  logic [31:0]       ref0_dout,
  input  logic [31:0]       ref1_dout
);

  localparam logic [1:0] WARP_SETUP = 2'd3;
  localparam logic [1:0] MODE_DIRECT = 2'd0;
  localparam logic [1:0] MODE_LOG_POLAR = 2'd1;
  localparam logic [1:0] MODE_WARP = 2'd2;

  // pass state
  logic [3:0] pass_q;
  logic       waiting_q;
  logic [1:0] setup_q;
  logic       ref_is_current_q;
  logic       sink_done;

  logic       start_ok;
  logic       abandon;
  logic       pass_done;
  logic       enter;
  logic [3:0] next_pass;
  logic       next_waiting;
  logic       pair_start;
  logic       lp_latch;

  // A pair without its live tile is abandoned when its reference is replaced
  // or dropped, even if a live tile completes before the pass ends, because
  // that tile belongs to the next reference.
  logic restart_set;
  logic restart_pending_q;
  logic restart_pending_next;

  assign restart_set = (ref_begin || cmd_drop_ref) && !live_valid
                    && pass_q != PASS_IDLE && (pass_q <= 4'd4 || waiting_q);
  assign start_ok = ref_valid && cfg_enable && !ref_begin && !cmd_drop_ref;
  assign abandon = restart_pending_q || restart_set;
  assign pass_done = pass_q != PASS_IDLE && !waiting_q && sink_done;

  always_comb begin
    enter = 1'b0;
    next_pass = pass_q;
    next_waiting = waiting_q;
    pair_start = 1'b0;
    lp_latch = 1'b0;
    record_load = 1'b0;
    live_release = 1'b0;

    if (pass_q == PASS_IDLE) begin
      if (start_ok) begin
        pair_start = 1'b1;
      end
    end else if (waiting_q) begin
      if (abandon) begin
        next_pass = PASS_IDLE;
        next_waiting = 1'b0;
        pair_start = start_ok;
      end else if (live_valid) begin
        enter = 1'b1;
        next_waiting = 1'b0;
      end
    end else if (pass_done) begin
      case (pass_q)
        4'd1, 4'd2, 4'd3, 4'd4: begin
          if (abandon) begin
            next_pass = PASS_IDLE;
            pair_start = start_ok;
          end else begin
            next_pass = pass_q + 4'd1;
            enter = pass_q != 4'd4 || live_valid;
            next_waiting = pass_q == 4'd4 && !live_valid;
          end
        end
        4'd14: begin
          record_load = 1'b1;
          next_pass = PASS_IDLE;
          pair_start = start_ok;
        end
        default: begin
          next_pass = pass_q + 4'd1;
          enter = 1'b1;
          lp_latch = pass_q == 4'd10;
          live_release = pass_q == 4'd11;
        end
      endcase
    end

    if (pair_start) begin
      enter = 1'b1;
      next_pass = 4'd1;
      next_waiting = 1'b0;
    end
  end

  // Pass 11 reads the warp coefficients ahead of its points, so its source
  // starts WARP_SETUP cycles after the pass has latched the rotation and scale.
  logic source_start;

  assign source_start = (enter && next_pass != 4'd11) || setup_q == 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_q <= PASS_IDLE;
      waiting_q <= 1'b0;
      restart_pending_q <= 1'b0;
      setup_q <= '0;
    end else begin
      pass_q <= next_pass;
      waiting_q <= next_waiting;
      restart_pending_q <= restart_pending_next;
      if (enter && next_pass == 4'd11) begin
        setup_q <= WARP_SETUP;
      end else if (setup_q != 2'd0) begin
        setup_q <= setup_q - 2'd1;
      end
    end
  end

  // Slot 0 holds the reference of a stored live tile that no pair has read
  // yet. A running pair past pass 1 owns the live tile, unless it is about to
  // restart with the stored reference. The flag is registered, a cycle behind
  // the slot state, which the tile writer's buffer stage covers.
  logic live_owned_next;
  logic slot0_free_q;

  assign restart_pending_next = restart_set || (restart_pending_q && !(pair_start || next_pass == PASS_IDLE));
  assign live_owned_next = next_pass >= 4'd2 && next_pass <= 4'd11 && !restart_pending_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot0_free_q <= 1'b1;
    end else begin
      slot0_free_q <= next_pass != 4'd1 && !(ref_valid && live_valid && !live_owned_next);
    end
  end

  assign slot0_free = slot0_free_q;

  // The warp fetch owns port 0 of the pixel store from the last point of
  // pass 10 to the end of pass 11.
  logic sink_drained;
  logic warp_hold_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      warp_hold_q <= 1'b0;
    end else begin
      warp_hold_q <= (pass_q == 4'd10 && sink_drained) || (pass_q == 4'd11 && !pass_done);
    end
  end

  assign warp_hold = warp_hold_q;

  // reference bookkeeping
  logic ref_served_q;
  logic pair_reused_q;
  logic [7:0] record_seq_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_is_current_q <= 1'b0;
      ref_served_q <= 1'b0;
      pair_reused_q <= 1'b0;
      record_seq_q <= '0;
    end else begin
      if (ref_begin || cmd_drop_ref) begin
        ref_is_current_q <= 1'b0;
      end else if (pair_start) begin
        ref_is_current_q <= 1'b1;
      end

      if (ref_begin) begin
        ref_served_q <= 1'b0;
      end else if (record_load && ref_is_current_q) begin
        ref_served_q <= 1'b1;
      end

      if (pair_start) begin
        pair_reused_q <= ref_served_q || (record_load && ref_is_current_q);
      end

      if (record_load) begin
        record_seq_q <= record_seq_q + 8'd1;
      end
    end
  end

  // A discarded tile is reported with the record of the next live tile to
  // complete. The flag follows that tile from slot 1 into its pair at the end
  // of pass 11, when the next live tile may start to arrive.
  logic error_pending_q;
  logic live_error_q;
  logic pair_error_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_pending_q <= 1'b0;
      live_error_q <= 1'b0;
      pair_error_q <= 1'b0;
    end else begin
      if (live_complete) begin
        error_pending_q <= 1'b0;
        live_error_q <= error_pending_q;
      end else if (tile_error) begin
        error_pending_q <= 1'b1;
      end
      if (live_release) begin
        pair_error_q <= live_error_q;
      end
    end
  end

  // shadow configuration
  logic        emphasis_q;
  logic        window_q;
  logic [15:0] peak_min_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emphasis_q <= 1'b0;
      window_q <= 1'b0;
      peak_min_q <= '0;
    end else if (pair_start) begin
      emphasis_q <= cfg_emphasis;
      window_q <= cfg_window;
      peak_min_q <= cfg_peak_min;
    end
  end

  // log-polar peak, kept for the warp pass and the record
  logic [W-1:0] lp_value_q;
  logic [9:0]   lp_index_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lp_value_q <= '0;
      lp_index_q <= '0;
    end else if (lp_latch) begin
      lp_value_q <= pk_best_value;
      lp_index_q <= pk_best_index;
    end
  end

  // pair cycle count, from the first cycle of pass 1 to the last of pass 14
  logic [15:0] pair_count_q;
  logic [15:0] pair_cycles_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_count_q <= '0;
      pair_cycles_q <= '0;
    end else begin
      if (pair_start) begin
        pair_count_q <= 16'd1;
      end else if (pair_count_q != 16'hFFFF) begin
        pair_count_q <= pair_count_q + 16'd1;
      end
      if (record_load) begin
        pair_cycles_q <= pair_count_q;
      end
    end
  end

  assign pair_cycles = pair_cycles_q;
  assign st_busy = pass_q != PASS_IDLE;
  assign st_pass = pass_q;

  // result record
  logic [15:0] lp_peak;
  logic [15:0] sp_peak;
  logic        below_peak_min;
  logic        ambiguous;

  assign lp_peak = 16'(signed'(lp_value_q));
  assign sp_peak = 16'(signed'(pk_best_value));
  assign below_peak_min = $signed(sp_peak) < $signed(peak_min_q);
  assign ambiguous = lp_index_q[9:5] == 5'd16;

  assign record = {
    sp_peak,
    lp_peak,
    record_seq_q,
    pair_error_q,
    pair_reused_q,
    below_peak_min,
    ambiguous,
    pk_best_index[4:0],
    pk_best_index[9:5],
    lp_index_q[4:0],
    lp_index_q[9:5]
  };

  // unit clock enables, on from the cycle before first use until the cycle after the pass
  function automatic logic [3:0] unit_use(input logic [3:0] pass, input logic waiting);
    unit_use[0] = pass != PASS_IDLE && !waiting;
    unit_use[1] = column_pass(pass);
    unit_use[2] = row_pass(pass) && !waiting;
    unit_use[3] = phasor_pass(pass) || peak_pass(pass);
  endfunction

  logic [3:0] clock_en_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clock_en_q <= '0;
    end else begin
      clock_en_q <= unit_use(next_pass, next_waiting) | unit_use(pass_q, waiting_q);
    end
  end

  assign fft_clock_en = clock_en_q[0];
  assign cordic_clock_en = clock_en_q[1];
  assign resamp_clock_en = clock_en_q[2];
  assign corr_clock_en = clock_en_q[3];

  // resampler settings
  assign rs_emphasis = emphasis_q;
  assign rs_window = window_q;
  assign rs_rot_bin = lp_index_q[9:5];
  assign rs_scale_bin = lp_index_q[4:0];
  assign rs_slot = pass_q != 4'd1;

  always_comb begin
    case (pass_q)
      4'd3, 4'd7: rs_mode = MODE_LOG_POLAR;
      4'd11: rs_mode = MODE_WARP;
      default: rs_mode = MODE_DIRECT;
    endcase
  end

  assign fft_inverse = inverse_column_pass(pass_q) || peak_pass(pass_q);

  // source and sink
  logic [3:0] source_tb_rd;
  logic [1:0] source_mag_rd;
  logic [7:0] source_addr;
  logic [3:0] sink_tb_wr;
  logic [7:0] sink_tb_addr;
  logic [1:0] sink_mag_wr;
  logic [7:0] sink_mag_addr;

  albatross_seq_source #(
    .W (W)
  ) u_source (
    .clk          (clk),
    .rst_n        (rst_n),
    .pass         (pass_q),
    .start        (source_start),
    .rs_in_valid  (rs_in_valid),
    .rs_in_row    (rs_in_row),
    .rs_in_col    (rs_in_col),
    .rs_out_valid (rs_out_valid),
    .rs_out_re    (rs_out_re),
    .tb_rd        (source_tb_rd),
    .mag_rd       (source_mag_rd),
    .rd_addr      (source_addr),
    .tb0_dout     (tb0_dout),
    .tb1_dout     (tb1_dout),
    .tb2_dout     (tb2_dout),
    .tb3_dout     (tb3_dout),
    .mag0_dout    (mag0_dout0),
    .mag1_dout    (mag1_dout0),
    .fft_start    (fft_start),
    .fft_in_valid (fft_in_valid),
    .fft_in_re    (fft_in_re),
    .fft_in_im    (fft_in_im)
  );

  albatross_seq_sink #(
    .W (W)
  ) u_sink (
    .clk              (clk),
    .rst_n            (rst_n),
    .pass             (pass_q),
    .start            (enter),
    .hold_end         (pass_q == 4'd14 && res_busy),
    .done             (sink_done),
    .drained          (sink_drained),
    .fft_out_valid    (fft_out_valid),
    .fft_out_index    (fft_out_index),
    .fft_out_re       (fft_out_re),
    .fft_out_im       (fft_out_im),
    .cordic_in_valid  (cordic_in_valid),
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
    .tb_wr            (sink_tb_wr),
    .tb_addr          (sink_tb_addr),
    .tb_din           (tb_din),
    .mag_wr           (sink_mag_wr),
    .mag_addr         (sink_mag_addr),
    .mag_wmask        (mag_wmask0),
    .mag_din          (mag_din0),
    .ref_rd           (ref_rd),
    .ref_wr           (ref_wr),
    .ref_addr         (ref_addr),
    .ref_wmask        (ref_wmask),
    .ref_din          (ref_din),
    .ref0_dout        (ref0_dout),
    .ref1_dout        (ref1_dout)
  );

  assign cordic_in_x = fft_out_re;
  assign cordic_in_y = fft_out_im;

  // memory port 0 requests
  assign tb_rd = source_tb_rd;
  assign tb_wr = sink_tb_wr;
  assign tb_addr = source_tb_rd != 4'd0 ? source_addr : sink_tb_addr;

  assign mag_rd0 = source_mag_rd | {2{rs_mag_rd}};
  assign mag_wr0 = sink_mag_wr;

  always_comb begin
    if (rs_mag_rd) begin
      mag0_addr0 = rs_mag0_addr0;
      mag1_addr0 = rs_mag1_addr0;
    end else if (source_mag_rd != 2'd0) begin
      mag0_addr0 = source_addr;
      mag1_addr0 = source_addr;
    end else begin
      mag0_addr0 = sink_mag_addr;
      mag1_addr0 = sink_mag_addr;
    end
  end

  // No port takes a read and a write in one cycle. Until a clock edge has
  // seen rst_n low, the source and the sink hold a state that no reset made,
  // so the checks wait for that edge. The flag exists only in simulation.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert ((tb_rd & tb_wr) == 4'd0)
        else $error("transpose buffer read and write in one cycle");
      assert ((mag_rd0 & mag_wr0) == 2'd0)
        else $error("magnitude buffer read and write in one cycle");
      assert ((ref_rd & ref_wr) == 2'd0)
        else $error("reference phase read and write in one cycle");
    end
  end
`endif

endmodule
