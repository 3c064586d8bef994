Metal-only rehearsal on the release 2.1 base
============================================

The release 2.1 base carries 48 spare groups so that a fix after tape-out
can be made in metal alone (the plan, "Release 2.1: a base ready for
metal-only fixes"; review rows R8-1 and P4-2). This is a rehearsal of such a
fix in a scratch build: one spare flop joins a scan chain and one spare
buffer goes into a signal net of the routed base, and the result is judged
by sign-off's frozen check with the base layers, pins and outline kept and
by the scan shift simulation of all eight chains. It is not a release and
sets no revision byte. The base that we used has the spare groups but not
yet the register block's metal revision tie cells, so that part of a
metal change was not rehearsed.

Change
------

Group 40 stands south of ``u_mem_ref1`` in the register band of the
reference phase store. Its flop is on the leaf clock net
``clknet_leaf_4_core_clk_trunk_0_1_0_south_out``, which also clocks
``u_mem_ref1/din0_q[4]`` and ``u_mem_ref1/din0_q[6]``, neighbours in chain
0. The spare now stands between them, as flop 24 of chain 0 counted from 0
at ``scan_in[0]``. The group's ``buf_4`` stands 9 um from ``_31809_``, a
``nand2_1`` load of the resampler's ``cos_q[12]``, whose paths through that
pin had 4.27 ns of setup slack at ss in the base.

=================================== ================================ ================================
Pin                                 Base                             Rehearsal
=================================== ================================ ================================
``spare_40_sdfrtp_2_0/SCD``         ``spare_40_lo``                  ``u_mem_ref1/din0_q[4]``
``spare_40_sdfrtp_2_0/SCE``         ``spare_40_lo``                  ``net1338`` (scan_en tree)
``spare_40_sdfrtp_2_0/Q``           open                             ``spare_40_sdfrtp_2_0_q``
``u_mem_ref1/din0_q[6]/SCD``        ``u_mem_ref1/din0_q[4]``         ``spare_40_sdfrtp_2_0_q``
``spare_40_buf_4_0/A``              ``spare_40_lo``                  ``u_resamp/u_coord/cos_q[12]``
``spare_40_buf_4_0/X``              open                             ``spare_40_buf_4_0_x``
``_31809_/B``                       ``u_resamp/u_coord/cos_q[12]``   ``spare_40_buf_4_0_x``
=================================== ================================ ================================

The spare flop's D stays on the tie and its RESET_B on ``spare_40_hi``.
``net1338`` is the scan_en net of both neighbours and has 16 loads now.

The stage (flow/albatross/metal_rehearsal.tcl, ``make metal-rehearsal``)
reads the routed base, build/albatross/final.odb, and stops unless the base
is as the change expects: the link, the shared clock net, the tied pins and
the unused outputs. It starts an incremental global route, moves the pins,
and destroys the wires of the six nets whose pins changed. The spare buffer
and the tie net are ``dont_touch``, so the flag is lifted for each move and
set again after it. Incremental global route, detailed route and the
router's antenna check follow. No fill cell is taken out. The stage stops
if any cell of the base was added, removed, moved or resized, or if the
router leaves a violation. It writes final.odb, final.def, final.v,
final.pg.v (with supply pins) and final.spef to build/albatross/m1, and the
GDS is merged as for final.gds. It took 25 s on two threads::

   rehearsal: 6 nets routed again: net1338, spare_40_buf_4_0_x, spare_40_lo, spare_40_sdfrtp_2_0_q, u_mem_ref1\/din0_q\[4\], u_resamp\/u_coord\/cos_q\[12\]
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   rehearsal: 285301 cells as in the base
   flow: scan_en drives a tree of 586 nets

The base's and the rehearsal's DEF have the same components, special nets
and pins, and their nets differ in exactly these six, so the router moved
no neighbour. The netlists differ only in the seven pins above and the two
new nets.

Commands
--------

::

   make metal-rehearsal
   taskset -c 12-13 signoff run -j 2 tests/cases/metal_rehearsal/albatross_m1.toml --only frozen --out build/signoff/m1_frozen
   taskset -c 12-13 signoff run -j 2 tests/cases/metal_rehearsal/albatross_m1.toml --only routing,drc,lvs --out build/signoff/m1_layout
   taskset -c 12-13 python3 scripts/check_scan_shift.py --netlist build/albatross/m1/final.v --work build/checks/scan/m1 --jobs 2

The scan check ran with VERILATE as the make include sets it for ``make
check-scan``. The scratch configuration restates the block's settings from
the level's own and points at build/albatross/m1. Its frozen start is the
base's DEF rather than its database, since sign-off's OpenROAD refuses the
layout tool's database ("incompatible database schema revision 0.139 >
0.129").

Frozen check
------------

::

   PASS  frozen       3 of 3 items passed, 55 s

The items ``base_layers``, ``pins`` and ``outline`` each read "0 changes",
and the figures were 0 cells added, removed, resized and moved, and 6 nets
rerouted. To see that the configuration can fail, we moved the spare buffer
one site east in a copy of the rehearsal's DEF (build/checks/frozen_fault)
and ran the same check on it with ``-D layout=build/checks/frozen_fault``::

   FAIL  frozen       2 of 3 items passed, 52 s
           fail base_layers: 2 changes: spare_40_buf_4_0 (sky130_fd_sc_hd__buf_4 gone from 1427.38 427.04 MX), spare_40_buf_4_0 (sky130_fd_sc_hd__buf_4 new at 1427.84 427.04 MX)

Routing, DRC and LVS
--------------------

The three checks took 30 minutes on two threads::

   FAIL  drc          3 of 4 items passed, 1443 s
           fail rule/ct.2: 1 of 'ct.2 : min. mcon spacing : 0.19um' at (15.87, 493.68) in albatross
   FAIL  routing      5 of 6 items passed, 1616 s
           fail rules/Cut_Spacing/mcon: 1 in .../m1_layout/routing/violations.txt: spare_14_lo at 15.870 493.680 um
   PASS  lvs          10 of 10 items passed, 1772 s

LVS compared 285,301 instances, 34,491 nets and 232 ports. Routing found no
open, short or wire outside the die. The one marker that both routing and
DRC report lies on group 14's tie net, over ``spare_14_xor2_2_0`` (whose A
and B both take ``spare_14_lo``) near the core's west edge, about 1.4 mm from
the change. That net's wires are the base's, unchanged, and the kit's deck
run on a 40 um clip around the point finds the same ct.2 marker in the
base's GDS as in the rehearsal's. The fault is the base's: its sign-off
would fail routing and drc on it too. The layout tool's own checker finds
nothing there in either layout.

