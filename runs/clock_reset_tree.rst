Clock and reset distribution
============================

Release 1.1 replaces the clock and reset distribution of release 1.0, which
was the tree builder's own with a skew bound and whatever repair strung onto
the reset, by the trunks of the plan ("Clock and reset distribution"). The
RTL, the floorplan, the macro placement and the pins are those of release
1.0. Every figure below is read at ss on sign-off's extraction by
``make tree-figures`` unless it says otherwise. The release column comes
from the release run on commit 7f90f1f (runs/release_1_1.rst); release 1.0's
comes from its closure run 4 (runs/closure.rst), whose timing reports equal
the release 1.0 run's byte for byte.

Versions
--------

Each version was judged at the tree stage on placement estimates, and from
the fifth on also by sign-off's slack, electrical, clocks and power checks
and ``make tree-figures`` on a routed layout. Failed ones are kept, since
each decided something.

.. list-table::
   :header-rows: 1
   :widths: 4 36 30 30

   * - V
     - Change
     - Result
     - Decided
   * - 1
     - ``clkbuf_16`` trunk from the middle of the strip to eight taps, gates on the taps
     - tree stage: mean 5.33 ns, 15 cells deep
     - a ``clkbuf_16`` stage takes 0.75 to 1.2 ns on 0.5 pF at ss; inverters instead
   * - 2
     - ``clkinv_16`` chain and branches to four taps, a buffer at each tap, gates on the taps
     - tree stage: mean 3.55 ns, spread 0.89 ns
     - a gate and its tree are about 0.6 ns slower than a tap's tree
   * - 3
     - gates fed by a buffer each from the chain, delay cells at early branches
     - tree stage: mean 3.39 ns, spread 0.40 ns
     - delay cells alone are too coarse
   * - 4
     - eight taps, three chain stages for an even count of inversions, driver sizes tried as well
     - tree stage: mean 3.20 ns, spread 0.13 ns; sign-off: mean 3.03 ns, spread 0.383 ns, power 9.99 mW, AXI4-Lite reset slew 1.09 ns
     - balance on placement estimates does not survive routing
   * - 5
     - leaves of up to 24 sinks; reset nets left to repair
     - sign-off: power 9.16 mW; reset 52 cells, 11.83 ns
     - repair buffers the reset trunk against switching neighbours; its nets are kept as built
   * - 6
     - each tap split north and south of the channel; the ECO sizes the branches again on OpenROAD's extraction of the routed layout
     - sign-off: mean 3.10 ns, spread 0.252 ns, reset 7 cells and 4.68 ns
     - the north-south split saves about 0.28 ns; the router's own extraction read the branches up to 0.13 ns off sign-off's
   * - 7
     - reset groups on ``buf_8`` with ``buf_16`` above; every branch given a delay cell, 0.2 ns after the latest
     - sign-off: mean 3.09 ns, spread 0.147 ns, reset 4.43 ns; AXI4-Lite reset slew still over
     - a group spread over 1.5 mm needs splitting by span as well as by count
   * - 8
     - AXI4-Lite reset on a trunk of two taps, groups at most 300 um across
     - sign-off: the core reset trunk lost its protection (52 to 38 cells, 10.4 ns)
     - the trunk procedure's lists shared a name with the stage script's variables
   * - 9
     - delay cells ahead of each branch's driver, where their load is small
     - flow only: the ECO could not move the heavy branches, whose roots pass the slew bound with few cells
     - delay cells stay at the branch roots
   * - 10
     - delay cells at the roots and driver sizes, never past the goal by more than the tolerance
     - sign-off: every target met, mean 3.263 ns, spread 0.131 ns
     - kept
   * - 11
     - branches brought to 0.1 ns after the latest in place of 0.2 ns
     - sign-off: every target met, mean 3.166 ns, spread 0.184 ns
     - release 1.1

Versions 9 and 10 also took the ``scan_en`` repair to a 20% margin, after one
placement left a buffer of its tree at 0.85 ns against the 0.75 ns limit.

Release 1.1 against release 1.0
-------------------------------

