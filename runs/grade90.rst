The 90 MHz grade: trial layouts
================================

Release 3.0 builds one layout against 90 MHz constraints and judges it at
90 and at 75 MHz (plan, "Release 3.0"). This record covers the trial
layouts. Each is ``make gds`` from the RTL of release 2.1, on eight
threads up to run 3 and on seven from run 4 on (as the release run), judged by ``signoff run --only slack,electrical,power,clocks``
at both levels and by ``make tree-figures`` on those folders, at ss on
sign-off's extraction unless a line says otherwise. None of them had the
whole sign-off; the release run (runs/release_3_0.rst) judged the layout
of the last one. The SRAM figures rest on the typical-only model, so they
are estimates.

Trial at 11.111 ns
------------------

Release 2.1's RTL and flow, with the constraints at 11.111 ns (run 1).
Synthesis met the tighter clock by restructuring: 24,278 cells and
265,137 um2 against 22,869 and 259,574 at 75 MHz, with the same 5,543
flops. Placed timing at ss was -0.05 ns, TNS -0.09 ns, at two register
groups of the FFT's second twiddle multiplier::

   -0.047 u_fft/u_twiddle8/im_high_q  <- u_fft/u_twiddle8/im_operand_q  logic 8.92 ns, 29 gates
   -0.046 u_fft/u_twiddle8/re_high_q  <- u_fft/u_twiddle8/re_operand_q  logic 8.52 ns, 26 gates
   +0.451 u_fft/u_twiddle8/out_im     <- u_fft/u_twiddle8/im_high_q     logic 8.74 ns
   +0.467 u_cordic/y_q[4]             <- u_cordic/x_q[3]                logic 7.28 ns
   +0.529 u_resamp/u_coord/u_mul_ac_x/product <- sum_q                  logic 8.59 ns

That is well inside 5% of the period, and the flow's repair after the tree
closed it (+0.74 ns after the tree, +0.67 ns routed). No RTL change was
made: the register paths met 90 MHz with the latencies and flops of release
2.1. The other figures of that layout missed:

======================================= ========== ==========
Figure                                  90 MHz     75 MHz
======================================= ========== ==========
setup, ss                               +0.777 ns  +2.999 ns
hold, ff                                +0.104 ns  +0.104 ns
power on the workload, tt               117.52 mW  97.95 mW
macros                                  76.62 mW   63.87 mW
tree power                              12.249 mW  10.208 mW
core spread, with SRAM pins             0.582 ns,  one layout
                                        0.809 ns
reset assertion slack                   -0.915 ns  +1.307 ns
======================================= ========== ==========

Two causes were read from the layout. Setup repair closes a miss of under
4% partly by resizing the clock tree, and at 90 MHz it turned leaf
clkbuf_8 cells into buf_16 and bufbuf_8 (38 buf_16 against 6 in release
2.1, 22 bufbuf_8 against 3): the tree drew 0.46 mW more at 75 MHz, and the
ECO's balance, which only resizes, left the branches 2.90 to 3.40 ns. The
reset's assertion reached ``m_res_tdata[58]`` through the 4.1 ns trunk.

Flow changes
------------

* Setup repair leaves the clock tree alone (``-skip_last_gasp``).
* The registers that drive output ports (66 reset pins: the result word,
  its valid and the tile ready) take the core reset from a branch of their
  own: a buf_16 beside the reset's source and one level of group buffers.
  With a repeater halfway and a second level (run 2) the branch took 1.6 ns
  and ``s_tile_tready`` still missed by 0.564 ns; with one level (run 3) the
  figure is +0.117 ns at 90 MHz and +2.339 ns at 75 MHz.
* Spare groups by density stop at the check's ceiling of 64 (run 2's
  placement asked for 62 + 2, the trial's 64 + 2).

Run 3 is the flow of commit f6bdfc9:

