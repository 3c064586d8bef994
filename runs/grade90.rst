The 90 MHz grade: trial layouts
================================

Release 3.0 builds one layout against 90 MHz constraints and judges it at
90 and at 75 MHz (plan, "Release 3.0"). This record covers the trial
layouts built so far. Each is ``make gds`` on eight threads from the RTL of
release 2.1, judged by ``signoff run --only slack,electrical,power,clocks``
at both levels and by ``make tree-figures`` on those folders, at ss on
sign-off's extraction unless a line says otherwise. No whole sign-off and
no release run has been made on any of them, and the SRAM figures rest on
the typical-only model, so they are estimates.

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
buf_16 at the source drives 880 um of wire to them. A repeater halfway,
put in at placement, moved the placement and with it the whole clock tree
(branches 3.00 to 3.51 ns in the ECO); put in after the tree, so that the
placement stays, it stopped because the group buffers are dont_touch. This
stays open.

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

Not yet run
-----------

The whole sign-off of either level, DRC, LVS, IR, the own checks at both
grades, the hand-off views of a candidate layout and the release run.
