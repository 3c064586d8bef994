Release 4.0
===========

Release 4.0 was built and judged from a clean clone of commit 796e29c,
with an empty build folder and an empty home folder, by

::

   make release FLOW_CPUS=0-14 FLOW_THREADS=7

It started at Fri Dec 25 06:48:36 UTC 2026 and ended at Fri Dec 25
08:29:30 UTC 2026 (1 h 41 min) with status 2, for the one own check named
below. The target rebuilt release 3.0's base from the RTL at seven threads
and release 3.1's fix on it, and compared them with release 3.1's
(``make check-base-repeat`` on the build folder), while it built the compact
derivative's layout on eight threads beside them. It then built the
hand-off views of the three layouts, ran the whole sign-off of the six
levels with the release bars, two at a time, the derivative's first
(``albatross-90-c`` and ``albatross-c``), then release 3.0's
(``albatross-90``, ``albatross``), then release 3.1's (``albatross-90-m1``,
``albatross-m1``), with the derivative's own checks running beside the last
four, and then the own checks of the other two layouts.

Base repeat
-----------

::

   albatross/final.def: OK
   albatross_m1/final.def: OK
   albatross_m1/final.v: OK
   base repeat: PASS, release 3.0's base and release 3.1's fix rebuilt at 7 threads equal release 3.1's

The derivative's DEF and netlist of the run have the SHA-256 8d657a7d...
and 8da603ba..., equal to those of the working tree's build that the
derivative's rows of runs/signoff.csv were recorded from.

Verdicts
--------

::

   SIGNOFF PASS albatross-90-c: 31 passed; not applicable: lock, frozen, levels
   SIGNOFF PASS albatross-c: 31 passed; not applicable: lock, frozen, levels
   SIGNOFF PASS albatross-90: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS albatross: 31 passed; not applicable: lock, frozen, levels
   SIGNOFF PASS albatross-90-m1: 32 passed; not applicable: lock, levels
   SIGNOFF PASS albatross-m1: 32 passed; not applicable: lock, levels

The clone has no copy of the locked files beside it, so sign-off's lock
check had nothing to compare there; ``signoff lock`` in the working tree
gave ``LOCK PASS`` (0 of 7 locked files missing or changed). Each level's
record check compared its main figures with runs/signoff.csv and passed
(16 of 16). The rows of runs/signoff.csv come from these runs:

====================== ====================================================================
Level                  Run whose figures runs/signoff.csv holds
====================== ====================================================================
``albatross``,         the release 3.0 run (runs/release_3_0.rst)
``albatross-90``
``albatross-m1``,      a whole sign-off with ``--record`` on the working tree's build of
``albatross-90-m1``    release 3.1's layout (runs/release_3_1.rst)
``albatross-c``,       a whole sign-off with ``--record`` on the working tree's build of the
``albatross-90-c``     derivative (runs/compact.rst), whose DEF equals this run's
====================== ====================================================================

A release run cannot renew runs/signoff.csv, so the new rows were recorded
before it.

The derivative's figures, as sign-off printed them::

   albatross-90-c: bench_pair_cycles=11642 synth_cells=24112 die_area_um2=3.9459e+06 core_area_um2=3.8468e+06
     cell_area_um2=3.6384e+05 wire_length_um=1.6324e+06 power_mw=116.38 period_ns=11.111 setup_slack_ns=0.82964
     hold_slack_ns=0.10691
   albatross-c: power_mw=96.998 period_ns=13.333 setup_slack_ns=3.0516 hold_slack_ns=0.10691, the rest as above

Own checks
----------

On release 3.0's base and release 3.1's fix every own check passed, with
the figures of release 3.1's run: the tree figures at both grades (tree
power 9.806 mW at 75 MHz on the fix, the reset's assertion +0.059 ns at 90
MHz), the inter-clock hold, the reset power (35.88 and 29.92 mW on the
base), the gate timing, the hand-off read-back at both grades, the four-state
(160 of 160) and two-state (300 of 300) sweeps and the four-state netlist
runs (16 of 16), the scan shift, the abstract, spare and revision checks.

On the derivative:

========================================== ===================================================
Check                                      Result
========================================== ===================================================
floorplan check                            14 passed: start 57.26%, placed 59.35%, logic
                                           region 739.2 um
port clocks                                trees 0.064 ns (ss) and 0.073 ns (ff) apart, at
                                           most 0.200
congestion summary                         PASS, 48 gcells over capacity (at most 221); the
                                           summary fails against 0
hand-off read-back, 90 and 75 MHz          PASS, flat timing within 2 ps (ss), 4 ps (tt) and
                                           2 ps (ff) of sign-off
hand-off arcs, pins, proof, no 512x32      PASS
abstract                                   PASS, 230 signal pins as release 1.2's on a
                                           3,538.32 x 1,115.2 um outline
spares, routed                             7 passed: 64 groups, worst cell 241.7 um from a
                                           complete group, 12 flops away, 2,580 um
revision                                   PASS, 0x02
scan shift                                 PASS, eight chains of 685 to 699 flops
four-state sweep, revision 0x02 RTL        160 of 160
two-state sweep, revision 0x02 RTL         0 of 300: FAIL, see below
four-state netlist runs                    16 of 16
tree figures, 75 MHz                       every figure met: mean 2.985 ns, spreads 0.167 and
                                           0.215 ns, tree power 9.763 mW
tree figures, 90 MHz                       reset's assertion +0.747 ns at m_res_tdata[17];
                                           136 register data pins late, 65 in reset
inter-clock hold, both grades              PASS, +0.169 ns and +0.262 ns
reset power                                36.03 mW (90 MHz), 30.04 mW (75 MHz)
gate timing, both grades                   PASS
========================================== ===================================================

The two-state sweep of the derivative built its Verilator model from the
revision 0x02 RTL but took release 3.0's bench, whose ID check expects
``0x464D5201``; every start failed on the ID::

   BENCH FAIL reset_min: ID: expected 00000000464d5201, received 00000000464d5202 (time 173000, core cycle 13)

Commit b011d67 has the sweep build the bench that its design file names.
Run on the working tree after it, on the same RTL and the patched bench,
the sweep passed 300 of 300 starts. The release run was not repeated for
it. The base's sweep names the same bench as before.

Not run
-------

No crosstalk analysis. The SRAM timing and power rest on the typical-only
Liberty. The release run was not repeated after commit b011d67.

Continuous integration
----------------------

The project's test (.ci/run, which runs ``make ci``) on a clean clone of
commit bb29716 with an empty home folder, on an otherwise idle machine,
gave 18 passed, 0 failed in 796 s (13 min 16 s): the twelve steps of the
first lane and, beside them, the derivative's six (lock and design 5 s,
placement 52 s, equivalence 8 s, early sign-off 84 s, floorplan 5 s,
spares 3 s).
