Metal fix of the tile pairing: revision 0x02
============================================

Release 3.1 is revision 0x02 of the release 3.0 layout, made in metal alone.
The plan's section "Release 3.1: a metal fix of the tile pairing" gives the
design and its targets. This record gives the stage, the runs that shaped
it and the results. The two levels are ``albatross-m1`` at 75 MHz
(signoff/albatross_m1.toml) and ``albatross-90-m1`` at 90 MHz
(signoff/albatross_90_m1.toml).

Defect
------

Revision 0x01 can leave a live tile registered with no valid reference. The
sequencer then never runs its pair. It starts a pair only while REF_VALID is
set (``start_ok`` in the sequencer) and frees slot 0 as soon as it is not,
while the specification and the model run the pair of a live tile that
completed against the stored reference. The three sequences of the plan (A,
B and C) reach that state, and a new reference is then paired with the stale
live tile. DROP_REF also cleared the sequencer's note of the current
reference, which gave the wrong REUSED flag in sequence C with the
reference used once.

RTL change
----------

eco/pairing_fix.patch changes a copy of release 3.0's RTL, which make
writes to build/albatross_m1/rtl:

========================= ===================================================
Term                      Revision 0x02
========================= ===================================================
start of a pair           ``(ref_valid || live_valid) && cfg_enable && !ref_begin && !cmd_drop_ref``
slot 0 hold               the same OR in place of ``ref_valid``
abandon (``restart_set``) ``(ref_begin || !ref_valid) && !live_valid && ...``, in place of ``(ref_begin || cmd_drop_ref)``
reference note            cleared by ``ref_begin`` alone
revision byte             ``u_rev_0`` on LO, ``u_rev_1`` on HI: 0x02
========================= ===================================================

The tile writer clears REF_VALID on the edge that ends the command's cycle.
A live tile whose last beat is written in that cycle is registered on the
same edge, so the abandon term, which now looks at REF_VALID, finds the tile
there and the pair goes on with its own shadow copy. A tile that completes
after that edge finds no reference and is discarded, and the waiting pair is
abandoned as before. A pair without its live tile in passes 1 to 4 has the
reference it started with, so REF_VALID low there means that a new reference
or a DROP_REF has come, which is what the command term meant.

Stage
-----

flow/albatross/metal_fix.tcl (``make metal-fix``) reads the routed base,
build/albatross/final.odb, and substitutes nets in its netlist. The patched
RTL's synthesis is not copied in: the start condition alone feeds about
fifty registers. The script names every pin that it moves as the base has
it and checks the cell type and the net on it first, so it stops on any
other base. It takes three cells of spare group 03, the nearest complete
group to the sequencer's start logic (about 120 um to the north-east):

============================= ========================= ===========================
Pin                           Base                      Revision 0x02
============================= ========================= ===========================
``spare_03_nor2_2_0/A``       ``spare_03_lo``           ``net2598`` (REF_VALID)
``spare_03_nor2_2_0/B``       ``spare_03_lo``           ``net2595`` (LIVE_VALID)
``spare_03_nor2_2_0/Y``       open                      ``spare_03_nor2_2_0_y``
``spare_03_inv_2_0/A``        ``spare_03_lo``           ``spare_03_nor2_2_0_y``
``spare_03_inv_2_0/Y``        open                      ``spare_03_inv_2_0_y``
``_22177_/C1`` (start)        ``net2598``               ``spare_03_inv_2_0_y``
``_40296_/A1`` (slot 0 hold)  ``net2598``               ``spare_03_inv_2_0_y``
``spare_03_nand2_2_0/A``      ``spare_03_lo``           ``net5793`` (not ref_begin)
``spare_03_nand2_2_0/B``      ``spare_03_lo``           ``net2598`` (REF_VALID)
``spare_03_nand2_2_0/Y``      open                      ``spare_03_nand2_2_0_y``
``_22114_/B`` (abandon)       ``_01025_``               ``spare_03_nand2_2_0_y``
``_40353_/A1`` (note)         ``_01026_``               ``net5793``
``u_regs/u_rev_0/HI``         ``u_regs/rev_id[0]``      ``_00800_``
``u_regs/u_rev_0/LO``         ``_00800_``               ``u_regs/rev_id[0]``
``u_regs/u_rev_1/HI``         ``_00813_``               ``u_regs/rev_id[1]``
``u_regs/u_rev_1/LO``         ``u_regs/rev_id[1]``      ``_00813_``
============================= ========================= ===========================

