Albatross-FMR interface
=======================

Albatross-FMR takes reference and live tiles on an AXI4-Stream slave, sends one
64-bit result record per tile pair on an AXI4-Stream master, and is configured
over an AXI4-Lite slave. The arithmetic, the pass schedule and the full
pairing rules are in the Albatross-FMR specification. The block comes in two
speed grades, which are one layout run at two clocks:

====== ================== ==================
Grade  core_clk           axil_clk
====== ================== ==================
90 MHz 90 MHz, 11.111 ns  45 MHz, 22.222 ns
75 MHz 75 MHz, 13.333 ns  37.5 MHz, 26.666 ns
====== ================== ==================

Every figure in cycles holds at both grades.

Ports
-----

=================== ===== ====== ========= ====================================================
Port                Dir   Width  Clock     Function
=================== ===== ====== ========= ====================================================
core_clk            in    1      -         core clock, 90 or 75 MHz by grade
axil_clk            in    1      -         AXI4-Lite clock, half of core_clk, edge-aligned with it
core_rst_n          in    1      core_clk  core reset, active low
axil_rst_n          in    1      axil_clk  AXI4-Lite reset, active low
s_tile_tdata        in    32     core_clk  four pixels, pixel k in bits 8k+7:8k
s_tile_tvalid       in    1      core_clk
s_tile_tready       out   1      core_clk  register output
s_tile_tlast        in    1      core_clk  last beat of a tile
s_tile_tuser        in    1      core_clk  1 on the beats of a reference tile
m_res_tdata         out   64     core_clk  result record
m_res_tvalid        out   1      core_clk
m_res_tready        in    1      core_clk
s_axil_awaddr       in    12     axil_clk
s_axil_awvalid      in    1      axil_clk
s_axil_awready      out   1      axil_clk
s_axil_wdata        in    32     axil_clk
s_axil_wstrb        in    4      axil_clk
s_axil_wvalid       in    1      axil_clk
s_axil_wready       out   1      axil_clk
s_axil_bresp        out   2      axil_clk
s_axil_bvalid       out   1      axil_clk
s_axil_bready       in    1      axil_clk
s_axil_araddr       in    12     axil_clk
s_axil_arvalid      in    1      axil_clk
s_axil_arready      out   1      axil_clk
s_axil_rdata        out   32     axil_clk
s_axil_rresp        out   2      axil_clk
s_axil_rvalid       out   1      axil_clk
s_axil_rready       in    1      axil_clk
scan_en             in    1      -         scan shift enable, 0 in functional mode
scan_mode           in    1      -         test mode, 0 in functional mode
scan_in             in    8      -         scan chain inputs
scan_out            out   8      -         scan chain outputs, 0 while scan_mode is 0
=================== ===== ====== ========= ====================================================

Result record
-------------

One record is sent per completed pair, at the end of pass 14.

========= ============ ==============================================================
Bits      Field        Meaning
========= ============ ==============================================================
4:0       ROT          rotation bin d_r, signed, 5.625 degrees a bin: minus the live
                       tile's rotation against the reference, from the x axis toward
                       the y axis
9:5       SCALE        scale bin d_s, signed, a factor of 2^(1/8) a bin: 8 log2 of the
                       live tile's scale against the reference, so a live tile
                       magnified by 2^(2/8) gives +2 and is corrected by 2^(-SCALE/8)
14:10     DY           vertical shift, signed pixels: minus the live tile's shift
19:15     DX           horizontal shift, signed pixels: minus the live tile's shift
20        AMBIGUOUS    the log-polar peak lay on angle row 16 (plus or minus 90 degrees)
21        WEAK         the spatial peak is below PEAK_MIN (signed compare)
22        REUSED       the reference had already been registered with an earlier live tile
23        TILE_ERROR   a tile was discarded after the previous record's live tile completed
                       (or the core reset) and before this record's live tile completed
31:24     SEQ          record number modulo 256, 0 for the first record after a core reset
47:32     LP_PEAK      log-polar peak value, signed
63:48     SP_PEAK      spatial peak value, signed
========= ============ ==============================================================

