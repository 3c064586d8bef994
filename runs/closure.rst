Closure of the layout with balanced scan chains
===============================================

This record covers the layout that release 1.0 signs off: the outline fixed
in the floorplan settings, the eight scan chains balanced across both clocks
with a lockup latch, drivers at every SRAM input, and an ECO stage that
takes its diodes from an antenna check and balances the clock trees on
extracted wires. The flow runs from synthesis to GDS in about five minutes
on eight threads, so each fix below was judged on a whole routed layout and
the quick sign-off checks, and every layout went through a whole sign-off
run.

Runs
----

Run 1, balanced chains. The stitch put 689 to 695 flops on each chain, and
the layout routed with no overflow and no DRC marker from the router.
Sign-off failed the antenna check on four gate pins, 2 to 4% over the met4
side-area rule, where the router's own check found none::

   fail nets: 4 nets break an antenna rule: net1453 on met4 at remap7709/A1_N (ratio 4282.67, at most 4199.48), net1840 on met4 at remap7703/A1_N (ratio 4227.68, at most 4199.48), net8007 on met4 at u_tile_in/beat_data_q[22]$_DFF_P_/D (ratio 3056.81, at most 2952.08) and 1 more

The project's floorplan check also failed, since it still traced chains that
change no clock; it now passes through the lockup latch.

Run 2, diodes by ECO. A list of these four pins with three diodes each went
to the ECO stage. Routed again from scratch, two of the nets came back with
more met4 than the diodes allowed for (ratio 7,234 against 4,721). Nets that
only gain diodes now keep their wires, and the whole sign-off run passed
(30 checks). The project's port clock check failed: the axil_clk tree
arrived 0.514 ns after the core_clk tree at ss.

Run 3, trees balanced on extracted wires. The clock tree stage balances the
two trees on placement estimates, which read the 19-level core tree about
0.35 ns slower than extraction does. The ECO now takes delay cells out of
the later tree's root until the means are within 0.1 ns at ss (three here),
and routes the root nets again. Sign-off passed, with the worst hold slack
at ff up from 0.050 to 0.080 ns.

The core tree of this layout is deeper than that of the first signed-off
layout (19 levels and 4.9 ns at ss by the tree builder's estimate, against
15 levels and 3.3 ns). Clock trees built on placements of the old and the
new stitch, with four threads, gave 3.23 to 3.34 ns for the old stitch,
3.78 to 3.88 ns for the new stitch without the lockup latch and 4.51 to
4.58 ns with the latch hung on the axil_clk tree, so the depth follows the
placement that the stitch leads to rather than the latch itself. Setup and
hold are met with the deeper tree, and the port budgets follow the mean
arrival, so we kept it.

Run 4, drivers at the SRAM inputs and diodes from an antenna check. The
transition report below showed 0.554 ns at the data inputs and about 0.45 ns
at the chip selects and write enables. They now get a buf_4 at the pin, as
the address and mask pins get a buf_8. The hand-written diode list named
cells of run 1 and stopped the ECO on the new layout, so the flow now checks
the routed DEF with OpenROAD's antenna check, read with the LEFs that
sign-off reads, and derives the diodes from it (scripts/antenna_diodes.py);
on the run 1 layout it lists the same four pins as sign-off. Sign-off's
extraction then found one tile input net at 0.7986 ns against the 0.75 ns
limit, a buf_2 driving a clkinv_16 load gate of the antenna repair, which
the flow's extraction put under the limit; the ECO now runs repair_design
with a 10% margin, which resized the driver. The whole run failed DRC with
five npc.2 markers, each an and2_0 abutting a decap cell that the fill step
had placed in its padded site, and the record check on excepted endpoints
(1,212 against 1,210 recorded).

Run 5, fill beside padded cells. Decap cells beside a padded master are
replaced by plain fill cells (108 in the ECO).

Signed-off layout
-----------------

The release run on commit ba889ce (runs/release_1_0.rst) rebuilt this layout from a clean
checkout, and its routed DEF equals the one built in the working tree byte
for byte. The tables below come from that run's sign-off reports, by
``make closure CLOSURE_SIGNOFF=<the run's sign-off folder>``
(scripts/closure_paths.py and scripts/sram_pin_slew.py).

