// Clock pulses of one SRAM macro's ports against the chip-select cycles of the wrapper's clock
`timescale 1ns/1ps

module albatross_macro_port_check #(
  parameter string NAME = "",
  parameter int    PORT = 0,
  parameter bit    USED = 1'b1
) (
  input logic clk,
  input logic rst_n,
  input logic other_rst_n,
  input logic macro_clk,
  input logic csb,
  input logic web
);

  localparam int AFTER_RESET = 32;
  localparam int IDLE_STRETCH = 16;
  localparam int REPORT_LIMIT = 4;

  string label;
  string clock_pin;
  string select_pin;

  initial begin
    label = $sformatf("%s port %0d", NAME, PORT);
    clock_pin = $sformatf("clk%0d", PORT);
    select_pin = $sformatf("csb%0d", PORT);
  end

  // counts
  longint edges = 0;
  longint selects = 0;
  longint pulses = 0;
  longint reads = 0;
  longint writes = 0;
  longint back_to_back = 0;
  longint isolated = 0;
  longint after_idle = 0;
  longint reset_edges = 0;
  longint after_reset = 0;
  longint other_reset_edges = 0;
  longint near_other_reset = 0;
  longint changes = 0;
  longint errors = 0;

  function automatic void mismatch(input string message);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("FAIL macro_clocks %s: %s", label, message);
  endfunction

  // Chip select as the next rising edge of clk sees it. It is followed only
  // while clk is low, because the pin register changes in the same time step
  // as the edge that loads it. Until clk has been seen low it is read at the
  // first edge itself, ahead of the registers' nonblocking updates.
  logic csb_ahead;
  logic web_ahead;
  bit   ahead_known = 1'b0;

  always @(csb or web)
    if (clk === 1'b0) begin
      csb_ahead = csb;
      web_ahead = web;
      ahead_known = 1'b1;
    end

  // the rising edge of clk in the current window
  bit       seen_rise = 1'b0;
  realtime  rise_time;
  logic     csb_at_rise;
  logic     web_at_rise;

  always @(posedge clk) begin
    seen_rise = 1'b1;
    rise_time = $realtime;
    csb_at_rise = ahead_known ? csb_ahead : csb;
    web_at_rise = ahead_known ? web_ahead : web;
  end

  // pulses of the macro clock in the current window
  int      window_pulses = 0;
  realtime first_pulse_time;
  realtime last_pulse_time;

  always @(posedge macro_clk) begin
    if (window_pulses == 0)
      first_pulse_time = $realtime;
    last_pulse_time = $realtime;
    window_pulses++;
  end

  // history of the selects and resets, by edge
  logic    previous_select = 1'b0;
  logic    before_previous_select = 1'b0;
  longint  idle_edges = 0;
  bit      released = 1'b0;
  bit      reset_low = 1'b0;
  longint  since_reset = AFTER_RESET + 1;
  longint  since_other_reset = AFTER_RESET + 1;
  logic    reset_seen = 1'b0;

  // A window runs from one falling edge of clk to the next, so it holds
  // exactly one rising edge of clk and every pulse of the macro clock that
  // belongs to it. The first window runs from time 0.
  always @(negedge clk) begin
    if (seen_rise)
      evaluate_edge();
    else if (window_pulses != 0)
      mismatch($sformatf("%0d %s pulses at %.3f ns with no rising edge of clk", window_pulses, clock_pin,
                         first_pulse_time));
    window_pulses = 0;
    seen_rise = 1'b0;
    csb_ahead = csb;
    web_ahead = web;
    ahead_known = 1'b1;

    // the unused port's clock must sit at 0 once a reset has been through
    if (!USED && released && macro_clk !== 1'b0)
      mismatch($sformatf("%s is %b at %.3f ns after the reset", clock_pin, macro_clk, $realtime));
  end

  task automatic evaluate_edge();
    logic select;

    edges++;
    if (rst_n !== 1'b1) begin
      reset_edges++;
      reset_low = 1'b1;
      since_reset = 0;
    end else begin
      if (reset_low)
        released = 1'b1;
      reset_low = 1'b0;
      since_reset++;
    end
    if (other_rst_n !== 1'b1) begin
      other_reset_edges++;
      since_other_reset = 0;
    end else begin
      since_other_reset++;
    end

    if (csb_at_rise !== 1'b0 && csb_at_rise !== 1'b1 && released)
      mismatch($sformatf("%s is %b at the rising edge of clk at %.3f ns", select_pin, csb_at_rise, rise_time));
    select = (csb_at_rise === 1'b0);
    pulses += window_pulses;

    // pulse against chip select, on an unused port from the first reset on
    if (!USED && select)
      mismatch($sformatf("%s low at the rising edge of clk at %.3f ns on the unused port", select_pin, rise_time));
    if (!USED && !reset_seen)
      ;
    else if (select && window_pulses == 0)
      mismatch($sformatf("no %s pulse at the rising edge of clk at %.3f ns with %s low", clock_pin, rise_time,
                         select_pin));
    else if (!select && window_pulses != 0)
      mismatch($sformatf("%s pulse at %.3f ns with %s high at the rising edge of clk at %.3f ns", clock_pin,
                         first_pulse_time, select_pin, rise_time));
    else if (window_pulses > 1)
      mismatch($sformatf("%0d %s pulses for the rising edge of clk at %.3f ns", window_pulses, clock_pin, rise_time));
    else if (window_pulses == 1 && first_pulse_time != rise_time)
      mismatch($sformatf("%s pulse at %.3f ns, off the rising edge of clk at %.3f ns", clock_pin, first_pulse_time,
                         rise_time));

    // kinds of access
    if (select) begin
      selects++;
      if (web_at_rise === 1'b0)
        writes++;
      else
        reads++;
      if (previous_select)
        back_to_back++;
      if (idle_edges >= IDLE_STRETCH)
        after_idle++;
      if (since_reset > 0 && since_reset <= AFTER_RESET)
        after_reset++;
      if (released && since_other_reset <= AFTER_RESET)
        near_other_reset++;
      idle_edges = 0;
    end else begin
      idle_edges++;
      if (previous_select && !before_previous_select)
        isolated++;
    end
    before_previous_select = previous_select;
    previous_select = select;
    if (rst_n === 1'b0 && rise_time > 0)
      reset_seen = 1'b1;
  endtask

  // The unused port's gate takes its enable from a register that holds 0
  // once a reset has cleared it, so from a random start its clock may pulse
  // before the first reset, with its chip select high. A reset that is low
  // from time 0 reaches the register in the simulator only at a clock edge,
  // so the port is judged from the window after the first edge in reset on
  // (reset_seen is set once that window is judged, and a rise at time 0 from the start state is no edge). From then on it must never rise.

  always @(macro_clk)
    if (!USED && reset_seen && macro_clk !== 1'b0) begin
      changes++;
      mismatch($sformatf("%s changed to %b at %.3f ns on the unused port", clock_pin, macro_clk, $realtime));
    end

  function automatic string summary();
    if (!USED)
      return $sformatf("COUNT %s unused: %0d %s changes, %0d edges (%0d in reset, %0d in the AXI4-Lite reset)",
                       label, changes, clock_pin, edges, reset_edges, other_reset_edges);
    return $sformatf({"COUNT %s: %0d pulses, %0d selects (%0d reads, %0d writes, %0d back-to-back, %0d isolated, ",
                      "%0d after idle, %0d after reset, %0d in or after the AXI4-Lite reset), %0d edges ",
                      "(%0d in reset, %0d in the AXI4-Lite reset)"},
                     label, pulses, selects, reads, writes, back_to_back, isolated, after_idle, after_reset,
                     near_other_reset, edges, reset_edges, other_reset_edges);
  endfunction

  // kinds of access that the wrapper test must have driven, empty if all
  function automatic string missing_kinds();
    string missing = "";
    if (reset_edges == 0)
      missing = {missing, " edges-in-reset"};
    if (USED) begin
      if (pulses == 0)
        missing = {missing, " pulses"};
      if (reads == 0)
        missing = {missing, " reads"};
      if (PORT == 0 && writes == 0)
        missing = {missing, " writes"};
      if (back_to_back == 0)
        missing = {missing, " back-to-back"};
      if (isolated == 0)
        missing = {missing, " isolated"};
      if (after_idle == 0)
        missing = {missing, " after-idle"};
      if (after_reset == 0)
        missing = {missing, " after-reset"};
    end
    return (missing == "") ? "" : {" (", label, ":", missing, ")"};
  endfunction

  // With +macro_clocks_busy a used port must have carried reads, and port 0
  // writes, in the run.
  final begin
    $display("%s", summary());
    if (USED && $test$plusargs("macro_clocks_busy")) begin
      if (pulses == 0 || reads == 0)
        mismatch($sformatf("no reads in the run (%0d selects, %0d pulses)", selects, pulses));
      if (PORT == 0 && writes == 0)
        mismatch("no writes in the run");
    end
    if (edges == 0)
      mismatch("no rising edge of clk in the run");
    if (errors != 0)
      $display("FAIL macro_clocks %s: %0d mismatches in %0d edges", label, errors, edges);
  end

endmodule

module albatross_macro_clock_check #(
  parameter string NAME = "",
  parameter bit    DUAL_PORT = 1'b0
) (
  input logic clk,
  input logic rst_n,
  input logic other_rst_n,
  input logic clk0,
  input logic csb0,
  input logic web0,
  input logic clk1,
  input logic csb1
);

  albatross_macro_port_check #(
    .NAME (NAME),
    .PORT (0),
    .USED (1'b1)
  ) u_port0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .other_rst_n (other_rst_n),
    .macro_clk   (clk0),
    .csb         (csb0),
    .web         (web0)
  );

  albatross_macro_port_check #(
    .NAME (NAME),
    .PORT (1),
    .USED (DUAL_PORT)
  ) u_port1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .other_rst_n (other_rst_n),
    .macro_clk   (clk1),
    .csb         (csb1),
    .web         (1'b1)
  );

endmodule
