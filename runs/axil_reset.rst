AXI4-Lite reset assertion in the core
=====================================

An AXI4-Lite reset alone sets CTRL to 0x7 and PEAK_MIN to 0 and clears the
command pulse register, through the set and reset pins of the register
block's registers, while the core logic is not reset and keeps running. The
interface specification ("Crossings between the clocks") needs the core to
see that change whole on one core_clk edge. Sign-off times the reset pins
only as recovery against axil_clk, two core periods, and its timer follows a
reset pin through to Q only with preset and clear arcs on, so nothing in the
flow bounded the path from the reset into the sequencer.

The check
---------

The functional session of the tree figures (flow/albatross/tree_figures.tcl,
run by ``make tree-figures`` at each grade's period) now times, with preset
and clear arcs on, every path from the clock pin of ``u_rst_axil``'s output
flop, and keeps each endpoint captured by core_clk that is not a reset pin.
The two clocks are synchronous, so the timer checks each against the next
core_clk edge, one core period after the axil_clk edge that launches the
reset, with the setup uncertainty of 0.4 ns. The session writes the worst
slack (``axil_reset_assert_slack_ns``), the count of endpoints by kind, and
every endpoint with its slack in ``ss_100C_1v60.func.axil_ends.tsv``;
scripts/tree_figures.py holds the worst slack to at least 0 at both grades
(at 90 MHz with the core reset's assertion alone, at 75 MHz with every
figure). The session stops with an error if the source flop is not found
once, if an endpoint is no port, clock gate, SRAM select or register, or if
the reset reaches no core_clk register or no axil_clk endpoint.

Measurements
------------

On the working tree's builds of the three layouts at commit 8f81b6d: release 3.0's
base and release 3.1's fix rebuilt by ``make check-base-repeat REPEAT=build``
(equal to release 3.1's by SHA-256) and the derivative by ``make
compact-layout``. Parasitics and the power table came from sign-off's slack
and power checks alone (``signoff run ... --only slack,power``, 4 threads
each), and the tables from ``make tree-tables`` on them at each grade's
period. At ss_100C_1v60:

============================= ============ ============ =========================================
Layout                        90 MHz       75 MHz       Worst endpoint
============================= ============ ============ =========================================
release 3.0's base            +0.719 ns    +2.941 ns    ``u_seq/u_source/first_pending_q``
release 3.1's fix             +1.485 ns    +3.707 ns    ``u_seq/u_source/first_pending_q``
compact derivative            +1.372 ns    +3.594 ns    ``u_seq/u_source/count_q[2]``
============================= ============ ============ =========================================

On each layout the reset reaches 135 core_clk endpoints, all register data
pins and none a clock gate enable, SRAM select or port directly (the four
unit clock gates take their enables from the registers ``u_seq/clock_en_q``,
which are among the 135). Grouped by register, on the derivative:

- register block: ``u_core/pair_count`` 32 pins, ``u_core/tile_errors`` 16,
  ``u_core/command_seen_q`` 2;
- sequencer: ``pair_count_q`` 16, ``peak_min_q`` 16, ``clock_en_q`` 4,
  ``pass_q`` 4, ``setup_q`` 2, and one each of ``emphasis_q``,
  ``window_q``, ``waiting_q``, ``restart_pending_q``, ``slot0_free_q``,
  ``ref_is_current_q`` and ``pair_reused_q``;
- sequencer source: ``count_q`` 10, ``active_q`` 1, ``first_pending_q`` 1;
- sequencer sink: ``count_q`` 10, ``polar_count_q`` 9, ``peak_wait_q`` 2,
  ``peak_ready_q`` 1, ``pk_clear_q`` 1;
- tile writer: ``ref_valid_q`` 1.

The worst path on the base at 90 MHz, from a report of the same session's
inputs (preset and clear arcs on), runs through the clear arc of the DROP_REF
command register::

   3.297 ^ u_rst_axil/sync_q[1]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
   3.946 v u_rst_axil/sync_q[1]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_1)
   4.701 v _21841_/X (sky130_fd_sc_hd__mux2_2)
   5.016 ^ axil_reset_trunk_root_0/Y (sky130_fd_sc_hd__inv_16)
   5.361 v axil_reset_trunk_1_south/Y (sky130_fd_sc_hd__inv_16)
   5.903 v reset_group_9_0_1919/X (sky130_fd_sc_hd__buf_8)
   6.599 v u_regs/command_q[1]$_DFF_PP0_/Q (sky130_fd_sc_hd__sdfrtp_1)
   ... 25 cells of the sequencer's start logic and hold buffers
  12.405 v u_seq/u_source/first_pending_q$_DFF_PP0_/D (sky130_fd_sc_hd__sdfrtp_1)
  13.124   data required time (core_clk edge at 11.111, latency 3.065,
           uncertainty 0.400, setup 0.652)
   0.718   slack (MET)

The core reset's own assertion figures of the same runs equal those of the
release 4.0 record (+0.025 and +0.059 ns at 90 MHz on the base and the fix,
+0.747 ns on the derivative), so the new session code leaves them as they
were.

Fault runs
----------

On the base's tables at 90 MHz (``SIGNOFF_OUT`` the slack and power run
above, ``TREES=build/trees/probe-b-90``, eight threads):