======================================= ========== ==========
Figure                                  90 MHz     75 MHz
======================================= ========== ==========
setup, ss                               +0.709 ns  +2.931 ns
hold, ff                                +0.108 ns  +0.108 ns
power on the workload, tt               117.19 mW  97.68 mW
tree power                              11.861 mW  9.885 mW
mean arrival                            3.113 ns   one layout
core spread, with SRAM pins             0.330 ns,  one layout
                                        0.614 ns
gap of the trees, ss and ff             +0.003 ns, one layout
                                        -0.027 ns
reset assertion slack                   +0.117 ns  +2.339 ns
pins over the 0.75 ns slew limit, ss    10         10
======================================= ========== ==========

The slew misses are the ten group buffers of the new reset branch: one
buf_16 beside the reset's source (x = 44 um) drives about 1,700 um of wire
to them (nine at x = 1,790 to 1,860 um, one at 1,268 um). A repeater
halfway, put in at placement, moved the placement and with it the whole
clock tree (branches 3.00 to 3.51 ns in the ECO); put in after the tree,
through the repair command, it stopped because the group buffers are
dont_touch. Runs 4 to 11 below take this up.

Attempts at the tree
--------------------

All from run 3's placement; tree power at 75 MHz:

================================================ ========== ======== ========= ========
Attempt                                          tree power spread   with SRAM mean
================================================ ========== ======== ========= ========
run 3                                            9.885 mW   0.330 ns 0.614 ns  3.113 ns
delay cells at early branches in the ECO         9.996 mW   0.251 ns 0.580 ns  3.103 ns
leaf clusters of 32 sinks, not 24                9.910 mW   0.376 ns 0.437 ns  3.113 ns
clock buffers and inverters only                 10.033 mW  0.191 ns 0.195 ns  3.350 ns
the same, with the ECO's delay cells             10.103 mW  0.171 ns 0.214 ns  3.343 ns
clkbuf_2 to clkbuf_8 and clock inverters         9.900 mW   0.263 ns 0.424 ns  3.414 ns
small buffers and inverters                      10.129 mW  0.927 ns 0.927 ns  3.281 ns
inverters alone                                  --         --       --        --
================================================ ========== ======== ========= ========

With inverters alone the tree builder stopped (CTS-0900). The leaf cells'
internal power sets the tree power: about 0.05 uW a sink
for a clock inverter leaf against 0.74 for clkbuf_16 and 1.76 for
bufbuf_16 at 75 MHz. No list of leaf cells brought the tree under 9.823 mW
on this placement. Clock cells alone met both spread targets, and the
trees' balance in the ECO then put back a removed delay cell as the
smallest buffer, which left them 0.148 ns apart; a fix that keeps a cell
whose removal would overshoot was tried on that layout (gap +0.023 ns) but
is not in the commit, since its layout also showed the slew misses above.

Runs 4 to 11
------------

Run 4 took the tree of the table's fourth row (clock buffers and inverters
alone) and put a repeater halfway on the reset branch after the trees, by
editing the database directly, with the dont_touch of the branch lifted for
the edit. Each later run changed what the one before showed:

==== ======================================================================
Run  Change
==== ======================================================================
4    clock cells alone; a repeater halfway on the reset branch
5    as 4, the clock tree stage's branches brought 0.05 ns after the latest
     one instead of 0.1 ns
6    the repeater beside the nearest group instead, the reset's source
     (the scan bypass mux) sized up from mux2_2 to mux2_8
7    the reset trees' long nets held to met3 and met4; a delay cell whose
     removal would overshoot the trees' gap stays in
8    the nearest group back on the feed, ahead of the repeater; the mux at
     its own size; the ECO's trunk branches meet at the registers' mean
     arrival instead of the latest branch
9    as 8, leaves of clkbuf_8 only (9a), or clkbuf_4 and clkbuf_8 (9b)
10   as 8, leaves of clkbuf_8 or clkbuf_16 with at most 0.25 ns of slew at
     their registers at ss (10a), or clkbuf_8 with 0.2 ns (10b)
11   as 10a, the ECO hooks the macro gates again within 500 um, not 300
==== ======================================================================

