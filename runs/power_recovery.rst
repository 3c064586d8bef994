Power recovery: SRAM clocks gated by their accesses
====================================================

Cause
-----

Release 1.2's power report put 88.9 mW of its 121.55 mW workload figure in
the ten macros. The macro's Liberty charges 9.59 pJ at each edge of each of
its two clock pins whatever the chip select, and nothing else in the macro,
so the twenty clock pins drew 28.9 mW and the stated 6 mW a macro made up
the other 60 mW. Every pin toggled every cycle, six of them on port 1 of the
single-port macros, which no pass uses (review rows R7-1 and P2-3).

Fix
---

Each used macro port's clock now passes its own clock gate inside the SRAM
wrapper, enabled by the inverse of its chip-select pin register, so the
macro sees an edge only in a cycle in which it samples an asserted chip
select. The unused port 1 of the six single-port macros has a gate that
stays closed. Release 1.2's reset term at the four unit gates is now in the
RTL (R7-2), and the constraints state 0.15 ns of hold uncertainty between
the two clocks (R7-4). The plan's section "Release 2.0" gives the design and
the targets, which were set before the first routed layout.

Runs that decided something
---------------------------

Each run below is ``make gds`` from the RTL on eight threads, judged by
``signoff run --only slack,electrical,power,clocks`` and ``make
tree-figures`` on that run's sign-off folder. Placement and clock tree
trials of the flow change ran first, before the plan was committed.

1. First placement with the unused port 1 gates tied low (enable and test
   enable): the flow's constraint check stopped the placement with "6
   unclocked register/latch pins" at the six port 1 clock pins. The timer
   carries a tied enable through the gate as a constant. The enable now
   comes from a register that resets to 0 and loads 0 (P2-1).
2. First clock trees with the macro gates as loads of the local trees: one
   macro gate left on a tap's root net kept the balance from putting a delay
   cell there, and a branch stayed 0.47 ns early. The hook now moves a gate
   off the root, offers the tap through a buffer of its own, and gives a
   delay cell to a gate still early.
3. First routed layout: sign-off's power check stopped because a feed buffer
   and its net had one name, and the electrical check failed 16 pins of the
   reset tree's west groups at 0.88 ns, since the group buffers now reached
   the pixel store's outer edge from the channel on one wire. Buffers and
   nets take distinct names, and the reset tree adds a level where a
   driver's loads span more than 600 um.
4. With scan_en's 14 new loads one net of its tree drove 41, over the flow
   check's 40, and the scan_mode net into the twenty chip-select gates
   reached 1.0 ns of transition: nets of the scan_en tree over 32 loads get
   buffers by location, and scan_mode's tree is repaired like scan_en's.
   The next run passed power (96.93 mW), slack, electrical and clocks.
5. The tree figures of run 4 gave 0.619 ns of spread with the SRAM clock
   pins. The hook had judged the pins on placement estimates, and some came
   0.3 ns late on the extraction. The ECO stage now hooks every macro gate
   again on the routed extraction, through buffers and inverters by
   polarity, and repairs hold after its own tree balances (P3-1 to P3-3).
   The spread fell to 0.445 ns, with one held-off pin as the outlier.
6. The abstract check then failed: the pin placer had ordered 155 pins
   differently from release 1.2. The pins are now drawn from a table written
   from release 1.2's abstract, exactly, since a centre and size put pins of
   odd length 1 nm off the die and left 210 off-grid markers after detailed
   routing. With release 1.2's pins an empty tap left one trunk path one
   inversion short, which clocked the magnitude buffer's registers on the
   falling edge; the trunk now keeps an empty tap's place.
7. That layout (the release layout) meets power, slack and electrical but
   leaves three clock figures open (below). Two further attempts at the
   stuck branch, a delay cell beside the branch's driver when none fits at
   the centre of its loads and a slew bound taken from the branch's own
   edges, changed nothing, and a search further up the tree for late gates
   made them later. All three were taken back.

Sign-off's power figures
------------------------

On the sustained workload at tt (sign-off's power check, release 1.2 from
its release run, release 2.0 from run 7):