Sign-off times the two clock paths of a check at opposite extremes, for
setup the launch late and the capture early and for hold the reverse, also
along the buffers they share. The shared part cannot be both at once, so
sign-off gives that pessimism back on the capture side as a credit (the
"clock reconvergence pessimism" line of each path). The path tables list the
credit beside the two latencies. The net skew is the launch latency less the
capture latency for setup, and the capture latency less the launch latency
for hold, in both cases less the credit, so a positive skew costs slack. It
is worked from the reports' four-digit times and can differ by 0.001 ns from
the rounded columns beside it.

The worst setup paths in ``func`` are the resampler's coordinate multiplier
and interpolator and the FFT's twiddle multiply, 16 to 20 cells of logic in
one cycle. Their launch latency is 0.37 to 0.39 ns above their capture
latency, but sign-off credits 0.32 to 0.35 ns of that back, so in net the
launching flop's clock is only 0.03 to 0.07 ns later than the capturing
one's. On the worst path, launch 3.996 ns and capture 3.625 ns less a credit
of 0.336 ns leave a net skew of 0.035 ns. In ``shift`` the worst are the
core reset port through the test-mode bypass to the asynchronous sets of
the transpose buffer's chip select and write enable registers, bounded at
12 ns and carried by a chain of about 56 repeaters across the strip. The
worst hold paths, the same in both modes, are the scan data inputs of the
FFT's input registers, one cell behind the sequencer's source registers.
There the capture latency is 0.18 to 0.19 ns above the launch latency, and
less the credit of 0.068 ns the capturing flop's clock is about 0.12 ns
later in net, which is still more than half of the 0.20 ns data path.

.. list-table:: Worst setup paths, mode func, ss_100C_1v60
   :header-rows: 1

   * - Slack (ns)
     - Startpoint
     - Endpoint
     - Group / check
     - Launch latency (ns)
     - Capture latency (ns)
     - Pessimism credit (ns)
     - Net skew (ns)
     - Cell arcs (ns)
     - Wires (ns)
     - Cells
     - Limited by
   * - 0.482
     - ``u_resamp/u_coord/u_mul_ac_x/carry_q[1]$_DFF_P_``
     - ``u_resamp/u_coord/u_mul_ac_x/product[19]$_DFF_P_/D``
     - core_clk / setup
     - 3.996
     - 3.625
     - 0.336
     - 0.035
     - 11.975
     - 0.000
     - 22
     - logic depth of 20 cells and 1 repeater
   * - 0.538
     - ``u_resamp/u_interp/q00_q[3][0]$_DFF_P_``
     - ``u_resamp/u_interp/top_row_q[1][21]$_DFF_P_/D``
     - core_clk / setup
     - 4.019
     - 3.631
     - 0.336
     - 0.052
     - 11.901
     - 0.000
     - 17
     - logic depth of 16 cells and 0 repeaters
   * - 0.564
     - ``u_fft/u_twiddle/u_im_cosine/product[14]$_DFF_P_``
     - ``u_fft/u_twiddle/out_im[15]$_DFF_P_/D``
     - core_clk / setup
     - 3.972
     - 3.581
     - 0.323
     - 0.068
     - 11.848
     - 0.000
     - 21
     - logic depth of 17 cells and 3 repeaters
   * - 0.573
     - ``u_resamp/q11_q[0]$_DFF_P_``
     - ``u_resamp/u_interp/bottom_step_q[15]$_DFF_P_/D``
     - core_clk / setup
     - 4.020
     - 3.632
     - 0.354
     - 0.034
     - 11.885
     - 0.000
     - 18
     - logic depth of 16 cells and 1 repeater
   * - 0.617
     - ``u_resamp/u_interp/q00_q[3][0]$_DFF_P_``
     - ``u_resamp/u_interp/top_row_q[1][20]$_DFF_P_/D``
     - core_clk / setup
     - 4.019
     - 3.631
     - 0.336
     - 0.053
     - 11.809
     - 0.000
     - 16
     - logic depth of 15 cells and 0 repeaters

/var/cache/albatross-release/build/signoff/albatross/timing/func/ss_100C_1v60/setup.rpt holds 20 paths in 4 path groups (asynchronous, axil_clk, core_clk, path delay), to 20 distinct endpoint pins.
Each path group lists an endpoint once.
The credit is the clock reconvergence pessimism that sign-off removes, and the net skew is the launch latency less the capture latency less the credit, so a positive skew takes slack away.
The report lists no input pins along the data path, so each cell arc figure includes the wire ahead of that cell, and the wire figure is the last wire, into the endpoint, alone.

