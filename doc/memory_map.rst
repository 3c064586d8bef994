Albatross-FMR memory map
========================

The block holds ten ``sky130_sram_1kbyte_1rw1r_32x256_8`` macros of 256 words
by 32 bits, 479.78 x 397.5 um each. Each sits in an ``albatross_sram``
wrapper ``u_mem_NAME`` that registers the inputs of its macro
``u_mem_NAME/u_macro`` and captures its read data at the macro's pins. A
complex value is one word, ``{re, im}``, each part sign-extended to 16 bits.
No 512x32 macro is used.

.. list-table::
   :header-rows: 1
   :widths: 8 34 36 22

   * - Macro
     - Holds
     - Address
     - Placement (um)
   * - tb0
     - transpose rows 0..7
     - ``{row[2:0], col[4:0]}``
     - 3393.42, 706.82, N
   * - tb1
     - as tb0, rows 8..15
     - as tb0
     - 3933.46, 706.82, N
   * - tb2
     - as tb0, rows 16..23
     - as tb0
     - 3393.42, 10.88, FS
   * - tb3
     - as tb0, rows 24..31
     - as tb0
     - 3933.46, 10.88, FS
   * - mag0
     - even ky, magnitudes kx 0..16, then phasors kx 0..15
     - ``{ky[4:1], kx[4:1]}``, half ``kx[0]``, then ``{ky[4:1], kx[3:0]}``
     - 209.76, 59.18, FS
   * - mag1
     - as mag0, odd ky
     - as mag0
     - 749.80, 59.18, FS
   * - ref0
     - log-polar reference phases, kx 0..15
     - ``{ky[4:0], kx[3:1]}``, half ``kx[0]``
     - 1289.38, 706.82, N
   * - ref1
     - spatial reference phases, kx 0..15
     - as ref0
     - 1289.38, 10.88, FS
   * - pix0
     - pixel store, even rows, slot 0 reference, slot 1 live
     - ``{slot, y[4:1], x[4:2]}``, byte ``x[1:0]``
     - 209.76, 658.52, N
   * - pix1
     - as pix0, odd rows
     - as pix0
     - 749.80, 658.52, N

The tb macros are written in the odd passes and read in the even ones. mag0
and mag1 take magnitudes in passes 2 and 6, read in 3 and 7, and phasors in
8 and 12, read in 9 and 13. ref0 is written in pass 4 and read in 8, ref1
written in 2 and read in 12. pix0 and pix1 are written by the tile stream
and read on port 1 in passes 1 and 5 and on both ports in pass 11. The mag
and pix macros write on port 0 and read on both ports. The tb and ref
macros use port 0 alone, with port 1 tied off and its chip select inactive.
Every chip select is inactive in scan mode.

Each used port's clock pin is gated by its own clock gate in the SRAM
wrapper, open in exactly the cycles in which the port's chip-select pin
register is asserted, so a macro sees a clock edge only for an access. The
gated ports are clk0 of all ten macros and clk1 of mag0, mag1, pix0 and
pix1. clk1 of tb0 to tb3, ref0 and ref1 is driven by a gate held closed by a
register that resets to 0, so it never toggles after the first clock edge.
In scan shift ``scan_en`` opens the used ports' gates while the chip selects
stay inactive.

========== ============================ ===========================
Macros     clk0                         clk1
========== ============================ ===========================
tb0..tb3   gated by ``csb0_q``          held off
mag0, mag1 gated by ``csb0_q``          gated by ``csb1_q``
ref0, ref1 gated by ``csb0_q``          held off
pix0, pix1 gated by ``csb0_q``          gated by ``csb1_q``
========== ============================ ===========================

A pair of 11,642 cycles makes 30,432 accesses in all (the plan, "Release
2.0"), and the ten macros' clock pins draw 3.9 mW on the sustained workload
in place of 28.9 mW.

The transpose buffer picks the macro by ``row[4:3]``, so a row pass writes
one macro for eight rows and a column pass reads the four in turn. Half
``kx[0] = 0`` is bits 15:0 of the word and half 1 bits 31:16, written by the
byte mask. Word 8 of each ky pair in mag0 and mag1 holds kx = 16 in its
lower half, and its upper half (kx = 17) is never written or read.

The interpolating fetches read, in one cycle, one word on port 0 and the next
on port 1 of both macros of a pair, words ``c0 >> 1`` and ``(c0 >> 1) + 1``
of mag0 and mag1 for the log-polar fetch and ``c0 >> 2`` and
``(c0 >> 2) + 1`` of pix0 and pix1 for the warp. Neighbouring rows lie in
different macros, so the four neighbours of a sample arrive together.

Placement is the lower-left corner in die coordinates and the orientation,
copied from the table that scripts/macro_placement.py makes from the routed
layout (DEF sha256 fec043f3c479). North macros stand upright (N) and south
macros are mirrored about the horizontal axis (FS), as the Floorplan section
of the specification describes.
