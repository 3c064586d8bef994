Clock and reset tree figures
============================

The block has two clock trees, core_clk with four unit clock gates and
axil_clk, and one core logic reset, which leaves the run flop of the
register block and passes the scan bypass mux (core_logic_rst_n in
albatross_regs_core). ``make tree-figures`` (trees.mk) measures them on
sign-off's extraction. Three layout sessions of
flow/albatross/tree_figures.tcl read sign-off's layout and the SPEF of one
corner, at ss_100C_1v60 in the functional and the shift mode and at
ff_n40C_1v95 in the functional mode. Each walks both clock networks from
their ports and the reset from its source, and writes its figures, every
clock sink with its rising arrival, and every cell of the networks. The
functional sessions also time the reset's assertion in the middle of a
pass (see Reset assertion below).
scripts/tree_figures.py joins these tables with sign-off's power table of
the sustained workload and holds each figure to the targets of the redone
trees. A target that stays missed needs a ``clock_tree:FIGURE`` row in
signoff/pending, and a row whose figure is met fails the run.

Sign-off's database has an older schema than the layout tool reads
(ORD-0054, schema 0.129 against 0.139), so the sessions read the DEF that
sign-off's export wrote beside it in the same step. The three sessions and
the script take about 8 s together.

Release 1.0
-----------

The Makefile did not include trees.mk at the time, so on the release layout
the target ran with both files named::

   make -f Makefile -f trees.mk tree-figures SIGNOFF_OUT=build/r10/signoff TREES=build/trees/r10 \
     FLOW_CPUS=8-11 FLOW_THREADS=4

It printed::

   figure             value   unit   target          status  place
   gate_depth         10      cells  <= 8            FAIL    u_cg_fft/u_icg
   core_sink_depth    17      cells  <= 12           FAIL    u_fft/u_stage_a/delay_re[6][0]$_DFF_P_/CLK
   core_mean          3.795   ns     <= 3.3          FAIL    5474 core_clk registers
   core_spread        0.290   ns     <= 0.25         FAIL    5474 core_clk registers
   gap_ss             +0.012  ns     |value| <= 0.1  met     axil_clk 3.807 less core_clk 3.795
   gap_ff             -0.052  ns     |value| <= 0.1  met     axil_clk 1.407 less core_clk 1.459
   reset_depth        57      cells  <= 16           FAIL    u_mem_tb3/read0_latched_q$_DFF_PP0_/RESET_B
   reset_delay        11.778  ns     <= 5            FAIL    u_mem_tb1/csb0_q$_DFF_PP1_/SET_B
   tree_power         9.823   mW     < 9.823         FAIL    706 cells, gates in
   axil_sink_depth    21      cells  -               -       u_regs/rresp_q[0]$_DFFE_PP0P_/CLK
   core_spread_sram   0.408   ns     -               -       with SRAM clock pins
   reset_delay_shift  11.717  ns     -               -       u_mem_tb1/csb0_q$_DFF_PP1_/SET_B
   recovery_func      1.144   ns     -               -       u_mem_tb1/web0_q$_DFF_PP1_/SET_B
   recovery_shift     0.590   ns     -               -       u_mem_tb1/web0_q$_DFF_PP1_/SET_B
   power_buffers      9.790   mW     -               -       701 buffers, inverters
   power_gates        0.032   mW     -               -       4 clock gates
   power_loads        0.001   mW     -               -       1 with no output
   sinks_per_leaf     11.93   sinks  -               -       466 leaf buffers, inverters

   tree cell   core_clk  axil_clk
   clkinv_4    171       0
   buf_12      117       0
   buf_8       64        0
   clkinv_16   54        1
   inv_6       44        2
   inv_16      35        7
   inv_4       24        3
   clkbuf_2    7         15
   buf_6       21        0
   buf_16      20        0
   inv_12      15        3
   clkbuf_16   17        0
   clkbuf_8    13        0
   clkinv_8    13        0
   clkinv_2    10        0
   inv_8       10        0
   buf_1       7         0
   buf_4       7         0
   buf_2       6         0
   clkbuf_4    6         0
   bufbuf_8    3         0
   clkbuf_1    2         0
   clkinvlp_4  2         0
   inv_2       2         0
   FAIL gate_depth 10 cells misses its target (<= 8)
   FAIL core_sink_depth 17 cells misses its target (<= 12)
   FAIL core_mean 3.795 ns misses its target (<= 3.3)
   FAIL core_spread 0.290 ns misses its target (<= 0.25)
   FAIL reset_depth 57 cells misses its target (<= 16)
   FAIL reset_delay 11.778 ns misses its target (<= 5)
   FAIL tree_power 9.823 mW misses its target (< 9.823)

Seven of the nine targets are missed, as expected of the layout that the
redone trees replace. The tree power bar is release 1.0's own figure as
this script measures it, 9.823 mW (9.8228 before rounding). Each figure is
held as printed, so release 1.0 itself does not pass the bar.

