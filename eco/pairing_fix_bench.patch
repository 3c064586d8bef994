--- a/albatross_tb.sv
+++ b/albatross_tb.sv
@@ -14,7 +14,7 @@
   localparam logic [11:0] ADDR_LAST_HI     = 12'h020;
   localparam logic [11:0] ADDR_PAIR_CYCLES = 12'h024;
 
-  localparam logic [31:0] ID_VALUE   = 32'h464D_5201;
+  localparam logic [31:0] ID_VALUE   = 32'h464D_5202;
   localparam logic [31:0] CTRL_RESET = 32'h0000_0007;
   localparam logic [31:0] CTRL_MASK  = 32'h0000_0007;
   localparam logic [31:0] PEAK_MASK  = 32'h0000_FFFF;
@@ -1917,6 +1917,352 @@
       end
   endtask
 
+  // test: pairing
+  // DROP_REF with a live tile stored or completing, run from the script of the
+  // pairing set: while the live tile waits for ENABLE, while the next live tile
+  // waits for the end of pass 14, and around the cycle in which a waiting pair's
+  // live tile completes. Every sequence starts from a reset of both domains, so its
+  // records and counts stand alone.
+  localparam int SCRIPT_DEPTH = 4096;
+  localparam int ANSWER_DEPTH = 2048;
+  localparam int RACE_GROUPS  = 4;
+
+  localparam logic [7:0] STEP_CASE       = 8'h01;
+  localparam logic [7:0] STEP_TILE       = 8'h02;
+  localparam logic [7:0] STEP_CTRL       = 8'h03;
+  localparam logic [7:0] STEP_PEAK_MIN   = 8'h04;
+  localparam logic [7:0] STEP_DROP       = 8'h05;
+  localparam logic [7:0] STEP_AXIL_RESET = 8'h06;
+  localparam logic [7:0] STEP_PASS       = 8'h07;
+  localparam logic [7:0] STEP_RECORDS    = 8'h08;
+  localparam logic [7:0] STEP_STATUS     = 8'h09;
+  localparam logic [7:0] STEP_IDLE       = 8'h0A;
+  localparam logic [7:0] STEP_RACE       = 8'h0B;
+  localparam logic [7:0] STEP_DELAY      = 8'h0C;
+  localparam logic [7:0] STEP_END        = 8'h0D;
+  localparam logic [7:0] STEP_COVER      = 8'h0E;
+  localparam logic [7:0] STEP_COUNT      = 8'h0F;
+  localparam logic [7:0] STEP_SEND       = 8'h10;
+  localparam logic [7:0] STEP_JOIN       = 8'h11;
+
+  logic [39:0] script_words[0:SCRIPT_DEPTH];
+  logic [67:0] answer_words[0:ANSWER_DEPTH];
+  int  script_length = 0;
+  int  answer_length = 0;
+  int  step_index = 0;
+
+  // An entry that no line filled has all bits set, which no step uses.
+  localparam logic [39:0] SCRIPT_EMPTY = {40{1'b1}};
+
+  // The answers of a sequence: its records with DROP_REF acting before the race's
+  // last beat (order 0), then after it (order 1), each list led by its length.
+  int  sequence_number = 0;
+  int  sequence_answers = 0;
+  int  sequence_order = 0;
+  bit  sequence_race = 1'b0;
+  int  sequence_prefix = 0;
+
+  // A tile sent in the background while the block holds it off; the script sends
+  // no other tile until it joins this one.
+  bit  background_busy = 1'b0;
+  int  background_tile = 0;
+
+  int  race_points[RACE_GROUPS];
+  int  race_before[RACE_GROUPS];
+  int  race_discarded[RACE_GROUPS];
+  bit  race_edge_before[RACE_GROUPS];
+  bit  race_edge_same[RACE_GROUPS];
+  int  race_lowest[RACE_GROUPS];
+  int  race_highest[RACE_GROUPS];
+
+  // The core cycle of the edges that accept a tile's last beat and a DROP_REF
+  // write. The write is accepted on an AXI4-Lite edge, which is also a core edge.
+  longint last_beat_edge = -1;
+  longint drop_edge = -1;
+
+  always @(posedge core_clk)
+    if (s_tile_tvalid && s_tile_tready && s_tile_tlast)
+      last_beat_edge = core_cycle;
+
+  always @(posedge axil_clk)
+    if (s_axil_awvalid && s_axil_awready && s_axil_wvalid && s_axil_wready &&
+        s_axil_awaddr[11:2] == ADDR_CMD[11:2] && s_axil_wstrb[0] && s_axil_wdata[1])
+      drop_edge = core_cycle;
+
+  function automatic int answer_start(input int order);
+    return (order == 0) ? sequence_answers : sequence_answers + 1 + int'(answer_words[sequence_answers][31:0]);
+  endfunction
+
+  function automatic int answer_count(input int order);
+    return int'(answer_words[answer_start(order)][31:0]);
+  endfunction
+
+  task automatic push_answers(input int order, input int first, input int last);
+    for (int record = first; record < last; record++)
+      expected_records.push_back(answer_words[answer_start(order) + 1 + record][63:0]);
+  endtask
+
+  task automatic load_script();
+    foreach (script_words[i])
+      script_words[i] = SCRIPT_EMPTY;
+    foreach (answer_words[i])
+      answer_words[i] = RECORD_EMPTY;
+    $readmemh("tests/cases/pairing/script.hex", script_words);
+    $readmemh("tests/cases/pairing/answers.hex", answer_words);
+    if (script_words[0][39:32] != 8'h0 || script_words[0] == 0 || script_words[0] > SCRIPT_DEPTH)
+      fail("cannot read tests/cases/pairing/script.hex");
+    if (answer_words[0][67:64] != 4'h0 || answer_words[0] > ANSWER_DEPTH)
+      fail("cannot read tests/cases/pairing/answers.hex");
+    script_length = int'(script_words[0]);
+    answer_length = int'(answer_words[0]);
+    for (int i = 1; i <= script_length; i++)
+      if (script_words[i][39:32] == 8'h0 || script_words[i] == SCRIPT_EMPTY)
+        fail($sformatf("script.hex has no step %0d", i));
+    for (int i = 1; i <= answer_length; i++)
+      if (answer_words[i][67:64] != 4'h0)
+        fail($sformatf("answers.hex has no line %0d", i));
+  endtask
+
+  // Sends beats first to last of a tile, one a cycle while ready is high.
+  task automatic pairing_beats(input int tile, input int first, input int last);
+    longint start;
+    logic [35:0] word;
+
+    for (int beat = first; beat <= last; beat++) begin
+      start = core_cycle;
+      @(negedge core_clk);
+      word = stream_words[tile_first[tile] + beat];
+      s_tile_tdata = word[31:0];
+      s_tile_tuser = word[32];
+      s_tile_tlast = word[33];
+      s_tile_tvalid = 1'b1;
+      do begin
+        @(posedge core_clk);
+        if (core_cycle - start > PAIR_TIMEOUT)
+          fail($sformatf("sequence %0d: beat %0d of tile %0d not taken in %0d cycles",
+                         sequence_number, beat, tile, PAIR_TIMEOUT));
+      end while (!s_tile_tready);
+    end
+    @(negedge core_clk);
+    s_tile_tvalid = 1'b0;
+  endtask
+
+  task automatic check_status(input logic [31:0] expected, input logic [31:0] mask, input string when);
+    logic [31:0] status;
+    settle();
+    read_status(status);
+    if ((status & mask) !== (expected & mask))
+      fail($sformatf("sequence %0d: STATUS %h %s, expected %h under mask %h",
+                     sequence_number, status, when, expected, mask));
+  endtask
+
+  // The live tile goes with a DROP_REF accepted offset core cycles after the edge
+  // that accepts its last beat. The core acts on both on the next core edge, so at
+  // offset 0 the command's core pulse falls in the cycle in which the tile
+  // completes, and the tile is kept. From the edge A of the alignment below, the
+  // write is seen on A + 6 and accepted on A + 8, and the beat presented after
+  // edge A + j is accepted on A + j + 1.
+  task automatic race_drop(input int tile, input int offset, input int group);
+    logic [1:0] response;
+    logic [31:0] errors_before;
+    logic [31:0] errors_after;
+    logic [31:0] status;
+    logic [35:0] word;
+    int measured;
+    int delay = 7 - offset;
+
+    if (delay < 1)
+      fail($sformatf("sequence %0d: race offset %0d out of reach", sequence_number, offset));
+    settle();
+    read_register(ADDR_TILE_ERRORS, errors_before);
+    pairing_beats(tile, 0, TILE_BEATS - 2);
+    last_beat_edge = -1;
+    drop_edge = -1;
+    @(posedge axil_clk);
+    @(negedge core_clk);
+    fork
+      begin
+        repeat (2) @(posedge axil_clk);
+        @(negedge core_clk);
+        axil_write_strobe(ADDR_CMD, DROP_REF, 4'hF, response, 1'b1);
+        check_value("DROP_REF write response", OKAY, response);
+      end
+      begin
+        repeat (delay) @(posedge core_clk);
+        @(negedge core_clk);
+        word = stream_words[tile_first[tile] + TILE_BEATS - 1];
+        s_tile_tdata = word[31:0];
+        s_tile_tuser = word[32];
+        s_tile_tlast = word[33];
+        s_tile_tvalid = 1'b1;
+        @(posedge core_clk);
+        if (!s_tile_tready)
+          fail($sformatf("sequence %0d: the last beat was not taken at once", sequence_number));
+        @(negedge core_clk);
+        s_tile_tvalid = 1'b0;
+      end
+    join
+    measured = int'(drop_edge - last_beat_edge);
+    if (last_beat_edge < 0 || drop_edge < 0 || measured != offset)
+      fail($sformatf("sequence %0d: DROP_REF accepted at core cycle %0d, the last beat at %0d, not %0d apart",
+                     sequence_number, drop_edge, last_beat_edge, offset));
+
+    sequence_order = (offset < 0) ? 0 : 1;
+    push_answers(sequence_order, sequence_prefix, answer_count(sequence_order));
+
+    // Discarded, the live tile counts as an error and nothing stays stored, though
+    // an abandoned pair may still finish its reference pass. Kept, the pair runs on
+    // with no valid reference.
+    settle();
+    read_register(ADDR_TILE_ERRORS, errors_after);
+    read_status(status);
+    if (sequence_order == 0 && (errors_after !== errors_before + 1 || status[2:1] !== 2'b00))
+      fail($sformatf("sequence %0d: DROP_REF at offset %0d, live tile not discarded: TILE_ERRORS %0d to %0d, STATUS %h",
+                     sequence_number, offset, errors_before, errors_after, status));
+    if (sequence_order == 1 && (errors_after !== errors_before || status[2:0] !== 3'b101))
+      fail($sformatf("sequence %0d: DROP_REF at offset %0d, pair not running on: TILE_ERRORS %0d to %0d, STATUS %h",
+                     sequence_number, offset, errors_before, errors_after, status));
+
+    race_points[group]++;
+    if (offset < 0)
+      race_before[group]++;
+    if (errors_after != errors_before)
+      race_discarded[group]++;
+    if (offset == -1)
+      race_edge_before[group] = 1'b1;
+    if (offset == 0)
+      race_edge_same[group] = 1'b1;
+    if (race_points[group] == 1 || offset < race_lowest[group])
+      race_lowest[group] = offset;
+    if (race_points[group] == 1 || offset > race_highest[group])
+      race_highest[group] = offset;
+  endtask
+
+  // A sweep must reach the completion cycle and the one before it, and the tile
+  // must be discarded exactly at the points before it.
+  task automatic check_sweep(input int group);
+    $display("race sweep %0d: offsets %0d to %0d, %0d points, live tile discarded at %0d",
+             group, race_lowest[group], race_highest[group], race_points[group], race_discarded[group]);
+    if (!race_edge_before[group] || !race_edge_same[group] || race_points[group] < 3)
+      fail($sformatf("race sweep %0d missed the completion cycle or the one before", group));
+    if (race_discarded[group] != race_before[group])
+      fail($sformatf("race sweep %0d: live tile discarded at %0d points, DROP_REF first at %0d",
+                     group, race_discarded[group], race_before[group]));
+  endtask
+
+  task automatic run_step(input logic [7:0] step, input logic [31:0] argument);
+    int count;
+
+    case (step)
+      STEP_CASE: begin
+        both_reset();
+        extend_watchdog(16 * PAIR_TIMEOUT);
+        records_received = 0;
+        last_record = '0;
+        sequence_answers = int'(argument[15:0]) + 1;
+        sequence_prefix = int'(argument[23:16]);
+        sequence_race = argument[24];
+        sequence_order = 0;
+        if (sequence_answers + 1 > answer_length)
+          fail($sformatf("sequence %0d: answers.hex has no line %0d", sequence_number, sequence_answers));
+        push_answers(0, 0, sequence_race ? sequence_prefix : answer_count(0));
+      end
+      STEP_TILE:
+        pairing_beats(int'(argument), 0, TILE_BEATS - 1);
+      STEP_SEND: begin
+        background_tile = int'(argument);
+        background_busy = 1'b1;
+        fork
+          begin
+            pairing_beats(background_tile, 0, TILE_BEATS - 1);
+            background_busy = 1'b0;
+          end
+        join_none
+      end
+      STEP_JOIN:
+        wait (background_busy == 1'b0);
+      STEP_CTRL:
+        write_register(ADDR_CTRL, argument);
+      STEP_PEAK_MIN:
+        write_register(ADDR_PEAK_MIN, argument);
+      STEP_DROP:
+        write_register(ADDR_CMD, DROP_REF);
+      STEP_AXIL_RESET: begin
+        axil_reset();
+        check_register("CTRL after an AXI4-Lite reset", ADDR_CTRL, CTRL_RESET);
+        check_register("PEAK_MIN after an AXI4-Lite reset", ADDR_PEAK_MIN, 32'h0);
+      end
+      STEP_PASS:
+        wait_pass(int'(argument[7:0]), int'(argument[15:8]));
+      STEP_RECORDS:
+        wait_records(int'(sequence_order ? argument[15:8] : argument[7:0]));
+      STEP_COUNT: begin
+        count = int'(sequence_order ? argument[15:8] : argument[7:0]);
+        if (records_received != count)
+          fail($sformatf("sequence %0d: %0d records by now, expected %0d", sequence_number, records_received, count));
+      end
+      STEP_STATUS:
+        check_status({16'h0, argument[15:0]}, {16'h0, argument[31:16]}, $sformatf("at step %0d", step_index));
+      STEP_IDLE:
+        wait_idle();
+      STEP_RACE:
+        race_drop(int'(argument[15:0]), int'($signed(argument[23:16])), int'(argument[31:24]));
+      STEP_DELAY:
+        repeat (argument) @(posedge core_clk);
+      STEP_END: begin
+        count = answer_count(sequence_order);
+        wait_records(count);
+        check_value($sformatf("sequence %0d records", sequence_number), count, records_received);
+        if (expected_records.size() != 0)
+          fail($sformatf("sequence %0d: %0d expected records never came", sequence_number, expected_records.size()));
+        check_counts(int'(sequence_order ? argument[23:16] : argument[7:0]),
+                     int'(sequence_order ? argument[31:24] : argument[15:8]));
+      end
+      STEP_COVER:
+        check_sweep(int'(argument));
+      default:
+        fail($sformatf("script step %h unknown", step));
+    endcase
+  endtask
+
+  // +sequence=N runs sequence N alone, for a closer look; the sweeps are then not judged.
+  task automatic test_pairing();
+    int only = 0;
+    int listed = 0;
+
+    void'($value$plusargs("sequence=%d", only));
+    load_set("pairing");
+    load_script();
+    background_busy = 1'b0;
+    foreach (race_points[group]) begin
+      race_points[group] = 0;
+      race_before[group] = 0;
+      race_discarded[group] = 0;
+      race_edge_before[group] = 1'b0;
+      race_edge_same[group] = 1'b0;
+      race_lowest[group] = 0;
+      race_highest[group] = 0;
+    end
+    extend_watchdog(20000);
+    first_reset();
+    check_register("ID", ADDR_ID, ID_VALUE);
+    for (step_index = 1; step_index <= script_length; step_index++) begin
+      if (script_words[step_index][39:32] == STEP_CASE)
+        listed++;
+      if (only != 0 && (listed != only || script_words[step_index][39:32] == STEP_COVER))
+        continue;
+      if (script_words[step_index][39:32] == STEP_CASE)
+        sequence_number = listed;
+      run_step(script_words[step_index][39:32], script_words[step_index][31:0]);
+    end
+    if (sequence_number == 0)
+      fail($sformatf("the pairing script holds no sequence %0d", only));
+    if (only != 0)
+      $display("pairing sequence %0d of %0d run alone", only, listed);
+    else
+      $display("%0d pairing sequences run", listed);
+  endtask
+
   initial begin
     int seed;
     string sets;
@@ -1943,6 +2289,7 @@
       "reset_axil":  test_reset_axil();
       "reset_min":   test_reset_min();
       "reset_cross": test_reset_cross();
+      "pairing":     test_pairing();
       default:       fail({"unknown test ", test_name});
     endcase
 