Registers
---------

The registers sit in the AXI4-Lite clock domain at 32-bit aligned addresses;
address bits 1:0 are ignored. A write takes the bytes that ``s_axil_wstrb``
enables. An address that no register decodes answers SLVERR (``2'b10``) and
has no effect; every other access answers OKAY.

======= ============ ==== ============ ========================================================
Offset  Name         Type Reset        Fields
======= ============ ==== ============ ========================================================
0x000   ID           RO   by revision  bits 31:8 identification 0x464D52, bits 7:0 the logic
                                       revision, so 0x464D5201 in revision 0x01 (release 3.0
                                       and earlier) and 0x464D5202 in revision 0x02 (releases
                                       3.1 and 4.0)
0x004   CTRL         RW   0x00000007   bit 0 ENABLE (pairs may start), bit 1 EMPHASIS
                                       (high-pass emphasis in the log-polar passes), bit 2
                                       WINDOW (raised-cosine window on the tile passes)
0x008   PEAK_MIN     RW   0x00000000   bits 15:0, signed threshold for the WEAK flag
0x00C   CMD          WO   -            bit 0 CLEAR_COUNTS, bit 1 DROP_REF; reads 0
0x010   STATUS       RO   -            bit 0 BUSY (a pair has started and not ended), bit 1
                                       REF_VALID, bit 2 LIVE_VALID, bit 3 RESULT_WAITING,
                                       bits 7:4 PASS (0 idle, else 1..14), bit 8 CORE_RESET
0x014   PAIR_COUNT   RO   0            records taken at the result port (``m_res_tvalid`` and
                                       ``m_res_tready`` high) since the core reset or
                                       CLEAR_COUNTS
0x018   TILE_ERRORS  RO   0            bits 15:0, tiles discarded since the core reset or
                                       CLEAR_COUNTS, saturating
0x01C   LAST_LO      RO   0            bits 31:0 of the last record taken
0x020   LAST_HI      RO   0            bits 63:32 of the last record taken
0x024   PAIR_CYCLES  RO   0            bits 15:0, core cycles from the last start of pass 1
                                       to the end of pass 14 of the pair of the last record
                                       taken, saturating; a pair restarted on a replacing
                                       reference counts from its restart (11,642 with no
                                       waits)
======= ============ ==== ============ ========================================================

Register bits that the table does not name (CTRL 31:3, PEAK_MIN 31:16,
STATUS 31:9, TILE_ERRORS 31:16 and PAIR_CYCLES 31:16) read 0 and ignore
writes.

PAIR_COUNT, LAST_LO, LAST_HI and PAIR_CYCLES take a record on the core_clk
edge after the one that takes it at the port. That is the core cycle in
which it is reported for CLEAR_COUNTS. TILE_ERRORS counts a short tile, a
long tile, or a live tile that finds no reference, on the second core_clk
edge after the edge that takes the deciding beat (the last beat, or the
256th beat of a long tile). A tile of one beat is counted on the edge after
it leaves the one-beat buffer, which is the third edge after it is taken
while its slot is free.

CTRL (EMPHASIS and WINDOW) and PEAK_MIN are copied into the engine's shadow registers when a pair
starts, so a write during a pair takes effect at the next one. A CMD bit is a
one-cycle pulse in the AXI4-Lite domain, and the core acts on it once.

AXI4-Lite transfers
-------------------

The slave takes one write and one read at a time, and the two run
independently of each other. It waits until both ``s_axil_awvalid`` and
``s_axil_wvalid`` are high, raises ``s_axil_awready`` and ``s_axil_wready``
together for one cycle, and accepts the write on the edge that ends that cycle.
``s_axil_arready`` does the same for ``s_axil_arvalid``. A ready output rises
only while its channel has no response pending and the port is open (see
"Resets"), and every AXI4-Lite output comes from a register.

For example, the master raises both write valid signals after axil_clk edge 0.
The slave sees them on edge 1, holds both ready outputs high until edge 2 and
accepts the write there. ``s_axil_bvalid`` is high from edge 2 until the
response is taken. With ``s_axil_bready`` already high, that is edge 3, the
ready outputs can rise again on edge 4, and the next write is accepted on edge
5. A channel therefore takes at most one transfer every three axil_clk cycles.
A response holds its value until it is taken, and ``s_axil_rdata`` is the
register's value at the edge that accepted the read.

A write takes effect on the edge that accepts it. A read accepted on the same
edge as a write of the same register returns the value from before the write,
and a read accepted on any later edge returns the new value.

A write to CMD with ``s_axil_wstrb[0]`` high sets a pulse of one axil_clk
cycle for each bit that is 1. The core turns each pulse into one core_clk cycle
that starts on the accepting edge, and acts on it on the next core_clk edge,
half an axil_clk cycle later. The counts are cleared on that edge, so a read
accepted on the write's own edge returns the count from before the clear and
any later read the count after it. A record or tile error reported in the same
core cycle as CLEAR_COUNTS is counted after the clear (PAIR_COUNT then reads 1).
A write of 0 to CMD, or one with ``s_axil_wstrb[0]`` low, gives no command.

CTRL and PEAK_MIN are copied into the shadow registers on the core_clk edge
that starts a pair. A write accepted on an axil_clk edge is seen by a copy on
any later core_clk edge and not by a copy on that edge or before. A write
changes its register on one edge, so a copy never holds part of one write, but
two writes (CTRL, then PEAK_MIN) can fall on either side of a pair start.
To change both for the same pair:

1. Write CTRL with bit 0 (ENABLE) clear.
2. Write PEAK_MIN.
3. Write CTRL with the new EMPHASIS and WINDOW bits and ENABLE set.

No pair starts while ENABLE is clear, so the next pair to start copies both
new values. A pair that started before ENABLE was cleared keeps its copy,
and its record is the last with the old settings. In that case STATUS.BUSY
reads 1 after the clear, and the pair may be waiting in pass 5 for its live
tile. The sequence must not wait for BUSY to read 0. With a reused reference
and ENABLE set, the next pair starts at the end of the pair ahead, runs
passes 1 to 4 and waits in pass 5 with BUSY set, and clearing ENABLE does not
stop it, so such a wait can last for good.

While the core is in reset the ready outputs stay low, so a transfer that is
presented then waits, a CMD write included. It is accepted on the fourth
axil_clk edge after ``core_rst_n`` rises, and a CMD write then gives its pulse
once. The one exception is a CMD write accepted on the edge at which a core
reset closes the port (edge a2 in "Resets"). It is answered OKAY but gives no
pulse, because the core enters reset one core_clk cycle later, and the reset
clears the counts and drops the reference itself.

Tile pairing
------------

This section gives the pairing of revision 0x02 as it shows at the ports and
registers. STATUS.REF_VALID reads 1 while a reference tile is stored and
valid, and STATUS.LIVE_VALID while a complete live tile is registered and its
pair has not yet ended pass 11. A live tile is registered when it completes
while REF_VALID is 1, and keeps that reference until its record is sent.

REF_VALID rises, and a live tile is registered (LIVE_VALID rises), on the
core_clk edge after the one that takes the tile's last beat. A pair then
starts, or pass 5 leaves its wait, on the next edge. REF_VALID falls on the
edge that writes a new reference's first beat into slot 0 (two edges after
that beat is taken while the slot is free), whether or not that reference
later completes.

