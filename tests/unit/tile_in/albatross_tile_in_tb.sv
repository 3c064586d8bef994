// Unit testbench of the tile writer: when the tile input takes beats, and
// where they land in the pixel store, against the specification's rules
`timescale 1ns / 1ps

module albatross_tile_in_tb;

  localparam realtime PERIOD = 10.0;
  localparam int TILES = 48;
  localparam int MAX_BEATS = 300;
  localparam int TIMEOUT = 200000;
  localparam int ERROR_LIMIT = 500;

  localparam logic SLOT_REF = 1'b0;
  localparam logic SLOT_LIVE = 1'b1;

  typedef enum int {
    EVENT_REF,
    EVENT_LIVE,
    EVENT_ERROR
  } event_t;

  typedef enum int {
    SEQ_IDLE,
    SEQ_PASS1,
    SEQ_REF,
    SEQ_WAIT_LIVE,
    SEQ_LIVE,
    SEQ_WARP,
    SEQ_TAIL
  } seq_t;

  logic clk = 1'b0;

  always #(PERIOD / 2) clk = !clk;

  logic        rst_n = 1'b0;
  logic [31:0] s_tile_tdata = '0;
  logic        s_tile_tvalid = 1'b0;
  logic        s_tile_tready;
  logic        s_tile_tlast = 1'b0;
  logic [0:0]  s_tile_tuser = '0;
  logic        slot0_free = 1'b1;
  logic        warp_hold = 1'b0;
  logic        live_release = 1'b0;
  logic        cmd_drop_ref = 1'b0;
  logic        ref_valid;
  logic        live_valid;
  logic        ref_begin;
  logic        live_complete;
  logic        tile_error;
  logic        warp_rd = 1'b0;
  logic [7:0]  warp_addr0 = '0;
  logic [7:0]  warp_addr1 = '0;
  logic [1:0]  pix_rd0;
  logic [1:0]  pix_wr0;
  logic [7:0]  pix0_addr0;
  logic [7:0]  pix1_addr0;
  logic [31:0] pix_din0;

  albatross_tile_in dut (
    .clk           (clk),
    .rst_n         (rst_n),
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
    .tile_error    (tile_error),
    .warp_rd       (warp_rd),
    .warp_addr0    (warp_addr0),
    .warp_addr1    (warp_addr1),
    .pix_rd0       (pix_rd0),
    .pix_wr0       (pix_wr0),
    .pix0_addr0    (pix0_addr0),
    .pix1_addr0    (pix1_addr0),
    .pix_din0      (pix_din0)
  );

  // tiles of the run and their outcomes
  logic        tile_kind [TILES];
  int          tile_length [TILES];
  bit          tile_drop_before [TILES];
  int          tile_gap [TILES];
  event_t      tile_outcome [TILES];
  logic [31:0] tile_words [TILES][MAX_BEATS];

  int seed = 1;
  int errors = 0;
  int checks = 0;
  int cycle = 0;
  bit trace = 1'b0;

  // Each check, told apart by its message without digits and hex letters, is
  // printed three times at most, so that one broken rule hides no other.
  int reported [string];

  task automatic fault(input string message);
    string check;
    errors++;
    check = "";
    for (int n = 0; n < message.len(); n++) begin
      if (!(message[n] inside {["0":"9"], ["a":"f"]})) check = {check, message.substr(n, n)};
    end
    if (!reported.exists(check)) reported[check] = 0;
    reported[check]++;
    if (reported[check] <= 3) begin
      $display("error at cycle %0d: %s", cycle, message);
    end
    if (errors == ERROR_LIMIT) begin
      $fatal(1, "FAIL tile_in seed %0d: stopped after %0d errors", seed, errors);
    end
  endtask

  task automatic expect_that(input bit condition, input string message);
    checks++;
    if (!condition) begin
      fault(message);
    end
  endtask

  function automatic int draw(input int low, input int high);
    return low + int'($urandom() % (high - low + 1));
  endfunction

  // no lane of zero, so that no word matches an unwritten one by chance
  function automatic logic [31:0] draw_word();
    logic [31:0] word;
    word = $urandom();
    for (int lane = 0; lane < 4; lane++) begin
      if (word[8*lane +: 8] == 8'd0) begin
        word[8*lane +: 8] = 8'd1;
      end
    end
    return word;
  endfunction

  // Beat b holds row b >> 3, so it lies in macro b[3] at word {slot, b[7:4], b[2:0]}.
  function automatic logic [7:0] word_address(input logic slot, input int beat);
    logic [7:0] b;
    b = 8'(beat);
    return {slot, b[7:4], b[2:0]};
  endfunction

  // The stored reference follows the specification: a well-formed reference
  // sets it, the first beat of any reference tile and DROP_REF clear it.
  // The run is a series of episodes, each of the five kinds once in a
  // shuffled order and then drawn at random, until TILES tiles are planned.
  typedef enum int {
    EPISODE_PAIRS,
    EPISODE_REPLACED_EARLY,
    EPISODE_REPLACED_LATE,
    EPISODE_DISCARD,
    EPISODE_DROP
  } episode_t;

  int planned = 0;

  task automatic plan_tile(input logic kind, input int length, input bit drop_before);
    if (planned < TILES) begin
      tile_kind[planned] = kind;
      tile_length[planned] = length;
      tile_drop_before[planned] = drop_before;
      planned++;
    end
  endtask

  task automatic plan_episode(input episode_t episode);
    case (episode)
      EPISODE_PAIRS: begin
        plan_tile(SLOT_REF, 256, 1'b0);
        repeat (draw(2, 3)) plan_tile(SLOT_LIVE, 256, 1'b0);
      end
      // a reference replaced before its live tile
      EPISODE_REPLACED_EARLY: begin
        plan_tile(SLOT_REF, 256, 1'b0);
        plan_tile(SLOT_REF, 256, 1'b0);
        plan_tile(SLOT_LIVE, 256, 1'b0);
      end
      // the next reference arrives while the pair runs on its live tile
      EPISODE_REPLACED_LATE: begin
        plan_tile(SLOT_REF, 256, 1'b0);
        plan_tile(SLOT_LIVE, 256, 1'b0);
        plan_tile(SLOT_REF, 256, 1'b0);
        plan_tile(SLOT_LIVE, 256, 1'b0);
      end
      EPISODE_DISCARD: begin
        plan_tile(SLOT_REF, 256, 1'b0);
        plan_tile(1'(draw(0, 1)), draw(0, 2) == 0 ? 1 : draw(2, 255), 1'b0);
        plan_tile(1'(draw(0, 1)), draw(257, MAX_BEATS), 1'b0);
        plan_tile(SLOT_LIVE, 256, 1'b0);
      end
      default: begin
        plan_tile(SLOT_REF, 256, 1'b0);
        plan_tile(SLOT_LIVE, 256, 1'b0);
        plan_tile(SLOT_LIVE, 256, 1'b1);
      end
    endcase
  endtask

  task automatic plan_tiles();
    bit ref_stored;
    episode_t order [5];
    int other;
    episode_t swap;
    for (int n = 0; n < 5; n++) begin
      order[n] = episode_t'(n);
    end
    for (int n = 4; n > 0; n--) begin
      other = draw(0, n);
      swap = order[n];
      order[n] = order[other];
      order[other] = swap;
    end
    for (int n = 0; n < 5; n++) begin
      plan_episode(order[n]);
    end
    while (planned < TILES) begin
      plan_episode(episode_t'(draw(0, 9) < 4 ? EPISODE_REPLACED_LATE : draw(0, 4)));
    end

    ref_stored = 1'b0;
    for (int n = 0; n < TILES; n++) begin
      tile_gap[n] = draw(0, 3) == 0 ? draw(0, 300) : draw(0, 6);
      for (int beat = 0; beat < tile_length[n]; beat++) begin
        tile_words[n][beat] = draw_word();
      end

      if (tile_drop_before[n]) begin
        ref_stored = 1'b0;
      end
      if (tile_length[n] != 256) begin
        tile_outcome[n] = EVENT_ERROR;
        if (tile_kind[n] == SLOT_REF) begin
          ref_stored = 1'b0;
        end
      end else if (tile_kind[n] == SLOT_REF) begin
        tile_outcome[n] = EVENT_REF;
        ref_stored = 1'b1;
      end else begin
        tile_outcome[n] = ref_stored ? EVENT_LIVE : EVENT_ERROR;
      end
    end
  endtask

  // beat presented at the port, and the tile whose outcome is due next
  int  present_tile = 0;
  int  present_beat = 0;
  bit  taken = 1'b0;
  int  accepted [TILES];
  int  outcome_next = 0;
  bit  stream_done = 1'b0;

  // tile stream, driven after the rising edge
  initial begin : stream
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    trace = $test$plusargs("trace");
    plan_tiles();
    for (int n = 0; n < TILES; n++) begin
      accepted[n] = 0;
    end

    repeat (6) @(posedge clk);
    #1;
    rst_n = 1'b1;

    for (int n = 0; n < TILES; n++) begin
      present_tile = n;
      present_beat = 0;

      // DROP_REF only between tiles whose outcomes are all seen
      if (tile_drop_before[n]) begin
        while (outcome_next != n) begin
          @(posedge clk);
          #1;
        end
        cmd_drop_ref = 1'b1;
        @(posedge clk);
        #1;
        cmd_drop_ref = 1'b0;
      end

      repeat (tile_gap[n]) begin
        @(posedge clk);
        #1;
      end

      for (int beat = 0; beat < tile_length[n]; beat++) begin
        present_beat = beat;
        if (draw(0, 9) == 0) begin
          repeat (draw(1, 3)) begin
            @(posedge clk);
            #1;
          end
        end
        s_tile_tvalid = 1'b1;
        s_tile_tdata = tile_words[n][beat];
        s_tile_tlast = beat == tile_length[n] - 1;
        s_tile_tuser = tile_kind[n] == SLOT_REF;
        do begin
          @(posedge clk);
          #1;
        end while (!taken);
        s_tile_tvalid = 1'b0;
        s_tile_tdata = 'x;
        s_tile_tlast = 1'bx;
        s_tile_tuser = 'x;
      end
    end
    present_tile = TILES;
    present_beat = 0;
    stream_done = 1'b1;
  end

  // Sequencer model, with pass lengths cut short. Its outputs are registers,
  // like the sequencer's, so it acts on the writer's outputs of the cycle
  // before. Pass 1 reads slot 0. The warp pass (11) holds port 0, reads slot
  // 1 and releases it in its last cycle, and passes 12 to 14 follow.
  seq_t seq = SEQ_IDLE;
  int   seq_left = 0;
  int   warp_cycle = 0;
  int   warp_length = 0;
  bit   seen_ref_valid = 1'b0;
  bit   seen_live_valid = 1'b0;
  bit   seen_ref_first_beat = 1'b0;

  // The warp read starts two cycles after warp_hold rises, the least that the
  // port register and the handling stage need, and ends with warp_hold.
  localparam int WARP_READ_START = 2;

  always begin
    @(posedge clk);
    #1;
    if (!rst_n) begin
      seq = SEQ_IDLE;
    end else begin
      case (seq)
        SEQ_IDLE: begin
          if (seen_ref_valid || seen_live_valid) begin
            seq = SEQ_PASS1;
            seq_left = draw(16, 120);
          end
        end
        SEQ_PASS1: begin
          seq_left--;
          if (seq_left == 0) begin
            seq = SEQ_REF;
            seq_left = draw(4, 200);
          end
        end
        SEQ_REF, SEQ_WAIT_LIVE: begin
          seq_left--;
          if (!seen_ref_valid && !seen_live_valid) begin
            seq = SEQ_IDLE;
          end else if (seq == SEQ_REF && seq_left <= 0) begin
            seq = SEQ_WAIT_LIVE;
          end else if (seq == SEQ_WAIT_LIVE && seen_live_valid) begin
            seq = SEQ_LIVE;
            seq_left = draw(8, 500);
          end
        end
        SEQ_LIVE: begin
          // now and then the warp pass starts just after a reference's first beat
          seq_left--;
          if (seq_left <= 0 || (seen_ref_first_beat && draw(0, 1) == 0)) begin
            seq = SEQ_WARP;
            warp_cycle = 0;
            warp_length = draw(WARP_READ_START + 6, 160);
          end
        end
        SEQ_WARP: begin
          warp_cycle++;
          if (warp_cycle == warp_length) begin
            seq = SEQ_TAIL;
            seq_left = draw(1, 400);
          end
        end
        default: begin
          seq_left--;
          if (seq_left == 0) begin
            seq = SEQ_IDLE;
          end
        end
      endcase
    end

    warp_hold = seq == SEQ_WARP;
    warp_rd = warp_hold && warp_cycle >= WARP_READ_START;
    live_release = warp_hold && warp_cycle == warp_length - 1;
    warp_addr0 = warp_rd ? 8'($urandom()) : '0;
    warp_addr1 = warp_rd ? 8'($urandom()) : '0;
    slot0_free = rst_n ? seq != SEQ_PASS1 && !(seen_ref_valid && seen_live_valid && (seq == SEQ_IDLE || seq == SEQ_TAIL))
                     : 1'b1;
  end

  // pixel store model and write cursor
  logic [31:0] store [2][256];
  int          write_tile = 0;
  int          write_beat = 0;
  bit          wrote_ref_start = 1'b0;

  // cycle before
  bit prev_hold = 1'b0;
  bit prev_slot0_free = 1'b1;
  bit prev_live_valid = 1'b0;
  bit prev_ref_valid = 1'b0;
  bit prev_ref_begin = 1'b0;
  bit prev_drop = 1'b0;
  bit prev_release = 1'b0;

  // what the run went through
  int covered_hold_stream = 0;
  int covered_hold_buffer = 0;
  int covered_ref_waits = 0;
  int covered_live_waits = 0;
  int covered_replaced = 0;
  int covered_reused = 0;
  int covered_short = 0;
  int covered_long = 0;
  int covered_orphan = 0;
  int writes = 0;
  bit live_since_ref = 1'b0;

  function automatic int slot_mismatches(input logic slot, input int n);
    int count;
    count = 0;
    for (int beat = 0; beat < 256; beat++) begin
      logic [7:0] address;
      address = word_address(slot, beat);
      if (store[beat / 8 % 2][address] !== tile_words[n][beat]) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic take_outcome(input event_t seen);
    int n;
    n = outcome_next;
    if (n >= TILES) begin
      fault($sformatf("%s with no tile due", seen.name()));
      return;
    end
    expect_that(seen == tile_outcome[n], $sformatf("tile %0d ended as %s, expected %s", n, seen.name(),
                                                   tile_outcome[n].name()));
    expect_that(write_tile > n, $sformatf("tile %0d ended before its beats were written", n));
    if (write_tile == n) begin
      write_tile++;
      write_beat = 0;
    end
    if (seen == EVENT_REF && tile_outcome[n] == EVENT_REF) begin
      expect_that(slot_mismatches(SLOT_REF, n) == 0,
                  $sformatf("slot 0 holds %0d wrong words after reference tile %0d", slot_mismatches(SLOT_REF, n), n));
      if (seq == SEQ_LIVE || seq == SEQ_WARP || seq == SEQ_TAIL) begin
        covered_replaced++;
      end
      live_since_ref = 1'b0;
    end
    if (seen == EVENT_LIVE && tile_outcome[n] == EVENT_LIVE) begin
      expect_that(slot_mismatches(SLOT_LIVE, n) == 0,
                  $sformatf("slot 1 holds %0d wrong words after live tile %0d", slot_mismatches(SLOT_LIVE, n), n));
      if (live_since_ref) begin
        covered_reused++;
      end
      live_since_ref = 1'b1;
    end
    if (tile_outcome[n] == EVENT_ERROR) begin
      if (tile_length[n] < 256) covered_short++;
      else if (tile_length[n] > 256) covered_long++;
      else covered_orphan++;
    end
    if (trace) $display("cycle %0d: tile %0d %s, sequencer %s", cycle, n, seen.name(), seq.name());
    outcome_next++;
  endtask

  // A write in this cycle must be the next beat of the tile being written,
  // at its slot's address, and the first beat must find its slot free.
  task automatic take_write();
    int macro;
    logic [7:0] address;
    logic slot;
    int beat;
    int n;
    int due;

    writes++;
    expect_that(pix_wr0 == 2'b01 || pix_wr0 == 2'b10, $sformatf("pix_wr0 %b writes both macros", pix_wr0));
    macro = pix_wr0[1] ? 1 : 0;
    address = macro == 1 ? pix1_addr0 : pix0_addr0;
    slot = address[7];
    beat = {address[6:3], macro[0], address[2:0]};
    store[macro][address] = pix_din0;

    n = write_tile;
    if (n >= TILES || accepted[n] <= write_beat) begin
      fault($sformatf("write of slot %0d word %h with no beat taken", slot, address));
      return;
    end
    expect_that(slot == tile_kind[n] && beat == write_beat,
                $sformatf("tile %0d: slot %0d beat %0d written, slot %0d beat %0d due", n, slot, beat, tile_kind[n],
                          write_beat));
    // past a lost beat the cursor follows the writer, so that each loss is one error
    if (slot == tile_kind[n] && beat > write_beat && beat < accepted[n]) begin
      write_beat = beat;
    end
    expect_that(pix_din0 === tile_words[n][write_beat],
                $sformatf("tile %0d beat %0d written as %h, sent as %h", n, write_beat, pix_din0,
                          tile_words[n][write_beat]));
    expect_that(!(slot == SLOT_LIVE && live_valid), $sformatf("tile %0d written into slot 1 while it is full", n));

    if (write_beat == 0) begin
      wrote_ref_start = tile_kind[n] == SLOT_REF;
      expect_that(outcome_next == n, $sformatf("tile %0d began before tile %0d ended", n, outcome_next));
      expect_that(!warp_hold, $sformatf("first beat of tile %0d written while warp_hold is high", n));
      if (tile_kind[n] == SLOT_REF) begin
        expect_that(slot0_free, $sformatf("first beat of reference tile %0d written while slot 0 is not free", n));
      end
    end

    due = tile_length[n] < 256 ? tile_length[n] : 256;
    write_beat++;
    if (write_beat == due) begin
      write_tile++;
      write_beat = 0;
    end
  endtask

  // Every check runs at the falling edge, on the values that the next rising
  // edge takes.
  always @(negedge clk) begin
    cycle++;
    if (cycle == TIMEOUT) begin
      $fatal(1, "FAIL tile_in seed %0d: timed out with tile %0d of %0d due", seed, outcome_next, TILES);
    end

    if (!rst_n) begin
      expect_that(!s_tile_tready, "s_tile_tready high in reset");
      taken = 1'b0;
    end else begin
      bit     presenting;
      bit     within_tile;
      logic   kind;

      // when the port may take a beat
      presenting = present_tile < TILES;
      kind = presenting ? tile_kind[present_tile] : SLOT_REF;
      within_tile = presenting && present_beat >= 1 && present_beat < 256;
      expect_that(!(prev_hold && s_tile_tready), "s_tile_tready high in the cycle after warp_hold");
      if (within_tile && kind == SLOT_REF) begin
        expect_that(!(!prev_slot0_free && s_tile_tready),
                    $sformatf("s_tile_tready high for beat %0d of reference tile %0d while slot 0 is not free",
                              present_beat, present_tile));
      end
      if (within_tile && kind == SLOT_LIVE) begin
        expect_that(!(prev_live_valid && s_tile_tready),
                    $sformatf("s_tile_tready high for beat %0d of live tile %0d while slot 1 is full",
                              present_beat, present_tile));
      end

      // what holds the tile back
      if (prev_hold && within_tile && (kind == SLOT_REF ? prev_slot0_free : !prev_live_valid)) begin
        covered_hold_stream++;
      end
      if (presenting && accepted[present_tile] == 1 && write_tile == present_tile && write_beat == 0) begin
        if (warp_hold && (kind == SLOT_REF ? slot0_free : !live_valid)) covered_hold_buffer++;
        if (kind == SLOT_REF && !slot0_free) covered_ref_waits++;
        if (kind == SLOT_LIVE && live_valid) covered_live_waits++;
      end

      taken = s_tile_tvalid && s_tile_tready;
      if (taken) begin
        accepted[present_tile]++;
      end
      seen_ref_first_beat = taken && present_beat == 0 && kind == SLOT_REF;

      // port 0 is the warp's while it reads
      expect_that(pix_rd0 == {2{warp_rd}}, $sformatf("pix_rd0 %b with warp_rd %b", pix_rd0, warp_rd));
      if (warp_rd) begin
        expect_that(pix_wr0 == 2'b00, $sformatf("pix_wr0 %b during a warp read", pix_wr0));
        expect_that(pix0_addr0 == warp_addr0 && pix1_addr0 == warp_addr1, "port 0 addresses are not the warp's");
      end

      // outcomes, in tile order
      if (ref_valid && !prev_ref_valid) take_outcome(EVENT_REF);
      if (live_complete) take_outcome(EVENT_LIVE);
      if (tile_error) take_outcome(EVENT_ERROR);

      wrote_ref_start = 1'b0;
      if (pix_wr0 != 2'b00) begin
        take_write();
      end
      expect_that(ref_begin == wrote_ref_start,
                  $sformatf("ref_begin %b with %0s first write of a reference tile", ref_begin,
                            wrote_ref_start ? "the" : "no"));

      // stored slots
      if (prev_ref_begin || prev_drop) begin
        expect_that(!ref_valid, "ref_valid still high after a new reference or DROP_REF");
      end
      if (!ref_valid && prev_ref_valid) begin
        expect_that(prev_ref_begin || prev_drop, "ref_valid fell with no new reference nor DROP_REF");
      end
      expect_that(!(live_valid && !prev_live_valid) || live_complete, "live_valid rose with no live tile completed");
      if (prev_release) begin
        expect_that(!live_valid, "live_valid still high after live_release");
      end
      if (!live_valid && prev_live_valid) begin
        expect_that(prev_release, "live_valid fell with no live_release");
      end
    end

    prev_hold = warp_hold;
    prev_slot0_free = slot0_free;
    prev_live_valid = live_valid;
    prev_ref_valid = ref_valid;
    prev_ref_begin = ref_begin;
    prev_drop = cmd_drop_ref;
    prev_release = live_release;
    seen_ref_valid = ref_valid;
    seen_live_valid = live_valid;
  end

  // end of the run
  initial begin
    wait (stream_done);
    while (outcome_next < TILES) begin
      @(negedge clk);
    end
    repeat (20) @(negedge clk);

    expect_that(write_tile == TILES, $sformatf("%0d of %0d tiles written", write_tile, TILES));
    expect_that(covered_hold_stream > 0, "no tile was held by warp_hold alone");
    expect_that(covered_hold_buffer > 0, "no first beat waited for warp_hold alone");
    expect_that(covered_ref_waits > 0, "no reference waited for slot 0");
    expect_that(covered_live_waits > 0, "no live tile waited for slot 1");
    expect_that(covered_replaced > 0, "no reference was stored while a pair ran on the one before");
    expect_that(covered_reused > 0, "no reference served two live tiles");
    expect_that(covered_short > 0 && covered_long > 0 && covered_orphan > 0, "not every kind of discarded tile was sent");

    $display("tiles %0d, writes %0d, held by warp_hold %0d cycles mid-tile and %0d with a buffered first beat",
             TILES, writes, covered_hold_stream, covered_hold_buffer);
    $display("waits for slot 0 %0d cycles and for slot 1 %0d, replaced references %0d, reused %0d, discarded %0d short, %0d long, %0d with no reference",
             covered_ref_waits, covered_live_waits, covered_replaced, covered_reused, covered_short, covered_long,
             covered_orphan);
    if (errors != 0) $fatal(1, "FAIL tile_in seed %0d: %0d of %0d checks", seed, errors, checks);
    $display("PASS tile_in seed %0d: %0d checks", seed, checks);
    $finish;
  end

endmodule
