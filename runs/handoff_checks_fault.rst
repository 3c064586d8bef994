Hand-off views and their checks
===============================

``make handoff`` was developed on a copy of the routed layout that
runs/signoff_first.rst signs off, and then run on the release layout, where
sign-off's ``[[rebuilt]]`` check found the committed LEF and the three
Liberty files equal to the rebuilt ones. Its parasitics then came from the
layout tool's own extraction, which moved port paths by up to 0.22 ns against
sign-off. The hand-off now extracts the layout with OpenROAD as sign-off does,
and the read-back holds the flat timing within 20 ps of sign-off on every
port (section "Parasitics").

With two threads ``make handoff`` takes about 50 s, each corner's extraction
about 10 s of it. A second build from nothing gave every file of the
hand-off byte for byte, the SPEF files included, whose date line the build
blanks.

Parasitics
----------

The hand-off extracted each corner in the layout tool with the kit's
maximum, typical or minimum rules, and sign-off extracts the layout anew in
OpenROAD with the same rules. We compared the two SPEF files of the release
layout net by net (32,981 nets in both). Resistance agreed within a few
percent, but the layout tool's extraction gave more capacitance to ground
and less to the neighbours:

============ =============== ================ ================== ==================
Corner       Net cap, median Ground cap, sum  Coupling cap, sum  Resistance, median
============ =============== ================ ================== ==================
ss_100C_1v60 +25.6%          +29.5%           -19.2%             -3.1%
ff_n40C_1v95 +21.1%          +24.3%           -20.6%             -2.1%
============ =============== ================ ================== ==================

Figures are the layout tool's extraction against sign-off's. On the 189
nets of the compared ports the median was +10.2% at ss, from -7.6% to
+61.9%. Some nets at ss (capacitance in fF, ground and coupling in brackets):

==================== ====================== ====================== ===============
Net                  Layout tool            Sign-off               Resistance (ohm)
==================== ====================== ====================== ===============
``s_axil_rdata[27]`` 137.0 (120.9 + 16.1)   128.7 (95.2 + 33.5)    1257 / 1261
``s_axil_rdata[31]`` 74.7 (74.5 + 0.2)      64.7 (63.6 + 1.1)      666 / 667
``m_res_tdata[56]``  3.63 (1.60 + 2.03)     3.29 (1.22 + 2.07)     55.3 / 55.1
``s_tile_tdata[1]``  1.77 (1.47 + 0.31)     1.56 (1.26 + 0.30)     38.8 / 39.9
==================== ====================== ====================== ===============

The cut resistances were not the cause. Sign-off sets them before its
extraction because the technology LEF that it reads has none, and the
values equal the RESISTANCE of the cut layers in the kit's technology LEF
for sky130_fd_sc_hd (mcon 9.3, via 4.5, via2 3.41, via3 3.41, via4 0.38
ohms), which the layout tool reads too. With those set to 0 its extraction
gave the median net 36% of its resistance, so it counts them. No option of
the layout tool's extraction came near sign-off's: a context one layer deep
gave +24.0% at the median, and one of its older engines +13.1%. The
difference lies in its capacitance model.

The timer mattered as well. The read-back timed the flat column in the
layout tool, which counts an output's budget from the early arrival at the
reference register. Each port's own worst path, flat less sign-off (ns):

================== ========== =================== ======= =================== =======
Parasitics         Timer      ss_100C_1v60        >20 ps  ff_n40C_1v95        >20 ps
================== ========== =================== ======= =================== =======
layout tool's      layout     -0.217 to +0.167    337     -0.086 to +0.030    169
layout tool's      OpenROAD   -0.183 to +0.167    223     -0.025 to +0.030    13
OpenROAD's         layout     -0.168 to +0.002    205     -0.066 to +0.002    150
OpenROAD's         OpenROAD   -0.002 to +0.002    0       -0.002 to +0.002    0
================== ========== =================== ======= =================== =======

Each corner counts 372 port slacks (186 ports with paths, setup and hold).
The first row was the hand-off of release 1.0; there ``s_axil_rdata[27]``
came out 0.122 ns short at ss in setup, and ``s_axil_wvalid`` 0.183 ns short
with OpenROAD's timer (its path to ``u_regs/command_q[0]``).

