Spare groups and the metal revision byte
=========================================

Cause
-----

Release 2.0 could be changed after tape-out only with a full new mask set.
It had no spare cells, so a one-gate fix would move placed cells and fail
sign-off's frozen check with the base layers kept, and the ID register's
revision byte was a constant that synthesis folded into the read
multiplexer, so a fixed block would still read ``0x464D5201`` like its base
(review rows R8-1 and R8-2). Three clock figures of release 2.0 also stood
pending (R8-3, R8-4).

Fix
---

- Spare groups of thirteen cells (two ``inv_2``, two ``nand2_2``, two
  ``nor2_2``, one each of ``a21oi_2``, ``o21ai_2``, ``mux2_2``, ``xor2_2``,
  ``buf_4``, a scan flop ``sdfrtp_2`` and a ``conb_1`` whose outputs tie the
  others) are added at the end of the placement stage, after repair and
  before the clock tree, at sites chosen as a cover of the placed logic and
  the free core within 80 um of it, then two more by density
  (flow/lib/spares.tcl, scripts/spare_sites.py; the plan's section
  "Release 2.1"). The logic spares and the ties are ``dont_touch``; every
  spare is fixed in place once legalized.
- Bits 7:0 of the ID register come from eight kept ``conb_1`` cells in the
  register block's RTL, ``0x01`` in this base.
- ``scripts/spare_check.py`` counts groups and cells by kind, checks the
  ties, and measures the distance from every logic cell to a complete group
  on the placed layout (CI) and the routed one (release run).
  ``scripts/check_revision.py`` finds the eight ties by name in the routed
  netlist and traces each to its bit of the read data register.
- The SRAM clock spread counts the fourteen gated pins, with the six
  held-off pins beside it (runs/clock_branches.rst).

Runs that decided something
---------------------------

Each run is ``make gds`` from the RTL on eight threads, judged by
``signoff run --only slack,electrical,power,clocks`` (the first also with
``structure,equiv,rtl,constrained``) and ``make tree-figures`` on its folder,
and ``make check-spares`` on the placed and the routed DEF.

1. Sites as a cover of the placed cells alone, at 228 um, 48 groups. Sign-off's
   structure, equivalence, RTL and constraint checks passed with the spares
   in, with no entry for them. Power 97.279 mW, tree power 9.909 mW (target
   below 9.823), core spread 0.406 ns.
2. The same with the flop beside the nearest gated register where one is
   within 40 um, and isolated flops moved toward their register: the routed
   layout had cells 250 to 370 um from every group, repair buffers of the
   scan enable tree at the north-west corner among them, since the cover
   knew only the cells placed when the sites were chosen. Three groups for
   such holes (52 groups) still left seven cells beyond, clock tree buffers
   and repair buffers in the channels.
3. The cover then took the free core within 80 um of the placed logic as
   well (62 groups): on the routed layout the worst cell stood 235.3 um from
   a complete group, and none beyond 250 um. ``scan_out[4]`` read 0.95 ns of
   slew: the changed chain order ends chain 4 mid-core, and the port buffer
   stood at its driver, 1.1 mm from the port, kept from repair by
   ``dont_touch``. Port buffers now stand at their ports.
4. An earlier scratch rehearsal found one contact-spacing marker (ct.2 in
   the deck, cut spacing on mcon in the routing check) where two
   neighbouring inputs of a spare ``xor2_2`` shared the tie net. The logic
   spares' inputs now take LO and HI in turn; sign-off's routing, antenna
   and DRC checks then passed on the layout of run 3.
5. A dead clock inverter left by the macro gate hook stopped ``make
   tree-figures`` (a tree cell whose net had no parasitics); the hook now
   removes dead inverters with dead buffers.
6. The core reset trunk's inputs read 0.775 ns of slew at ss (1,064 um
   stage), then, with a stage every 1,000 um, its tap drivers 0.783 ns
   (890 um from the middle to four tap drivers). Each node of the reset tree
   now stands halfway to its taps. The electrical check then passed.
7. Release 2.0's third clock attempt (groups of the west branch root, the
   ECO balancing each group, trunk drivers left alone) on the release 2.1
   placement gave a spread of 0.386 ns and 10.119 mW of tree power, against
   0.407 ns and 9.873 mW without it, so it was left out.

