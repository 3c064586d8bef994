Metal-only rehearsal on the release 2.1 base
============================================

The release 2.1 base carries 62 spare groups and the ID register's eight
revision tie cells, so that a fix after tape-out can be made in metal alone
and the metal revision read back over the register bus (the plan, "Release
2.1: a base ready for metal-only fixes"; review rows R8-1 and P4-2). This
run rehearses such a fix in a scratch build on the release 2.1 candidate
base, the routed layout of commit cda4f99. It is not a release. One spare
flop joins a scan chain, one spare buffer goes into a signal net, and the
revision byte goes from 0x01 to 0x02, all in wires. The result is judged by
sign-off's frozen check with the base layers, pins and outline kept, by the
revision check, by the scan shift simulation of all eight chains and by
sign-off's routing, DRC and LVS checks.

The stage
---------

The stage (flow/albatross/metal_rehearsal.tcl, ``make metal-rehearsal``)
reads the routed base, build/albatross/final.odb, and finds every object by
query, so it runs on any base of this flow. It extracts the base first,
since the buffer's load is picked by its slack on the base's wires.

The spare flop is taken from the unused ones (D, SCD and SCE on the group's
LO tie, RESET_B on its HI tie, Q open). A place for it is a pair of
consecutive scan flops A and B on the spare's own clock net, with B's SCD on
A's Q. Pairs whose link also feeds B's D (a synchronizer's stages) are
passed over, as are pairs whose scan_en net already has 40 loads, the limit
of the buffer tree check. The places are ranked by the wire that the detour
A to spare to B adds over A to B, measured between the pin centres and the
spare's centre, with ties broken by the spare's name. The first place whose
group's ``buf_4`` is unused and has a suitable load wins.

A suitable load is an input of a logic gate (no register, latch, clock
gate, buffer, inverter or tie) that is neither a spare nor ``dont_touch``,
on a cell-driven signal net, within 30 um of the buffer's output pin. The
nearest such pin with more than 2 ns of setup slack and a positive hold
slack over both corners is taken.

The revision is read from the ties: each ``u_regs/u_rev_N`` must drive
``u_regs/rev_id[N]`` from exactly one output, HI for a 1. The new revision is
the base's plus one. Each tie whose bit changes swaps its two nets, so that
the rev_id net moves to the other output and the unused net goes with it.
The ties and their rev_id nets are ``dont_touch``, as are the logic spares
and their tie nets, so the flag is lifted for each move and set again after
it.

The edits are made inside an incremental global route, the wires of every
net whose pins changed are destroyed, and global and detailed routing and
the router's antenna check follow. No fill cell is taken out. The stage
stops if any cell of the base was added, removed, moved, resized or turned,
or if the router leaves a violation. It writes final.odb, final.def,
final.v, final.pg.v (with supply pins), base.spef and final.spef to
build/albatross/m1, and the GDS is merged as for the base. It took 29 s on
two threads, GDS included.

Change
------

The stage picked group 00, which stands among the registers of the
resampler's sine multiplier, ``u_resamp/u_coord/u_mul_sin``. Its flop is on
the leaf clock net ``clknet_leaf_20__00643_``, which also clocks that
multiplier's ``product[23]`` and ``sum_q[23]``, neighbours in chain 2. The
spare stands inside the box that their link spans, so the detour is 0 um.
It is now flop 67 of chain 2, counted from 0 at ``scan_in[2]``. The group's
``buf_4`` stands 1.8 um from ``_29333_/A1``, an ``o21a_1`` input on net
``_10782_`` (driven by the ``a22o_1`` ``_29330_``), whose paths had 8.290 ns
of setup slack at ss and 0.402 ns of hold slack at ff in the base.

In the table, the two registers go by their RTL names without the
``$_DFF_P_`` suffix of the netlist.

============================================== ============================================== ==============================================
Pin                                            Base                                           Rehearsal
============================================== ============================================== ==============================================
``spare_00_sdfrtp_2_0/SCD``                    ``spare_00_lo``                                ``u_resamp/u_coord/u_mul_sin/product[23]``
``spare_00_sdfrtp_2_0/SCE``                    ``spare_00_lo``                                ``net8405`` (scan_en tree)
``spare_00_sdfrtp_2_0/Q``                      open                                           ``spare_00_sdfrtp_2_0_q``
``u_resamp/u_coord/u_mul_sin/sum_q[23]/SCD``   ``u_resamp/u_coord/u_mul_sin/product[23]``     ``spare_00_sdfrtp_2_0_q``
``spare_00_buf_4_0/A``                         ``spare_00_lo``                                ``_10782_``
``spare_00_buf_4_0/X``                         open                                           ``spare_00_buf_4_0_x``
``_29333_/A1``                                 ``_10782_``                                    ``spare_00_buf_4_0_x``
``u_regs/u_rev_0/HI``                          ``u_regs/rev_id[0]``                           ``_00771_``
``u_regs/u_rev_0/LO``                          ``_00771_``                                    ``u_regs/rev_id[0]``
``u_regs/u_rev_1/HI``                          ``_00784_``                                    ``u_regs/rev_id[1]``
``u_regs/u_rev_1/LO``                          ``u_regs/rev_id[1]``                           ``_00784_``
============================================== ============================================== ==============================================

The spare flop's D stays on the tie and its RESET_B on ``spare_00_hi``.
``net8405`` is the scan_en net of ``sum_q[23]`` and has 18 loads now, 17
before. ``_00771_`` and ``_00784_`` are the ties' unused nets and carry no
load. The stage's log::

   rehearsal: 62 unused spare flops, 283 places on a chain
   rehearsal: spare_00_sdfrtp_2_0 between u_resamp\/u_coord\/u_mul_sin\/product\[23\]$_DFF_P_ and u_resamp\/u_coord\/u_mul_sin\/sum_q\[23\]$_DFF_P_, 0.0 um of detour
   rehearsal: spare_00_buf_4_0 into _29333_/A1 on _10782_, 1.8 um away, setup slack 8.290 ns, hold slack 0.402 ns
   rehearsal: revision 0x01 of the base becomes 0x02
   rehearsal: u_regs\/u_rev_0 drives rev_id[0] from LO
   rehearsal: u_regs\/u_rev_1 drives rev_id[1] from HI
   rehearsal: 10 nets routed again: _00771_, _00784_, _10782_, net8405, spare_00_buf_4_0_x, spare_00_lo, spare_00_sdfrtp_2_0_q, u_regs\/rev_id\[0\], u_regs\/rev_id\[1\], u_resamp\/u_coord\/u_mul_sin\/product\[23\]
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   rehearsal: 284791 cells as in the base
   flow: scan_en drives a tree of 565 nets

The router also warns that 25 nets keep their non-default rule only as
taper near pins (DRT-9919) and that the clock net
``clknet_2_3__f_core_clk_trunk_1_1_1_north_out`` has guides and no wire
(ANT-9311). The base's ECO stage prints both warnings with the same figures.

The base's and the rehearsal's DEF have the same components, special nets
and pins, and their nets differ in exactly the ten above, so the router
moved no neighbour. The netlists differ only in the eleven pins of the table
and the two new nets.

Commands
--------

::

   make metal-rehearsal
   make check-revision REVISION_NETLIST=build/albatross/m1/final.v REVISION=0x02
   make check-revision REVISION_NETLIST=build/albatross/m1/final.v REVISION=0x01
   taskset -c 12-13 signoff run -j 2 tests/cases/metal_rehearsal/albatross_m1.toml --only frozen --out build/signoff/m1_frozen
   taskset -c 12-13 python3 scripts/check_scan_shift.py --netlist build/albatross/m1/final.v --pdk-root /opt/pdk --work build/checks/scan/m1 --jobs 2
   taskset -c 12-13 signoff run -j 2 tests/cases/metal_rehearsal/albatross_m1.toml --only routing,drc,lvs --out build/signoff/m1_layout

The scan check is the command of ``make check-scan`` with
``SCAN_NETLIST=build/albatross/m1/final.v``, a folder of its own and two
build threads, with VERILATE as the make include sets it. The scratch
configuration restates the block's settings from the level's own and points
at build/albatross/m1. Its frozen start is the base's DEF, since sign-off's
OpenROAD cannot read the layout tool's database.

Revision check
--------------

The check finds the ties by name in the rehearsal's netlist and passes for
0x02::

   bit  cell            kind    want  driving  net               loads  reaches
   0    u_regs/u_rev_0  conb_1  LO    LO       u_regs/rev_id[0]  1      u_regs/rdata_q[0]$_DFFE_PP0P_/D (5 cells)
   1    u_regs/u_rev_1  conb_1  HI    HI       u_regs/rev_id[1]  1      u_regs/rdata_q[1]$_DFFE_PP0P_/D (6 cells)
   2    u_regs/u_rev_2  conb_1  LO    LO       u_regs/rev_id[2]  1      u_regs/rdata_q[2]$_DFFE_PP0P_/D (5 cells)
   ...
   7    u_regs/u_rev_7  conb_1  LO    LO       u_regs/rev_id[7]  1      u_regs/rdata_q[7]$_DFFE_PP0P_/D (6 cells)
   PASS revision 0x02: 8 tie cells, each net loaded and read into its rdata_q bit

With the base's revision it fails on the two moved ties::

     bit 0: u_regs/u_rev_0 drives u_regs/rev_id[0] from LO, expected HI for revision 0x01
     bit 1: u_regs/u_rev_1 drives u_regs/rev_id[1] from HI, expected LO for revision 0x01
   FAIL revision 0x01: 2 problems

Frozen check
------------

::

   PASS  frozen       3 of 3 items passed, 60 s

The items ``base_layers``, ``pins`` and ``outline`` each read "0 changes".
The figures were 0 cells added, removed, resized and moved, and 8 nets
rerouted: the ten nets above less ``_00771_`` and ``_00784_``, which have a
single pin and no wire.

Scan shift
----------

::

   note: 61 spare scan flops on no chain, such as spare_01_sdfrtp_2_0
   PASS: chain lengths 692 693 698 691 688 693 693 696, mean 693.0, longest 0.72% above it (at most 2.0%)
   chain 2: PASS, length 698, 2129 cycles compared (1404 shifted bits, 18 with scan_mode 0)
   PASS: scan shift of 8 chains in 6 s

All eight chains shift. Chain 2 has 698 flops against the base's 697, and
the other chains keep their lengths. The 61 unused spares are exempt, since
their inputs are still on their ties, and spare_00 is traced on the chain
like any flop. The base gives the same result with 62 exempt spares.

With the spare's SCE tied low in a copy of the netlist
(``tests/scan/make_fault.py hold-sce --chain 2 --position 67``), the trace
is unchanged and chain 2 fails from the first cycles that pass the spare::

   chain 2: FAIL, length 698, 1423 of 2129 cycles differ, first at cycles 702 (shift, 0 for 1), 703 (shift, 0 for 1), 706 (shift, 0 for 1), 707 (shift, 0 for 1)

The other seven chains then differ only in unload cycles, after the wrong
chain 2 contents have been captured.

Routing, DRC and LVS
--------------------

The three checks took 25 minutes on two threads::

   PASS  drc          3 of 3 items passed, 1157 s
   PASS  routing      6 of 6 items passed, 1322 s
   PASS  lvs          10 of 10 items passed, 1497 s

Routing found no open of 33,835 signal nets, no short, no rule violation
and no wire outside the die or above met4. The kit's deck ran 236 rules
without a marker, with the SRAM as a black box and density not checked.
LVS compared 284,791 instances, 34,765 nets and 232 ports. The make target
was run once more after the checks, and it wrote the same DEF and netlist
and a GDS that differed only in its time stamps.

Timing
------

These figures are the layout tool's, on its own extraction of each layout,
and not sign-off's. The chain's links are read in shift, the buffer's path
in the functional mode.

==================================================== ================= ================= ================ ================
Path                                                 Setup at ss, base Setup at ss, m1   Hold at ff, base Hold at ff, m1
==================================================== ================= ================= ================ ================
``product[23]`` to ``sum_q[23]``, shift              +38.236 ns        (replaced)        +0.312 ns        (replaced)
``product[23]`` to the spare, shift                  (new)             +37.995 ns        (new)            +0.350 ns
the spare to ``sum_q[23]``, shift                    (new)             +38.228 ns        (new)            +0.218 ns
through ``_29333_/A1``, func                         +8.290 ns         +8.062 ns         +0.402 ns        +0.458 ns
worst of the block, func                             +0.56 ns          +0.56 ns          +0.04 ns         +0.04 ns
==================================================== ================= ================= ================ ================

Not rehearsed or not checked
----------------------------

Only wires were changed, and only a flop, a buffer and two ties were used.
The other spare gates, a change of logic function, and a repair of antenna
or timing after the change were not rehearsed. The RTL still instantiates
the ties for 0x01, so sign-off's rtl and equiv checks would find the two
revision bits changed. A real metal release needs the same move in the RTL,
which this scratch build does not make. Sign-off's slack, antenna,
equivalence, crossings, power and bench checks were not run on the
rehearsal, and neither was the ID register's unit test. The benches still
expect the ID with revision 0x01, and a metal level would have to raise
that expectation too.