A pair starts (STATUS.BUSY rises, PASS reads 1) on the core_clk edge that
ends a core cycle in which no pair runs, ENABLE is set, and REF_VALID or
LIVE_VALID is 1. The next pair may also start on the edge at which pass 14
of the pair before ends. A CTRL write changes ENABLE on the edge that
accepts it, so a write that sets ENABLE starts a waiting pair on the next
core_clk edge, one core cycle later. A core cycle that carries a DROP_REF
pulse starts no pair, so a start that falls in it comes one core cycle
later. Nor does a core cycle that writes a new reference's first beat into
slot 0, after which REF_VALID is 0, so the next pair starts when that
reference completes.

DROP_REF clears REF_VALID on the core_clk edge that acts on the command. It
does not touch a registered live tile:

- With LIVE_VALID at 1, the pair of that tile runs, or starts once ENABLE is
  set, with the dropped reference. While ENABLE is clear, STATUS reads
  LIVE_VALID alone, and setting ENABLE starts the pair.
- Slot 0 is held for that pair until it has ended pass 1. A reference tile
  sent meanwhile has its first beat taken, and ``s_tile_tready`` then stays
  low until STATUS.PASS reads 2 or more.
- A pair that waits for its live tile, with LIVE_VALID at 0, is abandoned.
  In pass 5 BUSY falls one core cycle after REF_VALID, and in passes 1 to 4
  at the end of the pass in progress. A live tile that completes after
  the command is discarded and counted in TILE_ERRORS.

