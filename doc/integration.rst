Albatross-FMR integration notes
===============================

Albatross-FMR is delivered as one flat hard block, ``albatross``, for
sky130hd. It fills a strip of 4,423.36 x 1,115.20 um between the image pipe
to the north and the stabilization controller to the south. Tiles come in on
the north edge, result records leave on the south edge, and the AXI4-Lite
registers, both clocks, both resets and scan enter on the west edge. The
block draws its supply from met5 straps that the chip joins at the west and
east edges.

The figures in these notes come from the release 3.0 run (release record
"Release 3.0"). Release 3.0 is a new base, laid out again from release 2.1's
RTL against 90 MHz constraints and signed off at 90 MHz and at 75 MHz.
Release 3.1 is a metal-only fix of that layout, revision 0x02, which corrects
the pairing erratum of revision 0x01 (see "Erratum of revision 0x01"). It
keeps every cell of release 3.0 where it stands and is held to release
3.0's targets at both grades. Release 4.0 lays the logic of release 3.1 out
again on a shorter strip, as "Compact derivative (release 4.0)" describes,
and the rest of these notes are about the strip of releases 3.0 and 3.1.
Each SRAM port is clocked only in the cycles in which it is accessed, the
unit clock gates are open during a core reset, and hold between the two
clocks is kept by the constraints. ``make handoff`` builds its views into
build/albatross/handoff:

=============================== ==============================================
File                            Contents
=============================== ==============================================
``albatross.gds``               layout, merged with the kit's cells and the
                                SRAM macros, as sign-off reads it
``albatross.lef``               abstract: die-sized, every pin on its edge and
                                layer, met1 to met4 blocked over the block,
                                VPWR and VGND on the met5 straps
``albatross.ss_100C_1v60.lib``  timing model at ss, from the layout and its
                                parasitics at ss
``albatross.tt_025C_1v80.lib``  timing model at tt
``albatross.ff_n40C_1v95.lib``  timing model at ff
``albatross.v``                 final netlist
``albatross.pg.v``              final netlist with supply pins
``albatross.ss_100C_1v60.spef`` parasitics at the slow extraction corner
``albatross.tt_025C_1v80.spef`` parasitics at the typical extraction corner
``albatross.ff_n40C_1v95.spef`` parasitics at the fast extraction corner
``albatross.func_90mhz.sdc``    functional constraints of the 90 MHz grade,
                                standing alone
``albatross.func_75mhz.sdc``    functional constraints of the 75 MHz grade,
                                standing alone
``albatross.shift.sdc``         scan shift constraints, standing alone
``albatross.clocks.tsv``        mean, early and late clock arrival of each tree
=============================== ==============================================

The one layout serves both speed grades. Their functional constraints
differ only in the clock periods, and the abstract and the timing models,
written at the 90 MHz grade, serve both.

====== ============== ============== ============================ ================ ==============
Grade  core_clk (ns)  axil_clk (ns)  Functional constraints       Sign-off level   Pairs a second
====== ============== ============== ============================ ================ ==============
90 MHz 11.111         22.222         ``albatross.func_90mhz.sdc`` ``albatross-90`` about 7,730
75 MHz 13.333         26.666         ``albatross.func_75mhz.sdc`` ``albatross``    about 6,440
====== ============== ============== ============================ ================ ==============

Release 3.1 is signed off on the same two grades as the levels
``albatross-90-m1`` (90 MHz) and ``albatross-m1`` (75 MHz). A pair takes
11,642 cycles at either grade and in either release. The port budgets are
the same numbers of nanoseconds at both grades, since the neighbours' delays
do not scale with the block's clock, so the chip must meet the same input
and output delays at 75 MHz as at 90 MHz.

