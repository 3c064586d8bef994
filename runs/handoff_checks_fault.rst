Hand-off views and their checks
===============================

``make handoff`` was developed on a copy of the routed layout that
runs/signoff_first.rst signs off, and then run on the release layout, where
sign-off's ``[[rebuilt]]`` check found the committed LEF and the three
Liberty files equal to the rebuilt ones. With two threads the whole hand-off
takes about 20 s, each corner's extraction and timing model about 7 s. A
second build from nothing gave the same LEF, Liberty, SDC and clock table
byte for byte, and so did the slow corner with one thread.

Release layout
--------------

On the release layout every check of the views passed (``make signoff`` of
the release run runs ``make check-handoff``). The read-back against the
first sign-off run of the release (differences in ns, top less the other)::

   interface      corner        check ports worst top          top-flat >20 ps      top-sign-off listed >20 ps
   AXI4-Lite      ff_n40C_1v95  hold     84    +0.131  +0.000 to +0.022      9  -0.049 to +0.022     52      3
   AXI4-Lite      ff_n40C_1v95  setup    84   +12.354  -0.004 to +0.021      9  -0.777 to +0.017     44      3
   AXI4-Lite      ss_100C_1v60  hold     84    +0.531  -0.003 to +0.053     35  -0.048 to +0.180     53     40
   AXI4-Lite      ss_100C_1v60  setup    84    +8.343  -0.004 to +0.055     35  -2.476 to +0.010     45     34
   result output  ff_n40C_1v95  hold     66    +0.278  +0.005 to +0.064     65  -0.023 to +0.022     66      3
   result output  ff_n40C_1v95  setup    66    +6.729  +0.007 to +0.060     65  -0.007 to +0.024     66      2
   result output  ss_100C_1v60  hold     66    +0.991  +0.015 to +0.168     65  -0.043 to +0.057     66      8
   result output  ss_100C_1v60  setup    66    +4.880  +0.017 to +0.164     65  -0.054 to +0.053     66     19
   tile input     ff_n40C_1v95  hold     36    +0.165  +0.004 to +0.055      1  -0.008 to +0.035     36     15
   tile input     ff_n40C_1v95  setup    36    +5.927  +0.007 to +0.051      1  -0.018 to +0.023     36      2
   tile input     ss_100C_1v60  hold     36    +0.686  +0.015 to +0.145      1  -0.001 to +0.083     36     34
   tile input     ss_100C_1v60  setup    36    +3.718  +0.017 to +0.142      1  -0.098 to +0.046     36     15
   PASS read-back: 208 ports of the tile input, result output and AXI4-Lite timed at ff_n40C_1v95, ss_100C_1v60; every budget met, the top at most 100 ps above the flat timing and sign-off

The differences above 20 ps have the causes given below for the first
layout: sign-off's table lists an input only where it starts the worst path
to some endpoint (AXI4-Lite setup at ss, down to -2.476 ns), the hand-off
parasitics are the layout tool's extraction where sign-off extracts anew,
and the layout tool's flat timing counts output budgets from the early
reference arrival (result output at ss, up to 0.164 ns above the flat
column). The rest of this record describes the development on the first
layout.

Read-back on the first layout
-----------------------------

