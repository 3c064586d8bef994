Spare cell check, and the checks that spares would trip
=======================================================

The check as it now stands
--------------------------

The sections after this one record the check's first version, written
before the flow placed any spares and tried on a stand-in copy of the
placed layout. Since the flow adds the groups, ``make check-spares-fault``
and ``make check-spares-exemptions`` run on the flow's own placed layout in
CI, and the stand-in and its 500 um allowance for the flop clock are gone.
The rules changed with the flow:

- the group count lies in 44 to 64;
- a spare flop beyond 25 um of a register clock pin on its net (or, on a
  leaf that the tree builder made for spares alone, of that leaf's driver)
  is counted and its distance summed, and the check fails above 20 such
  flops or 5,000 um in all; ``--max-away 0`` is the planted fault for this
  rule;
- the chain checks exempt a spare flop only while its D, scan input, scan
  enable and reset are on its group's ties, so a used spare left off the
  chains fails them (review P5-5).

On a clean clone of commit 32f9520, CI's ``check-spares`` passed (7 of 7),
``check-spares-fault`` passed in 19 s with every bad copy failed by its own
message (in a run of the same target on the working build of the release
placement, the region of ten groups removed gave a worst of 630.1 um and
8,051 of 28,951 logic cells beyond), and ``check-spares-exemptions`` passed in 34 s (the
renamed flop fails the floorplan and scan shift checks and is taken into a
chain by the flow's stitch; a spare joined to chain 3 as a metal change
would join it shifts clean).

First version
-------------

Release 2.1 adds groups of spare cells after global placement. Each group
has 13 cells: two ``inv_2``, two ``nand2_2``, two ``nor2_2``, one each of
``a21oi_2``, ``o21ai_2``, ``mux2_2``, ``xor2_2`` and ``buf_4``, one scan
flop ``sdfrtp_2`` and one ``conb_1``. A cell is named
``spare_<NN>_<cell>_<i>``, and the group's tie cell drives the nets
``spare_<NN>_lo`` and ``spare_<NN>_hi``. ``scripts/spare_check.py`` reads a
placed or routed DEF with the kit's cell LEF and holds the layout to these
rules:

=================================== =================================================================
Check                               Fails when
=================================== =================================================================
names                               a ``spare_`` cell does not read as a group, cell and index, or
                                    its master is not the one its name gives
group count                         outside 40 to 60 (``--groups``)
mix                                 a group lacks a cell or has one too many (the group is named)
placed                              a spare or logic cell is unplaced
ties and outputs                    an input is not on its own group's tie net (the flop's RESET_B
                                    on hi, D, SCD and SCE on lo), a tie net reaches another cell or
                                    has another driver, or an output drives anything
flop clock                          the flop's CLK is on a net that reaches no clock pin of a
                                    register of the design, or stands more than 25 um from the
                                    nearest one (``--max-clock-distance``, Manhattan, pin to pin)
cover                               a logic cell lies more than 250 um from every complete group
                                    (``--max-distance``)
=================================== =================================================================

Logic cells are the kit's standard cells less the spares, taps, decaps,
fill and antenna diodes. The macros are not cells. A cell's distance to a
group is the largest Manhattan distance from its centre to the centre of a
cell of the group, and only groups with the full mix count. The script
also prints the cells by kind, the spare area and each group's bounding
box. A missing or cut DEF, a component or net that it cannot read, a
master that is neither in the cell LEF nor a macro, or a count that
disagrees with its section header fails the run. It takes 1.2 s on the
placed layout (67,579 components) and 2.9 s on the routed one (284,834).

``make check-spares`` runs it on ``$(B)/3_place.def``, and
``SPARE_DEF=$(B)/final.def`` runs it on the routed layout.

Layouts without spares
----------------------

Both layouts of the current flow fail, as they must until the flow adds
the groups::

   FAIL  groups, 40 to 60: 0 groups
   FAIL  every group holds 13 cells: ...: 0 groups
   FAIL  inputs on the group's own tie nets (...), outputs open: 0 groups
   FAIL  spare flop clocks on a register clock net, within 25 um (...): no spare flop
   FAIL  a complete group within 250 um of every logic cell: no complete group for 29161 logic cells
   2 passed, 5 failed

The routed layout gave the same with 30,391 logic cells.

A layout with spares
--------------------