For a live tile that completes around the command, the edge on which the
CMD write is accepted, against the core_clk edge that takes the tile's 256th
beat at the port (``s_tile_tvalid``, ``s_tile_tready`` and ``s_tile_tlast``
high), decides which of these holds:

================================ ==============================================
DROP_REF accepted on             Live tile and waiting pair
================================ ==============================================
an earlier edge                  the tile is discarded and counted in
                                 TILE_ERRORS, the pair is abandoned
the edge that takes the last     the tile is registered and keeps the reference,
beat                             and the pair goes on with the shadow copy it
                                 took at its start
a later edge                     the same
================================ ==============================================

The record then depends on whether the command came before the last beat,
and not on the cycle in which it landed. In either of the last two rows the
record is that of the tile and the dropped reference, with WEAK judged
against the PEAK_MIN copied when the pair started. The same edges decide for
a reference tile: a DROP_REF accepted before the edge that takes the
reference's last beat leaves that reference stored, and one accepted on that
edge or later drops it.

A pair that waits for its live tile is also abandoned when a new reference's
first beat is written into slot 0: in pass 5 on that edge (BUSY, REF_VALID,
LIVE_VALID and PASS read 0 while the reference is taken), in passes 1 to 4 at
the end of the pass in progress. The next pair then starts as any pair does once a reference is
stored, with a new copy of the configuration, so a reference that is
discarded leaves no pair running, and the next live tile is discarded.

REUSED is set when the pair's reference had been registered with an earlier
live tile. A new reference tile clears that state when its first beat is written
into slot 0, and a DROP_REF leaves it. A record whose live tile completed
before a DROP_REF therefore carries the same REUSED as without the command.

An AXI4-Lite reset sets CTRL to 0x00000007 and PEAK_MIN to 0, which the core
sees from a2 + 1 core cycle after the reset port falls (see "Resets"). It
therefore sets ENABLE and starts a pair whose live tile waits, or a pair on
a stored reference, in the same way as a CTRL write of 0x7, and that pair
copies EMPHASIS and WINDOW set and PEAK_MIN 0.

Whatever the order of tiles, commands and register writes, each record pairs
a live tile with the last reference that completed before it in the stream,
and the engine never stops with LIVE_VALID at 1, ENABLE set and no pair
running. Revision 0x01 differs after a DROP_REF, as the integration notes
describe ("Erratum of revision 0x01").

Resets
------

Both reset ports are active low and asynchronous. Each is taken through a
two-flop synchronizer on its own clock (``u_rst_core`` on core_clk,
``u_rst_axil`` on axil_clk) for its assertion as well as its release, so a
reset reaches the logic only just after a clock edge and never changes a
registered output between edges, where the other side of a port may already
have sampled it. Both clocks must run while a reset port is low. In scan mode
the synchronizers and the core logic reset pass the ports straight through.

Below, a1 is the first axil_clk rising edge after a reset port changes, a2 the
second and so on. When the port changes inside the setup window of a
synchronizer flop, each step can come one axil_clk edge later.

