Release 2.0
===========

Release 2.0 was built and judged from a clean clone of commit a9ad745, with
an empty build folder and an empty home folder, by

::

   make release SIGNOFF_FLAGS=--record

which built the layout from the RTL, ran the whole sign-off with
``--record`` and the project's own checks, built the hand-off views and ran
sign-off again with its release bars, on eight threads. It started at
Wed Dec 23 22:19:25 UTC 2026 and ended at Wed Dec 23 23:45:12 UTC 2026. The record that the run wrote is runs/signoff.csv.
Later commits change documents and that record only.

Verdicts
--------

::

   SIGNOFF PASS albatross: 31 passed; not applicable: frozen, levels, record
   SIGNOFF PASS albatross: 32 passed; not applicable: frozen, levels

   PASS  goals        4 of 4 items passed
   PASS  faults       3 of 3 items passed

The project's own checks in the same run::

   160 passed, 0 failed          (four-state RTL, seeds 1 to 40 of each reset test)
   300 passed, 0 failed          (two-state reset_min, starts 1 to 300)
   16 passed, 0 failed           (four-state netlist, seeds 7, 18, 25, 35)
   BENCH FAIL reset_min: record 0 (the planted gate reset fault, expected to fail)
   PASS reset power: 29.545 mW, bound 35.0 mW
   PASS gate checks: setup and hold at the enable of 4 unit and 14 macro port clock gates
   PASS: scan shift of 8 chains
   PASS abstract: outline 4423.36 x 1115.2 um and 232 pins as in tests/cases/release_1_2/albatross.lef
   PASS clock and reset trees: every figure met or pending
   PASS read-back at ff, ss and tt, flat timing within 13 ps of sign-off

Figures: power 96.856 mW, macros 63.866 mW, setup +0.664 ns (func) and
+6.828 ns (shift) at ss, hold +0.135 ns, inter-clock hold at ff +0.196 ns
under 0.15 ns of uncertainty, IR 0.54% (VGND) and 0.49% (VPWR), cycles a
pair 11,642. Three clock figures stand in signoff/pending
(runs/power_recovery.rst).

What was not run
----------------

Crosstalk is not analysed. The power with the reset held is a vectorless
estimate, and all SRAM figures rest on typical-only Liberty.
