Release 3.1
===========

Release 3.1 was built and judged from a clean clone of commit 410f8c4, with
an empty build folder and an empty home folder, by

::

   make release FLOW_CPUS=0-14 FLOW_THREADS=7

which built release 3.0's layout from the RTL on seven threads, made the
metal fix on it (revision 0x02, runs/metal_fix.rst), synthesized the patched
RTL, built the hand-off views of both layouts, ran the whole sign-off of all
four levels with the release bars, the two base levels (``albatross-90``,
``albatross``) side by side and then the two fixed levels
(``albatross-90-m1``, ``albatross-m1``), and then the project's own checks
on both layouts, the period-dependent ones at each grade against that
grade's sign-off. It started at Fri Dec 25 01:14:44 UTC 2026 and ended at
Fri Dec 25 03:06:45 UTC 2026 with status 0 (1 h 52 min: the layouts, the
fix and the hand-off views were done at 01:22, the base levels' sign-offs
at 01:49, the fixed levels' at 02:18, and the own checks took the rest).

A release run with ``--release`` cannot renew runs/signoff.csv, so the
release target runs one sign-off pass with the release bars. The rows of the
fixed levels were recorded before, by sign-off's figure checks (bench, size,
placement, routing, power, slack, constrained, exceptions) with
``--record`` on the working tree's build of the same layout, and the release
run's figures lie within 2% of them (record, 16 of 16 at each level). The
base levels' rows are release 3.0's.

Two earlier release runs did not finish. The first, on commit db7e247, ran
the four sign-offs side by side and the plain pass and the release pass one
after the other. With four levels of seven threads each on fifteen cores,
the routing check's extraction ran out of memory at ``albatross-90`` (exit
-9), timed out at the other three levels, and the bench's workload run gave
no verdict within its ten minutes. That run was stopped, and the release
target was changed as above (commit 410f8c4). The second, on commit 410f8c4
as here, gave the same four verdicts as below and was cut off in the own
checks by a shutdown of the machine, which took its build folder and logs
with it. The run recorded here is the third, from the start.

The clone has no copy of the locked files beside it, so sign-off's lock
check had nothing to compare (N/A) there. ``signoff lock`` in the working
tree, on the same commit, gave ``LOCK PASS`` (0 of 4 locked files missing or
changed).

Verdicts
--------

