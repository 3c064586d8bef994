Flow bring-up on a stand-in top
===============================

Before the RTL synthesized, the floorplan, power grid, scan and placement
scripts were brought up on a throw-away top in the build folder. It had the
ports of the interface specification, the ten SRAM wrappers of the RTL under
their instance names, the two reset synchronizers, one clock gate, the eight
scan output gates and about 4,900 flops of arithmetic filler. Synthesis gave
24,402 cells (273,307 um2) with the same settings as the real design.

Outline
-------

``scripts/core_size.py`` sizes the core from the synthesized cell area. The
taps, one ``tapvpwrvgnd_1`` (0.46 um) every 28 um of row, cover t = 1.64% of
the rows, and the core is A = (cells + (1 - t) x macros) / (0.46 - t). The
floorplan then held 38,816 taps, 1.65% of the row area outside the macros,
which confirms t.

The kit puts the rows on a 2.72 um grid from the die origin, so the first try
(a core origin of 10.40 um) was snapped to 10.88 um by the floorplan tool. The
script now chooses the row offset and the row count together, such that the
top edges of both macro rows lie within 0.5 um of 0.8 um above a multiple of
6.9 um, and takes the smallest margin. Both edges come out 1.28 um above a
grid line, between the two offsets that are known to route.

Power grid
----------

The first grid check failed with unconnected met1 pieces inside the macros.
They were the pins of tie cells that the floorplan stage had set down beside
their loads, on top of the macros, before any placement. Tie cells are now
split out in the placement stage, just before global placement, and the grid
check is clean.

SRAM pin drivers and capture registers
--------------------------------------

The 152 pin drivers (``buf_8``) and the read capture registers were first
moved to the same spot beside their pins, and the legalizer then pushed four
drivers 12 to 13.5 um away. Drivers now take the first row outside the
halo (5 um from the macro edge) and capture registers the rows behind it
(10 um). With the real RTL the farthest driver is 15.5 um from its pin: the
four ``addr1[7:4]`` pins of port 1 lie within 2.4 um of each other, and four
5.5 um wide buffers can't all stand beside them. The floorplan check allows
20 um.

==================================== ================ =================
Figure                               Same spot        Driver rows first
==================================== ================ =================
farthest driver (stand-in top)       13.5 um          13.5 um
farthest capture register            20.6 um          21.4 um
worst setup slack after placement    -0.66 ns         -0.52 ns
==================================== ================ =================

Scan
----

The first stitch split each clock's registers into bands of equal counts of
chain units (a unit is a flop with the flops that must follow it, such as a
synchronizer's second stage). Where units are long, such bands hold unequal
numbers of flops, and on the real RTL the longest core_clk chain held 901.
Bands of equal flop counts gave 780 to 783 in the seven core_clk chains and
64 in the axil_clk chain.

Portability
-----------

The stage scripts were run once in plain ``openroad`` as well. Three changes
were needed: ``set_dont_use`` and ``set_wire_rc`` only after the design is
linked, instance names looked up with and without the escape before each
hierarchy divider, and no ``dont_touch`` on the pin drivers themselves
(OpenROAD then refused to buffer the net into them, RSZ-3006); the net from
each driver to its pin is ``dont_touch`` instead. All three stages then ran to
the end in openroad, whose own placement and repair left -6.59 ns of setup
slack against -0.07 ns from the flow's tools, so the figures in the table
are the flow's.

Picture
-------

OpenROAD's ``save_image`` wrote no file under the offscreen Qt platform
(GUI-0078, "Failed to write image", at every resolution tried), so
``scripts/picture.py`` draws the placed DEF with KLayout.