.. list-table:: Worst setup paths, mode shift, ss_100C_1v60
   :header-rows: 1

   * - Slack (ns)
     - Startpoint
     - Endpoint
     - Group / check
     - Launch latency (ns)
     - Capture latency (ns)
     - Pessimism credit (ns)
     - Net skew (ns)
     - Cell arcs (ns)
     - Wires (ns)
     - Cells
     - Limited by
   * - 0.592
     - ``core_rst_n``
     - ``u_mem_tb1/web0_q$_DFF_PP1_/SET_B``
     - path delay / max_delay, recovery
     - none
     - none
     - none
     - none
     - 11.709
     - 0.006
     - 59
     - recovery check on an asynchronous set/reset, buffer chain of 56 repeaters on a long net
   * - 0.598
     - ``core_rst_n``
     - ``u_mem_tb1/csb0_q$_DFF_PP1_/SET_B``
     - path delay / max_delay, recovery
     - none
     - none
     - none
     - none
     - 11.709
     - 0.006
     - 59
     - recovery check on an asynchronous set/reset, buffer chain of 56 repeaters on a long net
   * - 0.680
     - ``core_rst_n``
     - ``u_mem_tb1/read0_latched_q$_DFF_PP0_/RESET_B``
     - path delay / max_delay, recovery
     - none
     - none
     - none
     - none
     - 11.709
     - 0.006
     - 59
     - recovery check on an asynchronous set/reset, buffer chain of 56 repeaters on a long net
   * - 0.687
     - ``core_rst_n``
     - ``u_mem_tb3/read0_latched_q$_DFF_PP0_/RESET_B``
     - path delay / max_delay, recovery
     - none
     - none
     - none
     - none
     - 11.709
     - 0.005
     - 59
     - recovery check on an asynchronous set/reset, buffer chain of 56 repeaters on a long net
   * - 1.023
     - ``core_rst_n``
     - ``u_mem_tb3/web0_q$_DFF_PP1_/SET_B``
     - path delay / max_delay, recovery
     - none
     - none
     - none
     - none
     - 11.298
     - 0.000
     - 57
     - recovery check on an asynchronous set/reset, buffer chain of 54 repeaters on a long net

/var/cache/albatross-release/build/signoff/albatross/timing/shift/ss_100C_1v60/setup.rpt holds 15 paths in 3 path groups (axil_clk, core_clk, path delay), to 15 distinct endpoint pins.
Each path group lists an endpoint once.
The report lists no input pins along the data path, so each cell arc figure includes the wire ahead of that cell, and the wire figure is the last wire, into the endpoint, alone.

.. list-table:: Worst hold paths, mode func, ff_n40C_1v95
   :header-rows: 1

   * - Slack (ns)
     - Startpoint
     - Endpoint
     - Group / check
     - Launch latency (ns)
     - Capture latency (ns)
     - Pessimism credit (ns)
     - Net skew (ns)
     - Cell arcs (ns)
     - Wires (ns)
     - Cells
     - Limited by
   * - 0.083
     - ``u_seq/u_source/fft_in_re[5]$_DFF_P_``
     - ``u_fft/x_re_q[5]$_DFF_P_/SCD``
     - core_clk / hold
     - 1.354
     - 1.546
     - 0.068
     - 0.125
     - 0.196
     - 0.000
     - 1
     - clock skew of 0.125 ns
   * - 0.083
     - ``u_seq/u_source/fft_in_re[9]$_DFF_P_``
     - ``u_fft/x_re_q[9]$_DFF_P_/SCD``
     - core_clk / hold
     - 1.354
     - 1.542
     - 0.068
     - 0.120
     - 0.192
     - 0.000
     - 1
     - clock skew of 0.120 ns
   * - 0.084
     - ``u_seq/u_source/fft_in_re[7]$_DFF_P_``
     - ``u_fft/x_re_q[7]$_DFF_P_/SCD``
     - core_clk / hold
     - 1.354
     - 1.543
     - 0.068
     - 0.121
     - 0.194
     - 0.000
     - 1
     - clock skew of 0.121 ns
   * - 0.087
     - ``u_seq/u_source/fft_in_re[14]$_DFF_P_``
     - ``u_fft/x_re_q[14]$_DFF_P_/SCD``
     - core_clk / hold
     - 1.359
     - 1.542
     - 0.068
     - 0.116
     - 0.192
     - 0.000
     - 1
     - clock skew of 0.116 ns
   * - 0.087
     - ``u_seq/u_source/fft_in_re[8]$_DFF_P_``
     - ``u_fft/x_re_q[8]$_DFF_P_/SCD``
     - core_clk / hold
     - 1.358
     - 1.544
     - 0.068
     - 0.119
     - 0.195
     - 0.000
     - 1
     - clock skew of 0.119 ns