No layout of the flow has spares yet, so ``tests/faults/spare_faults.py
add`` stands in for the flow. It picks sites by a greedy cover of the logic
cells at 215 um, puts twelve cells of each group in one or two rows at the
site, puts the flop beside the nearest register where one lies within 60 um
and joins its CLK to that register's clock net, adds groups at the farthest
cell until every cell lies within 245 um of one, and drops groups that the
others make redundant. On the placed layout it gave 48 groups, 624 cells
and 5,825.6 um2, with the worst cell 244.4 um from its group. Its cells
stand on rows and outside the macro keep-outs but overlap the placed
cells, so the copy serves the checks and is no legal placement.

Seven of its groups find no register within 60 um. The check then fails on
their flops::

   FAIL  spare flop clocks on a register clock net, within 25 um (Manhattan, pin to pin) of a register
         clock pin: worst 495.1 um, spare_46_sdfrtp_2_0 to u_mem_tb1/addr0_q[4]$_DFFE_PP_/CLK;
         spare_10_sdfrtp_2_0 92.9 um from u_res_out/tdata_q[46]$_DFFE_PP0P_/CLK; ...

This is a conflict in the rules and not a fault of the stand-in. On the
placed layout 31 logic cells lie more than 275 um from every register
clock pin, and 97 more than 230 um. The worst is the tie
``u_mem_tb0/u_macro_49`` at (3,878.0, 1,103.0), 503.2 um from the nearest.
These are the macro port gates and their ties in the north and south
channels between macro columns, and port buffers on the west edge. A group
within 250 um of such a cell can't have its flop within 25 um of a
register clock pin. Counting the clock pins of clock gates as well still
leaves 6 cells beyond 275 um, the worst ``rebuffer2879`` at (30.1, 961.5)
at 417.9 um. One of the two rules has to give before a flow can pass the
check. Until then ``make check-spares-fault`` holds the stand-in's copy to
500 um for the flop clock, and runs it once at 25 um, where it must fail.
The count of 48 groups is the stand-in's greedy cover and says nothing of
what the flow's cover will need.

Faults
------

``make check-spares-fault`` makes the copy, which must pass, and then bad
copies of it, each of which must fail with its own message::

   PASS  a complete group within 250 um of every logic cell: worst 244.4 um from rebuffer6234
         (sky130_fd_sc_hd__buf_4 at 1637.6, 414.8) to group 05; 0 of 29161 logic cells beyond
   7 passed, 0 failed

=========================================== ==================================================================
Copy                                        Message
=========================================== ==================================================================
groups 00, 02, 07, 23 and 41 taken out      ``worst 591.7 um from _37169_ (sky130_fd_sc_hd__or2_0 at 2355.9,
                                            420.2) to group 42; 8591 of 29161 logic cells beyond``, the five
                                            groups being those between x = 2,000 and 2,700 um
``spare_05_xor2_2_0`` taken out             ``group 05: xor2_2 0 for 1 (index none)``, and the cover fails at
                                            351.3 um, since group 05 no longer counts
flop D on ``spare_05_hi``                   ``spare_05_sdfrtp_2_0/D on spare_05_hi, not spare_05_lo``
``spare_05_inv_2_0/Y`` on ``spare_05_lo``   ``spare_05_lo driven by spare_05_inv_2_0/Y, spare_05_conb_1_0/LO``
                                            and ``spare_05_inv_2_0/Y drives spare_05_lo``
flop CLK on ``spare_05_lo``                 ``spare_05_sdfrtp_2_0/CLK on spare_05_lo, which reaches no
                                            register of the design``
a range of 50 to 60 groups                  ``FAIL  groups, 50 to 60: 48 groups``
cut before ``END NETS``                     ``no NETS section``
no file                                     ``cannot read .../missing.def``
flop clock held to 25 um                    ``spare_10_sdfrtp_2_0 92.9 um from ...`` (above)
=========================================== ==================================================================

The target passed, in 25 s on one core.

Checks that spares would trip
-----------------------------

We read every check that the project runs for what an unused spare group
would do to it: a scan flop on no chain whose SCE is not on ``scan_en``,
cells whose outputs load nothing, tie nets, and a flop with constant D
and reset. Sign-off's own configuration was left as it is.

