Albatross-FMR interface
=======================

Albatross-FMR takes reference and live tiles on an AXI4-Stream slave, sends one
64-bit result record per tile pair on an AXI4-Stream master, and is configured
over an AXI4-Lite slave. The arithmetic and the pass schedule are in the
specification (doc/plan.rst).

Ports
-----

=================== ===== ====== ========= ====================================================
Port                Dir   Width  Clock     Function
=================== ===== ====== ========= ====================================================
core_clk            in    1      -         core clock, 75 MHz
axil_clk            in    1      -         AXI4-Lite clock, 37.5 MHz, edge-aligned with core_clk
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
4:0       ROT          rotation bin d_r, signed, 5.625 degrees a bin
9:5       SCALE        scale bin d_s, signed, a factor of 2^(1/8) a bin
14:10     DY           vertical shift, signed pixels
19:15     DX           horizontal shift, signed pixels
20        AMBIGUOUS    the log-polar peak lay on angle row 16 (plus or minus 90 degrees)
21        WEAK         the spatial peak is below PEAK_MIN (signed compare)
22        REUSED       the reference had already served an earlier record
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
0x000   ID           RO   0x464D5201   identification
0x004   CTRL         RW   0x00000007   bit 0 ENABLE (pairs may start), bit 1 EMPHASIS
                                       (high-pass emphasis in the log-polar passes), bit 2
                                       WINDOW (raised-cosine window on the tile passes)
0x008   PEAK_MIN     RW   0x00000000   bits 15:0, signed threshold for the WEAK flag
0x00C   CMD          WO   -            bit 0 CLEAR_COUNTS, bit 1 DROP_REF; reads 0
0x010   STATUS       RO   -            bit 0 BUSY (a pair has started and not ended), bit 1
                                       REF_VALID, bit 2 LIVE_VALID, bit 3 RESULT_WAITING,
                                       bits 7:4 PASS (0 idle, else 1..14), bit 8 CORE_RESET
0x014   PAIR_COUNT   RO   0            records sent since the core reset or CLEAR_COUNTS
0x018   TILE_ERRORS  RO   0            bits 15:0, tiles discarded since the core reset or
                                       CLEAR_COUNTS, saturating
0x01C   LAST_LO      RO   0            bits 31:0 of the last record sent
0x020   LAST_HI      RO   0            bits 63:32 of the last record sent
0x024   PAIR_CYCLES  RO   0            bits 15:0, core cycles from the start of pass 1 to the
                                       end of pass 14 of the last pair, saturating
======= ============ ==== ============ ========================================================

CTRL (EMPHASIS and WINDOW) and PEAK_MIN are copied into the engine's shadow registers when a pair
starts, so a write during a pair takes effect at the next one. A CMD bit is a
one-cycle pulse in the AXI4-Lite domain, and the core acts on it once.
