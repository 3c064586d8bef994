ECO 1: clock gates open during the core reset
=============================================

Release 1.2 is a functional ECO on the routed database of release 1.1
(commit 7f90f1f), level ``albatross-eco1`` (signoff/albatross_eco1.toml).
The plan's section "Release 1.2: clock gates open during the core reset"
gives the design; this record gives the runs.

Cause
-----

The four unit clock gates took their enables from ``clock_en_q`` in the
sequencer, which the core logic reset clears, so the gates were closed for
the whole reset. The reset pins of the gated registers are level-sensitive,
which clears them in silicon, but the RTL's ``always_ff @(posedge clk or
negedge rst_n)`` blocks run their reset branch only on an edge. A start with
``core_logic_rst_n`` low from time 0 and the gates closed gave neither edge,
and the FFT, CORDIC and resampler registers kept their drawn start state:
four-state seed 25 of 1 to 40 failed in each of the four reset tests, and 35
of 300 two-state ``reset_min`` starts failed (runs/four_state_seeds.rst).

Change
------

Each gate's enable is its unit enable OR the asserted core logic reset
(eco/gate_reset.patch, which make applies to a copy of rtl/). The same ECO
puts delay cells in front of the endpoints of paths from axil_clk to core_clk
that held less than 0.13 ns at ff, since release 1.1's worst hold (+0.035 ns
into ``u_regs/u_core/core_run_q``) let axil_clk lead core_clk at the ports by
only 0.03 ns.

The ECO script (flow/albatross/eco1.tcl) reads release 1.1's routed database
and OpenROAD's extraction of its DEF, the extraction sign-off runs. It finds
the four gates as the design's ``sdlclkp`` cells, the core logic reset as the
nets that the mux after ``core_run_q`` drives through buffers and inverters
down to reset pins, and the endpoints by a min-delay search between the two
clocks at ff. Each new cell takes the place of the nearest fill or decap cell
that is wide enough and has no padded cell at its left edge, so no other
cell moves. The nets whose pins changed lose their wires, the router routes
them incrementally with antennas cured by metal alone, and fill cells close
the gaps.

Runs
----

**Run 1** stopped at the first connection. The reset trees' nets are kept
from repair by ``dont_touch`` (plan, "Clock and reset distribution"), and the
router also refuses a new pin on such a net. The script now lifts it on the
one net that each OR joins and sets it again after the connection.

**Run 2** finished in about four minutes on eight threads. Its log::

   eco1: u_cg_cordic\/u_icg enable antnet8350, reset from core_reset_trunk_1_0_south_out (a pin 301.1 um away)
   eco1: u_cg_corr\/u_icg enable net6904, reset from reset_group_2_0_1_out837 (a pin 11.8 um away)
   eco1: u_cg_fft\/u_icg enable net7424, reset from reset_group_5_0_1_out875 (a pin 60.4 um away)
   eco1: u_cg_resamp\/u_icg enable net6903, reset from reset_group_3_0_0_out870 (a pin 61.8 um away)
   eco1: 8 endpoints between the clocks hold less than 0.13 ns at ff
   eco1: u_regs/u_core/core_run_q$_DFF_P_/D sky130_fd_sc_hd__dlygate4sd1_1 hold 0.034 -> 0.155 ns at ff, setup 11.031 -> 10.536 ns at ss
   eco1: u_regs/u_core/command_seen_q[1]$_DFF_PP0_/D sky130_fd_sc_hd__dlygate4sd1_1 hold 0.057 -> 0.178 ns at ff, setup 10.873 -> 10.371 ns at ss
   eco1: u_seq/peak_min_q[5]$_DFFE_PP0P_/D sky130_fd_sc_hd__dlygate4sd1_1 hold 0.104 -> 0.224 ns at ff, setup 3.588 -> 3.090 ns at ss
   ...
   eco1: 12 cells added, 12 fill and decap cells removed, 28 nets routed again