The parasitics come from OpenROAD's extraction of the routed layout, the
extraction that sign-off runs, with the kit's maximum, typical and minimum
rules for ss, tt and ff. The rules hold no via resistance, so each via takes
the resistance of its cut layer from the kit's technology LEF for
sky130_fd_sc_hd (9.3 ohms a cut for mcon, 4.5 for via, 3.41 for via2 and
via3, 0.38 for via4). Each timing model is written from the parasitics of
its own corner in a session that loads that corner alone. The three SPEF
files equal sign-off's net by net, and the hand-off netlist, constraints and
parasitics, timed flat in sign-off's timer, lie within 20 ps of sign-off on
the worst path of every port at ss, tt and ff, which ``make check-handoff``
holds (run record "Hand-off views and their checks", section "Parasitics").
The SPEF files and models of release 1.0 came from the layout tool's own
extraction, which gave the nets about a quarter more capacitance and moved
port paths at ss by -0.18 to +0.17 ns against sign-off.

The LEF and the three Liberty files are also committed under views/, and
sign-off compares them with a fresh build. The pins, their shapes and their
order are those of releases 1.1 and 1.2, which ``make check-abstract``
compares. The timing models hold nominal
delays, since the writer leaves the block's on-chip variation derates out of
every arc, so the chip must apply its own 5% derate to the block's arcs as it
does to its own cells. The constraint files name every port budget as a
number, with both clocks and their relation, and source nothing.

Pins
----

Signal pins sit on met2 on the north and south edges and on met3 on the west
edge, 0.14 x 0.485 um (met2) or 0.8 x 0.3 um (met3), on the routing grid. No
pin lies on the east edge. The table gives each port's edge and the span of
its pins along that edge, counted from the die's south-west corner.

.. include:: pin_placement.rst

The AXI4-Lite ports spread over most of the west edge, and the clock ports
stand together near its middle. The scan ports and resets lie among them.

Supply
------

VPWR and VGND each have 20 met5 straps, 3.2 um wide, running east to west
across the whole block at a pitch of 54.4 um, VPWR and VGND alternating. Each
strap ends in a pin shape on the west and the east die edge (40 shapes a net),
and the chip joins them there. The block's grid below the straps is met4
north-south at 55.2 um and the met1 rails, and the SRAMs' vccd1 and vssd1 are
joined from the met5 straps above them. met5 carries nothing else, but it is
not free for the chip's own routing over the block.

On the sustained workload at tt the block draws 117.1 mW at 90 MHz, of
which 76.6 mW is the macros' share, and 97.6 mW at 75 MHz, of which
63.9 mW is the macros'. The macros' share comes from their Liberty and the
stated 6 mW a macro at 75 MHz (7.2 mW at 90 MHz), so it is an estimate. With
ideal supplies at the pin shapes, the worst static drop inside the block is
0.64% on VGND (11.6 mV) and 0.58% on VPWR (10.5 mV) at 90 MHz, and 0.54%
and 0.49% at 75 MHz, all at ``u_mem_ref1``. The specification allows 3% in
all, so the chip's grid up to the block's edge pins may drop at most 2.3% of
1.8 V (42 mV) on each net at 90 MHz.

Clocks
------

``core_clk`` and ``axil_clk`` run at 90 and 45 MHz in the 90 MHz grade and
at 75 and 37.5 MHz in the 75 MHz grade. They must come from one divider
and rise together, since every path between them is timed as synchronous
and no synchronizer stands on them. Each has its own tree inside the block,
and the two trees are balanced to each other after routing. core_clk runs
on a trunk of inverters along the centre channel to sixteen tap halves and
the four unit clock gates (specification, "Clock and reset distribution").
Each SRAM port's clock gate hangs on the local tree at its macro. The trees
do not depend on the grade, so the arrivals hold for both. Sign-off's mean
arrival at the registers of release 3.0, with a buf_4 at each clock port as
in the constraints, is:

============ ================= ================= ===================
Corner       core_clk (ns)     axil_clk (ns)     axil_clk later (ns)
============ ================= ================= ===================
ss_100C_1v60 3.200             3.156             -0.045
ff_n40C_1v95 1.254             1.180             -0.074
============ ================= ================= ===================

The spread of arrivals at the core_clk registers is 0.156 ns at ss, and
0.183 ns with the fourteen gated SRAM clock pins, within the plan's 0.25
and 0.30 ns. Sign-off's clock checks pass at both grades, the registers on
port paths among them.

