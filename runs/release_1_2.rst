Release 1.2
===========

Release 1.2 was built and judged from a clean clone of commit 3f95b01, with
an empty build folder and an empty home folder, by

::

   make release SIGNOFF_FLAGS=--record

which runs ``make signoff`` on both levels and then, for each level, ``make
handoff`` and ``signoff run signoff/LEVEL.toml --release``, all on eight
threads. ``make signoff`` builds release 1.1's layout (``albatross``) from
synthesis to GDS, then the ECO's level (``albatross_eco1``): the patched RTL
and its synthesis, the ECO on release 1.1's routed database, the GDS and the
hand-off views. It runs the whole sign-off of each level with ``--record``
and the project's own checks on each, the clock and reset figures among them
(R6-5). The whole release took 118 minutes. The clone wrote the same
synthesized netlists and the same routed DEFs, byte for byte, as the build in
the working tree, for both levels. The commits after 3f95b01 change documents
and the picture only. The record that the run wrote is runs/signoff.csv.

The first attempt on commit 0556bb3 stopped at the ECO's sign-off: from an
empty build folder nothing had built the ECO's synthesized netlist and
patched design description, which the layout does not need but sign-off
reads. Commit 3f95b01 makes each level's sign-off build its netlist, and the
run above started again from an empty folder.

Verdicts
--------

The whole sign-off of each level, with ``--record``::

   SIGNOFF PASS albatross: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS albatross-eco1: 32 passed; not applicable: levels, record

and with the release bars::

   SIGNOFF PASS albatross: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS albatross-eco1: 33 passed; not applicable: levels

Lines of the ECO's sign-off::

   PASS  frozen       6 of 6 items passed, 249 s
   PASS  equiv        6 of 6 items passed, 83 s
   PASS  bench        15 of 15 items passed, 195 s
   PASS  slack        45 of 45 items passed, 271 s
   PASS  mutants      2 of 2 items passed, 455 s
   PASS  drc          3 of 3 items passed, 1180 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       2 of 2 items passed, 60 s

The project's own checks on the ECO's level, in the same ``make signoff``::

   PASS no 512x32: 0 references in 84 files
   PASS transpose read: 4 register stages from column address to FFT input (limit 4)
   PASS pair cycles: 11642, as specified, limit 15000
   PASS four-state reset: 12273 core cycles checked, 0 unknown outputs, 0 of 10995 FFT input points unknown, seed 1
   ff_n40C_1v95: trees +0.100 ns apart (at most 0.200)
   ss_100C_1v60: trees +0.116 ns apart (at most 0.200)
   PASS read-back: 208 ports of the tile input, result output and AXI4-Lite timed at ff_n40C_1v95, ss_100C_1v60, tt_025C_1v80; every budget met, the flat timing within 20 ps of sign-off on each port's own worst path, the top at most 100 ps above the flat timing and sign-off
   equivalence: exit 0
   PASS clock and reset trees: every figure met or pending (build/trees/albatross_eco1)
   func   axil_clk -> core_clk         136     0    0.1414  u_tile_in/ref_valid_q$_DFFE_PP0P_/D <- u_regs/command_q[1]$_DFF_PP0_/Q
   shift  axil_clk -> core_clk         136     0    0.1414  u_tile_in/ref_valid_q$_DFFE_PP0P_/D <- u_regs/command_q[1]$_DFF_PP0_/Q
   Worst hold of the block by sign-off's sta.tsv: func 0.0422 ns, shift 0.0422 ns
   160 passed, 0 failed          (four-state RTL, seeds 1 to 40 of each reset test)
   300 passed, 0 failed          (two-state reset_min, starts 1 to 300)
   16 passed, 0 failed           (four-state netlist, seeds 7, 18, 25, 35)
   BENCH FAIL reset_min: record 0: expected 2f2337a0000f0400, received 06ad08b8000e03fc (time 159481000, core cycle 11960)
   Total                  39.333       57.858      +18.525
   PASS gate checks: setup and hold at the enable of 4 clock gates, func and shift at ss_100C_1v60 and ff_n40C_1v95
   PASS: scan shift of 8 chains in 5 s

The BENCH FAIL line is the planted gate fault, which ``make eco1-faults``
expects to fail. The hand-off read-back holds the flat timing within 16 ps
of sign-off at ss, 8 ps at tt and 14 ps at ff (R6-4). The congestion maps of
``make eco1-congestion`` gave 147 gcells over capacity on release 1.1's
layout and 153 on the ECO's, in the same regions (runs/eco1.rst). The
release 1.1 level's own checks passed as in its own release, with the
read-back now at all three corners.

Figures
-------

===================================== ============= =============
Figure                                Release 1.1   Release 1.2
===================================== ============= =============
setup, func at ss                     +0.496 ns     +0.496 ns
setup, shift at ss                    +7.624 ns     +6.893 ns
hold, worst of the block              +0.035 ns     +0.042 ns
hold between the clocks at ff         +0.035 ns     +0.141 ns
gate enables, worst setup / hold      --            +5.953 / +0.946 ns
placed cells                          30,442        30,454
cell area                             348,365 um2   348,465 um2
power on the workload                 121.5 mW      121.6 mW
power with the core reset held (tt)   39.3 mW       57.9 mW
clock tree power                      9.304 mW      9.306 mW
IR drop                               0.680%        0.680%
cycles a pair                         11,642        11,642
cells added, removed, nets rerouted   --            12, 0, 41
===================================== ============= =============

Release 1.1's figures are those of its own release run, except the power
with the reset held, which ``make reset-power`` gives for its gates closed
on the ECO's layout. Every clock and reset figure of the plan was measured in
this run and met (gate depth 5, register depth 11, mean 3.167 ns, spread
0.182 ns, gaps -0.064 and -0.055 ns, reset 7 cells and 4.213 ns, reset
assertion +1.163 ns, tree power 9.306 mW).

Survivors of sign-off's mutant draw on the ECO's RTL are the three of release
1.1 and two in the new OR terms (runs/mutant_survivors.rst).

What was not run
----------------

Crosstalk is not analysed. The ECO's power with the reset held is a
vectorless estimate. The release 1.1 level's RTL was not run again from
random starts; its pending row stands as it was.