Every OR stands within 8 um of its gate and every delay cell within 7 um of
its endpoint. No reset net drives a reset pin near the CORDIC's gate, so its
OR hangs on a trunk net whose nearest pin is 301 um away; that adds about
60 fF to one of the trunk's sixteen tap halves, and the reset figures below
did not move. The incremental detailed route went from 20 violations to 7, 1
and none, and the router's antenna check found none.

Sign-off
--------

The first whole sign-off of ``albatross-eco1`` (``signoff run
signoff/albatross_eco1.toml -j 8``) passed 30 checks. It failed ``rebuilt``,
because the ECO's hand-off views had not yet been built, and ``record``,
which has no row for a new level until a run with ``--record``. Lines from it::

   PASS  frozen       6 of 6 items passed, 116 s
   PASS  equiv        6 of 6 items passed, 109 s
   PASS  slack        45 of 45 items passed, 143 s
   PASS  antenna      1 of 1 items passed, 93 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1048 s

The frozen check found no change to ports, pins, pin order, outline, clock
tree or placement, and counted 12 cells added, none removed, resized or
moved, and 41 nets rerouted (the 28 that the script opened and 13 neighbours
that the router moved), against the plan's goals of 60, 30 and 100. It counts
neither fill cells nor the fill and decap cells that the new cells replaced,
so the configuration needs no exceptions. Equivalence proved the ECO's netlist
equal to the synthesized patched RTL with ``scan_en`` and ``scan_mode`` at 0.

The release run (runs/release_1_2.rst) repeats all of this from a clean
clone.

Before and after
----------------

Release 1.1's figures are those of its release run, and the ECO's those of
the first whole sign-off above; both come from sign-off's report.

========================================= ============= =============
Figure                                    Release 1.1   ECO
========================================= ============= =============
setup, func at ss                         +0.496 ns     +0.496 ns
setup, shift at ss                        +7.624 ns     +6.893 ns
hold, worst of the block at ff            +0.035 ns     +0.042 ns
hold, worst between the clocks at ff      +0.035 ns     +0.141 ns
placed cells                              30,442        30,454
cell area                                 348,365 um2   348,465 um2
power on the workload (tt)                121.547 mW    121.551 mW
clock tree power                          9.304 mW      9.306 mW
IR drop                                   0.680%        0.680%
wire length                               1,633,168 um  1,633,703 um
vias                                      239,749       239,843
DRC                                       0             0
cycles a pair                             11,642        11,642
========================================= ============= =============

The worst setup path in ``shift`` is now the ``core_rst_n`` port through the
scan bypass, the reset trunk and the CORDIC's new OR to its gate, under the
port's 12 ns maximum delay, with 6.9 ns to spare. The worst hold of the block
is now a core_clk path. Every path between the clocks holds at least
+0.141 ns at ff in both modes (``make check-interclock-hold``, which lists
136 axil_clk to core_clk and 38 core_clk to axil_clk endpoints in ``func``);
release 1.1 failed the same check at +0.035 ns.

The clock and reset figures of the plan, read by ``make tree-figures`` on the
ECO's sign-off: gate depth 5 cells, register depth 11, mean core_clk arrival
3.167 ns, spread 0.182 ns, axil_clk less core_clk -0.064 ns at ss and
-0.055 ns at ff, reset 7 cells and 4.213 ns, reset assertion slack
+1.163 ns, tree power 9.306 mW. Every target is met, and each figure is
within 3 ps or 0.01 mW of release 1.1's.

Power with the reset held
-------------------------

``make reset-power`` times the ECO's layout at tt on sign-off's extraction
with every input still, once with the gates' enables and gated clocks held
closed, as release 1.1 holds them during a reset, and once open::

   group            gates closed   gates open   difference  (mW)
   Sequential              5.327       17.381      +12.055
   Clock                   5.142       11.612       +6.470
   Macro                  28.864       28.864       +0.000
   Total                  39.333       57.858      +18.525