======================== ==========================================================================
Check                    Effect of spares, and what was done
======================== ==========================================================================
floorplan, chains        ``48 scan flops on no chain`` (``scripts/check_floorplan.py``): cells named
                         ``spare_`` are left out of the flops that every chain must cover
floorplan, ``scan_en``   5,561 enables counted against 5,591 flops: the same set of flops, so the
                         spares drop out of the count
scan shift               ``48 of 5591 scan flops are on no chain``
                         (``scripts/check_scan_shift.py``): spares on no chain are listed in a note
                         and not failed, and a spare on a chain is traced like any flop
scan stitch              ``scan_flops`` (``flow/lib/scan.tcl``) took every spare into a chain,
                         which would cut its ties; it now leaves ``spare_`` cells out
stage constraints        no change: ``check_setup`` in ``flow_check_constraints`` listed no spare
                         pin, only the two reset synchronizer inputs that it lists without spares
equivalence              no change: ``make equivalence``'s proof of the copy with 48 groups was
                         equivalent (exit 0, 13 s on one thread)
others                   cell counts, tree figures, gate timing, port clocks and the hand-off
                         checks have no check on unloaded cells, tie nets or chains; the spare
                         flops join the tree figures as register sinks, which the tree power target
                         of release 2.1 counts on
======================== ==========================================================================

Each exemption was seen to let spares pass and to fail once on a flop of
the same kind and state whose name lacks the prefix. ``make
check-spares-exemptions`` makes the stand-in's copy of the placed DEF and
netlist, a copy with ``spare_05_sdfrtp_2_0`` renamed
``unused_05_sdfrtp_2_0`` and every connection kept, a copy in which the
existing ``skip-scd`` fault takes ``u_seq/u_source/count_q[7]$_DFFE_PP0P_``
off chain 3, and a copy in which the new ``join-spare`` fault of
``tests/scan/make_fault.py`` joins ``spare_05_sdfrtp_2_0`` to chain 3 as a
metal change would. The flow session (``tests/faults/spare_flow.tcl``)
reads a DEF in OpenROAD with the flow's own scan and check procs.

============================== ====================================== ====================================== ==========================================
Copy                           Floorplan check                        Scan shift                             Flow session
============================== ====================================== ====================================== ==========================================
placed, no spares              14 passed                              PASS                                   takes 5543 of 5543, constraints clean
48 groups, before the change   12 passed, 2 failed (chains,           FAIL, 48 off chain, chains shift       error, takes the spare
                               ``scan_en``)                                                                  ``spare_00_sdfrtp_2_0``
48 groups                      14 passed, 48 spare flops off the      PASS, note of 48 spares                takes 5543 of 5591, leaves 48 spares,
                               chains                                                                        constraints clean
one spare renamed              FAIL, ``1 scan flops on no chain,      FAIL, ``1 of 5591 scan flops are on    takes ``unused_05_sdfrtp_2_0`` (5544),
                               such as unused_05_sdfrtp_2_0``         no chain, such as unused_05_...``      constraints clean
``skip-scd``                   not run                                FAIL, ``such as u_seq/u_source/        not run
                                                                      count_q[7]$_DFFE_PP0P_``
``join-spare``                 not run                                PASS, chain 3 of 696, 47 spares        not run
============================== ====================================== ====================================== ==========================================

The target passed, in 36 s on one core.

What is open
------------

- No layout of the flow has spares yet. Every run above is on the
  stand-in's copy of the placed layout, and the routed DEF was read only
  without spares. The check and the exemptions must be run again on the
  flow's placed and routed layouts.
- The flop clock rule and the cover conflict at 31 cells (above).
- The flow session ran in OpenROAD, not in the layout tool that runs the
  flow, so ``check_setup`` there may list other pins.
- The ``scan_en`` count of the floorplan check counts the clock gates'
  test enables with the flops' (5,561 enables for 5,543 flops), so it would
  not see up to 18 flops whose SCE misses ``scan_en``. The renamed flop
  passed it. The chain check caught that flop on its own.
- The joined spare of ``join-spare`` is a netlist edit. It stays on its
  own clock net and keeps its D and reset tied, so it says nothing of a
  metal change's timing.
- ``check-spares`` is not yet among the steps of ``make ci`` or of the
  level checks of ``make signoff``. It fails on both layouts until the flow
  adds spares.