Earlier readings of release 1.0's reports and this measurement:

================== =============== =========== ================================================
Figure             Earlier reading Measured    Counted here
================== =============== =========== ================================================
gate depth         10              10          tree cells from the port before a gate's CLK pin
core sink depth    17              17          cells from the port, the gate counted
core mean          3.795 ns        3.795 ns    midway early and late rise, 5474 registers
core spread        0.29 ns         0.290 ns    the same arrivals, largest less smallest
gap at ss          +0.01 ns        +0.012 ns   axil_clk mean less core_clk mean
gap at ff          -0.052 ns       -0.052 ns   the same on the ff library and SPEF
reset depth        about 60        57          cells after the run flop, the mux counted
reset delay        11.8 ns         11.778 ns   from the run flop's clock pin to the reset pin
recovery, func     1.15 ns         1.144 ns    worst over every reset pin
recovery, shift    0.59 ns         0.590 ns    worst over every reset pin
tree power         about 10 mW     9.823 mW    706 cells, gates in
================== =============== =========== ================================================

Spread. Only the midway between the early and the late arrival at the 5474
flop and latch clock pins, without the SRAM clock pins, gives 0.29 ns. The
late arrivals alone spread 0.304 ns and the early ones 0.275 ns. With the 20
SRAM clock pins the midway arrivals spread 0.408 ns, since the clk1 pins of
u_mem_tb3 and u_mem_tb1 see the clock first, at 3.535 ns. This is also the
set of sinks of sign-off's own sink table. We keep the SRAM figure beside
it as core_spread_sram.

Reset depth. Sign-off's worst recovery path, to u_mem_tb1/web0_q, lists the
bypass mux and 56 buffers after the run flop, 57 cells, so the earlier
figure of about 60 was rounded. The deepest pins reach 57 as well. From the
reset port in shift the string is two cells longer, the port buffer and
one rebuffer ahead of the same mux.

Reset delay and recovery. The layout tool's timer reads each stage of the
reset string up to 0.1 ps later than sign-off's report, 2.7 ps over the 57
cells, and so finds 11.778 ns to web0_q against sign-off's 11.775 ns and
recovery slacks about 2 ps below sign-off's in both modes. The clock side
agrees: every flop's midway arrival is within 0.7 ps of sign-off's sink
table. The one exception is the lockup latch scan_lockup_3, 21 ps apart,
since sign-off takes the fall at its GATE_N and we take the rise.

Tree power. The earlier figure of 686 tree buffers is the count of the cells
that the tree builder named (clkbuf_*), which draw 9.765 mW. We count every
cell that the two networks drive between the ports and the sinks, so the 15
delay buffers at the root of axil_clk (0.025 mW) and the four clock gates
(0.032 mW) are in, and also one clkinvlp_4 that the tree builder left on a
core_clk net with no output (0.001 mW). Sign-off computes power at
tt_025C_1v80, and each cell's figure holds the switching of the net it
drives, the sinks' clock pins included, but not the sinks' own internal
power. The 466 leaf buffers and inverters drive 11.93 sinks on average (460
on core_clk with 11.94, six on axil_clk with 10.67). The axil_clk sinks sit
21 cells deep, 15 of them the delay buffers that balance the two trees.

Reset assertion
---------------

The recovery figures cover the reset up to the reset pins, but nothing
timed what the reset does after them when it asserts in the middle of a
pass. The timer does not follow a RESET_B or SET_B pin through to Q unless
its preset and clear arcs are on. With them on, the functional sessions
now time every path from the run flop's clock pin and keep the worst setup
slack to the output ports, the GATE pins of the four clock gates and the
csb0, csb1 and web0 pins of the SRAM macros as ``reset_assert_slack``,
held to at least 0 ns. The other register data pins that the assertion
reaches are shown beside it with no target, since the value they capture
then is discarded. Either the register is in reset itself, or it has no
reset and the sequencer's reset flushes its datapath. A session fails if
an end is none of these, or if no path reaches a port, a clock gate, an
SRAM select or a data pin, as happens with the arcs left off.

We ran it on the sign-off output of the current layout::

   make tree-figures SIGNOFF_OUT=build/signoff/se_26 TREES=/var/cache/albatross-build/trees_f9 \
     FLOW_CPUS=12-14 FLOW_THREADS=2

   reset_delay            4.213   ns     <= 5            met     u_mem_mag1/csb1_q$_DFF_PP1_/SET_B
   reset_assert_slack     1.163   ns     >= 0            met     m_res_tdata[8]
   tree_power             9.304   mW     < 9.823         met     823 cells, gates in
   ...
   reset_assert_other     -2.620  ns     -               -       u_fft/u_stage_b/delay_im[0][14]$_DFF_P_/D
   reset_assert_negative  112     pins   -               -       of 2736 register data pins
   ...
   PASS clock and reset trees: every figure met or pending (/var/cache/albatross-build/trees_f9)