A core reset closes the AXI4-Lite port before the core logic enters reset, so
the master never counts a transfer that the logic behind the port did not
take. The synchronized core reset sets a core-in-reset flag on an axil_clk
edge, and the reset of the core logic (``core_logic_rst_n``, which every core
unit uses) is taken from that flag one core_clk cycle later.

===================== =========================================================
Edge                  After ``core_rst_n`` falls
===================== =========================================================
a1                    Transfers are still accepted.
a2                    The last transfer can be accepted. The ready outputs fall
                      and the flag sets. A CMD write accepted here gives no
                      pulse, and a STATUS read accepted here returns
                      CORE_RESET = 1.
a2 + 1 core cycle     The core logic enters reset.
===================== =========================================================

===================== =========================================================
Edge                  After ``core_rst_n`` rises
===================== =========================================================
a2                    The flag clears.
a2 + 1 core cycle     The core logic leaves reset.
a3                    The ready outputs can rise.
a4                    The first transfer is accepted, if its valid signals were
                      high by a3.
===================== =========================================================

Since the ready outputs are low whenever the flag is set, CORE_RESET can read
1 only in a read accepted on a2.

The AXI4-Lite reset is the reset of the whole interface, so the master must be
reset with it and drop its valid signals. The register block enters reset just
after a2 following the fall of ``axil_rst_n`` and leaves it just after a2
following the rise. The ready outputs can then rise on a3, and the first
transfer is accepted on a4. The core logic is not reset.

================================ =============================== ===============================
Output or register               ``core_rst_n`` alone            ``axil_rst_n`` alone
================================ =============================== ===============================
awready, wready, arready         low from a2 after the fall      low from a2 after the fall
                                 until a3 after the rise         until a3 after the rise
bvalid, bresp, rvalid, rresp,    unchanged, a pending response   0, a pending response is
rdata                            is still given                  dropped
``s_tile_tready``                low while the core logic is in  unchanged
                                 reset
``m_res_tvalid``                 low while the core logic is in  unchanged
                                 reset, a waiting record is
                                 dropped
CTRL, PEAK_MIN                   kept                            0x00000007 and 0, seen by the
                                                                 core from a2 + 1 core cycle
STATUS bits 7:0                  0 (no pair, no tile stored)     unchanged
PAIR_COUNT, TILE_ERRORS,         0                               kept
LAST_LO, LAST_HI, PAIR_CYCLES
shadow configuration, stored     dropped, and the next record    the pair in progress finishes
tiles, pair in progress          has SEQ 0                       with its shadow copy, and a
                                                                 pair may start with the reset
                                                                 values (see "Tile pairing")
================================ =============================== ===============================

When both resets are asserted, each does what it does alone. The ready
outputs stay low until both have ended, and the first transfer is accepted on
a4 after the later of the two rises.

========================== ================ ================ ========= =========
Minimum length             core_clk cycles  axil_clk cycles  90 MHz    75 MHz
========================== ================ ================ ========= =========
``core_rst_n``             3                1.5              33.3 ns   40.0 ns
``axil_rst_n``             4                2                44.4 ns   53.3 ns
========================== ================ ================ ========= =========

The core reset must be sampled low by ``u_rst_core`` on two consecutive
core_clk edges, so that the synchronized reset is still low on an axil_clk
edge and the flag sets. A third cycle covers a first sample made uncertain by a
port change inside the flop's setup window. Nothing else needs the port held
longer. Once set, the flag keeps the core logic in reset for at least one
axil_clk cycle (two core_clk cycles), which outlasts a command pulse accepted
on a2, so the core's edge detector leaves reset after that pulse has ended.
Every core unit must clear its control state through the asynchronous reset of
its flops, which takes effect in the first of those cycles, and its datapath
registers need no reset because their valid flags are cleared. The flag's
release follows the rise of the port and does not add to the length.

