Release 2.1
===========

Release 2.1 was built and judged from a clean clone of commit 33566a8, with
an empty build folder and an empty home folder, by

::

   make release SIGNOFF_FLAGS=--record

which built the layout from the RTL, ran the whole sign-off with
``--record`` and the project's own checks, built the hand-off views and ran
sign-off again with its release bars, on eight threads. It started at
Thu Dec 24 05:45:53 UTC 2026 and ended at Thu Dec 24 07:09:00 UTC 2026 with status 0. The record that the run
wrote is runs/signoff.csv. Later commits change documents and that record
only.

An earlier release run, on commit f1a3890 (started 05:11:01, ended
06:36:42 UTC), built the same layout (its routed DEF has the same SHA-256)
and passed both sign-off runs, but its no-512 check failed on its own input:
it read ``$(MACRO_LIB),u_rev_3`` from the recipe of the revision check's
fault, where a comma of the fault's expected message followed the library
path, as a library file that was missing. The ``checks`` target stops at
its first failure, so that run also skipped the transpose, pair cycles and
four-state checks. Commit 4c8a1d7 moved the command into a variable, and
the run above is the release run.

Verdicts
--------

::

   SIGNOFF PASS albatross: 31 passed; not applicable: frozen, levels, record
   SIGNOFF PASS albatross: 32 passed; not applicable: frozen, levels

   PASS  goals        4 of 4 items passed
   PASS  faults       3 of 3 items passed
   PASS  rebuilt      4 of 4 items passed

The project's own checks in the same run::

   PASS no 512x32: 0 references in 91 files
   PASS transpose read: 4 register stages from column address to FFT input (limit 4)
   PASS pair cycles: 11642, as specified, limit 15000
   PASS four-state reset: 12273 core cycles checked, 0 unknown outputs, 0 of 10995 FFT input points unknown, seed 1
   14 passed, 0 failed           (floorplan check)
   PASS read-back: 208 ports ... every budget met, the flat timing within 20 ps of sign-off on each port's own worst path
   PASS abstract views/albatross.lef: 232 pins equal the netlist's ports and the layout's pins
   PASS no 512x32: 0 references in 133 files
   PASS clock and reset trees: every figure met or pending (build/trees/albatross)
   PASS (inter-clock hold at ff, bound 0 under 0.15 ns of uncertainty)
   160 passed, 0 failed          (four-state RTL, seeds 1 to 40 of each reset test)
   300 passed, 0 failed          (two-state reset_min, starts 1 to 300)
   16 passed, 0 failed           (four-state netlist, seeds 7, 18, 25, 35)
   BENCH FAIL reset_min: record 0 (the planted gate reset fault, expected to fail)
   PASS reset power: 30.089 mW, bound 35.0 mW
   PASS gate checks: setup and hold at the enable of 4 unit and 14 macro port clock gates, func and shift at ss_100C_1v60 and ff_n40C_1v95
   PASS: scan shift of 8 chains
   PASS abstract: outline 4423.36 x 1115.2 um and 232 pins (168 west, 40 east, 66 south, 36 north) as in tests/cases/release_1_2/albatross.lef
   7 passed, 0 failed            (spare check on the routed layout)
   PASS revision 0x01: 8 tie cells, each net loaded and read into its rdata_q bit

Spares on the routed layout::

   spares: 63 groups of 13 cells added
   PASS  groups, 44 to 64: 63 groups
   PASS  inputs on the group's own tie nets (flop RESET_B high; D, SCD and SCE low), outputs open: 63 groups
   PASS  spare flop clocks ... 17 flops beyond 25 um, 2582 um in all
   PASS  a complete group within 250 um of every logic cell: worst 246.4 um from rebuffer7505 (sky130_fd_sc_hd__buf_2 at 2980.8, 724.9) to group 40; 0 of 30334 logic cells beyond

Figures
-------

::

   power_mw 97.36    macro_power_mw 63.87    clock_power_mw 9.745
   setup +1.026 ns (func, ss), +6.892 ns (shift, ss)    hold +0.142 ns (ff)
   inter-clock hold at ff: +0.197 ns (axil_clk to core_clk), +0.200 ns (core_clk to axil_clk), under 0.15 ns
   IR drop 0.54% VGND, 0.50% VPWR    DRC 0    LVS clean    antenna 0
   coverage 94.8% lines, 90.6% branches    mutants 28 of 30, 17 of 20
   cells 22,869 synthesized, 31,433 placed    utilization 48.1%
   read-back: flat timing within 1 ps (ss), 18 ps (tt), 14 ps (ff) of sign-off

The clock and reset figures::

   gate_depth             5       cells  <= 8            met
   core_sink_depth        11      cells  <= 12           met
   core_mean              3.385   ns     <= 3.3          pending
   core_spread            0.331   ns     <= 0.25         pending
   core_spread_sram       0.362   ns     <= 0.3          pending  with 14 gated SRAM clock pins
   gap_ss                 +0.041  ns     |value| <= 0.1  met
   gap_ff                 -0.019  ns     |value| <= 0.1  met
   reset_depth            9       cells  <= 16           met
   reset_delay            4.139   ns     <= 5            met
   reset_assert_slack     1.195   ns     >= 0            met
   tree_power             9.745   mW     < 9.823         met
   tree_power_spares      0.137   mW     -               -        63 spare flops, 6 leaves of spares alone (estimate)
   sram_held_latest       3.647   ns     -               -        6 held-off SRAM clock pins, u_mem_tb3/u_macro/clk1

The three pending rows stand in signoff/pending with their causes.

Not run
-------

No crosstalk analysis was run. Power is vectorless for the held reset and
rests on the macro's typical-only Liberty throughout. The metal-only
rehearsal is a scratch build and not part of this run
(runs/metal_rehearsal.rst).