======== ======== ======== ======== ======= ======= ======= ============== ======== ========
Run      setup    hold     reset    mean    spread  with    gap ss, ff     tree     slew
         90 MHz   ff       assert                   SRAM                   power    over
                           90 MHz
======== ======== ======== ======== ======= ======= ======= ============== ======== ========
4        +0.783   +0.076   -0.521   3.309   0.122   0.136   +0.038 -0.050  9.985    10 pins
5        +0.800   +0.106   -0.180   3.322   0.347   0.369   -0.001 -0.064  9.987    9 pins
6        +0.863   +0.101   -0.238   3.288   0.098   0.142   +0.195 +0.019  10.009   4 pins
7        +0.877   +0.110   -0.141   3.359   0.195   0.195   +0.019 -0.062  10.042   none
8        +0.686   +0.116   +0.142   3.223   0.196   0.197   +0.013 -0.070  10.069   none
9a       +0.814   +0.122   -0.038   3.400   0.322   0.783   -0.000 -0.053  8.657    clock [4]_
9b       +0.632   +0.131   +0.167   3.386   0.426   0.691   +0.012 -0.054  8.797    clock [4]_
10a      +0.801   +0.123   +0.098   3.205   0.148   0.372   -0.050 -0.076  9.801    none
10b      +0.659   +0.111   +0.094   3.482   0.479   0.479   +0.010 -0.041  10.732   none
11       +0.801   +0.124   +0.025   3.200   0.156   0.183   -0.045 -0.074  9.805    none
target   >= 0     >= 0     >= 0     <= 3.3  <= 0.25 <= 0.30 within 0.1     < 9.823  none
======== ======== ======== ======== ======= ======= ======= ============== ======== ========

.. [4] Sign-off's clock check failed on the slew at register clock pins at
   tt: 156.5 ps (9a) and 152.0 ps (9b) against 150 ps, at 23 and 24 pins.

Slews, hold and the mean are in ns; the tree power is at 75 MHz, in mW.
What each run showed:

* Run 4: the repeater halfway still left the far groups 0.91 ns of slew.
  The routed DEF has 558 um of the repeater's net on met1 and 297 um on
  met2, against 449 um on met3 and 208 um on met4, so the long reset nets
  were routed as thin wire. The assertion at 90 MHz went through the
  repeater to ``s_tile_tready`` (-0.521 ns).
* Run 5: the lower margin at the clock tree stage did not lower the mean,
  since the ECO brings every branch to the latest one again.
* Run 6: the branch's slew was met, but a tap of the balanced reset trunk
  (1,952 um to nine SRAM wrapper registers, 555 um of it on met1) gave
  0.80 ns. The bigger mux was slower on the path, not faster: repair put a
  buf_1 in front of its heavier input (0.28 ns), and the mux2_8 took
  0.74 ns against the mux2_2's 0.83 ns.
* Run 7: with the long reset nets on met3 and met4 no pin is over the slew
  limit. The assertion still went through the repeater (0.48 ns).
* Run 8: with the nearest group on the feed the assertion is met, worst
  now at ``m_res_tdata[10]``. At the ECO the branches stood at 3.09 to
  3.33 ns; brought to the latest, the mean was 3.36 ns (run 7), met at the
  registers' mean it is 3.22 ns. Without that change (run 8 otherwise
  unchanged) the mean was 3.325 ns and hold +0.090 ns. Everything was met
  but the tree power. The tree's 213 clkbuf_16 cells drew 5.14 mW of its
  10.07 mW, 194 of them at the leaves.
* Run 9: clkbuf_8 leaves cut the tree power by 1.4 mW, but with 24 sinks
  each their edges failed sign-off's clock slew, and the branches spread.
* Run 10a: clkbuf_8 where the slew allows it met the tree power and
  sign-off's clock check; one SRAM clock pin (``u_mem_mag1`` port 1) stood
  0.34 ns after its registers, because its gate had only two nets within
  300 um to choose from at the ECO, both late. 10b, with the tighter slew,
  took 870 tree cells.