The AXI4-Lite reset must be sampled low by ``u_rst_axil`` on one axil_clk
edge, and the second cycle again covers an uncertain first sample. One
axil_clk cycle in reset clears every flop of the register block, and the
core's edge detector copies the cleared command pulse on the next core_clk
edge. When both resets are used, each port must meet its own minimum, and
their order and overlap are free.

From release 1.2 on, the clock gates of the FFT, CORDIC, resampler and
correlator are held open while the core logic is in reset, so every register
behind them sees core_clk edges for the whole reset, whatever its start
state. Nothing changes at the ports: every output and register does what the
tables above give, on the same edges. The edge on which the core logic
leaves reset is the last that the gates pass until a unit is next in use.

Crossings between the clocks
----------------------------

The two clocks come from one divider and are edge-aligned, so every axil_clk
edge is also a core_clk edge. Every path between the two domains is timed as a
synchronous path, with one core_clk period (11.111 ns at 90 MHz, 13.333 ns
at 75 MHz) from the launching edge to the next capturing edge, and none
needs a synchronizer. A multi-bit value needs no Gray code, because all its
bits are launched by one edge and captured by one edge. The reset ports are the only asynchronous inputs.

======================== ============ ========================== ==============================
Signal                   From, to     Scheme                     Why it is safe
======================== ============ ========================== ==============================
``core_rst_n``           port, core   two-flop synchronizer      assertion and release are
                                      ``u_rst_core``             both taken on core_clk
``axil_rst_n``           port, AXI    two-flop synchronizer      assertion and release are
                                      ``u_rst_axil``             both taken on axil_clk
synchronized core reset  core, AXI    timed path to the flag,    changes only on core_clk
                                      the ready registers, the   edges
                                      CMD pulse and STATUS
core-in-reset flag       AXI, core    timed path to the core     changes only on axil_clk
                                      logic reset register       edges, so the core logic
                                                                 reset follows the ready
                                                                 outputs by one core cycle
CTRL, PEAK_MIN           AXI, core    levels (``cfg_enable``,    a write or a reset changes
                                      ``cfg_emphasis``,          every bit on one edge, and
                                      ``cfg_window``,            the sequencer copies them on
                                      ``cfg_peak_min``)          one edge
CMD pulse                AXI, core    pulse of one axil_clk      lasts two core cycles, and
                                      cycle, rising-edge         the detector passes on the
                                      detector on core_clk       first (``cmd_clear_counts``,
                                                                 ``cmd_drop_ref``)
STATUS bits 7:0          core, AXI    timed path to the read     sampled on the accepting
                                      data register              edge
PAIR_COUNT, TILE_ERRORS, core, AXI    counted and captured on    each register is read whole
LAST_LO, LAST_HI,                     core_clk, timed path to    on one edge
PAIR_CYCLES                           the read data register
======================== ============ ========================== ==============================

Events cross only as counts and captured values, so no pulse made on core_clk
has to be seen on axil_clk.

An AXI4-Lite reset changes CTRL and PEAK_MIN, and the command pulse, through
the set and reset pins of their registers just after a2, and the core
logic, which keeps running, takes the change through the sequencer's start
logic. That path is held to one core period, as a write is, at every
core_clk register that it reaches, so the core sees the reset values whole
on one core_clk edge.

The command pulse register on the AXI4-Lite side and the edge detector's
last-seen copy on the core side hold the state of the command crossing, and
each is cleared by either reset and released on its own clock. The AXI4-Lite
reset clears the pulse register directly. That register cannot be set once the
synchronized core reset is asserted and clears itself after one cycle, so it
is 0 from a2 until the end of a core reset. The core logic reset clears the
last-seen copy directly, and the copy follows the pulse register on every
core_clk edge, so it is 0 one core cycle after an AXI4-Lite reset has cleared
the pulse. A command accepted before a2 has given its pulse by the time either
reset takes effect, and no reset can give it again.

LAST_LO and LAST_HI are read by two transfers, and a record taken between
them gives halves of two records. Software that needs one whole record reads
PAIR_COUNT before and after the two halves and repeats the reads when it has
changed.