The table is made by scripts/release_compare.py from the two runs' sign-off
folders, tree tables and DEFs. Earliest and latest are the rise arrival over
every register of the tree; the spread is that of the midpoint of early and
late arrival, which is how sign-off reads it. The credit is sign-off's clock
reconvergence pessimism credit on the ten paths that its report lists for the
two clocks. Repair buffers are counted by the prefix of their names, and the
trees' own delay cells apart.

.. list-table:: Release 1.0 against release 1.1, sign-off extraction
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - release 1.0
     - release 1.1
   * - cells from the core_clk port to a clock gate
     - 10
     - 5
   * - cells from the core_clk port to a register or SRAM pin
     - 17
     - 11
   * - core_clk at ss: mean, earliest, latest (ns)
     - 3.795, 3.439, 4.106
     - 3.166, 2.936, 3.438
   * - core_clk spread at ss (ns)
     - 0.290
     - 0.184
   * - axil_clk at ss: mean, earliest, latest (ns)
     - 3.807, 3.588, 4.011
     - 3.103, 2.897, 3.275
   * - core_clk at ff: mean, earliest, latest (ns)
     - 1.459, 1.329, 1.570
     - 1.229, 1.105, 1.438
   * - core_clk spread at ff (ns)
     - 0.097
     - 0.207
   * - axil_clk at ff: mean, earliest, latest (ns)
     - 1.407, 1.326, 1.485
     - 1.174, 1.097, 1.241
   * - reconvergence credit, ten worst func paths (ns)
     - 0.000 to 0.354
     - 0.000 to 0.261
   * - tree buffers and inverters
     - 701 (171 clkinv_4, 117 buf_12, 64 buf_8, 55 clkinv_16)
     - 813 (169 buf_2, 106 clkbuf_2, 85 clkinv_8, 54 clkinv_16)
   * - clock tree power (mW)
     - 9.823 sign-off, 9.823 own
     - 9.304 sign-off, 9.304 own
   * - reset cells, func
     - 57
     - 7
   * - reset delay func / shift (ns)
     - 11.778 / 11.717
     - 4.213 / 4.126
   * - recovery slack func / shift (ns)
     - 1.144 / 0.590
     - 8.729 / 8.161
   * - WNS and TNS, func ss (ns)
     - +0.482, 0.000
     - +0.496, 0.000
   * - WNS and TNS, shift ss (ns)
     - +0.592, 0.000
     - +7.624, 0.000
   * - worst hold, all modes and corners (ns)
     - +0.083
     - +0.035
   * - cell area (um2)
     - 348,470
     - 348,365
   * - repair buffers: rebuffer, load_slew, hold; tree delay cells
     - 5021, 313, 108; 15
     - 4977, 230, 220; 31
   * - total power (mW)
     - 122.0
     - 121.5
   * - IR drop (%)
     - 0.68
     - 0.68

The mean arrival is 0.63 ns shorter at ss and the reset 7.6 ns faster, with
the same cell area. The trunk balances at ss. At ff the taps and the gated
branches scale differently (about 2.32 and 2.65 from ff to ss), so the core
spread grows from 0.10 to 0.21 ns at ff, and hold repair added 112 more hold
buffers. The worst hold is now +0.035 ns, on a path from an axil_clk
register into ``u_regs/u_core/core_run_q`` at ff.

Figures of the release run
--------------------------

