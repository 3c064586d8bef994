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

============================ =============== ======= ========= ========= ========= ================= ===== ============================
Run                          Design          Stage   WNS (ns)  TNS (ns)  Hold (ns) Congestion        DRC   Area
============================ =============== ======= ========= ========= ========= ================= ===== ============================
flow_bringup (first)         scratch top     place   -0.66     -8.89     0.28      116%, 1% > 100%   --    4.85 mm2 core, 47.4%
flow_bringup (pin gaps)      scratch top     place   -0.52     -7.18     0.28      not recorded      --    4.85 mm2 core, 47.4%
place_first_rtl (1)          albatross       place   -0.16     -0.23     0.26      not recorded      --    4.81 mm2 core, 47.5%
place_first_rtl (2)          albatross       place   -0.49     -0.66     0.32      not recorded      --    4.81 mm2 core
place_first_rtl (3)          albatross       place   +0.05     0.00      0.55      not recorded      --    4.81 mm2 core
place_first_rtl (4)          albatross       place   -0.07     -0.07     0.39      117%, 1% > 100%   --    4.81 mm2 core, 47.5%
signoff_first (1)            albatross       GDS     +0.52     0.00      +0.084    not recorded      5     4.81 mm2 core, 47.8%
signoff_first (2)            albatross       GDS     +0.27     0.00      +0.090    not recorded      0     4.81 mm2 core, 47.8%
make_signoff (7a91f57)       albatross       GDS     +0.27     0.00      +0.090    not recorded      0     4.81 mm2 core, 47.8%
closure (1) balanced chains  albatross       GDS     +0.47     0.00      +0.050    not recorded      0     4.81 mm2 core, 47.9%
closure (2) diode ECO        albatross       GDS     +0.47     0.00      +0.050    not recorded      0     4.81 mm2 core, 47.9%
closure (3) trees balanced   albatross       GDS     +0.47     0.00      +0.080    not recorded      0     4.81 mm2 core, 47.9%
closure (4) SRAM drivers     albatross       GDS     +0.48     0.00      +0.083    not recorded      5     4.81 mm2 core, 47.8%
release_1_0 (ba889ce)        albatross       GDS     +0.48     0.00      +0.083    71 gcells over    0     4.81 mm2 core, 47.8%
release_1_1 (7f90f1f)        albatross       GDS     +0.50     0.00      +0.035    154 gcells over   0     4.81 mm2 core, 47.8%
eco1 (run 2)                 albatross_eco1  ECO     +0.50     0.00      +0.042    153 gcells over   0     4.81 mm2 core, 47.8%
release_1_2 (3f95b01)        albatross_eco1  ECO     +0.50     0.00      +0.042    153 gcells over   0     4.81 mm2 core, 47.8%
power_recovery (7)           albatross       GDS     +0.66     0.00      +0.135    137 gcells over   --    4.81 mm2 core, 47.9%
release_2_0 (a9ad745)        albatross       GDS     +0.66     0.00      +0.135    137 gcells over   0     4.81 mm2 core, 47.9%
spares (1) 48 groups         albatross       GDS     +0.61     0.00      +0.110    not recorded      --    4.81 mm2 core
spares (3) 62 groups         albatross       GDS     +0.69     0.00      +0.111    not recorded      0     4.81 mm2 core
spares (6a) ports, ties      albatross       GDS     +0.69     0.00      +0.119    not recorded      --    4.81 mm2 core
spares (6b) reset stages     albatross       GDS     +0.71     0.00      +0.135    not recorded      --    4.81 mm2 core
spares (7) clock attempt 3   albatross       GDS     +0.71     0.00      +0.136    not recorded      --    4.81 mm2 core
spares (candidate)           albatross       GDS     +1.03     0.00      +0.142    221 gcells over   --    4.81 mm2 core
release_2_1 (33566a8)        albatross       GDS     +1.03     0.00      +0.142    221 gcells over   0     4.81 mm2 core, 48.1%
grade90 (1) trial, 90 MHz    albatross-90    GDS     +0.78     0.00      +0.104    not recorded      --    4.81 mm2 core
grade90 (3) reset branch     albatross-90    GDS     +0.71     0.00      +0.108    not recorded      --    4.81 mm2 core
grade90 (4) clock cells      albatross-90    GDS     +0.78     0.00      +0.076    not recorded      --    4.81 mm2 core
grade90 (6) nearest repeater albatross-90    GDS     +0.86     0.00      +0.101    82 gcells over    --    4.81 mm2 core
grade90 (8) mean aim         albatross-90    GDS     +0.69     0.00      +0.116    not recorded      --    4.81 mm2 core
grade90 (10a) clkbuf_8 ends  albatross-90    GDS     +0.80     0.00      +0.123    not recorded      --    4.81 mm2 core
grade90 (11) candidate       albatross-90    GDS     +0.80     0.00      +0.124    124 gcells over   --    4.81 mm2 core
release_3_0 (b3ec9f5)        albatross-90    GDS     +0.80     0.00      +0.124    124 gcells over   0     4.81 mm2 core, 48.2%
metal_fix (1) completion net scratch m1      GDS     -2.28     --        +0.09     --                --    4.81 mm2 core
metal_fix (4) REF_VALID      albatross-90-m1 GDS     +0.80     0.00      +0.123    --                --    4.81 mm2 core
release_3_1 (410f8c4)        albatross-90-m1 GDS     +0.80     0.00      +0.123    --                0     4.81 mm2 core, 48.2%
compact (1) first trial       albatross-90-c  GDS     +0.90     0.00      +0.099    340 gcells over   --    3.85 mm2 core, 59.3%
compact (2) channels, region albatross-90-c  GDS     +0.84     0.00      +0.095    223 gcells over   --    3.85 mm2 core
compact (3) pix1/mag1 cap    albatross-90-c  GDS     +0.89     0.00      +0.125    217 gcells over   --    3.85 mm2 core
compact (13) cap in GP only  albatross-90-c  GDS     +0.82     0.00      +0.109    48 gcells over    --    3.85 mm2 core
compact (14) diodes alone    albatross-90-c  GDS     +0.83     0.00      +0.107    48 gcells over    0     3.85 mm2 core, 59.9%
============================ =============== ======= ========= ========= ========= ================= ===== ============================