So the hand-off now writes its SPEF files in OpenROAD
(``flow/albatross/extract.tcl``): it reads the kit's technology,
cell and macro LEF and the layout's DEF, stops if a cut layer from mcon to
via4 has no resistance, and extracts with the corner's rules. The three
files equal sign-off's net by net, with no difference in any net's
capacitance or resistance. The layout tool still writes the timing models,
from these files. The read-back times the hand-off netlist, constraints and
parasitics flat in OpenROAD, and sign-off's own netlist, parasitics and
constraints there too. That second timing gives each input's own worst
path, which sign-off's table lacks where another start is worse at the same
endpoint; it must agree with the table within 2 ps on every path the table
holds. The 2 ps that remain come from the register that the core_clk budgets
count from, chosen at all three corners in the hand-off and at each corner
alone in sign-off.

Each corner's views are written in a session of their own: one OpenROAD
session extracts a corner, and one layout tool session, which loads only
that corner's cell library, writes its model. The session names the cell
libraries it holds, and ``scripts/handoff_views.py`` keeps a model only where
that is the one library of its corner. The constraints' session holds all
three, which the faults below use.

Release layout
--------------

With the hand-off built as above from the release layout
(``HANDOFF_FROM=build/r10``, and ``HANDOFF_SIGNOFF`` set to sign-off's
folder of that layout) and the models rebuilt into our own folder, every
check of the views passed. The
read-back printed (differences in ns, top or flat less the other)::

   interface      corner        check ports worst top          top-flat >20 ps     flat-sign-off >20 ps      top-sign-off >20 ps listed
   AXI4-Lite      ff_n40C_1v95  hold     84    +0.118  -0.004 to +0.007      0  -0.000 to +0.000      0  -0.005 to +0.007      0     49
   AXI4-Lite      ff_n40C_1v95  setup    84   +12.342  -0.003 to +0.003      0  -0.000 to +0.000      0  -0.003 to +0.004      0     41
   AXI4-Lite      ss_100C_1v60  hold     84    +0.483  -0.017 to +0.019      0  +0.000 to +0.000      0  -0.017 to +0.019      0     51
   AXI4-Lite      ss_100C_1v60  setup    84    +8.386  -0.005 to +0.011      0  +0.000 to +0.000      0  -0.005 to +0.011      0     42
   result output  ff_n40C_1v95  hold     66    +0.263  +0.000 to +0.004      0  -0.002 to +0.002      0  -0.002 to +0.006      0     66
   result output  ff_n40C_1v95  setup    66    +6.734  -0.004 to +0.008      0  -0.002 to +0.002      0  -0.002 to +0.005      0     66
   result output  ss_100C_1v60  hold     66    +0.951  -0.003 to +0.015      0  -0.002 to +0.002      0  -0.005 to +0.017      0     66
   result output  ss_100C_1v60  setup    66    +4.931  -0.006 to +0.017      0  -0.002 to +0.002      0  -0.004 to +0.015      0     66
   tile input     ff_n40C_1v95  hold     36    +0.162  +0.001 to +0.004      0  -0.002 to +0.002      0  -0.001 to +0.006      0     36
   tile input     ff_n40C_1v95  setup    36    +5.951  -0.004 to +0.008      0  -0.002 to +0.002      0  -0.001 to +0.006      0     36
   tile input     ss_100C_1v60  hold     36    +0.648  -0.001 to +0.016      0  -0.002 to +0.002      0  -0.002 to +0.018      0     36
   tile input     ss_100C_1v60  setup    36    +3.830  -0.004 to +0.017      0  -0.002 to +0.002      0  -0.002 to +0.016      0     36
   read-back: sign-off's views timed again agree with its table within 2 ps on 685 of 685 paths
   PASS read-back: 208 ports of the tile input, result output and AXI4-Lite timed at ff_n40C_1v95, ss_100C_1v60; every budget met, the flat timing within 20 ps of sign-off on each port's own worst path, the top at most 100 ps above the flat timing and sign-off

The "listed" column counts the ports whose own worst path stands in
sign-off's table. The top, timed from the new models, lies within 20 ps of
sign-off too. ``make check-handoff`` took about 2 min with two threads, of
which the read-back took about 1 min 40 s.

