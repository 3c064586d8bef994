Release 3.0
===========

Release 3.0 was built and judged from a clean clone of commit b3ec9f5, with
an empty build folder and an empty home folder, by

::

   make release SIGNOFF_FLAGS=--record FLOW_CPUS=0-14 FLOW_THREADS=7

which built the layout from the RTL against the 90 MHz constraints, ran the
whole sign-off of both levels (``albatross-90`` at 90 MHz and ``albatross``
at 75 MHz) side by side with ``--record``, ran the project's own checks
(the period-dependent ones at each grade against that grade's sign-off, the
others once), built the hand-off views and ran sign-off of both levels again
with their release bars. The layout was built on seven threads, as were the
trial layouts of runs/grade90.rst from run 4 on, so that the two sign-offs
share the machine's fifteen cores. It started at Thu Dec 24 16:15:26 UTC 2026 and ended at
Thu Dec 24 17:44:30 UTC 2026 with status 0. The record that the run wrote is
runs/signoff.csv, with a block of rows for each level. Later commits change
documents, the picture and that record only.

The clone's synthesized netlist, placed and routed DEFs, final netlist and
final DEF have the same SHA-256 as those of the working tree's build of the
same commit (final DEF ``87fcf64ed645…``). The merged GDS files differ,
and their layouts were not compared shape by shape here.

Verdicts
--------

::

   SIGNOFF PASS albatross-90: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS albatross: 31 passed; not applicable: frozen, levels, record
   SIGNOFF PASS albatross-90: 31 passed; not applicable: frozen, levels, faults     (release bars)
   SIGNOFF PASS albatross: 32 passed; not applicable: frozen, levels                (release bars)

   PASS  goals        4 of 4 items passed      (each level, both runs)
   PASS  rebuilt      4 of 4 items passed      (each level, both runs)
   PASS  faults       3 of 3 items passed      (albatross, both runs)
   PASS  record       16 of 16 items passed    (each level, release bars)

The project's own checks in the same run, once on the shared layout::

   PASS no 512x32: 0 references in 91 files
   PASS transpose read: 4 register stages from column address to FFT input (limit 4)
   PASS pair cycles: 11642, as specified, limit 15000
   PASS four-state reset: 12273 core cycles checked, 0 unknown outputs, 0 of 10995 FFT input points unknown, seed 1
   14 passed, 0 failed           (floorplan check)
   PASS read-back: 208 ports ... every budget met, the flat timing within 20 ps of sign-off on each port's own worst path (90 MHz)
   PASS read-back: 208 ports ... every budget met, the flat timing within 20 ps of sign-off on each port's own worst path (75 MHz)
   PASS port arcs views/albatross.{ss_100C_1v60,tt_025C_1v80,ff_n40C_1v95}.lib: cell albatross, 230 pins
   PASS abstract views/albatross.lef: 232 pins equal the netlist's ports and the layout's pins
   160 passed, 0 failed          (four-state RTL, seeds 1 to 40 of each reset test)
   300 passed, 0 failed          (two-state reset_min, starts 1 to 300)
   16 passed, 0 failed           (four-state netlist, seeds 7, 18, 25, 35)
   BENCH FAIL reset_min: record 0 (the planted gate reset fault, expected to fail)
   PASS: chain lengths 692 693 692 693 693 693 693 694, mean 692.9, longest 0.16% above it (at most 2.0%)
   PASS: scan shift of 8 chains in 6 s
   PASS abstract: outline 4423.36 x 1115.2 um and 232 pins (168 west, 40 east, 66 south, 36 north) as in tests/cases/release_1_2/albatross.lef
   7 passed, 0 failed            (spare check on the routed layout)
   PASS revision 0x01: 8 tie cells, each net loaded and read into its rdata_q bit