- ``make tree-figures-fault`` pulls ``axil_reset_assert_slack_ns`` to
  -0.5 ns in a copy of the functional figures, with an empty pending list.
  The script failed with ``FAIL axil_reset_assert_slack -0.500 ns misses
  its target (>= 0)``, as the target expects; its earlier faults (reset
  delay, the core reset's assertion, the SRAM spread) failed as before.
- ``make tree-figures-short-fault`` runs the functional session again with
  core_clk at 9 ns (axil_clk at 18 ns), into which the path does not fit,
  and runs the script on it. The session measured -1.393 ns at the same
  endpoint (0.719 ns less the 2.111 ns taken from the period), and the
  script failed with ``FAIL axil_reset_assert_slack -1.393 ns misses its
  target (>= 0)``; it also failed the core reset's assertion (-2.086 ns).

Both targets exited 0, since each failure was the one expected.

Release run
-----------

The release was built and judged from a clean clone of commit 8f81b6d, the
check's commit, with an empty build folder and an empty home folder, by

::

   make release FLOW_CPUS=0-14 FLOW_THREADS=7

It started at 16:44:44 and ended at 19:18:48 UTC on 25 December 2026
(2 h 34 min) with status 0. The clone stood beside a copy of the locked
files, so sign-off's lock check ran at every level this time. The layouts
came out as before: the base repeat passed, and the derivative's DEF and
netlist have the SHA-256 8d657a7d... and 8da603ba..., as in the release 4.0
record. Its phases: the three layouts by 16:51, the derivative's levels
16:52 to 17:21, release 3.0's 17:21 to 17:59, release 3.1's 17:59 to 18:30
(the derivative's own checks beside them until 18:14), then the own checks
of the other two layouts until 19:18.

::

   base repeat: PASS, release 3.0's base and release 3.1's fix rebuilt at 7 threads equal release 3.1's
   SIGNOFF PASS albatross-90-c: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS albatross-c: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS albatross-90: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS albatross: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS albatross-90-m1: 33 passed; not applicable: levels
   SIGNOFF PASS albatross-m1: 33 passed; not applicable: levels

Each level's record check compared its main figures with runs/signoff.csv
and passed (16 of 16); the figures equal those of the release 4.0 record.
Every own check passed on the three layouts, the derivative's two-state
sweep with 300 of 300 starts, and the tree figures of all six levels:

============================= ============ ============ ============ ============
Level                         core reset   AXI4-Lite    endpoints    verdict
                              assertion    reset
============================= ============ ============ ============ ============
``albatross-90``              +0.025 ns    +0.719 ns    135          PASS
``albatross``                 +2.247 ns    +2.941 ns    135          PASS
``albatross-90-m1``           +0.059 ns    +1.485 ns    135          PASS
``albatross-m1``              +2.281 ns    +3.707 ns    135          PASS
``albatross-90-c``            +0.747 ns    +1.372 ns    135          PASS
``albatross-c``               +2.969 ns    +3.594 ns    135          PASS
============================= ============ ============ ============ ============

The ``FAIL 48 gcells over capacity (at most 0)`` in the run's log comes
from the congestion summary's fault run, which holds the derivative's
report to 0 gcells and must fail.

The project's test (``.ci/run``, with an empty home) on a clean clone of
commit 44c5c08, which holds these records: 18 passed, 0 failed, in 819 s.

Not run
-------

- The fast corner: the session at ff_n40C_1v95 writes the figure and the
  endpoint list, but the script holds the slow corner's, where the path is
  longest.
- No simulation checks the case with cell delays; the figure is static
  timing on sign-off's extraction alone.