So the block draws 18.5 mW more while its core reset is held, 57.9 mW in
all, against 121.5 mW on the sustained workload. The clock trees alone draw
more in reset (11.6 mW) than their workload average (9.3 mW), since no pass
runs all four units. The timer gives a gated clock no activity of its own,
so the script sets each gate's enable and gated clock for both states; the
check fails when both give the same clock power, which it did once, before
the enables were set.

Congestion
----------

Release 1.1's global route, after repair and before detailed routing,
listed 154 gcells over capacity (runs/table.rst). ``make eco1-congestion``
routes both finished layouts globally afresh with the route stage's
settings, with their signal wires removed first, and places each gcell over
capacity:

===================================================== =========== ===========
Region                                                Release 1.1 ECO
===================================================== =========== ===========
channel between u_mem_pix1 and u_mem_mag1             73          69
gap between u_mem_pix0 and u_mem_pix1                 62          74
crossing of u_mem_mag0, u_mem_mag1, u_mem_pix0, pix1  6           5
channel between u_mem_ref0 and u_mem_ref1             4           4
open core at x = 2,577 um                             1           0
over the edge of u_mem_pix0                           1           1
all (tracks over)                                     147 (189)   153 (190)
===================================================== =========== ===========

Every gcell lies in the centre third of the die, and all but five (release
1.1) or four (ECO) west of x = 1,250 um, among the pixel and magnitude
macros. The ECO put no cell there (its cells stand at x = 27 um and from
1,395 to 2,481 um). The two maps differ by six gcells and one track, within
the same regions, which we read as the global router's own variation on two
netlists that differ by twelve cells far from them. The ECO did not change
where the congestion lies. The incremental
global route inside the ECO writes its own report
(build/albatross_eco1/reports/7_eco1_congestion.rpt, 30 gcells), but it
counts the routed wires as fixed and is not comparable with either map.

Tests of the change
-------------------

The seed sweeps (runs/four_state_seeds.rst) ran the same targets on release
1.1's RTL and on the patched RTL, and on the ECO's routed netlist:

=================================================== ============ ============
Runs                                                Release 1.1  ECO
=================================================== ============ ============
four-state RTL, seeds 1 to 40 of each reset test    156 of 160   160 of 160
two-state ``reset_min``, starts 1 to 300            265 of 300   300 of 300
four-state netlist, seeds 7, 18, 25, 35 of each      not rerun   16 of 16
=================================================== ============ ============

The planted fault (tests/faults/eco1_gate_reset_dropped.patch) leaves the
resampler's gate on its plain enable. Seed 25 of the four-state reset_min run
fails on it with ``BENCH FAIL reset_min: record 0``, and so does start 14 of
the two-state reset_min run, which the ECO adds to its bench list
(eco/bench_reset_seed.patch) because release 1.1 fails it too. Sign-off's
faults check of ``albatross-eco1`` plants the fault twice, once for its own
bench and once for the four-state run, and passed::

   PASS  bench        15 of 15 items passed, 43 s
   PASS  faults       2 of 2 items passed, 123 s

A top-level unit test (tests/unit/gate_reset, in ``make unit``) counts the
gated clocks' rising edges: 16 in 16 cycles of each reset, from time 0 and
from a running core, and none in 256 idle cycles after each release. It
passes on the patched RTL from a zeroed start and three random starts, and
fails on release 1.1's RTL (8 of 29 checks) and on the two gate mutants that
survive sign-off's draw, the correlator's term inverted (5 of 29) and the FFT
gate always open (3 of 29), which ``make unit-faults`` plants
(runs/mutant_survivors.rst).

Not run or not checked
----------------------

- Crosstalk is not analysed by sign-off or by the flow. The reset trees' long
  nets still carry the router's noise warning, as in release 1.1, and the
  new OR inputs add one short branch to four of them.
- The ECO's own timing reports after routing (build/albatross_eco1/reports)
  come from the router's extraction, which reads hold at ff 0.07 to 0.13 ns
  worse than sign-off's on both layouts; the figures here are sign-off's.
- Release 1.1's netlist was not run again from random starts.
- Power with the reset held is a vectorless estimate with every input still;
  no simulation of a held reset gave its activity.