The clock table of the hand-off gives the arrivals without a driver at the
port, as the timing models see them (2.919 ns for core_clk at ss). The chip
must hold the two clock ports edge-aligned. The constraints hold every path
between the clocks to 0.15 ns of hold uncertainty, the specified 0.05 ns and
0.1 ns more for the chip, in both directions and both modes. On the hand-off
netlist and parasitics (``make clock-relation``) those paths keep +0.215 ns
at ff from core_clk to axil_clk (``u_regs/rdata_q[26]``) and +0.201 ns from
axil_clk to core_clk (``u_seq/peak_min_q[0]``) under that uncertainty. Hold
does not depend on the period, so these figures hold at both grades. We ask
the chip to keep axil_clk at its port within 0.1 ns of core_clk either way,
which the 0.15 ns already covers, so it must not be added to the chip's own
uncertainty a second time.

Resets
------

Both reset ports are active low and asynchronous. Each passes a two-flop
synchronizer on its own clock for assertion and release, and both clocks must
run while a reset is low. The interface specification ("Resets") gives the
sequence.

============== ===================== =========================================
Port           Minimum length        Clears
============== ===================== =========================================
``core_rst_n`` 3 core_clk cycles     the core pipeline, both streams, the
                                     pair in progress, the stored tiles and
                                     the counters; keeps the configuration
``axil_rst_n`` 2 axil_clk cycles     the register block and the AXI4-Lite
                                     port; the core finishes the pair in
                                     progress, and ENABLE, which resets to
                                     1, may start the next
============== ===================== =========================================

While the core logic is in reset, the clock gates of the FFT, CORDIC,
resampler and correlator are held open, so their clock trees run, and every
SRAM port's gate is closed, since no chip select is asserted. With every
other input still, the block then draws 35.9 mW at tt at 90 MHz and 29.9 mW
at 75 MHz, against 57.9 mW in release 1.2 at 75 MHz (``make reset-power``). The clock trees and the registers'
clock pins make almost all of it, so a chip that parks the engine should
still disable it rather than hold its reset.

Scan
----

Scan is full scan in eight chains of 689 to 695 flops (5,537 in all), shifted
at 25 MHz on both clock ports together in the shift mode, with ``scan_en``
and ``scan_mode`` held at 1. Every chain starts on core_clk flops at its
``scan_in`` pin. Chain 3 ends on the 64 axil_clk flops behind a lockup latch
(``scan_lockup_3``, open while core_clk is low), so ``scan_out[3]`` belongs
to axil_clk and the other seven to core_clk. ``scan_mode`` passes the reset
ports straight through the synchronizers, holds every macro's chip selects
inactive and opens the scan output gates. ``scan_en`` also opens every used
SRAM port's clock gate in shift, where the chip selects stay inactive; with ``scan_mode`` at 0 every
``scan_out`` reads 0. In the functional mode both must be tied to 0. The
shift constraints are ``albatross.shift.sdc``. The scan shift simulation of
every chain on the routed netlist is ``make check-scan``.

In capture, with ``scan_mode`` high and ``scan_en`` low, the ``core_rst_n``
port reaches the unit clock gates' enables through the scan bypass, and no
constraint times that path. The tester must change ``core_rst_n`` there only
while both clocks are stopped low, where the gates' latches are open and the
gated clocks low.

Logic revision
--------------

Bits 31:8 of the ID register identify the block (0x464D52), and bits 7:0
name its logic revision. Revisions are numbered across bases. One number
stands for one logic, whichever base carries it and whether that logic was
made in metal or from RTL. The next change of logic on any base takes the
next unused number.

======== ========== =========================== ========================================
Revision ID         Releases                    Ties
======== ========== =========================== ========================================
0x01     0x464D5201 3.0 and every earlier one   bit 0 on HI, bits 7:1 on LO
0x02     0x464D5202 3.1 (in metal on release    bit 1 on HI, bit 0 and bits 7:2 on LO
                    3.0's base) and 4.0 (from
                    RTL)
======== ========== =========================== ========================================