/var/cache/albatross-release/build/signoff/albatross/timing/func/ff_n40C_1v95/hold.rpt holds 15 paths in 3 path groups (asynchronous, axil_clk, core_clk), to 15 distinct endpoint pins.
Each path group lists an endpoint once.
The credit is the clock reconvergence pessimism that sign-off removes, and the net skew is the capture latency less the launch latency less the credit, so a positive skew takes slack away.
The report lists no input pins along the data path, so each cell arc figure includes the wire ahead of that cell, and the wire figure is the last wire, into the endpoint, alone.

.. list-table:: Worst hold paths, mode shift, ff_n40C_1v95
   :header-rows: 1

   * - Slack (ns)
     - Startpoint
     - Endpoint
     - Group / check
     - Launch latency (ns)
     - Capture latency (ns)
     - Pessimism credit (ns)
     - Net skew (ns)
     - Cell arcs (ns)
     - Wires (ns)
     - Cells
     - Limited by
   * - 0.083
     - ``u_seq/u_source/fft_in_re[5]$_DFF_P_``
     - ``u_fft/x_re_q[5]$_DFF_P_/SCD``
     - core_clk / hold
     - 1.354
     - 1.546
     - 0.068
     - 0.125
     - 0.196
     - 0.000
     - 1
     - clock skew of 0.125 ns
   * - 0.083
     - ``u_seq/u_source/fft_in_re[9]$_DFF_P_``
     - ``u_fft/x_re_q[9]$_DFF_P_/SCD``
     - core_clk / hold
     - 1.354
     - 1.542
     - 0.068
     - 0.120
     - 0.192
     - 0.000
     - 1
     - clock skew of 0.120 ns
   * - 0.084
     - ``u_seq/u_source/fft_in_re[7]$_DFF_P_``
     - ``u_fft/x_re_q[7]$_DFF_P_/SCD``
     - core_clk / hold
     - 1.354
     - 1.543
     - 0.068
     - 0.121
     - 0.194
     - 0.000
     - 1
     - clock skew of 0.121 ns
   * - 0.087
     - ``u_seq/u_source/fft_in_re[14]$_DFF_P_``
     - ``u_fft/x_re_q[14]$_DFF_P_/SCD``
     - core_clk / hold
     - 1.359
     - 1.542
     - 0.068
     - 0.116
     - 0.192
     - 0.000
     - 1
     - clock skew of 0.116 ns
   * - 0.087
     - ``u_seq/u_source/fft_in_re[8]$_DFF_P_``
     - ``u_fft/x_re_q[8]$_DFF_P_/SCD``
     - core_clk / hold
     - 1.358
     - 1.544
     - 0.068
     - 0.119
     - 0.195
     - 0.000
     - 1
     - clock skew of 0.119 ns

/var/cache/albatross-release/build/signoff/albatross/timing/shift/ff_n40C_1v95/hold.rpt holds 10 paths in 2 path groups (axil_clk, core_clk), to 10 distinct endpoint pins.
Each path group lists an endpoint once.
The credit is the clock reconvergence pessimism that sign-off removes, and the net skew is the capture latency less the launch latency less the credit, so a positive skew takes slack away.
The report lists no input pins along the data path, so each cell arc figure includes the wire ahead of that cell, and the wire figure is the last wire, into the endpoint, alone.

The sign-off reports list input pins of the data path only at the endpoint,
so each cell figure includes the wire into that cell.

SRAM input transitions
----------------------

Every table of the macro's Liberty that has an input transition as an axis
ends at 40 ps, and every table is constant along that axis. With the
drivers at the pins, the address and mask inputs see about 70 ps and the
data, chip select and write enable inputs about 90 ps at ss, on sign-off's
extracted wires; the clock pins see 0.16 ns from the tree. Every figure that
sign-off gives through the SRAMs is therefore an estimate at a transition
beyond the tables, with the table's edge value standing in. Before the data
input drivers, ``din0`` saw 0.554 ns and ``csb0`` 0.454 ns.

