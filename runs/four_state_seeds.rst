Four-state reset runs from random starts
========================================

The four-state run of the bench (``tools/bench_four_state.sh SEED PLUSARGS``)
starts every flop and memory of the design from a state drawn from the seed.
With ``NETLIST=FILE`` it runs a synthesized netlist on the kit's cell models
in place of the RTL. A run passes when it exits 0, which needs BENCH PASS and
no failed assertion. Each run below was ``BENCH_DIR=FOLDER
tools/bench_four_state.sh SEED PLUSARGS`` with the plusargs that design.json
gives the test.

Assertions armed by the first reset
-----------------------------------

From seed 7 with ``+test=reset_min``, the sink's output-position assertion
(rtl/albatross_seq_sink.sv:271) fired on the first, second and fourth core_clk
edges, before the first reset had reached the sink. Its only guard was
``rst_n``, and from a random start the core logic reset can read high before
the register block has lowered it. The assertion then compared a pass number,
an FFT valid flag and a count that no reset had made. The bench itself ended
in BENCH PASS, but the run exited 1.

The other assertions of the RTL had the same guard. They are the tile
writer's check that a write never meets a warp read
(rtl/albatross_tile_in.sv:250), the sequencer's checks that no buffer port
takes a read and a write in one cycle (rtl/albatross_seq.sv:573-577) and the
output register's check that no record is loaded over one still waiting
(rtl/albatross_res_out.sv:54). Each of them now also waits for a flag that the
first core_clk edge with ``rst_n`` low sets and nothing clears. In each module
the flag and the assertions stand in one ``ifndef SYNTHESIS`` region, and
synthesis defines SYNTHESIS, so it reads neither. Its elaboration of
albatross_seq_sink, albatross_tile_in, albatross_seq, albatross_res_out and of
the whole albatross level is byte for byte the same before and after the
change. For the sink, Yosys also gives the same statistics for the module
once the old assertion cell is removed, and the mutant draw of sign-off is
unchanged (51 mutants with the same places, changes and verdicts).

======= =========================================== ========= =====
Seed    Before the change                           Tests     After
======= =========================================== ========= =====
7       sink, 3 times (6.667, 20.001 and 46.669 ns) reset_min pass
12, 18  tile writer, once at 20.001 ns              all four  pass
23, 37  tile writer, once at 6.667 ns               all four  pass
19      magnitude buffer, once at 6.667 ns          all four  pass
======= =========================================== ========= =====

Every one of these runs printed BENCH PASS before the change. A copy of the
sink without the new guard term fired the same three times at seed 7, so the
flag leaves the drawn start state as it was.

Seeds after the change
----------------------

================================ =========== ====================================
Plusargs                         Start seeds Result
================================ =========== ====================================
``+test=reset_min``              1 to 40     39 pass, 25 fails with BENCH FAIL
``+test=reset_core +seed=3``     1 to 40     39 pass, 25 fails with BENCH FAIL
``+test=reset_axil +seed=4``     1 to 40     39 pass, 25 fails with BENCH FAIL
``+test=reset_cross``            1 to 40     39 pass, 25 fails with assertions
================================ =========== ====================================

The bench change below touches the stalls test alone. These runs were made
before it, and seeds 12 and 25 gave the same results again after it.

Seed 25
-------

Seed 25 fails in the same way before and after the change, and all its
assertions fire after the reset. In reset_min the first record is wrong
(``expected 2f2337a0000f0400, received 0bed0939000c0240``), after 256
tile-write and 8,194 sink assertions. The reset_core and reset_axil runs
fail alike, and reset_cross prints BENCH PASS but fires the tile-write
assertion 259 times from 513 ns on.

Displays added to a copy of the bench gave the state at time 0 and when the
core logic reset rises at 100 ns::

   start:   core_run_q 0 core_held_q 1 core_logic_rst_n 0
   start:   clock_en_q 1000 latch m0 fft 1 cordic 1 resamp 1 corr 0
   start:   resamp valid_q 40a75 pix_rd0_q 1, fft valid_q 4bcea26c284, cordic valid_q 2d1
   release: resamp valid_q 40a75 pix_rd0_q 1, fft valid_q 4bcea26c284, cordic valid_q 2d1
   release: phasor valid_q 0, peak empty_q 1 best 0000 000
   release: gated edges in reset fft 0 cordic 0 resamp 0 corr 1, falls of core_logic_rst_n 0

