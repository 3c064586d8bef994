Clock figures: the early branch of the west tap
===============================================

The release 2.0 layout leaves three clock figures pending: the spread of the
core tree's register arrivals (0.303 ns against 0.25), the same with the
SRAM clock pins (0.489 ns against 0.30) and the mean arrival of axil_clk
less core_clk at ss (+0.104 ns against 0.1). This record traces the branch
that sets most of the spread, gives the three flow changes we tried against
it, and changes how the SRAM figure is counted.

Every layout below is ``make gds`` on four threads from the same placement,
judged by ``signoff run --only slack,electrical,power,clocks`` and ``make
tree-figures`` on that run's folder. Figures are at ss on sign-off's
extraction unless a line says otherwise.

What the figures now show
-------------------------

``make tree-figures`` writes a table of the trunk's branches (each cell of
the trunk that drives no other, with the arrival at its output and its
registers' arrivals) and marks the SRAM clock pins behind a gate that is
held off in the mode. A gate is held off when each input but its clock keeps
0: a constant of the mode, or a register that loads a constant equal to its
reset value, through buffers and inverters. On the release layout this finds
the six port 1 gates of the single-port macros in the functional sessions
and none in shift, where the scan enable loads their registers from the
chain. ``core_spread_sram`` counts the fourteen gated pins that can open,
and the six others are shown beside it:

::

   core_spread_sram       0.303   ns     <= 0.3          pending  with 14 gated SRAM clock pins
   sram_held_latest       3.361   ns     -               -        6 held-off SRAM clock pins, u_mem_tb3/u_macro/clk1

   held-off SRAM clock pin  arrival  driver
   u_mem_tb0/u_macro/clk1   2.956    u_mem_tb0/u_cg_clk1/u_icg
   u_mem_tb1/u_macro/clk1   2.966    u_mem_tb1/u_cg_clk1/u_icg
   u_mem_ref0/u_macro/clk1  3.062    u_mem_ref0/u_cg_clk1/u_icg
   u_mem_tb2/u_macro/clk1   3.095    u_mem_tb2/u_cg_clk1/u_icg
   u_mem_ref1/u_macro/clk1  3.228    u_mem_ref1/u_cg_clk1/u_icg
   u_mem_tb3/u_macro/clk1   3.361    u_mem_tb3/u_cg_clk1/u_icg

The gated pins lie between 2.896 and 3.172 ns, inside the registers' range,
so the figure now equals the register spread. ``make tree-figures-fault``
also moves the held-off pins 1 ns later, which must leave the figure as it
was, and one gated pin 1 ns later, which must fail it. A copy of the script
that counted the held-off pins failed the first of these.

The branch and where its arrivals are set
-----------------------------------------

On the release layout the branch of the west tap's north half is the early
outlier (part of the branch table):

::

   branch                      driver     root   registers  min    mean   max
   core_clk_trunk_0_0_0_north  inv_8      2.205  83         2.872  2.887  2.904
   core_clk_trunk_0_0_0_south  clkinv_16  1.970  59         3.048  3.112  3.127
   core_clk_trunk_0_0_1_north  inv_12     2.241  223        2.935  2.962  2.994
   core_clk_trunk_0_1_1_south  clkinv_16  2.008  329        3.101  3.123  3.175
   core_clk_trunk_1_1_1_north  inv_6      2.134  46         2.954  2.994  3.007

Its root is not early: the balance has already sized its driver down to
``inv_8``, and the root arrives later than most. The delay is missing below
the root. The tree builder gave the branch two stages (``buf_4`` or
``buf_16``, then ``clkbuf_16`` leaves), and the root's four loads stand in
two pairs at both ends of the pixel store macro ``u_mem_pix0``, one pair
just north of the channel at (282, 652) and one at the north edge at
(437, 1069). The driver sits on the channel at (565, 559), so the root net
is 1,183 um of met3 and met4.

We ran the clock tree stage up to its balance and tried the cells by hand
there, on placement estimates. The balance's goal was 3.128 ns, 0.1 ns after
the latest branch, with a ceiling of 3.158 ns. Its delay cell goes to the
centre of the root's loads, (361, 861), inside the macro, from where it
drives wire to both pairs. The strongest cell there already gives 3.268 ns
(``buf_16``) and every weaker one more, so no size passes and the cell is
taken out. The driver then goes to ``inv_12`` (2.994 ns), since ``inv_8``
would pass the ceiling by 9 ps and the 0.5 ns bound on the edges at its
loads.

Release 2.0's delay cell beside the driver, on the same stage:

===================== ========== ======== ============== ====================== ============
Cell beside driver    Driver out Cell out Level 1 inputs Registers min/mean/max Level 1 edge
===================== ========== ======== ============== ====================== ============
none (``clkinv_16``)  2.229      -        2.249 to 2.261 2.862/2.873/2.889      -
``buf_16``            2.060      2.479    2.489 to 2.501 3.165/3.170/3.179      0.402
``clkbuf_16``         2.050      2.522    2.531 to 2.544 3.207/3.212/3.221      0.400
``buf_8``             2.048      2.623    2.633 to 2.646 3.394/3.400/3.404      0.632
===================== ========== ======== ============== ====================== ============

