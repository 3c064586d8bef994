Runs
====

The placement runs stop there: their timing is at ss_100C_1v60 with wires
estimated from the placement and ideal clocks (no tree), and congestion is
the router's estimate on the placed design (the worst gcell against what
detailed routing fills easily, and the share of the die over 100%). The
routed runs give sign-off's timing, the worst over the ss, tt and ff
corners on extracted wires, the global route's overflow, and the DRC
markers of the kit's deck. The SRAM timing rests on the typical-only
Liberty, so every slack here is an estimate.

============================ ============ ======= ========= ========= ========= ================= ===== ============================
Run                          Design       Stage   WNS (ns)  TNS (ns)  Hold (ns) Congestion        DRC   Area
============================ ============ ======= ========= ========= ========= ================= ===== ============================
flow_bringup (first)         scratch top  place   -0.66     -8.89     0.28      116%, 1% > 100%   --    4.85 mm2 core, 47.4%
flow_bringup (pin gaps)      scratch top  place   -0.52     -7.18     0.28      not recorded      --    4.85 mm2 core, 47.4%
place_first_rtl (1)          albatross    place   -0.16     -0.23     0.26      not recorded      --    4.81 mm2 core, 47.5%
place_first_rtl (2)          albatross    place   -0.49     -0.66     0.32      not recorded      --    4.81 mm2 core
place_first_rtl (3)          albatross    place   +0.05     0.00      0.55      not recorded      --    4.81 mm2 core
place_first_rtl (4)          albatross    place   -0.07     -0.07     0.39      117%, 1% > 100%   --    4.81 mm2 core, 47.5%
signoff_first (1)            albatross    GDS     +0.52     0.00      +0.084    no overflow       5     4.81 mm2 core, 47.8%
signoff_first (2)            albatross    GDS     +0.27     0.00      +0.090    no overflow       0     4.81 mm2 core, 47.8%
make_signoff (7a91f57)       albatross    GDS     +0.27     0.00      +0.090    no overflow       0     4.81 mm2 core, 47.8%
closure (1) balanced chains  albatross    GDS     +0.47     0.00      +0.050    no overflow       0     4.81 mm2 core, 47.9%
closure (2) diode ECO        albatross    GDS     +0.47     0.00      +0.050    no overflow       0     4.81 mm2 core, 47.9%
closure (3) trees balanced   albatross    GDS     +0.47     0.00      +0.080    no overflow       0     4.81 mm2 core, 47.9%
closure (4) SRAM drivers     albatross    GDS     +0.48     0.00      +0.083    no overflow       5     4.81 mm2 core, 47.8%
release_1_0 (ba889ce)        albatross    GDS     +0.48     0.00      +0.083    no overflow       0     4.81 mm2 core, 47.8%
release_1_1 (7f90f1f)        albatross    GDS     +0.50     0.00      +0.035    155 gcells over   0     4.81 mm2 core, 47.8%
============================ ============ ======= ========= ========= ========= ================= ===== ============================

Area is the core, with utilization as sign-off counts it (cells, taps and
macros over the core). The records flow_bringup.rst, place_first_rtl.rst
and signoff_first.rst describe the runs; flow_checks_fault.rst shows the
flow's own checks and the floorplan check failing on bad inputs. closure.rst
describes the closure runs, which failed sign-off's antenna check (1), the
port clock check (2) and the DRC deck's npc.2 rule (4), and
release_1_0.rst the release run.