Scan shift
----------

The script traces every chain from the netlist, so the longer chain needs
no setting::

   FAIL: 47 of 5591 scan flops are on no chain, such as spare_00_sdfrtp_2_0
   chain 0: 693 flops, u_mem_mag1/addr0_q[4]$_DFFE_PP_ to u_mem_mag0/addr0_q[3]$_DFFE_PP_, clock core_clk (rise), 235 buffers and inverters, 0 inversions
   PASS: chain lengths 693 693 694 695 693 693 693 690, mean 693.0, longest 0.29% above it (at most 2.0%)
   chain 0: PASS, length 693, 2122 cycles compared (1400 shifted bits, 18 with scan_mode 0)
   ...
   chain 7: PASS, length 690, 2125 cycles compared (1403 shifted bits, 18 with scan_mode 0)
   FAIL: scan shift of 8 chains in 4 s

All eight chains shift, chain 0 at 693 flops against the base's 692. The
check as a whole fails because the 47 unused spare flops lie on no chain.
The base fails it the same way with 48, so this is the script's rule that
every scan flop is on a chain, not a fault of the change. The plan asks
that the chain checks exempt unused spares by their prefix, and the script
does not do so yet. We left it unchanged.

With the spare's SCE tied low in a copy of the netlist
(``tests/scan/make_fault.py hold-sce --chain 0 --position 24``) the trace
is unchanged and chain 0 fails::

   chain 0: FAIL, length 693, 1416 of 2122 cycles differ, first at cycles 694 (shift, 0 for 1), 695 (shift, 0 for 1), 696 (shift, 0 for 1), 697 (shift, 0 for 1)

Timing
------

These figures are the layout tool's, on its own extraction of each layout,
and not sign-off's. The chain's links are read in shift, the buffer's path
in the functional mode.

============================================ ================= ================= ================ ================
Path                                         Setup at ss, base Setup at ss, m1   Hold at ff, base Hold at ff, m1
============================================ ================= ================= ================ ================
``din0_q[4]`` to ``din0_q[6]``, shift        +37.850 ns        (replaced)        +0.292 ns        (replaced)
``din0_q[4]`` to the spare, shift            --                +37.695 ns        --               +0.338 ns
the spare to ``din0_q[6]``, shift            --                +38.124 ns        --               +0.223 ns
``cos_q[12]`` through ``_31809_/B``, func    +4.272 ns         +4.062 ns         +0.732 ns        +0.808 ns
worst of the block, func                     +0.45 ns          +0.45 ns          +0.09 ns         +0.09 ns
============================================ ================= ================= ================ ================

Not checked
-----------

Sign-off's slack, antenna, equivalence, power and bench checks were not
run on the rehearsal, and no other sign-off check than those above. The
marker on ``spare_14_lo`` stays open in the base, as does the spare prefix
in the scan shift check.