The overflow of a routed row is read by scripts/congestion_summary.py
(``make congestion-summary``) from the congestion report of the route
stage's second global route, the one after repair and before detailed
routing. It counts the gcells that the report lists as over capacity in
either direction, met1 and met3 along x and met2 and met4 along y. The
release 1.1 report, from the release run's build folder, lists 155 entries
on 154 gcells (one gcell is over in both directions) with 189 tracks of
overflow in all. Release 1.0's, from its layout kept in build/r10, lists 71
entries on 71 gcells with 82 tracks. The reports of the runs before release
1.0 were not kept, so those rows say not recorded. The signoff_first record
quotes the router's log (49 gcell edges over the adjusted capacity), which
counts edges rather than gcells and is left out of the column. Release
1.1's own ECO stage routes a few nets again and writes no congestion report.
The rows of release 1.2's ECO take the count from a global route made afresh
on the finished layout with the route stage's settings (``make
eco1-congestion``), since the ECO's incremental global route counts the
routed wires as fixed; the same route of release 1.1's layout gives 147
gcells (runs/eco1.rst).

Area is the core, with utilization as sign-off counts it (cells, taps and
macros over the core). The records flow_bringup.rst, place_first_rtl.rst
and signoff_first.rst describe the runs; flow_checks_fault.rst shows the
flow's own checks and the floorplan check failing on bad inputs. closure.rst
describes the closure runs, which failed sign-off's antenna check (1), the
port clock check (2) and the DRC deck's npc.2 rule (4), and
release_1_0.rst the release run. eco1.rst describes the ECO of release 1.2
and release_1_2.rst its release run.

power_recovery.rst describes the runs of release 2.0, whose last one is the
layout of the release run (release_2_0.rst); its row took its timing from
the slack, electrical, power and clocks checks alone, so its DRC column is
empty. Release 2.0's overflow comes from its route stage's report, as for
release 1.1.

spares.rst describes the runs of release 2.1 and metal_rehearsal.rst the
scratch metal-only change on its candidate layout; their timing comes from
the slack, electrical, power and clocks checks alone, and DRC from a run of
the routing, antenna and DRC checks where one was made. The candidate's
overflow comes from its route stage's report.

grade90.rst describes the runs of release 3.0, whose last one is the layout
of the release run (release_3_0.rst). Their rows give the 90 MHz level's
setup slack, the lower of the two grades'; the same layouts have about
2.2 ns more at 75 MHz. Their timing comes from the slack, electrical, power
and clocks checks alone, and their overflow from the route stage's report
where ``make congestion-summary`` was run on it.

The metal_fix rows are runs of the metal fix stage (metal_fix.rst) on
release 3.0's layout, and the release_3_1 row is the fixed layout of the
release run (release_3_1.rst). Run 1's timing is the layout tool's, on its own
extraction; run 4's is sign-off's slack check. The fix keeps release 3.0's
global routes but for the 14 nets it routes again, so no overflow was
read.

The compact rows are trials of the compact derivative (compact.rst), whose
trial 14 is the layout of release 4.0. Their timing is the 90 MHz level's,
from the slack, electrical and power checks alone, but for trial 14, whose
row is the whole sign-off with ``--record``; their overflow comes from the
route stage's report.
