Flow checks and floorplan check on bad inputs
=============================================

The flow through placement stops on an unconstrained endpoint, a constraint
that matches nothing, an illegal macro and an unconnected supply, and the
floorplan check fails on a layout that misses a target. Each was seen failing
once on a copy of the project (outside the repository, with the RTL of the
day), by one planted fault at a time, and passing again once the fault was
taken out.

Flow checks
-----------

================================ ======================================================= ==================================================================
Fault planted                    Stage that stopped                                      Message
================================ ======================================================= ==================================================================
``set_max_delay`` on the resets  placement (``check_setup`` clean but for the listed     ``flow: constraints leave 2 gaps, such as ... There are 2
removed from the functional SDC  asynchronous inputs and pins that an exception times)   unconstrained endpoints. u_rst_axil/sync_q[0]$_DFF_P_/D``
``set_false_path -from           synthesis, which refuses an SDC line that names         ``[SDC-002] constraints/func.sdc:95: get_ports: nothing is named
[get_ports no_such_port]``       nothing; the layout stages grep their logs alike        no_such_port``, exit 2
macro gap set to -100 um         floorplan (macro placement)                             ``[ERROR MPL-0041] Couldn't place u_mem_pix1/u_macro. Found
                                                                                         overlap with other macros: u_mem_pix0/u_macro.``
macro moved by script onto its   floorplan check of the flow (``flow_check_macros``)     ``flow: illegal macros: u_mem_pix0/u_macro overlaps
neighbour, off the grid                                                                  u_mem_pix1/u_macro; u_mem_pix1/u_macro off the manufacturing
                                                                                         grid; u_mem_pix1/u_macro not fixed``
``vssd1`` left out of the global floorplan (``flow_check_supplies``)                    ``flow: 10 supply pins unconnected, such as
connections                                                                              u_mem_mag0/u_macro/vssd1``
================================ ======================================================= ==================================================================

A failed stage leaves no database (the Makefile deletes the target first and
on error), so the stages after it can't run on a stale one.

The log check of the layout stages was seen failing on its own with
``set_false_path -from [get_pins no_such_cell/A]`` added to the placement
script just before the database is written::

   [WARNING STA-0363] pin 'no_such_cell/A' not found.
   [WARNING STA-0471] set_false_path does nothing: one of its lists is empty.
   build/albatross/logs/3_place.log: a constraint or query matches nothing

make stopped with exit 2 and deleted ``3_place.odb``. The same check had
caught a wrong pattern in the placement script during bring-up (``instance
'*_driver' not found``, STA-0349), before it was made a failure.

Floorplan check
---------------

``scripts/check_floorplan.py`` ran on a copy of the placed DEF in which the
pin ``s_tile_tvalid`` was moved from the north edge (1,226.13, 1,114.96 um)
to the middle of the west edge (0, 557.6 um)::

   FAIL  pin sides: s_tile_tvalid at (0.0, 557.6), not on the north edge over the pixel store
   12 passed, 1 failed

It exited with 1. The same script on the DEF as placed gave 13 passed, 0
failed. During bring-up it also failed on real layouts: on the stand-in top,
where four SRAM pin drivers stood 12.4 to 13.5 um from their pins against a
first limit of 12 um, and on the RTL, where two stood 15.3 and 15.5 um away against
15 um (see the bring-up record for the limit of 20 um).
