First routed layout and sign-off
================================

The placed design of place_first_rtl (4) was taken through the clock tree,
routing and the GDS, and the whole sign-off ran on the result. This record
keeps the settings that each stage needed, the misses that the first
attempts showed and how they were mended, and excerpts of the sign-off
report.

Clock trees
-----------

Both trees are built in one call with the skew bounded at 0.25 ns. A
bound of 0.2 ns gave a core tree 4.4 ns deep at ss, and a list of clkbuf_4
to clkbuf_16 as tree cells one of 7 ns, against 3.2 to 3.3 ns with the
library's own choice. The SRAM clock pins are sinks of the core tree; on
the first routed layout they arrived at 2.7 to 3.1 ns at ss, inside the
registers' 2.6 to 3.3 ns.

The AXI4-Lite tree (64 registers) came out 1.6 ns earlier than the core
tree at ss, and every path between the two clocks sees that as skew. Eight
clkbuf_2 delay cells at the top of the AXI4-Lite tree bring its mean
arrival within 0.07 ns of the core tree's at ss and ff on placement
estimates. Extracted, the trees are 0.13 ns apart at ss and 0.01 ns at ff
(``make check-port-clocks``, which allows 0.2 ns). The first attempt
put them at the clock port, where the last one drove the 0.5 mm wire to
the tree and broke the 0.75 ns slew limit (0.80 ns at
``clkbuf_1_0_0_axil_clk/A``); they now stand at the top of the tree.

After the tree the SDC is read again, so that the port budgets count from
the mean arrival, and setup is repaired at ss and hold with 0.1 ns of
margin at ss and ff. The scan enable is repaired last with its case
analysis lifted, since timing repair had shrunk its buffer tree again
(0.75 ns at ``rebuffer957/A``). Eight ``scan_out`` ports and one other output
had no buffer (buffer insertion skips ports under case analysis), which the
electrical check failed, so each now gets a buf_4.

Routing
-------

Global routing keeps back 45%, 35%, 10% and 10% of met1 to met4. It ended
with 49 gcell edges over that adjusted capacity by 52 tracks in all, each
with free tracks left, so no soft blockage was needed in the macro gaps.
Detailed routing converged in five iterations to no violation.

The antenna check needed three changes:

- The router's own antenna count reads the met4 area of long nets 3 to 4
  times lower than the sign-off check on the same DEF (``net201``: side
  ratio 834 against 3,114, with 2,952 allowed). At a ratio margin of 30% it
  left three nets over the rule, and at 75% two.
- Two of those were tile input ports, whose buffers stood 340 um from the
  port at the end of a met4 run through a macro gap. Input buffers now move
  to their ports before the global route, hold delay cells included.
- A margin of 90% added load gates during detailed routing, after the
  last repair, and broke 164 slew limits in the shift mode. It was dropped.

With the margin at 75% and the buffers at their ports the routed layout has
no antenna violation. An earlier layout needed the ECO stage for two nets
(three diodes each at ``hold8172/A`` and
``u_mem_pix0/dout1_q[26]$_DFFE_PP_/SCD``), which then passed. The final
layout comes straight from the route stage.

The first whole run found five npc.2 markers (0.16 um of npc spacing
against 0.27 um), each where an and2_0 abutted another cell (o21ai_0,
buf_1 or and2_0). and2_0 now keeps one free site on each side, as conb_1
does, from the clock tree stage on.

Figures by stage
----------------

Slack before sign-off is the flow's own, on placement estimates (tree),
global routes, or the kit's max extraction rules at both corners (routed).

============================= ========= ========= ========= ========= =============
Stage                         ss setup  ss hold   ff setup  ff hold   TNS (ns)
============================= ========= ========= ========= ========= =============
place (ideal clocks, ss)      -0.07     +0.39     --        --        -0.07
clock tree, repaired          +0.51     +0.36     +5.53     +0.10     0
global route                  +0.37     +0.32     +5.51     +0.05     0
global route, repaired        +0.11     +0.41     +5.50     +0.12     0
routed, extracted             +0.10     +0.39     +5.52     +0.10     0
sign-off (worst of corners)   +0.27     +0.09     --        --        0
============================= ========= ========= ========= ========= =============

Sign-off
--------

The first whole run, on the layout before the and2_0 padding, failed drc
on the five npc.2 markers above. The bench was not yet named in the
design description then, so bench, coverage, mutants, gatesim, power, ir
and goals could not run.

The second whole run, on the final layout, passed 29 checks and failed only
``record``, since ``runs/signoff.csv`` had no row yet. A third run on the
same layout with ``--record`` (``make signoff SIGNOFF_FLAGS=--record``)
wrote its 14 figures and ended with ``SIGNOFF PASS albatross: 29 passed;
not applicable: frozen, rebuilt, levels, faults, record``, so no item stands
on the pending list. Excerpts of the second run::

   PASS  slack        45 of 45 items passed
   PASS  electrical   19 of 19 items passed
           note: 200 listed macro pins are held to the SDC's limits in place of their own
   PASS  clocks       16 of 16 items passed
   PASS  antenna      1 of 1 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          10 of 10 items passed
           note: black boxes, not checked inside: sky130_sram_1kbyte_1rw1r_32x256_8 (the kit's)
   PASS  drc          3 of 3 items passed
           note: density was not checked
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for albatross: run once with --record, and commit it

=============================== ===================================
Figure                          Value
=============================== ===================================
setup slack                     +0.269 ns (func, ss_100C_1v60)
hold slack                      +0.090 ns (func, ff_n40C_1v95)
setup slack in shift            +1.221 ns (ss_100C_1v60)
clock latency, skew, slew       3.17 ns, 0.49 ns, 102 ps
port skew                       0.165 ns
power                           121.2 mW, 88.9 mW of it in the SRAMs
static IR drop                  12.2 mV (0.68%)
wire length, vias               1,621,004 um, 239,235
router and DRC markers          0, 0
cell area, utilization          344,726 um2, 47.8%
pair cycles of the bench        11,642
=============================== ===================================

The picture doc/figures/routed.png shows this final layout, drawn by
``make picture-routed``.

The project's own checks after the run passed: no 512x32, the transpose
read depth, the pair cycles, the four-state reset, the floorplan check and
the port clock check (trees 0.130 ns apart at ss and 0.014 ns at ff).

Not checked here: the DRC of the SRAM's inside (a black box of the kit),
the SRAM's timing beyond its typical view, and anything that needs the
chip's grid above the block.

Release check
-------------

``make signoff`` was run once more on the sources of commit 7a91f57 (the
bench with its stronger runs and the ``ties`` case set). It rebuilt nothing,
since the netlist and every stage input were unchanged, and ended in
``SIGNOFF PASS albatross: 30 passed; not applicable: frozen, rebuilt,
levels, faults``, with the record within 2% of runs/signoff.csv. The
project's own checks all passed: no 512x32 in 97 files, four register stages
on the transpose read, 11,642 cycles a pair as specified, no unknown output
in the four-state reset check, 13 of 13 floorplan items, and all eight scan
chains shifting on the routed netlist.