``_01025_`` is ``ref_begin || cmd_drop_ref`` and ``_01026_`` its
complement. Both also feed the tile writer's REF_VALID and the start
condition, so only the abandon term's pin and the note's pin leave them. The
note's hold term now takes ``net5793``, the complement of ``ref_begin``,
which already passed 10 um away. No tie was needed for it.

The nets whose pins changed lose their wires and are routed again, globally
and in detail. Every other net's wire is marked fixed for the route and
given back its own type after it, since the router otherwise moves wires of
other nets to make way. The stage then checks that every cell, fill and tap
stands as in the base, extracts, and writes the layout. After it,
scripts/def_compare.py compares the stage's DEF with the base's: every
section but the nets must be equal, and the nets that differ must be
exactly those of the stage's list.

Runs
----

**Run 1** gave the abandon term the tile writer's completion net
(``live_done``, the D input of ``live_complete``) beside REF_VALID, as the
plan first had it, through one spare ``nor2_2``. It routed clean but missed
setup at ss by 2.282 ns at 90 MHz. The completion net settles 4.9 ns after
the clock (the tile writer's beat count and tlast logic), its driver, a
``nor2_1``, took 1.25 ns into the new 200 um wire, and the abandon term feeds
about 5 ns of logic into ``pass_q``, the sources and the sinks::

   u_tile_in/beat_q[0]$_DFFE_PP0P_/Q   4.339
   _40284_/Y (nor2_1)                  9.600   (live_done, 1.523 ns slew)
   spare_03_nor2_2_1/Y                10.315
   u_seq/u_source/first_pending_q/D   15.638   slack -2.282

The same run showed the router moving other nets: the DEF comparison
failed with 11 nets outside the list, among them a core_clk leaf net and
two reset trunk nets::

   def compare: net clknet_leaf_11_core_clk_trunk_0_1_1_south_out rewired outside the list
   def compare: net core_reset_trunk_0_0_north_out rewired outside the list
   ...
   FAIL: 11 differences outside the list

A detailed route of the unchanged base rewrote 52 nets, so the router does
not leave a routed layout as it found it. With every other net's wire
marked fixed for the route, the comparison passed in the runs after.

**Run 2** took DROP_REF a core cycle late, as the command register
AND the core's command-seen register, in place of the completion net. The
command came from behind the two hold buffers of its old path. Setup and
hold were met, but the hold buffer (``clkbuf_1``) drove the 200 um wire to
group 03 with 0.978 ns of slew at ss against 0.75. Taken from the command
register itself, the slew was 0.917 ns.

**Run 3** took the command-seen register alone, high for the two core
cycles after the pulse. Its ``sdfrtp_1`` drove the wire with 0.755 ns of
slew, 5 ps over the limit.

**Run 4** is the stage as committed. REF_VALID is driven by a
``clkinv_8`` and ``net5793`` by an ``inv_4``, and both already ran to group
03 for the other terms, so the abandon term costs one ``nand2_2``. The
stage's log::

   metal fix: 14 nets routed again: _00800_, _00813_, _01025_, _01026_, net2595, net2598, net5793, spare_03_hi, spare_03_inv_2_0_y, spare_03_lo, spare_03_nand2_2_0_y, spare_03_nor2_2_0_y, u_regs\/rev_id\[0\], u_regs\/rev_id\[1\]
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   metal fix: 285780 cells as in the base

   def compare: 34410 nets in the base, 34413 in the change, 14 differ
   PASS: only the listed nets differ

The paths through the moved pins, on the layout tool's extraction:

============================= ============== ============== ============== ==============
Pin                           Setup ss, base Setup ss, 0x02 Hold ff, base  Hold ff, 0x02
============================= ============== ============== ============== ==============
``_22177_/C1`` (start)        +4.235         +3.388         +0.727         +0.926
``_40296_/A1`` (slot 0 hold)  +7.917         +7.090         +0.593         +0.797
``_22114_/B`` (abandon)       +1.402         +1.187         +0.220         +0.664
``_40353_/A1`` (note)         +6.255         +6.635         +0.153         +0.741
============================= ============== ============== ============== ==============

Times are in ns at 90 MHz, the worst path through each pin.

The DEF comparison of the stage as committed, and the spare cells it
wrote to its report::

   def compare: 34410 nets in the base, 34413 in the change, 14 differ
     _00800_ rewired
     ...
     spare_03_nor2_2_0_y added
   PASS: only the listed nets differ

``_00800_`` and ``_00813_`` are the revision ties' unused nets, which have a
single pin and no wire. The netlists differ in the sixteen pins of the table
and the three new nets.

Equivalence
-----------

Sign-off's equiv and rtl checks compare the fixed netlist with the synthesis
of the patched RTL and with the patched RTL itself, register by register,
in the functional mode. Both passed on the first layout of the committed
stage, before the release run::

   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  frozen       3 of 3 items passed

Bench
-----

The bench's new run (``+test=pairing``, eco/pairing_fix_bench.patch) drives
24 sequences, each from a reset of both domains, and compares every record
with the model's (tests/cases/pairing, generated by model/gen_cases.py):
sequence A ended by a CTRL write, by an AXI4-Lite reset and with the
reference reused, sequence C with the reference used once and reused,
sequence B swept over the core edges from three before to three after the
edge that takes the last beat with the pair waiting in pass 5, five points
with the pair in pass 1, and three points each with ENABLE cleared and with
an AXI4-Lite reset in the pair, and a case that follows the interface
document's recipe for changing CTRL and PEAK_MIN together. The bench
measures each race point's offset and fails if it is not the planned one,
and at the end of each sweep it requires that the offsets -1 and 0 were
both hit and that the tile was discarded exactly at the negative ones. The
model's answers were checked first (tests/model/test_model.py, 26 passed,
``make model-tests`` in CI).