A scratch session on the same tables split the worst slack by kind of end.
The earlier readings were taken on an earlier layout with the same arcs on.

==================== ================= ============ ===========================
End                  Earlier layout    se_26        Worst at
==================== ================= ============ ===========================
output ports         1.265 ns          1.162 ns     m_res_tdata[8]
clock gate enables   5.63 to 6.27 ns   5.670 ns     u_cg_corr/u_icg/GATE
SRAM selects         6.35 to 7.02 ns   6.160 ns     u_mem_ref0/u_macro/csb0
data pins below 0 ns 81                112 of 2736  u_fft/u_stage_b/delay_im[0][14]
==================== ================= ============ ===========================

The worst csb1 is 6.389 ns (u_mem_mag1) and the worst web0 6.903 ns
(u_mem_ref1). The earlier worst output was s_tile_tready, budget 6.0 ns.
The session writes the slack to 0.1 ps, 1.1625 ns, which the script
prints as 1.163 ns. Of the 112 data pins below 0 ns, 66 are D pins of FFT
datapath flops without reset (worst -2.620 ns), 32 are D pins of sequencer
flops that are in reset themselves (-0.831 ns), and 14 are the enable pins
of u_mem_tb3's data input register (-0.179 ns). At ff_n40C_1v95 the held figure is 4.959 ns at s_tile_tready
and no data pin is below 0 ns. That session writes its figures but the
script does not read them.

Fault run
---------

``make tree-figures-fault`` runs the three sessions, copies their tables,
pushes the functional reset delay to 99 ns in the copy, and runs the script
with an empty pending list, so that no row can cover the pushed figure. It
passes only when the script fails and names that figure::

   make -f Makefile -f trees.mk tree-figures-fault SIGNOFF_OUT=build/r10/signoff TREES=build/trees/r10 \
     FLOW_CPUS=8-11 FLOW_THREADS=4

   fault: python3 scripts/tree_figures.py build/trees/r10/fault --power build/r10/signoff/power/instances.tsv --pending build/trees/r10/fault/pending --rst build/trees/r10/fault/tree_figures.rst
   FAIL core_spread 0.290 ns misses its target (<= 0.25)
   FAIL reset_depth 57 cells misses its target (<= 16)
   FAIL reset_delay 99.000 ns misses its target (<= 5)
   FAIL tree_power 9.823 mW misses its target (< 9.823)

The target exited 0. Run once more with a copy of the script whose reset
delay bound was 500 ns, it ended in ``fault not caught`` and exit 2, so the
target itself can fail. We also gave the script other bad inputs by hand,
on the release tables:

=========================================== ====== ==========================================================
Input                                       Exit   Message
=========================================== ====== ==========================================================
a clock_tree row for each missed figure     0      PASS clock and reset trees
and a row for gap_ss, which is met          1      gap_ss is met, and the pending row ... must go
and a row naming no figure                  1      the pending row clock_tree:skew names no figure
ff sinks table removed                      1      ... ff_n40C_1v95.func.sinks.tsv is missing
ss sinks table cut after 3000 lines         1      ... holds 2998 sinks, the figures count 5558
reset_depth row taken out of the shift run  1      ... has no figure reset_depth
gate depth written as a word                1      'ten' is not a number
power table cut after 1000 lines            1      ... has no row for the tree cell clkbuf_0_core_clk
=========================================== ====== ==========================================================

The target now also pulls the functional reset assertion slack to -0.5 ns
in a second copy, with the reset delay as measured, and must fail on that
figure. On the sign-off output of the current layout both faults were
caught and the target exited 0::

   make tree-figures-fault SIGNOFF_OUT=build/signoff/se_26 TREES=/var/cache/albatross-build/trees_f9 \
     FLOW_CPUS=12-14 FLOW_THREADS=2

   FAIL reset_delay 99.000 ns misses its target (<= 5)
   ...
   FAIL reset_assert_slack -0.500 ns misses its target (>= 0)

By hand on the second copy, a ``clock_tree:reset_assert_slack`` row turned
the figure to pending and the run passed, and with the row
reset_assert_slack_ns taken out of the ff session's figures the script
failed with ``has no figure reset_assert_slack_ns``. A copy of the session
script with the preset and clear arcs left off failed with ``no path from
u_regs/u_core/core_run_q$_DFF_P_ ends at a port pin``.

What was not checked
--------------------

Release 1.0 was not run again with the reset assertion figure, so the
table and fault run of release 1.0 above lack it. The new figure ran on
two threads only. Only the worst path to each end is timed, with the
timer's graph-based delays.

The sessions ran twice on four threads and once on one, and the nine
tables came out the same byte for byte. The
flow's default of eight threads was not run. ``make tree-figures`` was
not run from ``make signoff``, since the Makefile does not include trees.mk
yet, and on release 1.0 it fails on the seven missed targets. The script
looks up the timer's pin of a database pin (sta::db_to_sta_pin), which the
layout tool has and OpenROAD itself lacks, so it runs only through
``run_layout``.