The release run itself passed the earlier read-back, which compared against
sign-off's table alone and timed the flat column in the layout tool.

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
  own parasitics were not at hand to compare wire by wire then; section
  "Parasitics" gives the cause, found later on the release layout.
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
each check fails for that reason. On the first layout it took 53 s. On the
release layout with the hand-off of section "Parasitics" it passed in
3 min 8 s with two threads, the read-back's sessions included::

   s_tile_tdata[8] misses its setup budget at ss_100C_1v60 by 2.991 ns
   FAIL read-back: 1 faults
   s_axil_rdata[27] setup at ss_100C_1v60: the flat timing's +11.0713 ns lies -0.2235 ns off sign-off's +11.2948 ns
   s_axil_rdata[27] hold at ss_100C_1v60: the flat timing's +2.5804 ns lies +0.1100 ns off sign-off's +2.4704 ns
   FAIL read-back: 2 faults
   handoff_views: .../logs/sdc.func.log: the session holds the cell libraries sky130_fd_sc_hd__ff_n40C_1v95 sky130_fd_sc_hd__ss_100C_1v60 sky130_fd_sc_hd__tt_025C_1v80, not sky130_fd_sc_hd__ff_n40C_1v95 alone
   .../dropped_arc/albatross.ff_n40C_1v95.lib: s_tile_tvalid has no hold_rising arc to core_clk
   m_res_tvalid lies on the north edge, not the south
   found .../wide_macro/synth.v:382211: sky130_sram_2kbyte_1rw1r_32x512_8 \u_mem_tb0/u_macro  (.din0({u_mem_tb0_u_macro_din0_31_driven710,
   equivalence: exit 1

=================== ======================================================= ====== ======
Check               Bad input                                               Good   Bad
=================== ======================================================= ====== ======
read-back, budgets  setup arcs of ``s_tile_tdata[8]`` 8 ns later (ss)       PASS   FAIL
read-back, 20 ps    capacitance of ``s_axil_rdata[27]`` times 1.5 (ss)      PASS   FAIL
one corner          fast model from the constraints' session of 3 corners   PASS   FAIL
port arcs           hold arc of ``s_tile_tvalid`` dropped (ff)              PASS\* FAIL
abstract pins       ``m_res_tvalid`` mirrored to the north edge             PASS   FAIL
no 512x32           ``u_mem_tb0/u_macro`` a 32x512 macro in the netlist     PASS   FAIL
equivalence         gate ``_20749_`` an or2 in place of an and2             PASS   FAIL
=================== ======================================================= ====== ======

\* with the layout's own constraints on the first layout; on the release
layout with the constraints in the tree.

The equivalence fault runs the proof through a second make call, which finds
the target only once the Makefile includes handoff.mk.

The read-back's check of the second timing against sign-off's table was made
to fail once by hand, with the flat timing of the heavier ``s_axil_rdata[27]``
given in place of the second timing at ss::

   read-back: sign-off's views timed again agree with its table within 2 ps on 683 of 685 paths
   s_axil_rdata[27] setup at ss_100C_1v60: sign-off's table gives +11.2948 ns from u_regs/rdata_q[27]$_DFFE_PP0P_/Q to s_axil_rdata[27], its views timed again +11.071 ns

Not checked
-----------

The typical model and SPEF are checked for their arcs and reading alone and
read back at no corner, and the shift-mode SDC is written and read but times
no check. The abstract was placed in the top but not routed to, so no router
has judged its pins against the full obstructions of met1 to met4.

The models of section "Parasitics" were written into our own folder and not
into views/, which still holds those of the layout tool's extraction; until
they are rebuilt from the next layout, sign-off's ``[[rebuilt]]`` check
finds them unequal to a fresh hand-off. That both timers annotate the SPEF
files fully was seen by hand only: each leaves 407 drivers unannotated, of
nets with no wire (unused ports and macro outputs, tie cells), and the
read-back asserts nothing on it. ``make clock-relation`` on the new
parasitics gives 0.24 ns for axil_clk late and 0.32 ns for it early, where
the integration notes give 0.21 and 0.36 ns from the former ones.

Read-back at the typical corner
-------------------------------

The hand-off ships a SPEF file and a timing model at each of the three
corners, but the read-back timed only ss and ff. It now runs at every
corner in ``HANDOFF_CORNERS``: a top session with that corner's model, the
hand-off netlist timed flat, and sign-off's own netlist, parasitics and
constraints timed again, with the same budgets, the same 20 ps bound between
the flat timing and sign-off and the same 100 ps bound on the top. The
comparison is given the corner list and fails when a corner has no top
timing, so a corner added to the hand-off can't pass unread. The typical
model and SPEF that section "Not checked" lists as read back at no corner
are covered by this.

On the release 1.1 layout (``build/albatross``, with ``HANDOFF_SIGNOFF`` set
to sign-off's folder of the release run, whose DEF is the same byte for
byte), ``make check-handoff-readback`` passed at all three corners. Each
corner has 416 port slacks (208 ports, setup and hold). The spans are over
every port, in ns, with the count above 20 ps in brackets:

============ ========= ========= =================== =================== ===================
Corner       Worst     Worst     Top less flat       Flat less sign-off  Top less sign-off
             setup     hold
============ ========= ========= =================== =================== ===================
ss_100C_1v60 +4.301    +0.581    -0.020 to +0.044    -0.016 to +0.016    -0.019 to +0.029
                                 (36)                (0)                 (72)
tt_025C_1v80 +5.669    +0.248    -0.010 to +0.023    -0.007 to +0.007    -0.008 to +0.017
                                 (36)                (0)                 (0)
ff_n40C_1v95 +6.158    +0.116    -0.014 to +0.022    -0.014 to +0.014    -0.004 to +0.012
                                 (36)                (0)                 (0)
============ ========= ========= =================== =================== ===================

The lines of the summary at tt::

   AXI4-Lite      tt_025C_1v80  hold     84    +0.248  -0.008 to +0.009      0  +0.000 to +0.000      0  -0.008 to +0.009      0     48
   AXI4-Lite      tt_025C_1v80  setup    84   +11.167  -0.001 to +0.006      0  +0.000 to +0.000      0  -0.001 to +0.006      0     44
   result output  tt_025C_1v80  hold     66    +0.387  -0.010 to +0.023      1  -0.006 to +0.006      0  -0.005 to +0.017      0     66
   result output  tt_025C_1v80  setup    66    +6.235  +0.006 to +0.008      0  -0.007 to +0.007      0  -0.001 to +0.015      0     66
   tile input     tt_025C_1v80  hold     36    +0.256  -0.010 to +0.023     35  -0.006 to +0.006      0  -0.004 to +0.017      0     36
   tile input     tt_025C_1v80  setup    36    +5.669  +0.007 to +0.009      0  -0.006 to +0.007      0  +0.000 to +0.015      0     36
   read-back: sign-off's views timed again agree with its table within 2 ps on 1030 of 1030 paths
   PASS read-back: 208 ports of the tile input, result output and AXI4-Lite timed at ff_n40C_1v95, ss_100C_1v60, tt_025C_1v80; every budget met, the flat timing within 20 ps of sign-off on each port's own worst path, the top at most 100 ps above the flat timing and sign-off

The flat timing lies up to 16 ps off sign-off on this layout, where release
1.0 gave 2 ps. The cause is again the reference register. The hand-off SDC
picks one register for each clock at all three corners
(``u_fft/u_twiddle8/im_high_q[17]`` for core_clk), while sign-off picks one
for each corner alone, and none of its three core_clk registers is that
one. Where both pick the same register, axil_clk at ss and tt, the
AXI4-Lite ports agree to the picosecond. The top runs up to 44 ps above the
flat timing on the setup of the tile inputs and ``m_res_tready`` at ss
(``s_tile_tuser[0]``), well inside the 100 ps bound.
With two threads the read-back took 2 min 2 s, against about 1 min 40 s for
two corners.

The new fault makes the setup arcs of ``s_tile_tdata[21]`` 8 ns later in
the typical model. Only the tt top reads that model, and the port arcs check
passes it, since every arc is still there::

   tile input     tt_025C_1v80  setup    36    -1.928  -7.991 to +0.009      1  -0.006 to +0.007      0  -7.985 to +0.015      1     36
     s_tile_tdata[21] misses its setup budget at tt_025C_1v80 by 1.928 ns
   FAIL read-back: 1 faults

=================== ======================================================= ====== ======
Check               Bad input                                               Good   Bad
=================== ======================================================= ====== ======
read-back, tt       setup arcs of ``s_tile_tdata[21]`` 8 ns later (tt)      PASS   FAIL
=================== ======================================================= ====== ======

``make handoff-faults`` passed with all eight faults in 3 min 51 s with two
threads, the read-back at three corners included. That run was made in a
clean clone of the tree with these changes. In the working tree the 512x32
fault stopped early, because a new flow script not yet committed names an
environment variable that the Makefile does not set, and the no-512 check
then fails on the good views as well.
