// Tile writer: stream beats into the pixel store slots and keep the slot state.
//
// Every beat is first registered at the port and handled in the next cycle, so
// the input ports see one flop and one gate. The first beat of a tile waits in
// a one-beat buffer until the slot of its kind is free, and the other beats
// are written as they are handled. A short or long tile is discarded, and the
// rest of a long tile is accepted and dropped up to its tlast. Port 0 of the
// pixel store is shared with the warp fetch, which warp_hold keeps apart.

module albatross_tile_in (
  input  logic        clk,
  input  logic        rst_n,

  // tile stream
  input  logic [31:0] s_tile_tdata,
  input  logic        s_tile_tvalid,
  output logic        s_tile_tready,
  input  logic        s_tile_tlast,
  input  logic [0:0]  s_tile_tuser,

  // sequencer
  input  logic        slot0_free,
  input  logic        warp_hold,
  input  logic        live_release,
  input  logic        cmd_drop_ref,
  output logic        ref_valid,
  output logic        live_valid,
  output logic        ref_begin,
  output logic        live_complete,
  output logic        tile_error,

  // pixel store port 0
  input  logic        warp_rd,
  input  logic [7:0]  warp_addr0,
  input  logic [7:0]  warp_addr1,
  output logic [1:0]  pix_rd0,
  output logic [1:0]  pix_wr0,
  output logic [7:0]  pix0_addr0,
  output logic [7:0]  pix1_addr0,
  output logic [31:0] pix_din0
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    STREAM,
    DROP
  } state_t;

  localparam logic SLOT_REF = 1'b0;
  localparam logic SLOT_LIVE = 1'b1;

  // port registers
  logic        tready_q;
  logic        beat_valid_q;
  logic [31:0] beat_data_q;
  logic        beat_last_q;
  logic        beat_ref_q;
  logic        port_accept;

  assign port_accept = s_tile_tvalid && tready_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= port_accept;
    end
  end

  always_ff @(posedge clk) begin
    beat_data_q <= s_tile_tdata;
    beat_last_q <= s_tile_tlast;
    beat_ref_q <= s_tile_tuser[0];
  end

  // tile state
  state_t      state_q;
  logic        kind_q;
  logic [7:0]  beat_q;
  logic        ref_valid_q;
  logic        live_valid_q;
  logic [31:0] buffer_data_q;
  logic        buffer_kind_q;
  logic        buffer_last_q;

  // A slot is free for a tile of its kind unless the warp owns the port.
  function automatic logic free_for(input logic kind, input logic ref_free, input logic live_full,
                                    input logic hold);
    return (kind == SLOT_REF ? ref_free : !live_full) && !hold;
  endfunction

  logic   buffer_go;
  logic   stream_write;
  state_t next_state;
  logic   complete;
  logic   discard;

  assign buffer_go = state_q == WAIT && free_for(buffer_kind_q, slot0_free, live_valid_q, warp_hold);
  assign stream_write = state_q == STREAM && beat_valid_q;

  always_comb begin
    next_state = state_q;
    complete = 1'b0;
    discard = 1'b0;
    case (state_q)
      IDLE: begin
        if (beat_valid_q) begin
          next_state = WAIT;
        end
      end
      WAIT: begin
        if (buffer_go) begin
          next_state = buffer_last_q ? IDLE : STREAM;
          discard = buffer_last_q;
        end
      end
      STREAM: begin
        if (beat_valid_q) begin
          if (beat_q == 8'd255) begin
            next_state = beat_last_q ? IDLE : DROP;
            complete = beat_last_q;
            discard = !beat_last_q;
          end else if (beat_last_q) begin
            next_state = IDLE;
            discard = 1'b1;
          end
        end
      end
      default: begin
        if (beat_valid_q && beat_last_q) begin
          next_state = IDLE;
        end
      end
    endcase
  end

  // A beat taken at the port in this cycle is handled in the next one. If it
  // is the first beat of a tile, it fills the buffer, so ready must fall.
  logic next_kind;
  logic ready_next;

  assign next_kind = buffer_go ? buffer_kind_q : kind_q;

  always_comb begin
    case (next_state)
      IDLE: ready_next = !port_accept && !warp_hold;
      DROP: ready_next = !warp_hold;
      STREAM: ready_next = free_for(next_kind, slot0_free, live_valid_q, warp_hold);
      default: ready_next = 1'b0;
    endcase
  end

  // a live tile with no reference stored is discarded on completion
  logic live_done;
  logic live_orphan;

  assign live_done = complete && kind_q == SLOT_LIVE && ref_valid_q;
  assign live_orphan = complete && kind_q == SLOT_LIVE && !ref_valid_q;
  assign ref_begin = buffer_go && buffer_kind_q == SLOT_REF;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      kind_q <= SLOT_REF;
      beat_q <= '0;
      tready_q <= 1'b0;
      ref_valid_q <= 1'b0;
      live_valid_q <= 1'b0;
      live_complete <= 1'b0;
      tile_error <= 1'b0;
    end else begin
      state_q <= next_state;
      tready_q <= ready_next;

      if (buffer_go) begin
        kind_q <= buffer_kind_q;
        beat_q <= 8'd1;
      end else if (stream_write) begin
        beat_q <= beat_q + 8'd1;
      end

      if (ref_begin || cmd_drop_ref) begin
        ref_valid_q <= 1'b0;
      end else if (complete && kind_q == SLOT_REF) begin
        ref_valid_q <= 1'b1;
      end

      if (live_release) begin
        live_valid_q <= 1'b0;
      end else if (live_done) begin
        live_valid_q <= 1'b1;
      end

      live_complete <= live_done;
      tile_error <= discard || live_orphan;
    end
  end

  assign s_tile_tready = tready_q;
  assign ref_valid = ref_valid_q;
  assign live_valid = live_valid_q;

  // first beat of a tile
  always_ff @(posedge clk) begin
    if (state_q == IDLE && beat_valid_q) begin
      buffer_data_q <= beat_data_q;
      buffer_kind_q <= beat_ref_q ? SLOT_REF : SLOT_LIVE;
      buffer_last_q <= beat_last_q;
    end
  end

  // Beat b holds row b[7:3], so its row parity picks the macro.
  logic       write;
  logic       write_slot;
  logic [7:0] write_beat;
  logic [7:0] write_addr;

  assign write = buffer_go || stream_write;
  assign write_slot = buffer_go ? buffer_kind_q : kind_q;
  assign write_beat = buffer_go ? 8'd0 : beat_q;
  assign write_addr = {write_slot, write_beat[7:4], write_beat[2:0]};

  always_comb begin
    pix_wr0 = '0;
    if (write && !warp_rd) begin
      pix_wr0[write_beat[3]] = 1'b1;
    end
  end

  assign pix_rd0 = {2{warp_rd}};
  assign pix0_addr0 = warp_rd ? warp_addr0 : write_addr;
  assign pix1_addr0 = warp_rd ? warp_addr1 : write_addr;
  assign pix_din0 = buffer_go ? buffer_data_q : beat_data_q;

  // Until a clock edge has seen rst_n low, the writer and the resampler hold
  // a state that no reset made, so the check waits for that edge. The flag
  // exists only in simulation.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (!(write && warp_rd))
        else $error("tile write met a warp read on pixel store port 0");
    end
  end
`endif

endmodule