The drawn start has ``core_run_q``, the flop that drives
``core_logic_rst_n``, at 0 and ``core_held_q`` at 1, so the reset is low from
time 0 and never falls. The first core_clk edge resets the sequencer's clock
enables, which keeps the FFT, CORDIC and resampler gates closed through the
reset. The correlator's enable was drawn at 1 and let one edge through. In
these four units every flop with a reset has an asynchronous one, and in the
RTL its reset branch runs only on an edge of its reset or of its clock. The
correlator's flops were reset by their one edge. The other three units kept
their drawn values, so ``pix_rd0_q`` still reads 1 after the reset, and the
tile writer, which gives way to a warp read, drops every beat of the first
tile. Each latch of the kit's clock gate model held the inverse of its
enable at time 0, as the cell does while its clock is low, so the gate model
plays no part.

In the circuit these flops are dfrtp cells. Synthesis maps all 129 reset
flops behind the four gates to dfrtp, with one dfstp, and the kit's Liberty
gives them ``clear : "!RESET_B"``, a level that needs no clock. The kit's
model of the cell has the row ``? ? 1 : ? : 0`` for its reset. A low reset
therefore clears these flops in the circuit and in the cell model, with the
gate closed or open. We take seed 25 for a limit of the RTL's model of an
asynchronous reset from a random start, and not for a fault of the design.
The design needs no change for it. The evidence follows.

- A small design in the build folder holds a reset source without a reset of
  its own, driven to 0, an enable flop that it resets, the kit's
  sdlclkp_4, and behind the gate an RTL flop and a dfrtp_1 cell on the same
  reset. From 40 seeds in each simulator, the RTL flop kept a drawn 1 through
  the reset whenever the reset was drawn low with the gate closed and the
  flop was drawn 1 (3 of 15 such seeds in the four-state simulator, 6 of 11
  in Verilator). The dfrtp model read 0 at 0.1 ns in every run that drew the
  reset low (21 and 23 runs).
- Verilator shows the same on the design. Of 300 reset_min runs of the bench
  from tb/bench.mk with ``+verilator+rand+reset+2 +verilator+seed+N``, 35
  fail. In a copy with the displays, 32 of 300 fail, and all 32 are among the
  33 seeds whose start has the reset low from time 0 with no fall before the
  release. In the 33rd all four enables were drawn at 1. The sign-off bench
  runs seed 5, which passes.
- The four-state simulator drew that start in 1 of seeds 1 to 40 of the RTL,
  seed 25.
- The synthesized netlist runs as the circuit does. We ran the flat netlist
  that synthesis writes for the block from the changed RTL. Runs of 120
  seeds up to the release of the reset, with displays, drew the reset low
  from time 0 with no fall and all four gates closed in 13 seeds. In all 120,
  none of the 129 reset flops behind the gates was away from its reset value
  at the release. Whole runs of seeds 7, 18 and 35, three of the 13, and of
  seed 25 pass all four reset tests.

So the netlist run from random starts stands in for the RTL runs of seed 25,
which stay in as failing runs.

Fault runs
----------

