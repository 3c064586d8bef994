Release 1.1
===========

Release 1.1 was built and judged from a clean clone of commit 7f90f1f, with
an empty build folder and an empty home folder, by

::

   make release SIGNOFF_FLAGS=--record

which runs ``make signoff`` (synthesis to GDS, the hand-off views, the whole
sign-off with ``--record``, and the project's own checks, now with the clock
and reset figures), ``make handoff``, and
``signoff run signoff/albatross.toml --release``, all on eight threads. The
whole release took 38 minutes. The flow in the clone wrote the same
synthesized netlist and the same routed DEF, byte for byte, as the build in
the working tree. The commits after 7f90f1f touch documents, the layout
picture and the own checks only, and none changes what the flow builds. The
record that the run wrote is runs/signoff.csv. The reset assertion figure of
``make tree-figures`` was added afterwards and run on this release's
sign-off folder (runs/clock_reset_tree.rst).

Verdicts
--------

The whole sign-off, with ``--record``::

   SIGNOFF PASS albatross: 30 passed; not applicable: frozen, levels, faults, record

The project's own checks in the same ``make signoff``::

   PASS no 512x32: 0 references in 91 files
   PASS transpose read: 4 register stages from column address to FFT input (limit 4)
   PASS pair cycles: 11642, as specified, limit 15000
   PASS four-state reset: 12273 core cycles checked, 0 unknown outputs, 0 of 10995 FFT input points unknown, seed 1
   14 passed, 0 failed
   ff_n40C_1v95: trees +0.100 ns apart (at most 0.200)
   ss_100C_1v60: trees +0.116 ns apart (at most 0.200)
   PASS read-back: 208 ports of the tile input, result output and AXI4-Lite timed at ff_n40C_1v95, ss_100C_1v60; every budget met, the flat timing within 20 ps of sign-off on each port's own worst path, the top at most 100 ps above the flat timing and sign-off
   PASS abstract views/albatross.lef: 232 pins equal the netlist's ports and the layout's pins (40 VGND shapes on met5, 40 VPWR shapes on met5, 36 north met2, 66 south met2, 128 west met3); 4423.36 x 1115.2 um; met1, met2, met3, met4 blocked over the block
   equivalence: exit 0
   PASS no 512x32: 0 references in 133 files
   PASS clock and reset trees: every figure met or pending (build/trees)
   PASS: chain lengths 692 692 692 692 695 692 693 689, mean 692.1, longest 0.42% above it (at most 2.0%)
   PASS: scan shift of 8 chains in 4 s

Each of the three timing models passed the port arcs check. The tree gap of
the port clock check reads the router's own extraction, which puts the trees
further apart than sign-off's (-0.063 ns at ss, -0.055 ns at ff). The run
with the release bars::

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  drc          3 of 3 items passed, 967 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS albatross: 31 passed; not applicable: frozen, levels, faults

Figures against the record
--------------------------

Before is runs/signoff.csv of release 1.0 (commit d599a32); after is the one
this run wrote. Figures not listed are unchanged.

===================== ============ ============
Figure                Release 1.0  Release 1.1
===================== ============ ============
cell_area_um2         348,470      348,365
setup_slack_ns        +0.482       +0.496
hold_slack_ns         +0.083       +0.035
power_mw              122.0        121.5
timed_endpoints       26,192       26,191
excepted_endpoints    1,212        1,210
wire_length_um        1,627,880    1,633,170
===================== ============ ============

The excepted and timed endpoints moved by two and one; we did not trace
which. The clock and reset figures are in
runs/clock_reset_tree.rst; the hand-off read-back now holds each port's
own worst path within 20 ps of sign-off (runs/handoff_checks_fault.rst).

What was not run
----------------

The reset assertion figure was not part of this run's ``make signoff``; it
was run afterwards on the same sign-off folder and passes (+1.163 ns). The
tt hand-off SPEF and model are built but not read back.

The global route's congestion report lists 155 gcells over capacity, by up
to three tracks, against 71 on release 1.0, whose row in the runs table
says no overflow; the detailed route left no DRC marker in either. (A later
count by scripts/congestion_summary.py finds that the 155 entries lie on 154
gcells, one of them over in both directions; the runs table now reads that
figure, and release 1.2's hand-off check reads the tt views back.)