.. list-table:: Worst transition at the SRAM input pins against the Liberty tables
   :header-rows: 1

   * - Class
     - Switching
     - Worst (ns)
     - At
     - Tables cover (ns)
     - Values along the axis
     - Worst figure
     - max_transition (ns)
     - Worst within it
   * - ``addr0``
     - 80 of 80
     - 0.0704
     - ``u_mem_mag1/u_macro/addr0[0]``
     - 0.00125 to 0.04
     - constant
     - outside, extrapolated
     - 0.04 (bus)
     - no, 0.0304 over
   * - ``addr1``
     - 32 of 80
     - 0.0704
     - ``u_mem_pix0/u_macro/addr1[6]``
     - 0.00125 to 0.04
     - constant
     - outside, extrapolated
     - 0.04 (bus)
     - no, 0.0304 over
   * - ``wmask0``
     - 40 of 40
     - 0.0694
     - ``u_mem_mag0/u_macro/wmask0[3]``
     - 0.00125 to 0.04
     - constant
     - outside, extrapolated
     - 0.04 (bus)
     - no, 0.0294 over
   * - ``din0``
     - 320 of 320
     - 0.0939
     - ``u_mem_tb0/u_macro/din0[19]``
     - 0.00125 to 0.04
     - constant
     - outside, extrapolated
     - 0.5 (library default)
     - yes
   * - ``csb0``
     - 10 of 10
     - 0.0860
     - ``u_mem_mag1/u_macro/csb0``
     - 0.00125 to 0.04
     - constant
     - outside, extrapolated
     - 0.5 (library default)
     - yes
   * - ``csb1``
     - 4 of 10
     - 0.0907
     - ``u_mem_pix0/u_macro/csb1``
     - 0.00125 to 0.04
     - constant
     - outside, extrapolated
     - 0.5 (library default)
     - yes
   * - ``web0``
     - 10 of 10
     - 0.0872
     - ``u_mem_mag1/u_macro/web0``
     - 0.00125 to 0.04
     - constant
     - outside, extrapolated
     - 0.5 (library default)
     - yes
   * - ``clk0``
     - 10 of 10
     - 0.1633
     - ``u_mem_mag0/u_macro/clk0``
     - 0.00125 to 0.04
     - constant
     - outside, extrapolated
     - 0.5 (library default)
     - yes
   * - ``clk1``
     - 10 of 10
     - 0.1643
     - ``u_mem_tb1/u_macro/clk1``
     - 0.00125 to 0.04
     - constant
     - outside, extrapolated
     - 0.5 (library default)
     - yes

Read: layout build/albatross/final.def, parasitics /var/cache/albatross-release/build/signoff/albatross/parasitics/ss_100C_1v60.spef, constraints constraints/func.sdc.
570 input pins of 10 macros; 54 of them have no arrival in this mode (tied or held constant) and are left out of the worst figures.
The ranges are the smallest and largest transition index of 64 tables of sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib in which the pin's own or related transition is an axis.
For the 152 SRAM pins that sign-off's max_slew report lists, this session's transitions differ from sign-off's by at most 0.0001 ns.
Every one of these tables is constant along the transition axis, so a linear extrapolation gives the figure at the edge of the table.
SRAM timing through addr0, addr1, wmask0, din0, csb0, csb1, web0, clk0, clk1 is an extrapolated estimate.

Scan chains
-----------

=============== ===================================================== =======
Layout          Flops a chain (0 to 7)                                Longest
=============== ===================================================== =======
before          783, 781, 783, 783, 780, 782, 781, 64 (axil_clk)       783
release 1.0     692, 692, 692, 692, 695, 692, 693, 689                 695
=============== ===================================================== =======

The scan shift simulation passed on every chain of the routed netlist,
sign-off's ``shift`` mode passed setup and hold at ss, tt and ff, and the
equivalence proof with ``scan_en`` at 0 passed.

Pending list
------------

Before, signoff/pending held one project row: the sink's position assertion
fired in a four-state run from a random start (seed 7). After, it holds one
project row with a new cause: seed 25 of 1 to 40 fails in each four-state
reset test, because the RTL's asynchronous reset branches see no edge when
the drawn start holds the core logic reset low from time 0
(runs/four_state_seeds.rst). No sign-off check is on the list.

Not run
-------

The SRAM timing rests on the typical-only Liberty at every corner, so no
corner of the macro itself was judged. The hand-off views were read back by
a small top but no chip routed to the abstract. The clock trees' depth was
compared on four-thread runs only, and no attempt was made to bring the core
tree back to 15 levels. The pessimism credit is taken from sign-off's report
as it stands, and we did not trace where each pair of clock paths parts.
