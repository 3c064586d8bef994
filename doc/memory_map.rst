Albatross-FMR memory map
========================

The block holds ten ``sky130_sram_1kbyte_1rw1r_32x256_8`` macros of 256 words
by 32 bits. Each sits in an ``albatross_sram`` wrapper (instance ``u_mem_NAME``,
macro ``u_mem_NAME/u_macro``) that registers its inputs and captures its read
data at the macro's pins. A complex value is one word, ``{re, im}``, each part
sign-extended to 16 bits. No 512x32 macro is used.

.. list-table::
   :header-rows: 1
   :widths: 8 26 26 12 28

   * - Macro
     - Holds
     - Word address, half or byte
     - Ports
     - Written and read in passes
   * - tb0
     - transpose rows 0..7
     - ``{row[2:0], col[4:0]}``
     - 0
     - odd passes write, even passes read
   * - tb1
     - transpose rows 8..15
     - as tb0
     - 0
     - as tb0
   * - tb2
     - transpose rows 16..23
     - as tb0
     - 0
     - as tb0
   * - tb3
     - transpose rows 24..31
     - as tb0
     - 0
     - as tb0
   * - mag0
     - magnitudes of even ky (kx 0..16), then phasors of even ky (kx 0..15)
     - magnitudes ``{ky[4:1], kx[4:1]}``, half ``kx[0]``; phasors ``{ky[4:1], kx[3:0]}``
     - 0 read/write, 1 read
     - 2 and 6 write, 3 and 7 read; 8 and 12 write, 9 and 13 read
   * - mag1
     - as mag0, odd ky
     - as mag0
     - 0 read/write, 1 read
     - as mag0
   * - ref0
     - log-polar reference phases (kx 0..15)
     - ``{ky[4:0], kx[3:1]}``, half ``kx[0]``
     - 0
     - 4 writes, 8 reads
   * - ref1
     - spatial reference phases (kx 0..15)
     - as ref0
     - 0
     - 2 writes, 12 reads
   * - pix0
     - pixel store, even rows; slot 0 reference, slot 1 live
     - ``{slot, y[4:1], x[4:2]}``, byte ``x[1:0]``
     - 0 read/write, 1 read
     - the stream writes port 0; 1 and 5 read port 1; 11 reads both ports
   * - pix1
     - as pix0, odd rows
     - as pix0
     - 0 read/write, 1 read
     - as pix0

The transpose buffer uses ``row[4:3]`` to pick the macro, so a row pass writes
one macro for eight rows and a column pass reads the four macros in turn.
Half ``kx[0] = 0`` is bits 15:0 of the word, half 1 is bits 31:16, written by
the byte mask. In the magnitude buffer, word 8 of each ky pair holds kx = 16 in
its lower half, and its upper half (kx = 17) is never written and never read.

The interpolating fetches read two words on the two ports of both macros of a
pair in one cycle: the log-polar fetch words ``c0 >> 1`` and ``(c0 >> 1) + 1``
of mag0 and mag1, and the warp fetch words ``c0 >> 2`` and ``(c0 >> 2) + 1`` of
pix0 and pix1. Since neighbouring rows lie in different macros, the four
neighbours of a sample arrive together. The unused port 1 of tb0..tb3, ref0
and ref1 is tied off with its chip select inactive, and every chip select is
inactive in scan mode.

Placement
---------

The table gives each macro's place in the routed layout, read from its DEF,
with the lower-left corner in die coordinates. North macros stand upright (N)
and south macros are mirrored about the horizontal axis (FS), as doc/plan.rst
("Floorplan") describes.

.. include:: macro_placement.rst
