Release 1.0
===========

Release 1.0 was built and judged from a clean clone of commit ba889ce, with
an empty build folder and an empty home folder, by

::

   make release SIGNOFF_FLAGS=--record

which runs ``make signoff`` (synthesis to GDS, the hand-off views, the whole
sign-off with ``--record``, and the project's own checks), ``make handoff``,
and ``signoff run signoff/albatross.toml --release``, all on eight threads.
The whole release took 46 minutes. The flow in the clone wrote the same
synthesized netlist and the same routed DEF, byte for byte, as the build in
the working tree, and the record the first sign-off wrote is commit d599a32.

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
   ff_n40C_1v95: trees +0.077 ns apart (at most 0.200)
   ss_100C_1v60: trees -0.061 ns apart (at most 0.200)
   PASS read-back: 208 ports of the tile input, result output and AXI4-Lite timed at ff_n40C_1v95, ss_100C_1v60; every budget met, the top at most 100 ps above the flat timing and sign-off
   PASS abstract views/albatross.lef: 232 pins equal the netlist's ports and the layout's pins (40 VGND shapes on met5, 40 VPWR shapes on met5, 36 north met2, 66 south met2, 128 west met3); 4423.36 x 1115.2 um; met1, met2, met3, met4 blocked over the block
   equivalence: exit 0
   PASS no 512x32: 0 references in 133 files
   PASS: chain lengths 692 692 692 692 695 692 693 689, mean 692.1, longest 0.42% above it (at most 2.0%)
   PASS: scan shift of 8 chains in 6 s

Each of the three timing models passed the port arcs check. The run with
the release bars::

   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  drc          3 of 3 items passed, 1222 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS albatross: 31 passed; not applicable: frozen, levels, faults

Figures against the record
--------------------------

The record before is runs/signoff.csv of commit 7a91f57, the first signed-off
layout; after is the one this run wrote.

===================== ============ ============
Figure                Before       Release 1.0
===================== ============ ============
bench_pair_cycles     11,642       11,642
synth_cells           23,048       23,048
cell_area_um2         344,726      348,470
die_area_um2          4,932,931    4,932,931
core_area_um2         4,814,550    4,814,550
wire_length_um        1,621,000    1,627,880
power_mw              121.2        122.0
setup_slack_ns        +0.269       +0.482
hold_slack_ns         +0.090       +0.083
timed_endpoints       26,189       26,192
excepted_endpoints    1,210        1,212
exceptions            7            7
===================== ============ ============

The cell area grew mostly by the 344 new drivers at the SRAM data, chip
select and write enable pins. The worst setup path is the resampler's
coordinate multiplier in both layouts, now with 0.21 ns more slack on a
placement that the new stitch and drivers changed; we did not trace which
cells gained it. The timed and excepted endpoint counts moved by three and
two, which we did not trace either. The worst hold path moved from the
sink's phase registers to the FFT input registers' scan data inputs.

Open
----

signoff/pending holds one row of the project's own, the four-state RTL run
from a random start at seed 25 (runs/four_state_seeds.rst), which sign-off
does not judge. Sign-off's mutant figures still list three survivors, two of
which unit tests kill and one of which is equivalent
(runs/mutant_survivors.rst).

Not run
-------

No chip-level routing to the abstract, and no SRAM timing beyond its
typical-only Liberty. The four-state runs and the unit tests are not part of
``make release``; CI runs the unit tests.