From ``make tree-figures`` on the release run's sign-off folder, at the
commit that adds the reset assertion figure (the layout and sign-off folder
are those of 7f90f1f)::


   figure                 value   unit   target          status  place
   gate_depth             5       cells  <= 8            met     u_cg_resamp/u_icg
   core_sink_depth        11      cells  <= 12           met     u_resamp/u_interp/bottom_step_q[10]$_DFF_P_/CLK
   core_mean              3.166   ns     <= 3.3          met     5474 core_clk registers
   core_spread            0.184   ns     <= 0.25         met     5474 core_clk registers
   gap_ss                 -0.063  ns     |value| <= 0.1  met     axil_clk 3.103 less core_clk 3.166
   gap_ff                 -0.055  ns     |value| <= 0.1  met     axil_clk 1.174 less core_clk 1.229
   reset_depth            7       cells  <= 16           met     u_mem_mag1/csb1_q$_DFF_PP1_/SET_B
   reset_delay            4.213   ns     <= 5            met     u_mem_mag1/csb1_q$_DFF_PP1_/SET_B
   reset_assert_slack     1.163   ns     >= 0            met     m_res_tdata[8]
   tree_power             9.304   mW     < 9.823         met     823 cells, gates in
   axil_sink_depth        14      cells  -               -       u_regs/rresp_q[0]$_DFFE_PP0P_/CLK
   core_spread_sram       0.252   ns     -               -       with SRAM clock pins
   reset_delay_shift      4.126   ns     -               -       u_mem_mag1/csb1_q$_DFF_PP1_/SET_B
   recovery_func          8.729   ns     -               -       u_resamp/mag_rd_q$_DFF_PP0_/RESET_B
   recovery_shift         8.161   ns     -               -       u_mem_mag1/csb1_q$_DFF_PP1_/SET_B
   reset_assert_other     -2.620  ns     -               -       u_fft/u_stage_b/delay_im[0][14]$_DFF_P_/D
   reset_assert_negative  112     pins   -               -       of 2736 register data pins
   power_buffers          9.272   mW     -               -       813 buffers, inverters
   power_gates            0.022   mW     -               -       4 clock gates
   power_loads            0.011   mW     -               -       6 with no output
   sinks_per_leaf         8.79    sinks  -               -       632 leaf buffers, inverters


Tree buffers and inverters by size, release 1.1 (release 1.0 had 701,
most of them clkinv_4, buf_12, buf_8 and clkinv_16)::

   tree cell        core_clk  axil_clk
   buf_2            169       0
   clkbuf_2         97        9
   clkinv_8         81        4
   clkinv_16        52        2
   buf_12           42        1
   buf_6            43        0
   buf_4            40        0
   inv_16           38        2
   inv_12           38        0
   clkinv_4         36        0
   inv_6            25        2
   clkbuf_4         21        0
   inv_4            17        2
   buf_8            15        0
   inv_8            15        0
   inv_2            12        0
   clkinv_2         11        0
   clkbuf_16        7         0
   buf_16           4         2
   bufbuf_8         5         0
   clkbuf_8         5         0
   clkdlybuf4s25_1  5         0
   clkdlybuf4s18_2  2         0
   inv_1            2         0
   buf_1            1         0
   bufbuf_16        1         0
   clkdlybuf4s50_2  1         0
   clkinvlp_2       1         0
   clkinvlp_4       1         0
   dlygate4sd2_1    1         0
   dlygate4sd3_1    1         0

The reset assertion figure is the worst setup slack, with the timer's
preset and clear arcs on, from ``core_run_q`` to the output ports, the clock
gate enables and the SRAM chip selects and write enables. On release 1.0 it
reads -3.313 ns at ``u_mem_tb1/u_macro/csb0``: its reset arrived too late to
hold off the next access. The 112 register data pins with negative slack on
release 1.1 are flops without reset in the FFT datapath, sequencer flops
that are in reset themselves, and the enables of one SRAM data register;
the value they capture is discarded.

Cases worked through in the review
----------------------------------

On the first layout with the trunk (version 4) the review's cases held
except where the review table says otherwise (doc/design_review.rst, R5-1
to R5-10). Held: hold at ff between taps and gated units (worst 0.114 ns),
the port budgets that count from the mean arrival at every corner (at most
0.118 ns from the mean), the lockup latch on chain 3 in shift (hold 0.235 ns
at ff), the half-period SRAM reads at the transpose buffer (5.06 to 5.20 ns
at ss, estimates), shift at 25 MHz (setup 7.98 ns, hold 0.114 ns at ff), and
a reset asserted mid-pass reaching all 527 pins in one cycle. On release 1.1
sign-off's slack, clocks and electrical checks pass in both modes at every
corner.

Not checked
-----------

Crosstalk is not analysed by sign-off; the router's own estimate still flags
the reset trunk's long nets, which are kept from its repair and routed with
double spacing. The trunk's electromigration and IR drop at its drivers were
not looked at separately. The branches are balanced at ss only. The register
block stays 1.5 to 1.9 mm from its pins (R5-10).