====================== =========== ===========
Group (mW)             Release 1.2 Release 2.0
====================== =========== ===========
total (power_mw)       121.551     96.856
internal               48.798      24.548
switching              12.657      12.212
leakage                0.096       0.096
clock                  9.306       9.619
sequential             16.247      16.303
combinational          7.101       7.068
macro (macro_power_mw) 88.897      63.866
====================== =========== ===========

The macros' own figures from sign-off's instance list, without the stated
6 mW each:

=========================== =========== ===========
Macro (mW)                  Release 1.2 Release 2.0
=========================== =========== ===========
u_mem_tb0 to u_mem_tb3      2.888 each  0.268 each
u_mem_mag0, u_mem_mag1      2.892       0.711
u_mem_ref0, u_mem_ref1      2.887       0.136
u_mem_pix0, u_mem_pix1      2.892       0.551
all ten                     28.897      3.866
=========================== =========== ===========

The twenty macro gates draw 0.058 mW, and the clock group 0.31 mW more than
in release 1.2. The measured 96.86 mW
and 63.87 mW meet the goals of 100 mW and 66 mW, as the plan's derivation
(96.5 and 63.8 mW) expected. With the core reset held and every other input
still, ``make reset-power`` gives 29.5 mW at tt, against 58.5 mW with the
macro clocks running as in release 1.2:

::

   group                held    running   difference  (mW, core reset held, tt)
   Sequential         17.398     17.398       +0.000
   Clock              12.051     12.196       -0.144
   Macro               0.095     28.864      -28.769
   Total              29.545     58.457      -28.912

Register groups behind one enable were measured from the same instance
list. Outside the four gated units the largest are the read capture
registers of one pixel macro (0.25 mW) and the pin registers of one
magnitude macro (0.20 mW); the register block has 0.57 mW and the sequencer
0.87 mW over many enables. None reaches 1 mW, so no group gate was added.

Read paths and hold at the macros
---------------------------------

The half-period read path, from the macro's falling-edge data to the capture
register, and hold at the macro's input pins, worst of each macro class from
sign-off's timing (func, ss for the read paths and ff for hold):

========== ================== ================== ================== ==================
Class      Read, release 1.2  Read, release 2.0  Hold, release 1.2  Hold, release 2.0
========== ================== ================== ================== ==================
tb         +5.016 ns          +5.083 ns          +0.277 ns          +0.304 ns
mag        +4.975 ns          +4.870 ns          +0.306 ns          +0.290 ns
ref        +5.159 ns          +5.022 ns          +0.311 ns          +0.277 ns
pix        +4.943 ns          +5.168 ns          +0.300 ns          +0.296 ns
========== ================== ================== ================== ==================

::

   u_mem_mag1/dout1_q[0]$_DFFE_PP_/D <- u_mem_mag1/u_macro/dout1[0]    setup ss +4.870
   u_mem_ref0/u_macro/din0[26] <- u_mem_ref0/din0_q[26]$_DFFE_PP_/Q    hold ff  +0.277

The gates' own delay, about 0.33 ns at ss, is taken back by the hook, so
neither path moved by more than 0.23 ns.

Clock figures left open
-----------------------

``make tree-figures`` on the release layout:

::

   core_mean              3.087   ns     <= 3.3          met
   core_spread            0.303   ns     <= 0.25         pending
   core_spread_sram       0.489   ns     <= 0.3          pending
   gap_ss                 +0.104  ns     |value| <= 0.1  pending
   gap_ff                 -0.009  ns     |value| <= 0.1  met
   tree_power             9.619   mW     < 9.823         met

The branch of the west tap's north half, whose leaves reach the pixel
store's outer edge, stays 0.16 ns under the other branches after the balance
on placement estimates and 0.25 ns under after the balance on extraction,
which gives most of the register spread and pulls the core tree's mean
early. The latest SRAM pin is the held-off port 1 pin of ``u_mem_tb3``,
which never toggles; its macro is flush with the core's south-east corner
and its gate stands about 400 um from the pin. The three rows stand in
signoff/pending with these causes.

Not run
-------

No crosstalk analysis was run. Power is vectorless for the held reset and
rests on the macro's typical-only Liberty throughout.
