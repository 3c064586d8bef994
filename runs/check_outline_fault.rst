Fixed outline on a netlist of another size
==========================================

The floorplan used to take its outline from scripts/core_size.py, run on
whatever netlist it read. The die and core are now fixed in
flow/albatross/outline.tcl. ``make check-outline`` copies the synthesized
netlist with 4,000 buffers added on cell outputs (scripts/grow_netlist.py,
27,048 cells against 23,048), runs the floorplan stage on it in
build/checks/outline, and compares the die area and the row extent of both
floorplan DEFs with the fixed figures (scripts/check_outline.py).

::

   PASS: build/albatross/1_floorplan.def (61466 components) die_area 0.00 0.00 4423.36 1115.20, fixed 0.00 0.00 4423.36 1115.20
   PASS: build/albatross/1_floorplan.def (61466 components) core_area 10.12 10.88 4413.24 1104.32, fixed 10.12 10.88 4413.24 1104.32
   PASS: build/checks/outline/1_floorplan.def (65466 components) die_area 0.00 0.00 4423.36 1115.20, fixed 0.00 0.00 4423.36 1115.20
   PASS: build/checks/outline/1_floorplan.def (65466 components) core_area 10.12 10.88 4413.24 1104.32, fixed 10.12 10.88 4413.24 1104.32
   PASS: outline

On the grown netlist the old derivation gives a core of
4,434.40 x 1,093.44 um and a die of 4,454.64 x 1,115.20 um, 31 um wider
than the fixed one. To see the check fail, we compared the grown netlist's
floorplan with a copy of the outline settings whose die is 4,500 um wide:

::

   FAIL: build/checks/outline/1_floorplan.def (65466 components) die_area 0.00 0.00 4423.36 1115.20, fixed 0.00 0.00 4500.00 1115.20
   PASS: build/checks/outline/1_floorplan.def (65466 components) core_area 10.12 10.88 4413.24 1104.32, fixed 10.12 10.88 4413.24 1104.32
   FAIL: outline

=============================== ============ =================== ======
Netlist                         Cells        Die (um)            Result
=============================== ============ =================== ======
synthesized                     23,048       4,423.36 x 1,115.20 PASS
with 4,000 buffers added        27,048       4,423.36 x 1,115.20 PASS
against a 4,500 um wide setting 27,048       4,423.36 x 1,115.20 FAIL
=============================== ============ =================== ======

The check reads the core from the rows, so it sees a core edge only where a
row reaches it. Rows are cut around the macros, but the register band at the
west edge and the logic between the macro rows reach all four core edges.