* Run 11: within 500 um the gate takes a net 0.099 ns off, and every
  figure above is met. This is the flow of commit b3ec9f5, and the release
  run built it again.

The slack of the reset's assertion at 90 MHz is the thinnest figure,
+0.025 ns at ``m_res_tdata[10]``; at 75 MHz it is +2.247 ns.

Global route overflow
---------------------

``make congestion-summary`` on run 11's layout (global route after repair):
124 gcells over capacity, all in the horizontal layers (met1 and met3) and
one of them in the vertical ones too, 157 tracks in all, at most 4 in one
gcell, against 221 gcells in release 2.1. 119 of them lie in the channel
between ``u_mem_pix1`` and ``u_mem_mag1``, at x = 887 to 1,225 um and
y = 459 to 652 um, the middle of the strip's height::

   gcells horiz  vert tracks       x (um)     y (um)  region
      119   119     1    152     887-1225    459-652  channel between u_mem_pix1 and u_mem_mag1
        2     2     0      2    1501-1639    438-555  channel between u_mem_ref0 and u_mem_ref1
        2     2     0      2      914-921        659  over the edge of u_mem_pix1
        1     1     0      1          687        659  over the edge of u_mem_pix0

Of the 2,328 logic cells placed in that window, 455 are resampler
registers and 1,706 are unnamed logic cells, which the layout picture
shows as the resampler's dense east end. The window's horizontal tracks
also carry the core_clk trunk, the core reset trunk and the reset branch's
feed, all on met3 at twice the width and spacing. The overflow list names
937 nets, most of them nets of repair buffers in the resampler. On run 6,
before the long reset nets were held to met3 and met4, the same window
held 80 of 82 gcells over, so holding them there added about 40. Detailed
routing is clean.

Closure by class
----------------

On the release layout (runs/release_3_0.rst), worst setup slack of each
class at ss in the functional mode at 90 MHz, from sign-off's path table
(build/signoff/albatross-90/timing/func/ss_100C_1v60/sta.tsv):

=================================================== ========= ===========================================
Class                                               Slack     Worst endpoint
=================================================== ========= ===========================================
registers, resampler                                +0.801 ns ``u_resamp/u_interp/top_row_q[1][20]``
registers, CORDIC                                   +1.034 ns ``u_cordic/x_q[4][19]``
registers, FFT                                      +1.039 ns ``u_fft/u_twiddle/u_re_sine/product[12]``
registers, register block, sequencer, correlator    +1.615 ns ``u_regs/u_core/pair_count[30]``
tile inputs, north                                  +1.780 ns ``u_tile_in/beat_data_q[7]``
``s_tile_tready``, north                            +2.650 ns
``m_res_tdata``, south                              +2.924 ns ``m_res_tdata[5]``
SRAM wrapper registers (address, selects)           +2.663 ns ``u_mem_tb1/addr0_q[0]``
unit clock gate enables                             +3.290 ns ``u_cg_fft``
SRAM read data capture                              +3.646 ns ``u_mem_tb0/dout0_q[3]``
AXI4-Lite inputs, west                              +3.945 ns ``u_regs/rdata_q[0]``
reset recovery                                      +6.260 ns ``u_corr/u_phasor/valid_q[1]``
SRAM inputs                                         +7.663 ns ``u_mem_pix0/u_macro/addr1[1]``
=================================================== ========= ===========================================

The other classes: hold +0.124 ns at ff; between the clocks +0.202 ns at ff
under 0.15 ns of uncertainty; the reset's assertion +0.025 ns; no pin over a
slew, load or fanout limit; every clock figure met. The FFT's twiddle
multiplier, which set the trial's placed timing, is now third.

Power at both clocks
--------------------

Run 11 on the sustained workload at tt (sign-off's power check, each level
at its own clock):

=================== ========== ==========
Figure              90 MHz     75 MHz
=================== ========== ==========
total               117.10 mW  97.60 mW
macros              76.62 mW   63.87 mW
goal                120, 79    100, 66
=================== ========== ==========