The top reads the abstract and the slow and fast models, places the block
20 um inside its die and times the ports from the functional SDC of the
hand-off. Each budget there counts from a reference register of the block,
which a top can't name, so the top takes that register's clock arrival from
the hand-off's clock table. The flat column times the hand-off netlist,
parasitics and SDC in the layout tool. The whole table of 832 slacks is in
the read-back folder (``slack.txt``); ``make check-handoff-readback``
printed this summary (differences in ns, top less the other)::

   interface      corner        check ports worst top          top-flat >20 ps      top-sign-off listed >20 ps
   AXI4-Lite      ff_n40C_1v95  hold     84    +0.127  +0.008 to +0.021      9  -0.099 to +0.017     49      1
   AXI4-Lite      ff_n40C_1v95  setup    84   +12.439  -0.011 to +0.045     41  -0.928 to +0.021     45      5
   AXI4-Lite      ss_100C_1v60  hold     84    +0.499  +0.021 to +0.085     84  -0.111 to +0.146     49     45
   AXI4-Lite      ss_100C_1v60  setup    84    +8.577  -0.000 to +0.094     41  -3.122 to -0.005     47     44
   result output  ff_n40C_1v95  hold     66    +0.186  +0.009 to +0.045     42  -0.021 to +0.022     66      2
   result output  ff_n40C_1v95  setup    66    +6.896  +0.006 to +0.048     42  -0.007 to +0.021     66      1
   result output  ss_100C_1v60  hold     66    +0.752  +0.025 to +0.128     66  -0.054 to +0.065     66      9
   result output  ss_100C_1v60  setup    66    +5.426  +0.019 to +0.134     65  -0.232 to +0.055     66     14
   tile input     ff_n40C_1v95  hold     36    +0.160  +0.010 to +0.078      1  -0.002 to +0.043     36     27
   tile input     ff_n40C_1v95  setup    36    +6.074  +0.006 to +0.082      1  -0.019 to +0.017     36      0
   tile input     ss_100C_1v60  hold     36    +0.550  +0.025 to +0.214     36  +0.013 to +0.116     36     34
   tile input     ss_100C_1v60  setup    36    +4.307  +0.018 to +0.221      1  -0.062 to +0.032     36     27
   PASS read-back: 208 ports of the tile input, result output and AXI4-Lite timed at ff_n40C_1v95, ss_100C_1v60; every budget met, the top at most 100 ps above the flat timing and sign-off

Three settings of the top decided the figures, each found against the
result outputs. With ideal clocks the timer takes the model's clock tree
delay off again, and the outputs came out 2.6 ns short. The layout tool
writes the models without the constraints' derates: a model written with
and without the ``set_timing_derate`` lines came out the same, and its
clock-to-output delay of ``m_res_tdata[0]`` at ss is 4.386 ns against 4.601
ns on the flat layout (a factor of 1.049). The top therefore keeps the
design-wide derates, which act on the model's arcs as a chip's would, and
each Liberty says in its second line that its delays are nominal. Last,
sign-off's timer counts a late output budget from the late arrival at the
reference register, not the early one.

=============================================== ============ ============
Top (``m_res_tdata[0]``, setup at ss)            Top slack    Less sign-off
=============================================== ============ ============
ideal clocks                                    +3.251       -2.643
propagated clocks, no derate at the top         +5.807       -0.087
design-wide derates, early arrival for outputs  +5.582       -0.313
design-wide derates, late arrival for outputs   +5.865       -0.030
=============================================== ============ ============

The differences that remain above 20 ps have three causes.

- Sign-off's table holds the worst path to each endpoint, so it gives an
  input only where that input starts such a path, and that need not be the
  input's own worst path. ``s_axil_awvalid`` at ss has +12.521 ns there
  against +9.399 ns at the top, and the flat timing of the views finds the
  top's path (+9.391 ns); ``s_axil_wvalid``, ``s_axil_arvalid``,
  ``m_res_tready`` (-0.232 ns) and ``s_axil_araddr[3]`` (-0.140 ns) are the
  same case.
- The hand-off parasitics are the layout tool's extraction with the kit's
  rules, and sign-off extracts the layout anew. Timed by hand in OpenSTA,
  sign-off's timer, the hand-off netlist, parasitics and SDC differ from
  sign-off by -0.25 to +0.15 ns at ss and -0.11 to +0.03 ns at ff on the
  same ports, apart from the inputs of the first case, and at ss by as much
  with sign-off's reference registers put in, while the top lies within
  -0.013 to +0.030 ns of that flat timing at both corners. The clock arrivals agree (``carry_q[21]`` of the resampler at ss:
  2.90 to 3.20 ns flat, 3.045 ns mid-way in sign-off), so the differences sit
  in the wires of the port paths, such as ``s_axil_rdata[31]`` (hold at ss,
  +0.146 ns) and ``s_axil_rdata[27]`` (setup at ss, -0.172 ns). Sign-off's
  own parasitics were not at hand to compare wire by wire.