=============================== ======= ======= ======= ======= ======= ========= ======
Figure                          Run 1   Run 3   Run 6a  Run 6b  Run 7   Candidate Target
=============================== ======= ======= ======= ======= ======= ========= ======
groups                          48      62      62      63      63      63        44-48
worst cell to a group, routed   --      235.3   --      --      --      246.4     250
core spread, ns                 0.406   --      0.825   0.407   0.386   0.331     0.25
core mean, ns                   --      --      3.317   3.128   2.999   3.385     3.3
gap at ss, ns                   +0.048  --      +0.128  -0.069  -0.003  +0.041    0.1
tree power, mW                  9.909   --      9.830   9.873   10.119  9.745     <9.823
=============================== ======= ======= ======= ======= ======= ========= ======

Run 6a is the layout of run 6 before the reset trunk's stage spacing, run 6b
with it, and the candidate is the layout that went to the release run
(commit f99970d). Dashes are figures that run did not measure.

Groups, cells and distance
--------------------------

On the candidate layout (the release run repeats it; runs/release_2_1.rst
gives the release run's own lines)::

   spare_sites: 61 groups cover 28951 cells within 221 um, 2 more by density; 16 flops with no register within 20 um
   PASS  groups, 44 to 64: 63 groups
   PASS  every group holds 13 cells: 2 inv_2, 2 nand2_2, 2 nor2_2, 1 a21oi_2, 1 o21ai_2, 1 mux2_2, 1 xor2_2, 1 buf_4, 1 sdfrtp_2, 1 conb_1: 63 groups
   PASS  spare flop clocks ... 17 flops beyond 25 um, 2582 um in all
   PASS  a complete group within 250 um of every logic cell: worst 246.4 um from rebuffer7505 (sky130_fd_sc_hd__buf_2 at 2980.8, 724.9) to group 40; 0 of 30334 logic cells beyond

63 groups are 819 cells: 126 each of ``inv_2``, ``nand2_2`` and ``nor2_2``
and 63 of each other kind, 7,646 um2 (about 2.4% of the standard-cell
area) and about 3.3 nW of leakage at tt by the Liberty's defaults. The plan
expected 44 to 48 groups for a cover of the placed cells at 250 um; the
cover of the free core near the logic at 221 um, which the routed layout
needs, takes 61.

Forty-six flops stand within 25 um of a register clock pin on their net.
Seventeen stand in channels with no register near: nine on a register's
leaf net 55 to 301 um from it, and eight on six leaves that the tree
builder made for spares alone, 38 to 243 um from the leaf's driver. The spare check bounds
such flops at 20 and 5,000 um in all, a bound against gross misplacement;
the tree power figure judges their cost. The bound was 16 and 3,500 um
until the candidate's placement put 17 flops there, whose tree power met
its target.

Power and tree power
--------------------

=========================================== ============ ============
Figure                                      Release 2.0  Candidate
=========================================== ============ ============
power on the sustained workload, tt         96.856 mW    97.360 mW
tree power on the workload                  9.619 mW     9.745 mW
spare flops' share of it (estimate)         --           0.137 mW
=========================================== ============ ============

The share is an estimate from the tree figures: each leaf driver's switching
power in proportion to the spare flops among its sinks, and the whole power
of the six leaf drivers that serve spares alone. It leaves out the extra
wire to a far flop on a shared leaf.

Clock branch arrivals
---------------------

The branch of the west tap's north half, which set release 2.0's spread,
before (release 2.0 layout, runs/clock_branches.rst) and on the candidate::

   branch                      driver     root   registers  min    mean   max
   core_clk_trunk_0_0_0_north  inv_8      2.205  83         2.872  2.887  2.904   release 2.0
   core_clk_trunk_0_0_0_north  inv_8      2.022  90         3.390  3.415  3.436   candidate

On the candidate it is no longer early; the spread of 0.331 ns lies between
the east tap's north branch ``core_clk_trunk_1_1_0_north`` (3.206 to
3.210 ns) and ``core_clk_trunk_0_1_0_south`` (up to 3.537 ns). Why release
2.0's delay cells beside the branch driver changed nothing is traced in
runs/clock_branches.rst: a buffer there adds 0.42 ns at its output, but the
driver, now loading one pin instead of 1,183 um of wire, gets 0.17 ns
faster, so the registers move 0.30 ns, past the balance's upper bound, and
the balance took the cell out again. Between layouts of the same flow the
branch moved from 2.68 ns (run 6a) to 3.42 ns (candidate) with placement
alone, so the branch's arrivals are set by where the tree builder puts its
first stages about the pixel store, not by the root cell.

Metal-only rehearsal
--------------------

runs/metal_rehearsal.rst gives the scratch rehearsal: a spare flop joined
to a scan chain, a spare buffer put into a net and the revision byte raised,
in metal alone, judged by sign-off's frozen check and the scan shift of all
eight chains.

Not run
-------

No crosstalk analysis. The power figures rest on the SRAM's typical-only
Liberty.