Software applies the workaround of "Erratum of revision 0x01" exactly when
bits 7:0 read 0x01, and takes the base (which layout, which outline) from the
chip ID. The block's ID cannot name the base, since releases 2.1 and 3.0 both
read ``0x464D5201`` and releases 3.1 and 4.0 both read ``0x464D5202``. A
chip built on release 3.0 or on release 4.0 is a new mask set and carries its
own chip ID. The speed grade is not a property of the silicon either. Both
grades are the same layout, and the grade is the clock at which the chip
runs the block.

Each bit comes from a tie cell of its own (``sky130_fd_sc_hd__conb_1``, named
``u_regs/u_rev_0`` to ``u_regs/u_rev_7``), whose net ``u_regs/rev_id[k]`` is
taken from the HI output for a 1 or from the LO output for a 0 and goes to
the register block's read multiplexer. A metal-only change of the logic sets
its revision by moving the net of each bit that changes to the other output
of the same cell. The move touches only metal and vias next to the cell, so
the base layers stay as they are. Release 3.1 goes from 0x01 to 0x02 by
moving ``u_rev_0`` from HI to LO and ``u_rev_1`` from LO to HI. In a base
laid out from RTL the RTL's revision value sets the ties. Release 4.0 is
built from the revision 0x02 RTL and has them at 0x02 from synthesis on. The
tie cells are kept through synthesis and layout, so no step folds the byte
into a constant or lets another net share a tie. ``make check-revision``
finds the eight cells and their nets by name in the routed netlist and
checks each net's output and loads against ``REVISION`` (0x01 by default),
which a layout of another revision sets to its own value.

Erratum of revision 0x01
------------------------

In revision 0x01 a DROP_REF can leave a live tile registered with no valid
reference, and the engine then stops. The sequencer of that revision starts
a pair only while the reference is valid and frees the reference slot as
soon as it is not, while the specification runs the pair of a live tile that
completed against the stored reference. Three sequences reach the state:

======== ================================================================
Sequence Steps
======== ================================================================
A        ENABLE clear, reference A stored, live tile L completes and
         waits, DROP_REF, ENABLE set
B        ENABLE set, a pair waits in pass 5 (or passes 1 to 4) for its
         live tile, and DROP_REF's core pulse falls in the cycle in which
         that tile's 256th beat completes, which happens when the CMD
         write is accepted on the core_clk edge that takes that beat at
         the port
C        ENABLE set, reference A reused, the next live tile L2 completes
         during passes 12 to 14 of the pair ahead, DROP_REF before pass 14
         ends
======== ================================================================

Sequence C is an ordinary way of using the block. Once the engine has
stopped, this is what the chip sees:

- STATUS reads LIVE_VALID alone (BUSY 0, REF_VALID 0, PASS 0) for good,
  whatever ENABLE holds.
- The next live tile's first beat is taken into the one-beat buffer, and
  ``s_tile_tready`` then stays low, so the stream is held.
- A reference tile that comes next on the stream is still taken. It
  overwrites the reference slot and, once complete, is paired with the stale
  live tile. That record stands for a pairing that never was in the stream,
  with REUSED clear and no tile error to mark it as wrong.

Software on revision 0x01 switches references by sending a new reference
tile rather than DROP_REF. A new reference is held off while a registered
live tile still needs the old one, so it cannot reach the stopped state.
DROP_REF is safe only while STATUS.LIVE_VALID reads 0 and no live tile is
being sent. A core reset clears the stopped state, with the stored tiles, the
pair in progress and the counters, and the next record has SEQ 0. A record
that still waits on ``m_res_tready`` is dropped by it as well.

Software reads bits 7:0 of the ID register once after reset to decide on
the workaround (see "Logic revision"). With revision 0x02 (release 3.1 or
release 4.0) DROP_REF may be used freely, since a registered live tile keeps
its reference and its pair runs as the interface specification gives it
("Tile pairing"). Because a revision stands for the same logic on every
base, this test does not depend on the base.

Spare cells
-----------