- The layout tool's flat timing counts an output's budget from the early
  arrival at the reference register less the credit for the shared part of
  the tree, where OpenSTA takes the late arrival, so the flat column lies up
  to 0.22 ns below the top on outputs (``s_tile_tready`` at ss). On inputs
  the layout tool's timing lies 0 to 30 ps below OpenSTA's.

The model has no clock reconvergence credit and carries the nominal clock
tree inside its setup and hold checks; against the flat OpenSTA timing both
stay within the 30 ps above, and the check bounds the top at 100 ps above
the better of the flat and sign-off slack.

Other checks on the first layout
--------------------------------

``make check-handoff-pins`` passed::

   PASS abstract views/albatross.lef: 232 pins equal the netlist's ports and the layout's pins (40 VGND shapes on met5, 40 VPWR shapes on met5, 36 north met2, 66 south met2, 128 west met3); 4423.36 x 1115.2 um; met1, met2, met3, met4 blocked over the block

``make check-handoff-arcs`` failed in each model on one port::

   views/albatross.ss_100C_1v60.lib: scan_in[7] has no hold_rising arc to core_clk

The layout predates the rebalanced chains: its chain 7 holds the axil_clk
registers, so the model gives ``scan_in[7]`` a hold check against axil_clk,
while the constraints in the tree time every scan input on core_clk. With
the functional constraints of the layout's own commit (0bb4636) written
through the same session, all three models passed, for example::

   PASS port arcs views/albatross.ss_100C_1v60.lib: cell albatross, 230 pins: 1 asynchronous, bounded against axil_clk, 1 asynchronous, bounded against core_clk, 2 clock, 85 clocked by axil_clk, 109 clocked by core_clk, 8 held at its gate by the mode's case analysis, 2 held by case analysis, 22 read by nothing

``make check-handoff-equivalence`` proved the netlist with supply pins equal
to the RTL of commit 0bb4636 with scan_en at 0 (exit 0, 14 s), after
``scripts/proof_netlist.py --drop-supplies`` took off the two supply ports
and 120,488 supply connections. The proof's inner stages came from a
synthesis of that RTL whose netlist equals the layout's byte for byte, since
the copy of the layout had none. ``make check-handoff-no512`` passed on 64
files, the hand-off folder and views/ among them.

Each check on a bad input
-------------------------

``make handoff-faults`` plants one fault for each check and passes only when
each check fails for that reason (53 s)::

   s_tile_tdata[8] misses its setup budget at ss_100C_1v60 by 3.465 ns
   FAIL read-back: 1 faults
   .../dropped_arc/albatross.ff_n40C_1v95.lib: s_tile_tvalid has no hold_rising arc to core_clk
   m_res_tvalid lies on the north edge, not the south
   found .../wide_macro/synth.v:381831: sky130_sram_2kbyte_1rw1r_32x512_8 \u_mem_tb0/u_macro  (.din0({net5877,
   equivalence: exit 1

=================== ======================================================= ====== ======
Check               Bad input                                               Good   Bad
=================== ======================================================= ====== ======
read-back           setup arcs of ``s_tile_tdata[8]`` 8 ns later (ss)       PASS   FAIL
port arcs           hold arc of ``s_tile_tvalid`` dropped (ff)              PASS\* FAIL
abstract pins       ``m_res_tvalid`` mirrored to the north edge             PASS   FAIL
no 512x32           ``u_mem_tb0/u_macro`` a 32x512 macro in the netlist     PASS   FAIL
equivalence         gate ``_20749_`` an or2 in place of an and2             PASS   FAIL
=================== ======================================================= ====== ======

\* with the layout's own constraints, as above.

The equivalence fault runs the proof through a second make call, which finds
the target only once the Makefile includes handoff.mk.

Not checked
-----------

The typical model is checked for its arcs alone and read back at no corner,
and the shift-mode SDC is written and read but times no check. The abstract
was placed in the top but not routed to, so no router has judged its pins
against the full obstructions of met1 to met4.