The sink's assertion was seen to fail on a copy of the RTL in which the FFT
reports every output one position late (``assign out_index = index_out_q +
5'd1;`` in rtl/albatross_fft.sv). From seed 7 with ``+test=reset_min`` the run
exited 1 with 46,080 failures, the first at 5,566.945 ns, once the reset had
acted and pass 1 had started. The bench does not read the position, so it
still printed BENCH PASS. The same copy in Verilator, built by tb/bench.mk
and run with ``+test=reset_min +verilator+rand+reset+2 +verilator+seed+5``,
stopped at the first failure, which also shows that the flag is set there::

   [5567000] %Error: albatross_seq_sink.sv:272: Assertion failed in albatross_tb.dut.u_seq.u_sink: FFT output position 1 where the sink expects 0

The tile writer's assertion fails on a copy in which the resampler also
reads pixel store port 0 in direct mode
(``pix_rd0_q <= valid_q[ADDRESS_STAGE-1] && !log_polar;`` in
rtl/albatross_resamp.sv). From seed 7 with ``+test=reset_min`` the run exited
1 with 252 failures from 4,780 ns on, long after the reset, and a wrong first
record::

   ERROR: rtl/albatross_tile_in.sv:251: tile write met a warp read on pixel store port 0
   BENCH FAIL reset_min: record 0: expected 2f2337a0000f0400, received 08630974000ff3a8

The output register's assertion fails on a copy in which the sink no longer
holds the end of pass 14 for a waiting record (``.hold_end (1'b0),`` in
rtl/albatross_seq.sv), but only with the bench change below. Before it, the
stalls test released the waiting record 200 cycles after it saw pass 14,
about 850 cycles before that pass ends, so the hold never acted, and this
copy passed the stalls test (seed 7, ``+test=stalls +seed=1``). The test
now waits 3,000 cycles, and the same run exits 1::

   ERROR: rtl/albatross_res_out.sv:55: result record loaded over one still waiting
   BENCH FAIL stalls: m_res_tdata changed while waiting: 119c21cc0101f01e then 1c2b2214020ffc21

In Verilator, built by tb/bench.mk, the copy stops at the same place::

   [471644000] %Error: albatross_res_out.sv:55: Assertion failed in albatross_tb.dut.u_res_out: result record loaded over one still waiting

On rtl/ the changed stalls test passes with STATUS ``000000ef`` (busy, pass
14, a record waiting) after the 3,000 cycles, and in sign-off's bench check.

The netlist run finds a flop whose reset needs a clock edge. In a copy of
the netlist, ``pix_rd0_q`` is a dfxtp whose data input is ANDed with the
reset. At the release it still read 1 in 27 of 60 seeds, and whole reset_min
runs of seeds 7 and 18, which pass on the netlist itself, end in BENCH FAIL
(``received 06bd09a90000f48c`` and ``07e308a50000ec9c``).

The copies were made under the build folder from rtl/, tb/ and design.json,
with tests/cases linked.

What was not run
----------------

Only the four reset tests were run in four states from random starts, and
only seeds 1 to 40 in the RTL. The netlist ran seeds 7, 18, 25 and 35 of the
four reset tests whole, and 120 seeds only up to the release of the reset.
No fault copy was made for the sequencer's buffer port checks. Dropping the
warp hold from the tile writer's slot test (``&& !hold`` in
rtl/albatross_tile_in.sv) went unseen by reset_min, workload and stalls from
seed 7 (each exited 0), a weakness of the bench that we did not follow
further. The sign-off command's design, bench and coverage checks passed
with these changes (the ten bench runs of design.json, lines 94.718%,
branches 90.373%). Its mutant and gate-level simulation checks and the rest
of sign-off were not run.

Release 1.2: gates open through the core logic reset
----------------------------------------------------

In release 1.2 each of the four unit clock gates (u_cg_fft, u_cg_cordic,
u_cg_resamp and u_cg_corr) takes its unit enable ORed with the core logic
reset, so a gate is open for as long as ``core_logic_rst_n`` is low. The
flops behind it then see core_clk edges during the reset, and the RTL runs
their asynchronous reset branches as the circuit does. This covers the start
of seed 25 above, where the reset is low from time 0 with the FFT, CORDIC and
resampler gates closed. rtl/ stays as released, and ``make eco1-rtl`` writes
the changed copy and its design description under build/albatross_eco1/.

Four targets in checks.mk run the seeds. Each target writes the list of runs,
a log for each run and a summary table into its folder under
build/checks/eco1/, and fails when any run fails. A run passes when it exits
0, prints BENCH PASS and prints no BENCH FAIL.

================================= =============================================
Target                            Runs
================================= =============================================
``make eco1-four-state``          four-state RTL, seeds 1 to 40 of each reset
                                  test, with the plusargs of the bench
``make eco1-two-state``           reset_min in Verilator as tb/bench.mk builds
                                  it, ``+verilator+rand+reset+2
                                  +verilator+seed+N`` for N from 1 to 300
``make eco1-four-state-netlist``  four-state netlist of ``ECO1_NETLIST``
                                  (build/albatross_eco1/final.v), seeds 7, 18,
                                  25 and 35 of each reset test
``make eco1-faults``              the planted fault below
================================= =============================================

The design comes from ``ECO1_DESIGN`` (build/albatross_eco1/design.json),
which ``tools/bench_four_state.sh`` now reads through ``DESIGN_JSON``. The
release 1.1 runs below are the same targets with ``ECO1_DESIGN=design.json``
and another ``ECO1_CHECKS`` folder. Four-state runs go two at a time with two
simulator threads each, and two-state runs four at a time.

============================== ======== ================== ==================
Runs                           Seeds    Release 1.1 RTL    Release 1.2 RTL
============================== ======== ================== ==================
``+test=reset_min``            1 to 40  39 pass, 25 fails  40 pass
``+test=reset_core +seed=3``   1 to 40  39 pass, 25 fails  40 pass
``+test=reset_axil +seed=4``   1 to 40  39 pass, 25 fails  40 pass
``+test=reset_cross``          1 to 40  39 pass, 25 fails  40 pass
two-state reset_min            1 to 300 265 pass, 35 fail  300 pass
============================== ======== ================== ==================

On release 1.1, seed 25 failed as described above (BENCH FAIL in three tests,
259 tile-write assertions in reset_cross). The 35 two-state seeds that failed
are 14, 19, 20, 33, 49, 53, 54, 56, 70, 75, 82, 94, 95, 103, 110, 131, 146,
148, 166, 169, 177, 180, 191, 193, 196, 227, 228, 243, 247, 248, 255, 268,
281, 283 and 295, each stopped by a tile-write or sink assertion or by a
wrong first record. That is the figure of 35 given above, so the count is
repeated. On release 1.2, seed 25 of reset_min ends::

   5 records checked in 67469 core cycles
   BENCH PASS

Two netlists of the changed RTL ran seeds 7, 18, 25 and 35 of the four reset
tests, and all 16 runs passed on each. They were the flat netlist that
synthesis writes (build/albatross_eco1/synth.v, without scan flops) and the
routed netlist of the ECO (build/albatross_eco1/final.v, with them).

=========================== ================== ============
Target                      Runs               Wall time
=========================== ================== ============
``eco1-four-state``         160                230 to 270 s
``eco1-two-state``          300                about 415 s
``eco1-four-state-netlist`` 16 (synth.v)       386 s
``eco1-four-state-netlist`` 16 (final.v)       485 s
``eco1-faults``             1                  2 s
=========================== ================== ============

About 360 s of the two-state time is the Verilator build, and each run takes
under a second.

The gate fault
--------------

The planted fault (tests/faults/eco1_gate_reset_dropped.patch) edits
eco/gate_reset.patch so that the resampler's gate keeps its plain enable. We
first took the reset term out of each gate in turn and ran seeds 1 to 40 of
the four reset tests.

=========================== ============================================
Gate left on its enable     Failing runs of 160
=========================== ============================================
u_cg_resamp                 seed 25 in all four tests
u_cg_fft                    seed 25 in reset_min, reset_core, reset_axil
u_cg_cordic                 seed 25 in reset_min, reset_core, reset_axil
u_cg_corr                   none
=========================== ============================================

The correlator's enable is drawn at 1 in seed 25, so its one edge resets its
flops with or without the change. The resampler's gate is the one that all
four tests catch. With it closed, ``pix_rd0_q`` keeps its drawn 1 and the tile
writer drops the first tile, as in release 1.1::

   BENCH FAIL reset_min: record 0: expected 2f2337a0000f0400, received 06ad08b8000e03fc

reset_min, reset_core and reset_axil also fire 256 tile-write and 1,023 sink
assertions, and reset_cross fires 259 tile-write assertions. ``make
eco1-faults`` applies the fault to a copy of eco/gate_reset.patch under
build/checks/eco1/faults/, patches a copy of the RTL with it and passes only
when seed 25 of reset_min fails with that BENCH FAIL line.

In two states the fault fails 19 of the 300 reset_min seeds: 14, 19, 20, 33,
49, 70, 75, 94, 103, 148, 177, 180, 196, 227, 228, 247, 248, 255 and 281, all
among the 35 of release 1.1. Each stops on an assertion, for seed 14 on::

   [4714000] %Error: albatross_tile_in.sv:251: Assertion failed in albatross_tb.dut.u_tile_in: tile write met a warp read on pixel store port 0

Seed 5, which the bench of design.json runs, passes, and so do all ten runs
of design.json on the fault's RTL built by tb/bench.mk, so release 1.1's
bench list does not see this fault. The ECO's bench list therefore gains a
reset_min run from two-state start 14 (eco/bench_reset_seed.patch, which make
applies to the ECO's copy of design.json). Release 1.1 fails that run, the
ECO passes it, and the fault fails it. Sign-off's faults check of
``albatross-eco1`` plants the fault and sees its bench fail, and a second
entry sees seed 25 of the four-state run fail (runs/eco1.rst).

An extra bench would not have served. A run of the sign-off command's design
and bench checks with an extra bench of reset_min at two-state seeds 14 and
33 passed, and its bench check ran the ten runs of design.json and none of
the extra bench, which counts only towards coverage and mutants and, as the
command's help states, not at a release.

What was not run
----------------

The sign-off command's coverage, mutant and gate-level simulation checks ran
on the changed RTL in the ECO's own sign-off (runs/eco1.rst). The four-state runs
cover seeds 1 to 40 of the RTL and seeds 7, 18, 25 and 35 of the netlists,
and the two-state runs reset_min alone on the RTL. The FFT and CORDIC gate
faults were run once on seeds 1 to 40 and are not kept as targets. The
unpatched netlist was not rerun.