================================================ ============================================================
Design                                           Result of ``+test=pairing``
================================================ ============================================================
revision 0x02 RTL (eco/pairing_fix.patch)        BENCH PASS, 589,835 core cycles, 5.7 to 7.0 s
revision 0x01 RTL, bench expecting ID 0x01       sequences 1 to 5, 9, 15, 19 and 22 fail, each run alone
release 3.0 netlist, four-state, seed 7          the same nine sequences fail with the same messages
revision 0x02 RTL with the base sequencer        fails at sequence 1 (sign-off's fault check)
================================================ ============================================================

With the patched bench's ID expectation the whole run fails on revision
0x01 at its first ID read. The failures with the expectation set to 0x01,
run sequence by sequence::

   seq 1   STATUS 00000006 at step 11, expected 00000004   (the new reference overwrote slot 0)
   seq 2   STATUS 00000004 ..., expected 00000001          (no pair starts)
   seq 5   2 records received, 3 awaited
   seq 9   DROP_REF at offset 0, pair not running on: TILE_ERRORS 0 to 0, STATUS 00000004
   seq 15  record 0: expected 1be13120000f0400, received 06b70a260020f053   (the stale pairing)

The other fifteen sequences do not reach the defect and pass on revision
0x01 too. Each of the four sequencer changes put back alone (the start, the
slot 0 hold, the note, the abandon term) fails the run.

GDS
---

``make xor-m1`` compares the fixed GDS with the base's layer by layer. Only
metal and via layers differ::

   layer                    xor area um2  regions  labels
   67/44 mcon                     0.8381       29       0
   68/20 met1                    53.5950       65       0
   68/44 via                      1.8225       81       0
   69/20 met2                    73.5542       76       0
   69/44 via2                     2.5600       64       0
   70/20 met3                   371.8782       52       0
   70/44 via3                     1.7600       44       0
   71/20 met4                   145.8696       22       0
   PASS 8 layers differ, all of them metal or via

The areas lie between x = 1,391 and 1,870 um and y = 450 and 660 um, along
the routes of ``net5793``, REF_VALID and LIVE_VALID to group 03. The check
failed, as it must, on a poly square added to the fixed GDS (``FAIL 1
layers other than metal and via differ: 66/20 poly``), on a buffer moved by
1 um (12 layers, diffusion, poly and implants among them) and on the fixed
GDS against the base without the metal-only option (``FAIL 8 layers
differ``), ``make xor-fault``.

Spares
------

The spare check reads the spares in use from the stage's report and counts
their group as incomplete. Of 832 spare cells 829 are unused (127 each of
``inv_2``, ``nand2_2`` and ``nor2_2``, 64 of each other kind), and 63 groups
are complete. Every logic cell, the three spares in use included, stands
within 250 um of a complete group: the worst is ``rebuffer7149`` (a
``buf_4`` at 1891.5, 496.4 um), 248.1 um from group 42, where release 3.0's
worst was 230.2 um. Without the list of spares in use the check fails on
group 03's ties, as it did on the first run of the fixed layout.

Figures before and after
------------------------

Release 3.0's figures come from its release run (runs/release_3_0.rst),
revision 0x02's from the release run of release 3.1 (runs/release_3_1.rst),
each on sign-off's extraction of its own layout.

=============================================== ================== ================== ================== ==================
Figure                                          90 MHz, 0x01       90 MHz, 0x02       75 MHz, 0x01       75 MHz, 0x02
=============================================== ================== ================== ================== ==================
setup at ss, func                               +0.801 ns          +0.801 ns          +3.023 ns          +3.023 ns
hold, worst corner                              +0.124 ns          +0.123 ns          +0.124 ns          +0.123 ns
power on the workload, tt                       117.10 mW          117.10 mW          97.60 mW           97.60 mW
macros' share                                   76.62 mW           76.62 mW           63.87 mW           63.87 mW
IR drop, VGND                                   0.64%              0.64%              0.54%              0.54%
reset's assertion at ports, gates, SRAM selects +0.025 ns          +0.059 ns          +2.247 ns          +2.281 ns
power with the core reset held                  35.88 mW           35.88 mW           29.92 mW           29.92 mW
inter-clock hold at ff, under 0.15 ns           +0.202 ns          +0.202 ns          +0.202 ns          +0.202 ns
tree power at 75 MHz                                                                  9.805 mW           9.806 mW
core mean, spread, spread with SRAM pins                                              3.200, 0.156,      3.201, 0.156,
                                                                                      0.183 ns           0.183 ns
wire length                                     1.6889e6 um        1.6896e6 um        the same           the same
coverage, lines and branches                    94.8%, 90.6%       94.8%, 90.6%
mutants caught                                  28 of 30, 17 of 20 28 of 30, 17 of 20
=============================================== ================== ================== ================== ==================

The reset's assertion is judged at the output ports, the clock gate
enables and the SRAM selects, where it gained 34 ps at both grades. The
register data pins that it reaches late are only shown, since what they
capture then is discarded (the plan, "Release 3.0"). The fix routes
REF_VALID and LIVE_VALID, which the reset clears, into the sequencer's
start term, so more of the sequencer's registers see the assertion late:
412 pins against 396 at 90 MHz and 7 against 2 at 75 MHz, the worst now
``u_seq/u_source/first_pending_q`` at -2.453 and -0.231 ns. The tree figure
script's list of late pins (``ss_100C_1v60.func.late.tsv``, run on the
release run's sign-off folders) shows that each added pin belongs to a
register that the core reset clears itself; the 244 late pins of registers
without a reset are the same in both layouts.

Not run or not checked
----------------------

No crosstalk analysis was run. The fix was made on one base only; the stage
checks the cell kind and the net on every pin it moves and stops on any
other base, so it does not serve a rebuilt layout with other names. The
bench's race sweeps try pass 1 alone of passes 1 to 4, and three points each
with ENABLE cleared and with an AXI4-Lite reset. Cycle-exact claims of the
interface document (the start edge after ENABLE, BUSY falling one cycle
after REF_VALID, ``s_tile_tready`` until PASS reads 2) are not checked by a
bench assertion of their own.