::

   SIGNOFF PASS albatross-90: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS albatross: 31 passed; not applicable: lock, frozen, levels
   SIGNOFF PASS albatross-90-m1: 32 passed; not applicable: lock, levels
   SIGNOFF PASS albatross-m1: 32 passed; not applicable: lock, levels

   PASS  frozen       3 of 3 items passed      (each fixed level: base_layers, pins, outline)
   PASS  equiv        6 of 6 items passed      (each fixed level, against the patched RTL's synthesis)
   PASS  rtl          6 of 6 items passed      (each fixed level, against the patched RTL)
   PASS  bench        16 of 16 items passed    (each fixed level, test=pairing among its runs)
   PASS  gatesim      24 of 24 items passed    (each fixed level)
   PASS  faults       1 of 1 items passed      (each fixed level, the base sequencer planted back)
   PASS  goals        4 of 4 items passed      (each level)
   PASS  rebuilt      4 of 4 items passed      (each level)
   PASS  record       16 of 16 items passed    (each level)

The fixed level at 75 MHz, as sign-off printed it::

   PASS  frozen       3 of 3 items passed, 360 s
   PASS  bench        16 of 16 items passed, 374 s
   PASS  mutants      2 of 2 items passed, 776 s
   PASS  lvs          10 of 10 items passed, 872 s
   PASS  drc          3 of 3 items passed, 1675 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       1 of 1 items passed, 69 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_pair_cycles=11642 synth_cells=24112 die_area_um2=4.9329e+06 core_area_um2=4.8145e+06
     cell_area_um2=3.6729e+05 wire_length_um=1.6896e+06 power_mw=97.602 period_ns=13.333
     setup_slack_ns=3.0225 hold_slack_ns=0.1234 timed_endpoints=26255 exceptions=7
     excepted_endpoints=1230 max_delays_ns=12
   SIGNOFF PASS albatross-m1: 32 passed; not applicable: lock, levels

Sign-off's figures of the change, at each fixed level: 0 cells added, 0
removed, 0 moved, 0 resized, and 12 nets rerouted (the stage's 14 less the
two revision tie nets that have a single pin and no wire).

Own checks
----------

Once on release 3.0's layout::

   PASS no 512x32: 0 references in 91 files
   PASS transpose read: 4 register stages from column address to FFT input (limit 4)
   PASS pair cycles: 11642, as specified, limit 15000
   PASS four-state reset: 12273 core cycles checked, 0 unknown outputs, 0 of 10995 FFT input points unknown, seed 1
   14 passed, 0 failed           (floorplan check)
   PASS read-back: 208 ports ... every budget met, the flat timing within 20 ps of sign-off (90 MHz and 75 MHz)
   PASS port arcs views/albatross.{ss_100C_1v60,tt_025C_1v80,ff_n40C_1v95}.lib: cell albatross, 230 pins
   PASS abstract views/albatross.lef: 232 pins equal the netlist's ports and the layout's pins
   equivalence of the hand-off netlist with supply pins to the RTL: proved, exit 0
   PASS no 512x32: 0 references in 139 files
   160 passed, 0 failed          (four-state RTL, seeds 1 to 40 of each reset test)
   300 passed, 0 failed          (two-state reset_min, starts 1 to 300)
   16 passed, 0 failed           (four-state netlist, seeds 7, 18, 25, 35)
   BENCH FAIL reset_min: record 0 (the planted gate reset fault, expected to fail)
   PASS: chain lengths 692 693 692 693 693 693 693 694, mean 692.9, longest 0.16% above it (at most 2.0%)
   PASS: scan shift of 8 chains in 7 s
   PASS abstract: outline 4423.36 x 1115.2 um and 232 pins (168 west, 40 east, 66 south, 36 north) as in tests/cases/release_1_2/albatross.lef
   7 passed, 0 failed            (spare check on the routed layout)
   PASS revision 0x01: 8 tie cells, each net loaded and read into its rdata_q bit

Once on the fixed layout::

   PASS: chain lengths 692 693 692 693 693 693 693 694, mean 692.9, longest 0.16% above it (at most 2.0%)
   PASS: scan shift of 8 chains in 7 s
   PASS revision 0x02: 8 tie cells, each net loaded and read into its rdata_q bit
   7 passed, 0 failed            (spare check on the routed layout, the three spares in use from the stage's report)
   PASS read-back: 208 ports ... every budget met, the flat timing within 20 ps of sign-off (90 MHz and 75 MHz)
   PASS port arcs views/m1/albatross.{ss_100C_1v60,tt_025C_1v80,ff_n40C_1v95}.lib: cell albatross, 230 pins
   PASS abstract views/m1/albatross.lef: 232 pins equal the netlist's ports and the layout's pins
   equivalence of the hand-off netlist with supply pins to the patched RTL: proved, exit 0
   PASS no 512x32: 0 references in 125 files

The spare check on the fixed layout::

   PASS  a complete group within 250 um of every logic cell: worst 248.1 um from rebuffer7149
         (sky130_fd_sc_hd__buf_4 at 1891.5, 496.4) to group 42; 0 of 31190 logic cells beyond

At each grade of each layout::

                      albatross-90      albatross         albatross-90-m1   albatross-m1
   clock and reset    PASS (reset's     PASS, every       PASS (reset's     PASS, every
   trees              assertion only)   figure met        assertion only)   figure met
   inter-clock hold   PASS              PASS              PASS              PASS
   reset power        PASS 35.879 mW    PASS 29.915 mW    PASS 35.880 mW    PASS 29.916 mW
                      (bound 42.0)      (bound 35.0)      (bound 42.0)      (bound 35.0)
   gate checks        PASS              PASS              PASS              PASS

signoff/pending is empty, so "met or pending" in the tree check's message
means met for every figure.

Figures
-------

The clock and reset figures of the fixed layout at 75 MHz, on that level's
sign-off::

   gate_depth             5       cells  <= 8            met     u_cg_resamp/u_icg
   core_sink_depth        11      cells  <= 12           met     u_resamp/q11_q[6]$_DFF_P_/CLK
   core_mean              3.201   ns     <= 3.3          met     5541 core_clk registers
   core_spread            0.156   ns     <= 0.25         met     5541 core_clk registers
   core_spread_sram       0.183   ns     <= 0.3          met     with 14 gated SRAM clock pins
   gap_ss                 -0.045  ns     |value| <= 0.1  met     axil_clk 3.156 less core_clk 3.201
   gap_ff                 -0.074  ns     |value| <= 0.1  met     axil_clk 1.180 less core_clk 1.254
   reset_depth            9       cells  <= 16           met     u_mem_pix0/web0_q$_DFF_PP1_/SET_B
   reset_delay            4.421   ns     <= 5            met     u_seq/u_sink/polar_count_q[2]$_DFFE_PP0P_/RESET_B
   reset_assert_slack     2.281   ns     >= 0            met     m_res_tdata[10]
   tree_power             9.806   mW     < 9.823         met     540 cells, gates in
   reset_assert_other     -0.231  ns     -               -       u_seq/u_source/first_pending_q$_DFF_PP0_/D
   reset_assert_negative  7       pins   -               -       of 2740 register data pins
   tree_power_spares      0.107   mW     -               -       64 spare flops, 3 leaves of spares alone (estimate)

and the reset's assertion at 90 MHz::

   albatross-90     reset_assert_slack  0.025 ns  met   m_res_tdata[10]   396 register data pins late
   albatross-90-m1  reset_assert_slack  0.059 ns  met   m_res_tdata[10]   412 register data pins late

Inter-clock hold at ff, both modes, on the fixed layout: +0.202 ns from
axil_clk to core_clk and +0.215 ns from core_clk to axil_clk, under the
0.15 ns the project's bound adds (release 3.0: the same to 1 ps).

Hand-off read-back of both layouts at both grades: the flat timing within
15 ps (ss), 2 ps (tt) and 2 ps (ff) of sign-off on each port's own worst
path.

The register data pins reached late by the reset's assertion are listed by
the tree figure script in each level's ``ss_100C_1v60.func.late.tsv``. That
list was added after this run, in a later commit, and run by ``make
tree-figures`` on this run's sign-off folders; its figures equal the
release run's. The fix adds 16 late pins at 90 MHz (pair_count_q,
``pass_q[0]`` and ``peak_wait_q[2]`` of the sequencer) and 5 at 75 MHz
(``count_q`` and ``active_q`` of the sequencer's source, beside
``first_pending_q``, which was late in release 3.0 too),
and each of them belongs to a register that the core reset clears itself,
so what it captures then is discarded. The 244 late pins of registers
without a reset are the same in both layouts.