The layout holds 64 spare groups for metal-only changes, placed so that a
complete group stands within 250 um (Manhattan) of every logic cell (the
worst cell is 230.2 um from one). Each
group ``spare_<NN>`` holds two ``inv_2``, two ``nand2_2``, two ``nor2_2``,
one each of ``a21oi_2``, ``o21ai_2``, ``mux2_2``, ``xor2_2`` and ``buf_4``, a
scan flop ``sdfrtp_2`` and a ``conb_1``, named
``spare_<NN>_<cell>_<index>``. The ``conb_1`` drives ``spare_<NN>_lo`` and
``spare_<NN>_hi``: the flop's reset is on HI and its D, scan input and scan
enable on LO; the logic spares' inputs are on LO and HI in turn. Every spare
output is unconnected, so the spares draw leakage only, and each spare flop,
whose clock is on a leaf of the local tree, the power of its clock pin.

A metal-only change uses a spare by lifting its inputs from the tie nets and
connecting them, and its output, in metal and vias alone; no cell moves.
A spare flop that takes part in the logic must join a scan chain in the same
change: its scan enable to the ``scan_en`` net of a neighbouring register,
its scan input from a chain neighbour's output and its output to the next
neighbour's scan input, inside one clock domain (the flop's clock is already
on the tree of the register nearest it). ``make check-spares`` counts the
groups and measures the distance on a layout; ``make metal-rehearsal`` is a
scripted example of such a change (run record "Metal-only rehearsal on the
release 2.1 base"). A change is
its own sign-off level, judged by the frozen check with the base layers,
pins and outline kept, and a change of the logic takes the next unused
revision (see "Logic revision").

Keep-outs
---------

The abstract blocks met1 to met4 over the whole die and met5 under the
straps, so the chip routes nothing across the block below met5 and runs its
own met5 only between the straps, if at all. The block holds no cell within
2 um of a macro. The core, and with it every row and tap, ends 10.12 um
inside the die on the west and east and 10.88 um inside on the north and
south. The six single-port macros stand flush with the north or south core
edge, 10.88 um from the die edge, and the four dual-port macros 48.3 um
further in. The neighbours' cells may abut the die edge, but their routing
must keep clear of the block's pin shapes on the north and south edges.

Compact derivative (release 4.0)
--------------------------------

Release 4.0 is the same block on a shorter strip. Its ports, registers,
cycle counts and SRAM macros are those of releases 3.0 and 3.1. One layout
is built against the 90 MHz constraints and signed off at both grades, as
the levels ``albatross-90-c`` (90 MHz) and ``albatross-c`` (75 MHz). Its
hand-off views are kept in views/c.

The die is 3,538.32 x 1,115.20 um, and the core box runs from (10.12, 10.88)
to (3,528.20, 1,104.32) um, with the margins of "Keep-outs". The west edge
and every signal pin are where release 1.2 put them, on the same edge and
layer and with the same shape, and the table of "Pins" holds as it is. The
grid keeps the layers and pitches of "Supply". Its met5 straps run the die's
length, and the chip joins them at the west edge (x = 0) and at the east
edge (x = 3,538.32 um).

Against the release 3.1 strip, release 4.0 differs as follows:

- The die is 885.04 um shorter, and the east edge with the supply's pin
  shapes on it stands that much further west.
- It is a new base laid out from RTL, and a chip takes it as a new mask set
  with a chip ID of its own.
- Its logic is identical to release 3.1's. It is revision 0x02, and its ID
  register reads ``0x464D5202`` (see "Logic revision").
- Its timing views and clock arrivals are its own. The chip must take the
  derivative's timing models, parasitics, constraints and clock arrival
  table from its own hand-off views, because the measured figures elsewhere
  in these notes belong to release 3.0's layout.

Estimates
---------

Every timing figure through the SRAMs rests on the macro's typical-only
Liberty, derated by 10% at every corner, and every input of the macro sees a
transition beyond the range of its tables (run record "Closure of the layout
with balanced scan chains"). The macro power
behind the drop and the power figure is the stated 6 mW a macro. Both are
estimates and must be read as such at the chip level.