and at each grade::

   90 MHz                                                          75 MHz
   PASS clock and reset trees (reset assertion only)               PASS clock and reset trees: every figure met or pending
   PASS inter-clock hold at ff, bound 0 under 0.15 ns              PASS inter-clock hold at ff, bound 0 under 0.15 ns
   PASS reset power: 35.879 mW, bound 42.0 mW                      PASS reset power: 29.915 mW, bound 35.0 mW
   PASS gate checks: 4 unit and 14 macro port gates,               PASS gate checks: the same
        func and shift at ss_100C_1v60 and ff_n40C_1v95

signoff/pending is empty, so "met or pending" means met for every figure.

Spares on the routed layout::

   PASS  groups, 44 to 64: 64 groups
   PASS  spare flop clocks on a register clock net, within 25 um (Manhattan, pin to pin) of a register clock pin but
         for at most 16, 3300 um in all: worst 393.4 um, spare_30_sdfrtp_2_0 to u_mem_pix0/wmask0_q[0]$_DFFE_PP_/CLK;
         14 flops beyond 25 um, 2750 um in all
   PASS  a complete group within 250 um of every logic cell: worst 230.2 um from hold8503 (sky130_fd_sc_hd__buf_2
         at 1170.7, 471.9) to group 20; 0 of 31187 logic cells beyond

Figures
-------

::

   90 MHz: power_mw 117.10   macro_power_mw 76.62   setup +0.801 ns (func, ss)   IR 0.64% VGND, 0.58% VPWR
   75 MHz: power_mw  97.60   macro_power_mw 63.87   setup +3.023 ns (func, ss)   IR 0.54% VGND, 0.49% VPWR
   both:   setup +6.592 ns (shift, ss)   hold +0.124 ns (ff)   DRC 0   LVS clean   antenna 0
           inter-clock hold at ff: +0.202 ns (axil_clk to core_clk), +0.215 ns (core_clk to axil_clk), under 0.15 ns
           coverage 94.8% lines, 90.6% branches   mutants 28 of 30, 17 of 20
           cells 24,278 synthesized, 32,311 placed   utilization 48.2%
           read-back: flat timing within 15 ps (ss), 2 ps (tt) and 2 ps (ff) of sign-off at both grades

The clock and reset figures, on the 75 MHz level's sign-off::

   gate_depth             5       cells  <= 8            met
   core_sink_depth        11      cells  <= 12           met
   core_mean              3.200   ns     <= 3.3          met
   core_spread            0.156   ns     <= 0.25         met
   core_spread_sram       0.183   ns     <= 0.3          met     with 14 gated SRAM clock pins
   gap_ss                 -0.045  ns     |value| <= 0.1  met
   gap_ff                 -0.074  ns     |value| <= 0.1  met
   reset_depth            9       cells  <= 16           met
   reset_delay            4.421   ns     <= 5            met
   reset_assert_slack     2.247   ns     >= 0            met     m_res_tdata[10]
   tree_power             9.805   mW     < 9.823         met     540 cells, gates in
   tree_power_spares      0.107   mW     -               -       64 spare flops, 3 leaves of spares alone (estimate)

and the reset's assertion at 90 MHz, on that level's sign-off::

   reset_assert_slack     0.025   ns     >= 0            met     m_res_tdata[10]
   reset_assert_other     -2.381  ns     -               -       u_fft/u_stage_e/out_re[15]$_DFF_P_/D
   reset_assert_negative  396     pins   -               -       of 2740 register data pins

The 396 register data pins that the asserted reset reaches late at 90 MHz
belong to registers that are in reset themselves or whose datapath the
sequencer's reset flushes, as at 75 MHz (the plan, "Release 3.0"); the
reset sweeps above at 75 MHz and the bench's ``reset_min`` at each grade's
clock cover them.

Not run
-------

No crosstalk analysis was run. Power is vectorless for the held reset and
rests on the macro's typical-only Liberty throughout. The congestion
summary (runs/grade90.rst) was made on the working tree's build, whose
route stage report is that of the same layout. The reset sweeps run once,
in the simulator at the 75 MHz level's clock period; they count cycles, so
they do not depend on the grade.