Builds compared
---------------

The working tree's build of the same commit, made on the same day with the
same threads (``make build/albatross/final.gds build/albatross_m1/final.gds
FLOW_THREADS=7 FLOW_CPUS=0-14``), has the same SHA-256 as the clone's for
the synthesized netlist, the final DEF of both layouts and the fixed
netlist (base DEF ``87fcf64ed645…``, fixed DEF ``be721fa3a93f…``, fixed
netlist ``a4402a45b0c2…``), as did the builds of the cut-off second run.
The merged GDS files differ in bytes, in the time stamps of their headers
among others, and the layer-by-layer XOR of each pair (``make xor-builds``)
finds no difference::

   gds_xor: build/albatross/final.gds against .../albatross-release31/repo/build/albatross/final.gds, top cell albatross, 51 layers
   PASS no layer differs
   gds_xor: build/albatross_m1/final.gds against .../albatross-release31/repo/build/albatross_m1/final.gds, top cell albatross, 51 layers
   PASS no layer differs

The fixed GDS against the base's (``make xor-m1``) differs in metal and via
layers alone: mcon, met1 to met4 and via to via3 (runs/metal_fix.rst); run
again on the working tree's build, it gave ``PASS 8 layers differ, all of
them metal or via``, and ``make xor-fault`` failed on its three planted
faults as it must.

Picture
-------

doc/figures/routed_m1.png was drawn from this run's fixed DEF by::

   PYTHONPATH=scripts CELL_LEF=... MACRO_LEF=build/albatross/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
     $PYTHON_EXE scripts/picture.py build/albatross_m1/final.def doc/figures/routed_m1.png \
     --width 1200 --trunks --mark 'spare_03_*' --spares spare_

with the cell LEF that the Makefile exports. It rings all thirteen cells of
group 03, whose three cells the fix uses.

Continuous integration
----------------------

``.ci/run`` on a clean clone of commit 410f8c4, with an empty home folder,
passed in 15 minutes 55 seconds (12 passed, 0 failed) while the release
run's own checks used two of the fifteen cores: ci-bench 296 s,
ci-bench-m1 150 s, model-tests 32 s, unit 148 s, place 81 s, equivalence 9
s, early 168 s, and the floorplan, outline and spare checks under a minute
together.

On commit fce7d1d, which adds these records and the tree figure script's
list of late pins, ``.ci/run`` on a clean clone with an empty home folder
and an otherwise idle machine passed in 14 minutes 44 seconds (12 passed, 0
failed).