The cell adds 0.42 ns at its output, but the driver, which now drives one
pin instead of the long root net, gets 0.17 ns faster, so the registers move
by 0.30 ns. That passes the ceiling by 12 ps with the strongest cell, and
every other size lands later still or breaks the edge bound at its loads, so
the balance took the cell out again and nothing changed. A cell in each pair instead, at the pair's
centre, drives only 12 um of wire: two ``buf_16`` bring the registers to
3.006/3.034/3.062 ns and two ``clkbuf_4`` to 3.065/3.125/3.173 ns, with
edges of 0.05 to 0.12 ns at their loads.

Attempts
--------

1. Where no delay cell fits at the centre of a root's loads and they lie
   more than 300 um apart, the balance cuts them into groups within 300 um
   and gives each group with registers a delay cell at its centre, sized on
   the registers below it. The west branch came to 3.042/3.089/3.123 ns, but
   two other branches then set the spread. ``core_clk_trunk_0_0_1_south`` got
   cells in two of its three groups, which came 0.2 ns late on the extraction
   (3.360 ns, behind a ``buf_1`` of the tree builder), and the ECO judged only
   the branch's mean, which was within its tolerance. ``core_clk_trunk_1_1_1_north``
   has no delay cell: at the clock tree stage it was one of the two latest
   branches and lacked only the 0.1 ns headroom, less than any cell adds. On the
   extraction the whole east tap came 0.31 ns earlier than estimated, and its
   driver alone brought it to 2.948 ns (registers from 2.891 ns). The balance
   of the two trees moved axil_clk in steps of 0.2 ns and stopped at -0.100 ns.
2. The ECO also sizes each group's cell on its own registers, lowers its
   goal to the earliest branch or group that cannot reach it, and after the
   balance of the two trees sizes the axil_clk delay cells to the measured
   gap. The gap was met at both corners, but the late group could not be
   made faster (3.231 ns), the east branch's registers stayed from 2.895 ns,
   and the four branches of tap 0_1 arrived 0.09 to 0.14 ns later at sign-off
   than the ECO had computed. The ECO had resized the driver of
   ``core_clk_trunk_0_1_1_north`` (five registers) from ``clkinv_16`` to
   ``inv_16``, which had the trunk net into the tap routed again, and it came
   back with 160 um of met1 and 109 um of met2 where it had 60 and 19.
3. Groups are kept only where every group fits, and the ECO keeps the trunk
   drivers and sizes the buffers on the root of a branch without delay cells.
   ``core_clk_trunk_0_0_1_south`` went back to its driver, but
   ``core_clk_trunk_1_0_0_south`` stayed at 2.887 ns: no size of its one
   delay cell brought it later, and its driver was now kept. The goal came down to
   2.917 ns, and several branches could not come down that far. The reset
   trunk's inputs ``core_reset_trunk_0/A`` and ``core_reset_trunk_1/A`` came
   out at 0.795 ns of transition against 0.75 on the changed routing.

=========================================== ================= ================= ================= =================
Figure (ss unless named)                    Release 2.0       Attempt 1         Attempt 2         Attempt 3
=========================================== ================= ================= ================= =================
west branch root                            2.205             2.123             2.135             2.116
west branch registers min/mean/max          2.872/2.887/2.904 3.042/3.089/3.123 2.975/3.001/3.030 2.897/2.934/2.949
core_spread                                 0.303             0.469             0.335             0.303
core_spread_sram, 14 gated pins             0.303             0.469             0.338             0.479
gap_ss                                      +0.104            -0.100            -0.021            +0.028
gap_ff                                      -0.009            -0.077            -0.042            -0.026
core_mean                                   3.087             3.091             3.012             2.931
tree_power (mW)                             9.619             9.687             9.731             9.787
setup, hold (sign-off)                      +0.664, +0.135    +0.744, +0.133    +0.744, +0.120    +0.764, +0.136
electrical                                  pass              pass              pass              fail
=========================================== ================= ================= ================= =================

None of the three met the core spread, and the third would take the tree
power over its target once the spare flops add their 0.07 mW, so the flow
changes were taken back and the layout is release 2.0's. The three rows stay
in signoff/pending with these causes.

What is left
------------

The placement estimates read the east taps about 0.3 ns slower than the
extraction and the west ones about 0.1 ns, so the ECO has to move branches
by up to 0.3 ns, and only a cell that it can size either way does that.
The balance on estimates leaves the latest branches without one, since its
0.1 ns headroom is less than the 0.15 to 0.4 ns that the least root cell
adds. A resized trunk driver in the ECO routes the trunk net into it again
and moves every branch of its tap. The next step is a headroom above the
least root cell's delay, so that every branch has a cell and the ECO sizes
delay cells alone, weighed against the insertion delay and the tree power
that the spare flops leave. Sizing the axil_clk delay cells after the
balance of the two trees brought the gap within 0.03 ns in two layouts, but
it was not run on the release layout alone.

``make check-interclock-hold`` and ``make check-gate-timing`` pass on the
release layout and on attempt 2. No crosstalk analysis was run.
