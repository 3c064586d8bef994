Albatross-FMR specification
===========================

Albatross-FMR registers a live 32x32 tile against a reference tile by the
Fourier-Mellin method and reports the rotation, scale and shift between them.
The magnitude spectrum of each tile is resampled onto a log-polar grid, where
rotation and scale become a cyclic shift that phase correlation finds. The live
tile is then warped by the recovered rotation and scale, and a second phase
correlation gives the translation. One 32-point FFT does every transform, one
point a cycle, in fourteen passes per tile pair.

The block is one flat level, ``albatross``, on sky130hd at 75 MHz, with ten
``sky130_sram_1kbyte_1rw1r_32x256_8`` macros. Ports, registers, resets and the
record format are in the interface specification (doc/interface.rst). This
document gives the arithmetic, the pass schedule, the memories, the floorplan
and the clocking. The reference model (model/albatross_model.py) implements the
arithmetic below bit for bit, and every number here that verification needs is
given once.

Notation
--------

All arithmetic is on two's-complement integers. ``a >> n`` is an arithmetic
shift right, which rounds toward minus infinity. ``a mod m`` is the
non-negative remainder. ``bitrev5(m)`` reverses the five bits of m. A complex
value ``(re, im)`` has both parts W bits wide, where W is the FFT word width
(a parameter of the RTL, 14 to 16; see "Word width" below).

Tiles
-----

A tile is 32x32 unsigned 8-bit pixels ``p[y][x]``, y the row and x the column.
It arrives as 256 beats of four pixels, row by row; beat b carries row
``y = b >> 3`` and pixels ``x = 4*(b mod 8) + k`` in bits ``[8k+7:8k]``.

Pass schedule
-------------

Each pass streams its points through the FFT one a cycle. The row passes read
or compute one 32-point input row at a time (rows in order 0 to 31), the column
passes one 32-point column at a time (columns in increasing kx).

== ========================== ============================================================= ======
#  Pass                       Source, transform, destination                                 Points
== ========================== ============================================================= ======
1  Reference forward rows     pixel store slot 0 (direct), FFT, transpose buffer             1,024
2  Reference forward columns  transpose kx 0..16, FFT, CORDIC: magnitude buffer, ref1        544
3  Reference log-polar rows   magnitude buffer through the resampler, FFT, transpose         1,024
4  Reference log-polar cols   transpose kx 0..15, FFT, CORDIC: phase to ref0                 512
5  Live forward rows          pixel store slot 1 (direct), FFT, transpose buffer             1,024
6  Live forward columns       transpose kx 0..16, FFT, CORDIC: magnitude buffer              544
7  Live log-polar rows        as pass 3                                                      1,024
8  Live log-polar columns     transpose kx 0..15, FFT, CORDIC, correlator with ref0:         512
                              phasors to the magnitude buffer
9  Log-polar inverse columns  magnitude buffer phasors, inverse FFT, transpose buffer        512
10 Log-polar inverse rows     transpose (Hermitian rebuild), inverse FFT, peak search         1,024
11 Warped forward rows        pixel store slot 1 through the resampler (warp), FFT,          1,024
                              transpose buffer
12 Warped forward columns     transpose kx 0..15, FFT, CORDIC, correlator with ref1:         512
                              phasors to the magnitude buffer
13 Spatial inverse columns    magnitude buffer phasors, inverse FFT, transpose buffer        512
14 Spatial inverse rows       transpose (Hermitian rebuild), inverse FFT, peak search,       1,024
                              result record
== ========================== ============================================================= ======

The points add up to 10,816. Every pass reads what the one before it wrote, so
a pass starts only after the last write of the previous pass. The exact cycle
count of each pass and of a pair is given in "Cycle counts" below.

Row passes write only kx 0..16 of each row spectrum to the transpose buffer,
since no column pass reads kx 17..31.

FFT
---

The FFT is a radix-2² single-path delay-feedback pipeline for N = 32 with
five butterfly stages (feedback delays 16, 8, 4, 2 and 1) and two complex
twiddle multipliers. Every butterfly halves its outputs, so the transform
computes ``X[k] = (1/32) * sum x[n] * W32^(n*k)`` with ``W32 = exp(-2*pi*j/32)``,
and no stage can overflow for inputs whose parts lie within plus or minus
2^(W-2).

The arithmetic is defined on an array ``x[0..31]`` in natural input order.
The streaming pipeline performs exactly these operations on exactly these
pairs, so its results are identical.

Butterfly with halving, on complex a and b:
``s = ((a.re + b.re) >> 1, (a.im + b.im) >> 1)`` and
``d = ((a.re - b.re) >> 1, (a.im - b.im) >> 1)``.

Multiplication by -j: ``-j*(re, im) = (im, -re)``, exact.

Twiddle factor ``W32^e`` is the pair of integer constants
``c_e = round(16384 * cos(2*pi*e/32))`` and ``s_e = round(16384 * sin(2*pi*e/32))``
for e = 0..31 (no value lies on a rounding tie). The product of ``(a, b)`` and
``W32^e`` is
``((a*c_e + b*s_e + 8192) >> 14, (b*c_e - a*s_e + 8192) >> 14)``.

Stages, with index bits written as ``m = 16*m4 + 8*m3 + 4*m2 + 2*m1 + m0``:

A. Span 16. For n = 0..15: ``(u[n], u[n+16]) = butterfly(x[n], x[n+16])``.
B. Span 8. For n in each block of 16 (base 0 and 16) and offset 0..7:
   ``a = u[base+n]``, ``b = u[base+n+8]``; when base = 16, ``b = -j*b``;
   ``(v[base+n], v[base+n+8]) = butterfly(a, b)``.
C. Twiddle 1. ``v[m] = v[m] * W32^e`` with ``e = (m mod 8) * (m4 + 2*m3)``.
D. Span 4. In each block of 8: ``(w[i], w[i+4]) = butterfly(v[i], v[i+4])``
   for the first four i of the block.
E. Span 2. In each block of 4 (first two i): ``a = w[i]``, ``b = w[i+2]``;
   when bit 2 of i is 1, ``b = -j*b``; ``(y[i], y[i+2]) = butterfly(a, b)``.
F. Twiddle 2. ``y[m] = y[m] * W32^e`` with ``e = 4 * m0 * (m2 + 2*m1)``.
G. Span 1. ``(z[2t], z[2t+1]) = butterfly(y[2t], y[2t+1])`` for t = 0..15.

The output is ``X[bitrev5(m)] = z[m]``, so the pipeline delivers each
transform in bit-reversed order: the m-th output point of a transform is
frequency ``bitrev5(m)``.

The inverse transform conjugates its input and its output:
``IFFT(x) = conj(FFT(conj(x)))``, which gives
``(1/32) * sum X[k] * W32^(-n*k)``. The conjugations are part of the FFT
unit, chosen per pass.

CORDIC
------

The vectoring CORDIC turns a complex point (x, y), W bits each, into a
magnitude M (16-bit unsigned) and a phase P (16-bit, a full turn is 65,536,
so ``P = atan2(y, x) * 65536 / (2*pi) mod 65536`` to within the CORDIC's
error). It runs 16 iterations, two a pipeline stage.

1. Widen: ``X = x << 2``, ``Y = y << 2`` (W + 4 bits signed hold every
   intermediate value).
2. Pre-rotate: if ``X < 0`` then ``X = -X``, ``Y = -Y`` and ``Z = 32768``;
   otherwise ``Z = 0``.
3. For i = 0..15: if ``Y >= 0`` then
   ``(X, Y, Z) = (X + (Y >> i), Y - (X >> i), Z + A_i)``, otherwise
   ``(X, Y, Z) = (X - (Y >> i), Y + (X >> i), Z - A_i)``, with Z kept
   modulo 65,536 and both updates computed from the values before the step.
   ``A_i = round(atan(2^-i) * 65536 / (2*pi))``: 8192, 4836, 2555, 1297, 651,
   326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0.
4. ``M = min(X >> 2, 65535)`` and ``P = Z mod 65536``.

M carries the CORDIC gain of about 1.6468, which no later step removes. The
phase of (0, 0) is 0. Step 3 alone would give 18,182 for that input, so an
input of exactly (0, 0) is detected and its P is forced to 0 (M is 0 anyway).

Sine table
----------

The correlator and the resampler share one quarter-wave table of 65 entries,
``T[k] = round(16383 * sin(pi*k/128))`` for k = 0..64. An angle q in 256ths of
a turn (0..255) gives
``sinT(q)``: with ``h = (q >> 6) mod 4`` and ``r = q mod 64``, the value is
``T[r]``, ``T[64-r]``, ``-T[r]`` or ``-T[64-r]`` for h = 0, 1, 2, 3; and
``cosT(q) = sinT((q + 64) mod 256)``.

Resampler
---------

The resampler produces the FFT input of every row pass as a real value
(imaginary part 0), in one of three modes.

Direct mode (passes 1 and 5) reads the pixel store and takes the pixel
value ``v = p[y][x] * 4096`` for row y, column x, which is then windowed as
below.

Bilinear sampling, shared by the other two modes, takes four neighbours
``q00 = s(r0, c0)``, ``q01 = s(r0, c0+1)``, ``q10 = s(r0+1, c0)``,
``q11 = s(r0+1, c0+1)`` and 6-bit fractions fr (along r) and fc (along c):
``bil = (q00*(64-fc) + q01*fc) * (64-fr) + (q10*(64-fc) + q11*fc) * fr``.

Log-polar mode (passes 3 and 7) samples the stored magnitudes M(ky, kx) of
the half-plane (kx 0..16, ky 0..31, ky taken modulo 32) on a grid of 32 angles
(output row i) by 32 log radii (output column j). The angle of row i is
``-90 + 5.625*i`` degrees, as ``q_i = (192 + 4*i) mod 256``, and the radius of
column j is ``R_j = round(256 * 2^(j/8))`` in units of 1/256 bin (256 to
3,756, so the outer radius is 14.7 bins and stays below 16).

1. ``KX = (R_j * cosT(q_i) + 8192) >> 14`` and
   ``KY = (R_j * sinT(q_i) + 8192) >> 14``, both in 1/256 bin.
2. ``c0 = KX >> 8``, ``fc = (KX >> 2) mod 64``, ``r0 = KY >> 8``,
   ``fr = (KY >> 2) mod 64``; the neighbours are ``M(r0 mod 32, c0)`` and so
   on. c0 + 1 never exceeds 15, so no unwritten word is read.
3. ``m = bil >> 12`` (16 bits).
4. Emphasis: ``E_j = R_j >> 4`` when emphasis is enabled (the EMPHASIS bit of
   the configuration), else 16.
5. ``re = min((m * E_j) >> (20 - W), 2^(W-2) - 1)``.

Warp mode (pass 11) samples the live tile at rotated and scaled coordinates
around the tile centre (15.5, 15.5). From the rotation bin d_r and scale bin
d_s of pass 10 (see "Peak search"), at the start of the pass:

1. ``q = (-4 * d_r) mod 256`` and ``S = round(16384 * 2^(d_s/8))`` from a
   32-entry table indexed by d_s = -16..15 (4,096 to 60,097). Both signs
   follow from the correlator, whose peak lies at minus the displacement of
   the live tile, so the warp turns and scales the live tile back onto the
   reference.
2. ``ac = (S * cosT(q) + 131072) >> 18`` and
   ``as = (S * sinT(q) + 131072) >> 18``, in 1/1024 pixel.
3. For output row y and column x:
   ``SX = (31744 + ac*(2x-31) - as*(2y-31)) >> 1`` and
   ``SY = (31744 + as*(2x-31) + ac*(2y-31)) >> 1``, in 1/1024 pixel.
4. ``c0 = SX >> 10``, ``fc = (SX >> 4) mod 64``, ``r0 = SY >> 10``,
   ``fr = (SY >> 4) mod 64``; the neighbours are pixels of the live tile, and
   a neighbour outside rows or columns 0..31 reads as 128.
5. The pixel value is ``v = bil``, windowed as below.

Direct mode gives the same values as warp mode with no rotation and unit scale.

Window. Phase correlation of a tile whose content moves against its border
locks onto the border, so direct and warp modes taper the tile towards its
edges with a separable raised-cosine (Hann) window on the output row y and
column x. With ``H[k] = round(255 * sin(pi*(k + 0.5)/32)^2)`` for k = 0..31
(1 at the edges, 254 in the middle, ``H[k] = H[31-k]``):

1. ``d = v - 524288`` (the pixel value less mid-grey, 21 bits signed).
2. ``h = (H[y] * H[x] + 128) >> 8`` when the WINDOW bit of the configuration
   is set, else 256.
3. ``re = (d * h) >> (29 - W)``.

With the window off, this is ``(p[y][x] - 128) << (W - 9)`` in direct mode.

Correlator
----------

Passes 8 and 12 form unit phasors of the phase difference between the stored
reference phase ``P_ref(ky, kx)`` (ref0 in pass 8, ref1 in pass 12) and the
phase P just computed by the CORDIC, for kx 0..15:

1. ``D = (P_ref - P) mod 65536``.
2. ``q = ((D + 128) >> 8) mod 256``.
3. The phasor is ``(cosT(q) >> (16 - W), sinT(q) >> (16 - W))``.

Column kx = 16 of the cross-power spectrum is taken as zero (see "Inverse
passes").

Inverse passes
--------------

Pass 9 (and 13) takes, for each kx = 0..15, the 32 phasors of that column in
ky order 0..31 and writes the inverse transform ``G[i][kx]``, i = 0..31, to
the transpose buffer. Pass 10 (and 14) takes row i and rebuilds the full row
from the half-plane: the input is ``G[i][kx]`` for kx 0..15, zero for kx = 16
and ``conj(G[i][32-kx])`` for kx 17..31. Its inverse transform gives the
correlation surface ``c[i][j]``, the real part of output j of row i.

Peak search
-----------

The peak search takes the largest ``c[i][j]`` over all 1,024 points of an
inverse row pass. Of equal values, the one with the smaller ``32*i + j`` wins.
Its position (i, j) is decoded to signed bins ``d(i) = i`` for i < 16 and
``i - 32`` otherwise.

After pass 10, row i is the angle shift and column j the log-radius shift:
the rotation bin is ``d_r = d(i)`` (5.625 degrees a bin) and the scale bin
``d_s = d(j)`` (a factor of ``2^(1/8)`` a bin). A peak on i = 16 stands for
both -90 and +90 degrees: it sets the ambiguity flag of the record and is used
as d_r = -16. The supported range is d_r = -15..15, about plus or minus 84
degrees; a rotation beyond it is reported folded by 180 degrees.

After pass 14, row i is the vertical shift ``dy = d(i)`` and column j the
horizontal shift ``dx = d(j)``, in pixels.

Both peak values (W bits, sign-extended to 16) go into the record.

Cycle counts
------------

A pass issues its points in consecutive cycles and then waits until the last
result of its last unit is written, or in an inverse row pass until the peak
search holds its result. The next pass starts in the cycle after that, so
passes follow each other with no gap, and the next pair's pass 1 starts in the
cycle after pass 14 of the pair before. A pass therefore lasts its points plus
the latency of its chain of units:

============================================== ======
Stage                                          Cycles
============================================== ======
Resampler, point to output                     20
Bank select register after the resampler       1
Buffer read, address to the FFT input          4
FFT, input to output                           44
CORDIC                                         10
Reference phase read ahead of the phasor       3
Phasor former                                  3
Peak search, last point to result              2
Warp setup before the first point of pass 11   3
============================================== ======

The warp setup lets the resampler form its coefficients from the rotation and
scale of pass 10 before the first point. The buffer read is the transpose
read of the column and inverse row passes (address register, macro, capture
register, bank select register) and the magnitude buffer read of passes 9 and
13. With these latencies the passes take:

==== =============================================== ====== ====== ======
Pass Chain after the points                          Points Added  Cycles
==== =============================================== ====== ====== ======
1    resampler, FFT                                  1,024  65     1,089
2    buffer read, FFT, CORDIC                        544    58     602
3    resampler, FFT                                  1,024  65     1,089
4    buffer read, FFT, CORDIC                        512    58     570
5    resampler, FFT                                  1,024  65     1,089
6    buffer read, FFT, CORDIC                        544    58     602
7    resampler, FFT                                  1,024  65     1,089
8    buffer read, FFT, CORDIC, phase read, phasor    512    64     576
9    buffer read, FFT                                512    48     560
10   buffer read, FFT, peak search                   1,024  50     1,074
11   warp setup, resampler, FFT                      1,024  68     1,092
12   buffer read, FFT, CORDIC, phase read, phasor    512    64     576
13   buffer read, FFT                                512    48     560
14   buffer read, FFT, peak search                   1,024  50     1,074
All  pair, passes 1 to 14                            10,816 826    11,642
==== =============================================== ====== ====== ======

In a sustained run, with the tiles ahead of the engine and ``m_res_tready``
high, records leave exactly 11,642 cycles apart, 3,358 cycles (22%) inside
the limit of 15,000. The count does not depend on W. Two waits can lengthen a
pair beyond it: pass 5 waits for a complete live tile, and the end of pass 14
waits while the previous record is still held by ``m_res_tready``. After
that second wait, pass 14 ends, and the new record rises, on the core_clk
edge after the one that takes the previous record. A change to any unit
latency in the first table changes these figures.

Memories
--------

All ten macros are ``sky130_sram_1kbyte_1rw1r_32x256_8``: 256 words of 32
bits, byte write mask, port 0 read or write, port 1 read only. Both ports
register their inputs on the rising clock edge and deliver read data after the
falling edge, so read data is captured by a register at the macro's data pins
on the next rising edge (one cycle of read latency). A complex value is stored
as ``{re, im}`` with each part sign-extended to 16 bits (re in bits 31:16).
The one-page map of the macros is doc/memory_map.rst.

.. list-table::
   :header-rows: 1
   :widths: 12 18 45 25

   * - Macros
     - Holds
     - Address
     - Ports
   * - tb0..tb3
     - transpose buffer
     - macro ``row[4:3]``, word ``{row[2:0], col[4:0]}``
     - port 0 only
   * - mag0, mag1
     - magnitude buffer, then phasors
     - magnitudes: macro ``ky[0]``, word ``{ky[4:1], kx[4:1]}``, half ``kx[0]`` (bits 15:0 for even kx); phasors: macro ``ky[0]``, word ``{ky[4:1], kx[3:0]}``
     - port 0 write and read, port 1 read
   * - ref0, ref1
     - reference phases
     - word ``{ky[4:0], kx[3:1]}``, half ``kx[0]``
     - port 0 only
   * - pix0, pix1
     - pixel store
     - macro ``y[0]``, word ``{slot, y[4:1], x[4:2]}``, byte ``x[1:0]``
     - port 0 write and warp read, port 1 read

In the transpose buffer, row passes write row = tile row (or log-polar angle,
or correlation row i) and col = kx; column passes read the same layout by
column. ref0 holds the log-polar reference phases and ref1 the spatial ones,
kx 0..15 only: pass 2 writes no phase for kx = 16. The pixel store keeps the
reference tile in slot 0 and the live tile in slot 1.

The log-polar fetch reads, in one cycle, word ``c0 >> 1`` on port 0 and word
``(c0 >> 1) + 1`` on port 1 of both magnitude macros, which gives all four
neighbours whatever the parity of c0 and r0. The warp fetch does the same on
the pixel store with words ``c0 >> 2`` and ``(c0 >> 2) + 1``. The unused port 1
of the six single-port macros is tied off with its chip select inactive.

Tile input and pairing
----------------------

The pixel store has one slot for the reference tile and one for the live tile.
A tile is complete when its 256th beat carries ``s_tile_tlast``. The first
beat's ``s_tile_tuser[0]`` says which tile it is (1 for a reference). The
rules below are those of revision 0x02 (releases 3.1 and 4.0).

- A tile whose ``tlast`` comes before its 256th beat is short, and one whose
  256th beat has no ``tlast`` is long. Both are discarded and counted in
  TILE_ERRORS; the beats of a long tile are accepted and dropped up to and
  including the next ``tlast``. A discarded tile leaves its slot empty.
- A reference tile is written into slot 0 whenever pass 1 is not reading it.
  When it completes before the current pair has a complete live tile, it
  replaces the stored reference and the pair restarts at pass 1 once the
  reference pass in progress (1 to 4) has ended. A pair that waits for its
  live tile is abandoned when the new reference's first beat is written into
  slot 0, in pass 5 on that edge and in passes 1 to 4 at the end of the pass
  in progress. The next pair then starts as any pair does once a reference
  is stored, with a new copy of the configuration, so a reference that is
  discarded leaves no pair running and the next live tile is discarded.
- A reference tile is also held off while a complete live tile is registered
  and the pair that uses it has not yet ended pass 1, because that pass still
  has to read slot 0. This happens when a reference is reused, while ENABLE
  is clear, and after a DROP_REF.
- A live tile is written into slot 1 once pass 11 of the previous pair has
  ended. It is held off while slot 1 is full.
- A live tile that completes while no reference is stored (after a reset, a
  DROP_REF command or a discarded reference) is discarded and counted in
  TILE_ERRORS.
- A live tile that completes while the last pair's reference is still stored
  and no new reference has arrived is registered against it again, and the
  record's reference-reused flag is set.
- ``s_tile_tready`` comes from a register. It is low during pass 11 (the warp
  reads port 0 of the pixel store), during a core reset, and for the beats of
  a tile whose slot is not free. The first beat of a tile is taken into a
  one-beat buffer, which tells the writer the tile's kind, and waits there
  until its slot is free. After a tile's first beat, ``s_tile_tready`` is
  low for two cycles while that beat moves from the buffer into its slot,
  and then one beat is taken a cycle, so a tile whose slot is free takes 258
  cycles.

A pair starts (pass 1) when the ENABLE bit is set and a reference is stored
or a live tile is registered, except in a cycle that writes a new reference's
first beat into slot 0, and copies the configuration (EMPHASIS, WINDOW,
PEAK_MIN) into its shadow registers then. Passes 5 to 14 wait for a complete
live tile. The record is sent at the end of pass 14; while an earlier record
still waits for ``m_res_tready``, the end of pass 14 waits for it.

A live tile keeps the reference that was stored when it completed. The
DROP_REF command marks the stored reference invalid, so a live tile that
completes after it is discarded, but it does not take the reference from a
live tile that is already registered. That tile's pair starts when ENABLE is
set, whether or not a DROP_REF has come since, and slot 0 is held for it
until the pair has ended pass 1. A pair that is waiting for its live tile is
abandoned by a DROP_REF. A pair that has started pass 5 finishes, and so
does a pair whose live tile is already complete in an earlier pass.

A DROP_REF whose core pulse falls in the cycle in which a waiting pair's live
tile completes finds that tile complete. The tile is registered, the pair is
not abandoned, and it goes on with the shadow copy that it took at its start.
A pulse one cycle earlier comes before the tile, which is then discarded. The
record therefore depends on whether the command came before or after the
tile, and not on the cycle in which it landed.

A restart after a replaced reference counts as a new start, so it looks at
ENABLE and copies the configuration again. ENABLE is looked at only when a
pair starts, and while it is clear no pair starts. A live tile that completes
against a stored reference then waits in slot 1 and is processed when ENABLE
is set. The next tile is held off by the rules above, a reference until that
pair has ended pass 1 and a live tile until it has ended pass 11.

An AXI4-Lite reset sets CTRL to 0x7 and PEAK_MIN to 0. It therefore sets
ENABLE and starts a pair as a CTRL write of 0x7 would, a pair whose live tile
waits included, and that pair copies EMPHASIS and WINDOW set and PEAK_MIN 0.

The record's reference-reused flag is set when its reference had been
registered with an earlier live tile, as the model gives it. The sequencer
notes that the running pair uses the stored reference, and only a new
reference clears that note. A DROP_REF leaves it, so the flag of a pair whose
live tile completed before the command is the same as without it.

The record's TILE_ERROR flag is taken when its live tile completes. It is set
when a tile was discarded after the live tile of the previous record completed
(or after the core reset) and before this one completed, so a tile discarded
while a pair runs passes 12 to 14 is reported with the next record.
CLEAR_COUNTS clears PAIR_COUNT and TILE_ERRORS only. SEQ and a pending
TILE_ERROR flag are kept.

With these rules every record pairs a live tile with the last reference
that completed before it in the stream, and the engine never stops while a
live tile is registered and ENABLE is set. Every record depends only on the
order of the tiles and the register writes, not on their timing, with one
exception.
A configuration write reaches the pairs that start after it, and the next
pair may start at the end of pass 14 of the pair before. The reference model
works on whole tiles in stream order and computes a pair when its live tile
completes. It starts a pair when its reference completes, right after the
previous record while a reference is stored, or at a CTRL write that sets
ENABLE, and it takes an AXI4-Lite reset as a CTRL write of 0x7 after
PEAK_MIN is cleared. A testbench that writes CTRL or PEAK_MIN after a live
tile in its sequence waits for that tile's record first, and then the model
and the block agree.

Revision 0x01 (release 3.0 and every release before it) misses the rules on
DROP_REF. It starts a pair only while the reference is valid and frees slot 0
as soon as it is not, so a live tile registered against a dropped reference
is never processed, and the next reference to complete is paired with it.
The integration notes ("Erratum of revision 0x01") give the sequences and
the workaround, and "Release 3.1" below gives the fix.

Word width
----------

W is the width of each part of a complex value in the FFT, the transpose
buffer and the CORDIC input. Every FFT input lies within plus or minus
2^(W-2): direct and warp mode by construction, log-polar mode by its clamp and
the phasors by the sine table. The halving butterflies keep that bound, and
the twiddle products can raise one part by at most a factor of 1.414, so no
stage overflows. The reference model checks every stage of every transform
against the W-bit range.

The table gives the largest ``|re|`` or ``|im|`` that any FFT stage reached
over all test-case sets, with its fraction of 2^(W-1) in brackets.

=================================== ============= ============= ==============
Passes                              W = 14        W = 15        W = 16
=================================== ============= ============= ==============
Spatial (1, 2, 5, 6, 11, 12)        4,096 (0.50)  8,192 (0.50)  16,384 (0.50)
Log-polar (3, 4, 7, 8), input       772 (0.09)    3,097 (0.19)  12,349 (0.38)
Log-polar (3, 4, 7, 8), stages      434 (0.05)    1,739 (0.11)  6,936 (0.21)
Inverse (9, 10, 13, 14)             4,096 (0.50)  8,192 (0.50)  16,383 (0.50)
=================================== ============= ============= ==============

The spatial and inverse maxima are the DC terms of a flat tile and of a
perfect correlation, which reach 2^(W-2) exactly. The log-polar input grows
with 4^W rather than 2^W, because the magnitudes M follow W and the shift in
step 5 of the log-polar mode shrinks as W grows. The window scales the
spectral peaks of a texture down by about four, which lowers the log-polar
input further. At W = 14 it uses less than a tenth of its range, and the
registration quality measured with the reference model drops (12 of 45
synthetic pairs with the right rotation and scale bins, against 39 of 45 at
W = 15 and 45 of 45 at W = 16, with the window on).

The first synthesis of the full design at W = 16 gave 23,048 cells, of which
5,537 are flip-flops (runs/place_first_rtl.rst). The plan had estimated
36,000 before any synthesis. A smaller W only moves further from that (the
FFT alone loses about 900 cells at W = 14) while losing registration quality,
so W is 16, and the planned size is corrected to the synthesized 23,048 cells
at W = 16. The specification's cell ceiling is twice that, 46,000. No logic
is added to reach a size.

Floorplan
---------

The block is a strip of 4,423.36 x 1,115.20 um (die) with a core of
4,403.12 x 1,093.44 um, 402 rows, between the image pipe to the north and the
stabilization controller to the south. From west to east it holds:

- a band of 200 um for the register block, next to its pins on the west edge;
- the dual-port cluster: pix0 and pix1 in the north row, mag0 and mag1 in the
  south row, with the tile writer and the resampler in its centre channel;
- the reference phase column, ref0 north and ref1 south;
- a macro-free region of about 1,560 um for the CORDIC and correlator (west
  part) and the FFT and sequencer (east part);
- the transpose buffer, tb0 and tb1 north, tb2 and tb3 south, flush with the
  east core edge.

The six single-port macros are flush with the north or south core edge. The
four dual-port macros keep a channel of 48.3 um (seven steps of 6.9 um) to the
edge for their port 1 pins and capture registers. Macros in a row are 60 um
apart, which leaves room for the port 0 address pins on their left edges,
taps and the vertical buses. North macros stand upright and south macros are
mirrored, so port 0 (pins on the bottom and left edges) faces the centre
channel in both rows. The tile input pins lie on the north edge above the
pixel store, the result pins on the south edge under the CORDIC and
correlator, and the AXI4-Lite, clock, reset and scan pins on the west edge,
with the clocks near the middle of it.

The resampler's four-neighbour fetch stays inside the west cluster and the
transpose reads inside the east one, so the two pull on different macros. The
long buses between the regions carry registered data and get a whole cycle.

Sizes and margins
-----------------

Utilization is counted as sign-off counts it: standard cells, taps and macros
over the core area. Taps (``tapvpwrvgnd_1``, 0.46 um wide, one every 28 um of
row, staggered between rows to keep every cell within 14 um of one) cover a
fraction t = 0.46 / 28 = 1.64% of the row area outside the macros. A start at
46% then needs a core of

  A = (cells + (1 - t) x macros) / (0.46 - t)
    = (259,738 + 0.9836 x 1,907,126) / 0.4436 um2 = 4.814 mm2.

At an aspect ratio of 4 that is 402 rows of 2.72 um (1,093.44 um) by
4,403.12 um. The row count is chosen so that the top edges of both macro rows
lie 1.28 um above a multiple of 6.9 um, where macro pin columns route well.
scripts/core_size.py made this computation once, on the frozen netlist. Its
figures are fixed in the floorplan settings (flow/albatross/outline.tcl), so
no later netlist moves the outline.

The centre channel between single-port macros is 1,093.44 - 2 x 397.5 =
298.4 um high, and between dual-port macros 298.4 - 2 x 48.3 = 201.8 um.

Every macro's read data leaves the macro after the falling clock edge and is
captured at the next rising edge, so it has half a period. With the macro's
typical clock-to-output of at most 0.48 ns, derated by 10%, the setup
uncertainty of 0.4 ns and a flop setup time of about 0.3 ns, about
6.667 - 0.53 - 0.4 - 0.3 = 5.4 ns remains for the wire from the data pin to
the capture register, which is placed next to it. Everything that rests on
the macro's Liberty is an estimate, since it has a typical view only.

The IR budget is 3% of 1.8 V, 54 mV, on each of VPWR and VGND. We take the
chip to feed the met5 straps only at the west and east edges of the strip. The
ten macros draw 6 mW each at full access rate (an estimate) and the logic a
few tens of milliwatts more, about 100 mW or 55 mA in all. Each net has about
20 met5 straps of 3.2 um across the height, each about 39 ohm from end to end
at 0.0285 ohm a square, so about 2 ohm in parallel. Fed from both ends with a
uniform load, the drop at the middle is I x R / 8, about 14 mV (0.8%), which
leaves most of the budget to met4, met1 and the vias. The block is flat, so
this budget is its own; the chip's grid above the block adds its drop on top.

Clocks, resets and test
-----------------------

``core_clk`` (75 MHz, 13.333 ns) clocks the whole engine and ``axil_clk``
(37.5 MHz, 26.666 ns) the AXI4-Lite register block. Both come from one divider
outside the block and rise together, so every path between them is timed as
synchronous, with 13.333 ns from a core edge to the next AXI4-Lite edge, and no
synchronizer stands on them. Both clock ports enter at the west edge near
the middle of the strip. The macros' clock pins are on the core clock tree
with the flops, and the skew between the two trees is bounded because their
paths are timed together. The FFT, CORDIC, resampler and correlator each have
a clock gate (``sky130_fd_sc_hd__sdlclkp_4`` behind ``albatross_clock_gate``),
enabled by a register from the cycle before the unit's first use in a pass to
the cycle after its last; its test enable is ``scan_en``.

Each reset port has a two-flop synchronizer in its own domain, which
synchronizes assertion as well as release; doc/interface.rst ("Resets") gives
what each reset does and its minimum length. In ``scan_mode`` the
synchronizers pass the reset ports straight through and every macro's chip
selects are held inactive.

Scan is full scan in eight chains, shifted at 25 MHz on both clock ports
(mode ``shift``). Flops are swapped for scan flops after the floorplan and
stitched by location after the first global placement, in eight chains of
692 or 693 flops. The core_clk flops are cut into eight bands of equal flop
count from south to north, one a chain, and each chain runs east through the
upper half of its band and back west through the lower half. The 64 axil_clk
flops end chain 3, which takes as many fewer core_clk flops. Between its last
core_clk flop and its first axil_clk flop stands a lockup latch
(``scan_lockup_3``, ``dlxtn``), open while core_clk is low, so the axil_clk
flop takes the value half a period after it was launched and clock skew
between the trees cannot race it. A synchronizer's stages stay together and
in order in a chain, so no chain ends on a first stage. Each ``scan_out`` is
gated by ``scan_mode``, so in the functional mode, where the constraints hold
``scan_en`` and ``scan_mode`` at 0, no functional path reaches a scan port.

Clock and reset distribution
----------------------------

The core clock has 5,494 sinks: 5,474 flops and latches and the 20 clock
pins of the ten macros. About 4,000 of the flops sit behind the four clock
gates (resampler 1,534, FFT 1,847, CORDIC 507, correlator 131) and the rest
hang on core_clk directly, spread over the whole strip. The clock enters at
the west edge, so the flops at the east end are 4.4 mm of wire away, and
that distance sets the insertion delay of every register, since all of them
must see the same arrival.

**Trunk.** The trunk runs east along the middle of the centre channel. Its
height is found from the macro rows (halfway between the top of the south
row and the bottom of the north row, 557.6 um), so it stays clear of every
macro. The sinks' span is cut into eight taps of equal width (550 um). The
trunk reaches them as a binary tree laid along the channel: a chain of
inverters from the port to the middle of the taps, then at each branch point
one inverter for each half of the taps below it, with wires of 1,100, 550
and 275 um down to the taps. At the last level each tap gets two inverters, one for its sinks
north of the channel and one for those south of it, so the tree below a tap
spans half the core height. Every tap is the same number of stages and the
same length of wire (about 4,100 um) from the port.

The stage spacing comes from the slow corner. ``clkinv_16`` has an input of
38 fF and at ss takes about 0.12 ns plus 0.68 ns per pF of load. Wire on met3
and met4 adds about 0.2 fF per um, so a stage of 1,100 um carries
0.22 pF of wire plus two inputs and takes about 0.33 ns with edges of about
0.3 ns, well inside the 0.75 ns limit. The chain to the middle (2,190 um)
would need two such stages, but the count of inversions to each tap must be
even, so it takes three of about 730 um. The trunk is then six inverters
from the port to each tap half, about 2.0 ns at ss by this estimate (2.1 to
2.5 ns in the tree stage's own timing, where edges at the branch points are
slower). A buffer trunk (``clkbuf_16``) was slower by half, since a buffer
stage at ss takes 0.4 to 0.75 ns on the same loads.

The trunk is routed on met3 and met4, the clock layers, with a rule of double
width and double spacing, which halves the wire's resistance and its coupling
to neighbours. Its cells are placed by the script and fixed.

**Clock gates.** Each gate stands at the centre of the registers it drives,
found from their placed locations after timing-driven placement. A gate
(0.5 ns) and its tree (1.1 to 1.2 ns for 1,500 to 1,850 flops across
1,000 um) take longer than a tap's local tree (0.8 to 1.0 ns), so the gates
leave the trunk early: each gate has a buffer of its own on the last upright
net of the chain, where that net ends (x = 1,470 um, 0.8 ns from the port),
and is at most five cells from the port.

**Tree builder.** The tree builder builds only the trees below the sixteen
tap halves and the four gates, and the axil_clk tree, with leaves of up to 24
sinks. The macros' clock pins hang on the taps like the flops.

**Balance.** The branches (tap halves and gates) are then brought to one mean
arrival at ss. Each gets delay cells at its root, the slowest that do not
pass 0.1 ns after the latest branch, so that every branch has a cell that can
be sized either way, and then its delay cells and its driver take, one at a
time, the size that comes nearest to that goal without passing it by more
than 30 ps or giving a register's clock pin an edge slower than 0.25 ns (about
the 150 ps that sign-off allows at tt). The routed layout is extracted by
OpenROAD as sign-off extracts it, and the ECO sizes the same cells again on
those parasitics, where the branches had moved apart by up to 0.3 ns. The
axil_clk tree is brought to within 0.05 ns of the core tree's mean arrival by
delay cells at its root. The taps are balanced with each other at every
corner, being the same cells and wires, but the gate branches and the taps
scale differently from ss to ff, so the balance holds at ss and the spread
at ff (0.21 ns) is left to hold repair.

**Core logic reset.** The core logic reset (the mux in the register block
that selects ``core_run_q`` in operation and the synchronized port in
``scan_mode``) drives 527 reset and set pins across the strip. It follows the
same channel as a second trunk of ``inv_16`` with four taps on a 1,100 um
pitch, each split north and south, two chain stages and two branch levels.
Below each tap half the reset pins are cut in halves across the longer side
of their spread until a group has at most 16 pins within 300 um, each group
gets a ``buf_8`` at its centre, and the group buffers are grouped the same
way on ``buf_16``. Every reset pin is thus seven cells from the mux. The
router's repair buffers long nets against switching neighbours, which no limit
asks for, and on release 1.0 that strung about fifty repeaters into the
reset, so the reset trees' nets and cells are kept from repair. At ss each
stage takes 0.3 to 0.7 ns, and the reset reaches its farthest pin 4.2 ns
after ``core_run_q`` is clocked. That leaves the reset's assertion inside the
cycle at the output ports, the clock gate enables and the SRAM selects (at
least 1.1 ns of slack), which is what bounds its delay. The scan bypass takes
the same tree from the mux, so in ``shift`` the reset port is bounded by its
12 ns as before. The AXI4-Lite reset (61 pins, at both ends of the register
block) has a trunk of two taps with groups on the same rules.

**Targets.** These figures are read at ss on sign-off's extraction by
``make tree-figures``, which ``make signoff`` runs:

========================================================= ============
Figure                                                    Target
========================================================= ============
cells from the core_clk port to a clock gate              at most 8
cells from the core_clk port to any register or SRAM pin  at most 12
mean core_clk arrival at the registers                    at most 3.3 ns
spread of arrivals in the core tree                       at most 0.25 ns
mean arrival of axil_clk less core_clk, at ss and ff      within 0.1 ns
cells from the core logic reset source to any reset pin   at most 16
delay of that reset to any reset pin                      at most 5.0 ns
slack of the reset's assertion at ports, gates and SRAMs  at least 0 ns
slack of the AXI4-Lite reset's assertion in the core      at least 0 ns
clock tree power on the sustained workload                below 9.823 mW
========================================================= ============

Release 1.1 measures 5 and 11 cells, 3.166 ns, 0.184 ns, -0.063 and
-0.055 ns, 7 cells, 4.213 ns, +1.163 ns and 9.304 mW (runs/clock_reset_tree.rst).

The AXI4-Lite reset sets CTRL and PEAK_MIN through the set and reset pins of
their registers while the core logic keeps running, and the sequencer must
take the change on one core_clk edge. Sign-off times that path only as
recovery against axil_clk, two core periods, so the tree figures time it,
with preset and clear arcs on, from the output flop of ``u_rst_axil`` to
every core_clk endpoint that it reaches, against one core period at each
grade.

RTL freeze
----------

The RTL is frozen at commit fd6a176, the last commit that touches rtl/.
At W = 16 it synthesizes to 23,048 cells (5,537 flip-flops) with 259,738 um2
of cell area. With the taps counted, a start at 46% utilization gives the
outline above: a core of 4,403.12 x 1,093.44 um in a die of
4,423.36 x 1,115.20 um (4,932,931 um2), a 3.97:1 strip. These figures are
fixed in flow/albatross/outline.tcl, and the specification holds the die to
at most 4,932,932 um2. A later RTL change needs a reason from a report, a
review or a failing test, and must fit this outline, which never grows.

Release 1.2: clock gates open during the core reset
---------------------------------------------------

**The fault.** The four unit clock gates take their enables from the
sequencer's ``clock_en_q``, which the core logic reset clears. While the
reset is asserted the gates are therefore closed, and the registers behind
them (about 4,000 flops in the FFT, CORDIC, resampler and correlator) are
cleared only through their asynchronous reset pins. Silicon clears them,
since those pins are level-sensitive. An RTL simulation does not: an
``always_ff @(posedge clk or negedge rst_n)`` block runs its reset branch on
an edge, so a start that holds ``core_logic_rst_n`` low from time 0 with the
gates closed never clears them. In release 1.1 this left four-state seed 25
of 1 to 40 failing in each of the four reset tests and 35 of 300 two-state
``reset_min`` starts failing, and the sign-off bench passes only because its
own start is not one of them.

**The change.** Each gate is enabled by its unit enable or by the core logic
reset being asserted:

.. code-block:: systemverilog

   assign core_logic_rst = ~core_logic_rst_n;
   // at each gate
   .enable (fft_clock_en | core_logic_rst),

Every gated register then sees clock edges for as long as the reset lasts,
and the domain behaves the same however the reset arrives. In the layout this
is one ``or2b_1`` at each gate, with the old enable on A and a reset net of
the gate's own region on B_N. Two other changes were weighed. Giving
``clock_en_q`` a reset value of 1 needs no new cell, but it swaps four flops
for set flops and leaves each gate open for one edge after the release, so
every unit would leave reset with one extra clock of idle inputs that release
1.1 never saw. Synchronous resets in the units would change the RTL of every
unit. The OR keeps each gate's behaviour outside reset exactly as it was.

**Assertion and release.** The reset that reaches the OR is the same net that
reaches the reset pins: ``core_run_q`` (or the synchronized port in
``scan_mode``), through the mux in the register block and the reset trunk.
In ``func`` both edges leave ``core_run_q`` on a core_clk edge and reach the
gates through at most seven trunk cells and the OR, about 4.5 ns at ss, so
both are timed by the gate's own checks: setup against the next core_clk
edge (13.333 ns later) and hold against the same edge. On assertion the gate
opens from the next edge on. On release ``clock_en_q`` is still 0, the enable
falls within the cycle, and the latch in the gate closes before the next
edge, so no gated edge follows the release. In ``shift`` the mux selects the
``core_rst_n`` port, whose paths are bounded by the 12 ns maximum delay
alone, with hold not checked on the asynchronous port, and ``scan_en`` holds
every gate open through its test enable in any case. Capture
(``scan_mode`` high, ``scan_en`` low) has no constraints of its own, so the
tester must change ``core_rst_n`` only while the clocks are stopped low,
where the latch is open and the gated clock low.

**Minimum length.** The specification's minimum core reset (interface
specification, "Resets") keeps the core logic in reset for at least one
axil_clk cycle, two core_clk edges after the edge that asserts it. The gate
opens for the first of them, since the enable arrives 4.5 ns after the
asserting edge and the latch needs it only before the next one. One gated
edge is all that the reset branches need, so the minimum stands as it is.

**Scan.** Scan is unchanged. The OR adds one input to each gate's enable,
which ``scan_en`` overrides in ``shift``. In capture with ``scan_mode`` high
the term follows the ``core_rst_n`` port, which the tester holds inactive.

**Power during a reset.** While the reset is asserted every gated tree runs
and every gated register's clock pin toggles. Only 129 of the 4,019 gated
registers have a reset; the others load their inputs on each edge, but the
reset holds those inputs still, so the added power is that of the gated trees
and the registers' clock pins. No pass runs all four units at once (the
CORDIC runs only in column passes and the resampler only in row passes), so
holding the engine in reset now draws more clock power than the workload's
average. The ECO record gives the figure, measured with the gates held open
and closed.

**Hold between the clocks.** Release 1.1 met hold at ff by +0.035 ns on the
path from ``u_regs/core_held_q`` (axil_clk) into ``u_regs/u_core/core_run_q``
(core_clk). The branches are balanced at ss only, and at ff the tap that
clocks ``core_run_q`` is 0.13 ns later than the core tree's mean, while the
axil_clk leaf that clocks ``core_held_q`` is earlier. On sign-off's extraction 17 endpoints
of axil_clk-to-core_clk paths have less than 0.2 ns of hold slack at ff, two
of them less than 0.1 ns (``core_run_q`` and ``command_seen_q[1]``), and no
core_clk-to-axil_clk endpoint does. The same ECO puts a delay cell in front of
the data pin of each such endpoint that holds less than 0.13 ns at ff on the
start layout's extraction, off the clock tree, until each holds at least
0.15 ns on that extraction. Every path between the clocks must then hold at
least +0.10 ns at ff in both modes, so that the chip may let either clock
lead by 0.1 ns beyond the specified uncertainty. The paths between the
clocks have at least 4.2 ns of setup slack at ss. Some of the same data pins
also end core_clk paths (``peak_min_q`` from ``u_seq/warp_hold_q``, 3.6 ns of
slack), and even the slowest delay cell (about 1 ns at ss) leaves those
2.5 ns.

**How the ECO is made.** The RTL and scripts of release 1.1 stay as they are,
and make still builds its routed database, which is the ECO's start. The RTL
change is a patch (eco/gate_reset.patch) that make applies to a copy, and
synthesis of that copy gives the netlist that the ECO is proved equal to. The
ECO script (flow/albatross/eco1.tcl) finds the gates, their enable nets and
the reset nets by query, puts each new cell in place of the nearest fill or
decap cell wide enough for it beside its gate or endpoint, with no other cell
moved, routes the changed nets incrementally, repairs antennas and fills the
gaps. Its sign-off configuration is ``albatross-eco1``, with the same limits
and a frozen table that keeps ports, pins, pin order, outline, clock tree and
placement of the release 1.1 database. The check counts neither a new cell
nor a fill cell that gives way to one as a change to these items, so it
needs no exceptions.

Its own goals, set before the first ECO run:

=============== ===== =====================================================
Figure          Goal  Reason
=============== ===== =====================================================
cells_added     60    4 OR cells and at most 11 delay cells, each slot
                      leaving at most three fill cells beside it
cells_removed   30    one fill or decap cell for each new cell, with room
                      for a second
nets_rerouted   100   3 nets at each gate and 2 at each delay cell (34),
                      with the rest for neighbours that the router moves
=============== ===== =====================================================

The cycles a pair (11,642) and every other figure of the specification stay
as they are.

Release 2.0: SRAM clocks gated by their accesses
------------------------------------------------

**Where the power goes.** The macro's Liberty charges 9.59 pJ at each rising
and each falling edge of each of its two clock pins, whatever the chip
select, and gives the macro no other internal power. At 75 MHz that is
1.44 mW a pin, so the twenty clock pins of the ten macros draw 28.9 mW of
release 1.2's 121.55 mW on the sustained workload, 8.6 mW of it at the six
port 1 pins of the single-port macros, which no pass uses. The 6 mW a macro
that the specification states for the supply analysis is a constant on top
(60 mW) and cannot be recovered. The figures rest on typical-only Liberty,
so the saving is an estimate like the SRAM power itself.

**The change.** Each used macro port gets its own clock gate behind the
clock gate wrapper, inside the SRAM wrapper, placed at the macro's clock
pin. Its enable is the inverse of the port's chip-select pin register
(``csb0_q``, ``csb1_q``), which is the value that the macro samples at the
next rising edge. The macro therefore sees a rising edge exactly in the
cycles in which it samples an asserted chip select:

.. code-block:: systemverilog

   albatross_clock_gate u_cg_clk0 (
     .clk     (clk),
     .enable  (!csb0_q),
     .scan_en (scan_en),
     .gclk    (clk0_gated)
   );

The pin registers, the read capture registers and the ``read*_latched_q``
flags stay on the ungated clock. The gated clock falls with the clock, so
the read data still leaves after the falling edge and has half a period to
the capture register. An idle macro is not clocked, and its outputs hold
rather than turning unknown after the next edge. While the core logic reset
is asserted the chip selects are inactive and the macro gates are closed.
The macros hold no state that a reset clears, so these gates need no reset
term. The test enable is ``scan_en``, as for the unit gates. In
``scan_mode`` the chip selects stay inactive whatever the gate does.

**The unused port 1.** The six single-port macros keep port 1's address
pins tied low and its chip select tied high. Its clock pin is driven by a
gate that never opens, so that the timer sees a clock at the pin rather than
an unclocked register pin. The gate's test enable is tied low. Its enable
comes from a register of the wrapper that resets to 0 and loads 0
(``clk1_enable_q``), not from a tie: the timer propagates a tied enable
through the gate as a constant, and the first placement with tied enables
reported the six clock pins as unclocked. The register loads 0 on every
edge, so from the first clock edge on the pin never toggles. Before it, and
during scan shift, the register may hold a 1 and the pin may toggle with its
chip select inactive, which does nothing.

**Release 1.2's fix folded in.** Each unit gate's enable is the unit's
enable OR the asserted core logic reset, as the release 1.2 ECO made it, now
in the RTL. No other gate drives registers with a reset. The bench run list
keeps release 1.2's added ``reset_min`` run from start 14.

**Access counts and power.** A pair of 11,642 cycles makes these accesses,
from the pass schedule:

======================== ====== ====== ======
Macros                   Port 0 Port 1 Total
======================== ====== ====== ======
transpose buffer (4)     8,352  0      8,352
magnitude buffer (2)     7,232  4,096  11,328
reference phases (2)     2,048  0      2,048
pixel store (2)          2,560  6,144  8,704
All                      20,192 10,240 30,432
======================== ====== ====== ======

Port 1 of both pixel macros reads on every point of passes 1, 5 and 11. At
two edges of 9.59 pJ each over the pair's 155.2 us, the 30,432 accesses
draw 3.8 mW in place of 28.9 mW. The workload should then draw about
96.5 mW, and the macros about 63.8 mW. The goals below keep about 3.5 mW and
2.2 mW for the estimate and the 24 gates, whose own clock pins toggle every
cycle. With the core reset held the macro gates are closed and the unit
gates open, so release 1.2's 57.9 mW falls by the 28.9 mW of macro clock
pins, to about 29 mW.

**Clock structure at the macros.** The trunk still gives each unit gate a
branch of its own from the middle of the channel. A macro gate is a leaf
gate of the local tree at its macro, never a branch from the trunk: fourteen
such branches would run up to 2.7 mm each and cost more tree power than the
release saves there. The placement puts each macro gate just outside its
macro's clock pin, and the tree builder hangs its clock input on the tree of
the nearest tap like a register. After the tree is built, the flow moves
each gate's clock input to the net of the same tap's tree, within 500 um, at
which the macro's clock pin arrives nearest the mean arrival of the
wrapper's registers at ss. One choice is the tap itself through a buffer of
the gate's own beside the tap's driver. A gate still more than 0.1 ns early
gets a delay cell. The gate's own delay, about 0.3 ns at ss, would otherwise
land on the half-period read path and on hold at the macro's input pins.
The tap's root stays free for the delay cells that balance the branches.
The estimates of the placement put some pins 0.3 ns off on the extraction,
so the ECO stage hooks every macro gate again on the routed extraction,
within 300 um and without new feed buffers, before the branches are
balanced there. Only nets of the gate's own polarity are offered. Both paths
are read from sign-off's reports for each macro class. The figure of cells
from the port to a clock gate counts the gates over registers; a macro gate
is counted with the SRAM pin that it drives. The spread with the SRAM
clock pins counts only the pins whose gate can open in the functional mode.
A held-off port 1 gate keeps its enable at 0 from its first edge on, so its
pin never sees an edge and no path's timing depends on its arrival. The
figures show the arrivals of those six pins beside the spread, and a table
of each trunk branch's root and register arrivals.

**Hold between the clocks.** Release 1.2 held every path between the clocks
to +0.10 ns with eight delay cells that the ECO added by hand. The
constraints now state 0.15 ns of hold uncertainty between ``core_clk`` and
``axil_clk`` in both directions and both modes: the specified 0.05 ns plus
the 0.1 ns by which the chip may let one clock lead the other. Every repair
step and sign-off then hold the margin, since the flow's repair stops at a
small positive slack. A slack of zero under this uncertainty is the
+0.10 ns of the target, and the ECO stage repairs hold after its own tree
balances.

**A new base.** The layout is built from RTL by the same flow, floorplan,
pin placement, trunk and reset tree as release 1.1, in the frozen outline
with the same ports, pin shapes and order, and macro placement and
orientation. The pins are drawn from a table of release 1.2's abstract
rather than placed again, since the pin placer orders pins by the netlist's
wire length and put 155 of them elsewhere on the first layout. The reset tree takes every load of the core logic reset net as
a sink, so the four OR terms at the unit gates are reached by the tree's own
buffers. The ECO level of release 1.2 leaves the tree. Releases 1.0, 1.1 and
1.2 stay buildable from their own commits against the same locked limits. A
short check compares the new abstract's outline and pins with release 1.2's.

**Targets.** These were set before the first routed layout. The other clock
and reset figures of release 1.1's table stay targets as they were.

=================================================== ============ ==============
Figure                                              Release 1.2  Release 2.0
=================================================== ============ ==============
power on the sustained workload at tt (power_mw)    121.55 mW    at most 100 mW
macros' share of it (macro_power_mw)                88.9 mW      at most 66 mW
power with the core reset held, other inputs still  57.9 mW      at most 35 mW
cycles a pair, sustained run                        11,642       11,642
setup at ss, func and shift                         +0.496 ns    at least 0
hold at ss, tt and ff                               +0.042 ns    at least 0
hold between the clocks at ff, both modes           +0.141 ns    at least +0.10 [1]_
gate enable checks, unit and macro, ss and ff       positive     positive
spread of arrivals with the SRAM clock pins, ss     0.252 ns     at most 0.30
cells from core_clk to any register or SRAM pin     11           at most 12
tree power on the sustained workload                9.306 mW     below 9.823 mW
hand-off read-back at ss, tt and ff                 16, 8, 14 ps within 20 ps
=================================================== ============ ==============

.. [1] Beyond the specified 0.05 ns, which is a slack of at least 0 under
   the 0.15 ns of hold uncertainty that the constraints now state.

The two power figures are goals in the sign-off configuration. The power
with the reset held is the project's own estimate at tt, with the macro
gates closed and the unit gates open. Register groups whose clock and
sequential power exceeds 1 mW behind one common enable may get a gate of
their own, with the same reset term.

Release 2.1: a base ready for metal-only fixes
-----------------------------------------------

Release 2.0 can only be changed after tape-out with a full new mask set: it
has no spare cells, and the ID register's revision byte is a constant that
synthesis folds into the read multiplexer, so a fixed block would still read
as the old one. Three clock figures of release 2.0's own targets are also
open. Release 2.1 is a new base built from RTL by release 2.0's flow,
floorplan, pins, macro placement and clock and reset distribution, in the
frozen outline, with the same targets, and adds what a later metal-only
change needs.

**Spare groups.** A group is thirteen cells, all drive strength 2 or more so
that a fix can drive a few hundred microns of new wire:

=========== ===== ========== ============== =========================================
Cell        Count Area, um2  Leakage, tt pW Use in a fix
=========== ===== ========== ============== =========================================
inv_2       2     7.51       8.5            inversion, a polarity fix
nand2_2     2     12.51      4.9            any two-input function, with the inverters
nor2_2      2     12.51      3.8            the same, the other polarity
a21oi_2     1     8.76       1.8            an added term on an enable
o21ai_2     1     8.76       2.1            the same, the other polarity
mux2_2      1     11.26      3.9            a select or a bypass
xor2_2      1     16.27      5.6            a parity or compare bit
buf_4       1     7.51       4.8            a repeater on a rerouted net
sdfrtp_2    1     32.53      13.0           a register, on the scan chains once used
conb_1      1     3.75       3.2            ties for the other twelve
Group       13    121.37     51.7
=========== ===== ========== ============== =========================================

The leakage is the Liberty's default at tt, in pW; the 63 groups that the
cover takes on the release 2.1 placement add 7,646 um2 (about 2.4% of the
placed standard-cell area) and about 3.3 nW, nothing against the power
target. The conb_1 ties the flop's reset to HI and its data, scan input and
scan enable to LO, and the logic cells' inputs to LO and HI in turn, so that
every spare output is static and no two neighbouring inputs of one cell
share a net: on the first layout two same-net contacts side by side at an
``xor2_2`` broke the deck's contact spacing. A fix that uses a spare lifts
only its tie in metal. The flop is a scan flop: a fix that uses it joins it
to the nearest chain in metal (scan enable to the ``scan_en`` tree, scan
input from a neighbour's scan output, its output to the next scan input),
so that no register enters the design outside the chains (review P4-2).
Every spare is named ``spare_<group>_<cell>_<index>`` and the tie nets
``spare_<group>_lo`` and ``spare_<group>_hi``. The logic spares, the tie and
the tie nets are ``dont_touch``; the flop is not, because the tree builder
passes over a ``dont_touch`` register, and its clock pin must hang on the
local tree like any other. Once legalized, every spare is fixed in place.

**Sites as a cover.** The flow adds the groups at the end of the placement
stage, after the timing-driven global placement and the repair of slew and
load, and before the clock tree, so the logic and its repair buffers stand
where they will stay. The project's site script reads every logic cell
(everything but taps, decaps, fill, diodes and the macros: 28,951 cells on
the release placement), bins them at 5 um, and adds the free core within
80 um of them on a 10 um grid, where the clock tree, timing repair and the
ECO add cells later: on a cover of the placed cells alone, the routed
layout had seven such cells 250 to 312 um from every group. A candidate
site stands every 10 um in the core outside the macros (5 um halo). A
candidate's flop stands beside the register nearest the site where one is
within 40 um, a register behind a clock gate first, and at the site
otherwise. A candidate reaches a bin when both the site and its flop are
within the cover radius. Sites are chosen greedily, each the candidate that
reaches the most bins not yet reached, a bin weighed by how few candidates
reach it and a candidate with no register within 20 um weighed at 0.5,
until every bin is reached; sites that the others make redundant are then
dropped. A flop that stands at its site moves toward its register as far as
the bins that only its group reaches allow. The radius is 221 um: the
250 um of the target less 2.5 um of binning, about 15 um for the group's
own extent (its twelve logic cells in rows of at most 24 um, clamped inside
the core) and about 11 um for legalization (review P5-6). On the release
placement the cover takes 61 sites and two more follow the density of the
logic, each at the candidate with the most cells within 150 um against the
square of one plus the groups already there: 63 groups, 819 cells. The
plan's first estimate of 44 to 48 groups (review P4-1) covered the placed
cells only; the free core near the logic and the flop beside a register
take the rest. The channels between the macros and the register band are
covered like the rest, since the cells there (the SRAM pin drivers, repair
buffers, the register block) count.

**Spare flops and the tree.** Each flop's clock joins the clock net of the
register beside which it stands, or, for a flop at its site, of the
register nearest the site (a tap's tree, a unit gate's tree or the axil_clk
tree), so the tree builder hangs it on the same local tree as that register.
On the release layout 46 of the 63 flops stand within 25 um of a register
clock pin on their net; 17 stand in channels with no register near, where
the flop stays with its group, 38 to 301 um from the nearest register or
leaf driver on their net (about 2,600 um in all); the tree builder made six
leaves for eight of them alone. The estimate at tt and 75 MHz is
C V^2 f on each flop's clock load: the pin's 2.44 fF and a few fF of leaf
wire give about 1.1 uW a flop beside a register, and an isolated flop with
100 to 400 um of leaf wire at about 0.2 fF/um draws 5 to 15 uW, so about
0.05 mW and 0.13 mW; flops on gated nets draw less. That uses most of
release 2.0's margin of 0.204 mW under 9.823 mW (review P4-3, P5-1). The
tree figures state the spares' share as an estimate: each leaf driver's
switching power in proportion to the spare flops among its sinks, and the
whole power of a leaf driver that serves spare flops alone. The spare flops
are counted in the core tree's spread like any register.

**The count and distance check.** The project's spare script reads the DEF
of the placed layout (in CI) and of the routed one (in the release run). It
counts groups (44 to 64) and cells by kind, checks each group's mix and
ties, and for every logic cell measures the distance to the nearest complete
group, as the largest Manhattan distance from the cell's centre to any of
the group's thirteen cells. It prints the worst distance and the cell it
was measured from and fails above 250 um. It also prints each spare flop's
distance to the nearest other register clock pin on its net (or to its
leaf's driver, where a leaf serves spares alone) and fails if more than 16
flops stand beyond 25 um or their distances sum to more than 3,300 um. Release
2.1 raised that bound to 20 flops and 5,000 um after its placement put 17
flops there; release 3.0 sets it again from the tree power margin (see
"Release 3.0"). The
project's own checks that would trip on the spares (scan flops off the
chains) exempt a spare only while its data, scan input, scan enable and
reset are on its group's ties (review P5-5), and each was seen to fail on a
non-spare flop in the same state. Sign-off needs no entry: its equivalence
read the spares as unobservable on the first layout with them (the
``structure``, ``equiv`` and ``rtl`` checks passed), and its LVS compares
the layout with the netlist that holds them.

**Logic revision.** Bits 7:0 of the ID register come from eight conb_1
cells instantiated in the register block's RTL, one for each bit, each bit
on the HI or the LO output of its own cell, so a metal-only change sets any
bit by moving that net to the other output of the same cell. The read
multiplexer keeps the eight bits as live inputs, since synthesis cannot
see through a kit cell. The value stays ``0x464D5201``, so the interface,
every bench's expectation and the locked testbench stay unchanged. Bits 7:0
name the logic revision, numbered across bases as "Release 4.0" below
gives it. This base has revision 0x01, and a later change of its logic
takes the next unused number, which that change's bench then expects. The
cells are ``dont_touch`` in the layout from the start of placement, ahead of
tie repair, which otherwise gives each load a tie of its own; they sit beside
the read multiplexer with the kit's conb_1 placement padding. The check traces each
tie net through the multiplexer to the D pin of its bit of the read data
register, so a folded constant fails it even where the cells survive
(review P5-4). A test moves one tie to its other output in a copy
of the RTL and reads a different ID; a check finds the eight cells and their
nets by name in the routed netlist.

**A metal-only change.** A later fix to this base is a level of its own,
``albatross-m1`` for the first, whose frozen start is release 2.1's routed
database, judged by sign-off's frozen check with the base layers, pins and
outline kept. Release 2.1 rehearses one in a scratch build that is not
released: one spare flop joins a scan chain and one spare gate is put into a
net, in metal alone, then the frozen check and the scan shift of all eight
chains run on it.

**Clock figures.** Each is measured on sign-off's extraction of the routed
layout by the tree figures (``make tree-figures``), one corner and mode a
session:

- The core tree's spread is the latest less the earliest clock arrival at
  the core_clk register clock pins at ss in the functional mode, spare flops
  included. Release 2.0's 0.303 ns comes from the branch of the west tap's
  north half (the pixel store and the leaves along the north edge), early
  by 0.16 ns on the placement estimates and 0.25 ns on the extraction. The
  release gives the branch its delay where its arrivals are set (at the
  branch root, or by moving that branch's tap) and records the branch's
  root and leaf arrivals before and after each attempt, with the reason why
  release 2.0's delay cells beside the branch driver changed nothing.
- The spread with the SRAM clock pins counts the registers and the fourteen
  gated SRAM clock pins that toggle. The six held-off port 1 pins never see
  an edge, so no timed path depends on their arrival; they are reported
  beside the figure and not counted (review R8-3).
- The gap is the mean arrival at the axil_clk register clock pins less the
  mean at the core_clk ones, at ss and at ff in the functional mode.

If three different, well-founded attempts miss a figure, its pending row
gives the best figure, the cause and the attempts, and the release goes on.

**Targets.** These were set before the first routed layout of release 2.1.
Every other target of release 2.0 stays, as do the pins, shapes and order of
release 1.2's abstract, and release 2.0 stays buildable from its own commit.

=================================================== ============== ==========================
Figure                                              Release 2.0    Release 2.1
=================================================== ============== ==========================
spare groups; cells                                 none           about 44 to 48 groups of
                                                                   13, a complete group
                                                                   within 250 um of every
                                                                   logic cell
ID register                                         ``0x464D5201`` ``0x464D5201``, bits 7:0
                                                    folded         from eight kept ties
spread of the core tree's arrivals, ss              0.303 ns       at most 0.25 ns
the same with the fourteen gated SRAM clock pins    0.489 ns [2]_  at most 0.30 ns
mean of axil_clk less core_clk, ss and ff           +0.104,        within 0.1 ns
                                                    -0.009 ns
power on the sustained workload, tt                 96.86 mW       at most 100 mW
tree power on the workload, spare flops included    9.619 mW       below 9.823 mW
=================================================== ============== ==========================

.. [2] Counted over all twenty SRAM clock pins, the six held-off ones
   among them.

Release 3.0: a 90 MHz grade of the same block
---------------------------------------------

Release 3.0 is a faster grade of the release 2.1 block. One layout is built
from the RTL against 90 MHz constraints, with ``core_clk`` at 11.111 ns and
``axil_clk`` at 22.222 ns, both still rising together from one divider. The
layout is judged twice, as the level ``albatross-90`` at 90 MHz and as
``albatross`` at 75 MHz with that level's limits unchanged. The function,
the cycle counts, the outline, pins, macro placement, the spare mix and the
revision byte are those of release 2.1; the spare sites are chosen again on
the new placement, by the same rules (review P7-2). A pair still takes 11,642 cycles,
which is 129.4 us at 90 MHz, so the grade registers about 7,730 pairs/s
against 6,440 at 75 MHz.

One set of functional constraints (constraints/func.sdc) serves both
grades. It reads the core period from the variable ``CORE_PERIOD`` and
gives axil_clk twice that period, and the two grades differ in nothing
else. Release 2.1 stays buildable from its own commit.

**Register paths.** A path between registers has the period less the
0.4 ns of setup uncertainty, the capturing flop's setup time and the
launching flop's clock-to-output, with 5% OCV on cells and wires. Release
2.1 met 75 MHz with +1.026 ns at ss. The core period shrinks by 2.222 ns,
so any core_clk path, or path between the clocks, with less than +2.222 ns
of slack at 75 MHz fails at 90 MHz, and the worst must lose about 1.2 ns.
An axil_clk path loses 4.444 ns and a half-period SRAM read 1.111 ns
(review P7-5).

**Ports.** The port budgets stay in nanoseconds as the specification gives
them, since the neighbours' delays do not shrink with this block's clock.
Sign-off counts them from the mean clock arrival at the registers (review
P6-2), so the insertion delay cancels and a port register spends only its
offset from that mean. After the mean arrival the ports have:

================================= ======== ==================
Ports                             Budget   Derivation
================================= ======== ==================
``s_tile_tready``, north          4.71 ns  11.111 - 0.4 - 6.0
tile inputs, north                4.71 ns  11.111 - 0.4 - 6.0
``m_res_*``, south                5.41 ns  11.111 - 0.4 - 5.3
AXI4-Lite, west, on axil_clk      9.82 ns  22.222 - 0.4 - 12
================================= ======== ==================

At the north ready output, the launching register may lag the mean by up to
3% of the period or 500 ps, as sign-off's clock check allows for a design
with clocked macros, which is 0.333 ns at 90 MHz (review P7-4). With OCV on the
unshared clock path about 4 ns remain for the clock-to-output, the port
buffer and the wire. A tile input has its 4.71 ns from the port to the
capturing register, and there the offset counts the other way, since a
register clocked early captures sooner. The port registers must therefore
stay within the offset on both sides of the mean, because an early capture
costs the inputs what a late launch costs the outputs.

**SRAM read data.** The read data still leaves each macro after the falling
edge, and the half period shrinks from 6.667 to 5.556 ns. With the macro's
clock-to-output, the uncertainty and the setup time of "Sizes and margins",
5.556 - 0.53 - 0.4 - 0.3 = 4.3 ns remain for the read bus to the capture
registers.

**Between the clocks.** Paths between core_clk and axil_clk are timed as
synchronous, now with 11.111 ns from a core edge to the next AXI4-Lite
edge. Hold does not depend on the period, so the hold targets stand at both
grades, with the 0.15 ns of hold uncertainty between the clocks.

**Reset assertion.** The core logic reset's assertion must reach the output
ports, the clock gate enables and the SRAM selects within the cycle (review
P6-1). Release 2.1 does this with +1.195 ns at 75 MHz through a 4.14 ns
trunk, worst at ``m_res_tdata[8]`` with its 5.3 ns output delay. At
11.111 ns the same path would come out about -1.03 ns. The timer follows
it only with its preset and clear arcs enabled, so a setup report of the
register paths does not show it. The assertion figure, and every other
figure of the project that depends on the period, is therefore measured
at both grades. The port registers may take their clear from a short
branch of their own, kept out of the balanced trunk. On the worst path
such a branch must deliver the clear more than 1.03 ns sooner than the
trunk does.

**Unit latencies.** Every unit keeps its latency from the cycle table, so
no pass gets longer and the locked testbench, which counts in cycles,
serves both grades:

============================================== ======
Unit                                           Cycles
============================================== ======
Resampler                                      20
Bank select register                           1
Buffer read                                    4
FFT                                            44
CORDIC                                         10
Reference phase read                           3
Phasor former                                  3
Peak search                                    2
Warp setup                                     3
============================================== ======

A path that is too long is fixed inside its unit's latency and never by
adding a stage. We move a register from a short stage into the long one
beside it, keep a product in carry-save form across the register and
resolve it in the next stage, turn constant factors into shifts and adds,
or move work that the resampler does for each point into the three cycles
of the warp setup.

Added registers cost clock tree power (review P6-3). Release 2.1's tree
draws 9.745 mW on the workload at 75 MHz against the target of 9.823 mW,
and a flop costs about 2 uW of it, so the margin pays for about 39 flops.
We keep the RTL work to about 35 flops net. A product kept in carry-save
form across a register adds a sum and a carry word, about 31 flops for one
32-bit product, so moves that keep the flop count come first: a register
moved across logic of the same width, or a carry-save pair resolved before
it is registered again.

**Power and IR.** The power targets keep release 2.0's energy a cycle, so
they scale with the clock. The 100 mW at 75 MHz is 120 mW at 90 MHz, the
macros' 66 mW is 79 mW, and the power with the core reset held goes from
35 to 42 mW. Scaled the same way, release 2.1's 97.36, 63.87 and 30.1 mW
come to about 116.8, 76.6 and 36.1 mW. The sustained run is made at each
grade's clock, so that the power of each grade reads the activity at its
clock. The
static IR analysis takes the specification's 6 mW a macro at full access
rate at 75 MHz and the same scaled with the clock, 7.2 mW, at 90 MHz.
Scan shift stays at 25 MHz in both grades.

**Open points.** The plan carries four:

- The core tree's spread (review R9-1). Release 2.1 left it at 0.331 ns,
  which is 3% of the 90 MHz period, and a port register on either extreme
  branch can break sign-off's clock check. Attempts go at the
  branches that now set the figure, the east tap's north half (early, at
  3.206 ns) and trunk branch 0_1_0 south (late, at 3.537 ns). The port
  registers' offsets from the mean are read before any attempt.
- Global route overflow (review R9-2). It has grown with each base, to
  221 gcells in release 2.1, and a metal-only change has fewer free tracks
  than its base. The new base must not exceed 221 gcells.
- Spare flops away from any register (review R9-3). The spare check's
  bound on them is set once from the tree power margin (below), and the
  placement is held to it.
- Telling the bases apart (review P6-4). Both read the ID ``0x464D5201``,
  so the block's ID and revision byte alone cannot tell one base from the
  other. The 90 MHz grade goes into a chip as a new mask set with a new
  chip ID, and the integration notes describe how the two bases are told
  apart.

**Trial.** Release 2.1's RTL was synthesized against 11.111 ns and placed
with the scan flops, clock gates, OCV and uncertainty in. Synthesis gave
24,278 cells and 265,137 um2 of cell area, against 22,869 cells and
259,574 um2 at 75 MHz, with the same 5,543 flops. Placed timing at ss was
-0.05 ns worst, with a TNS of -0.09 ns, well inside 5% of the period. The
two failing register groups were ``im_high_q`` and ``re_high_q`` in the
FFT's second twiddle multiplier (``u_fft/u_twiddle8``), behind 8.9 ns of
logic. Its reset assertion slack was +1.307 ns at 75 MHz and -0.915 ns at
90 MHz, at ``m_res_tdata[58]``, and 330 register data pins read a negative
assertion slack at 90 MHz (1 at 75 MHz). Those registers are in reset
themselves or have their datapath flushed by the sequencer's reset, as the
figures of release 1.1 argue, so only the ports, gate enables and SRAM
selects are held (review P7-6). The same run, taken on through the clock tree, routing and the ECO,
gave +0.74 ns after the tree's repair and +0.67 ns at ss in the flow's
routed timing. On that evidence no RTL change is planned for setup, and
the RTL work above applies only if sign-off at 90 MHz shows failing paths.

**Targets.** Both grades are judged on the one layout, and a figure that
depends on the period is read at each grade.

==================================================== ============ ================ ================
Figure                                               Release 2.1  Release 3.0      At 75 MHz on
                                                     (75 MHz)     at 90 MHz        the same layout
==================================================== ============ ================ ================
setup at ss, 5% OCV, 0.4 ns uncertainty, both modes  +1.026 ns    at least 0       at least 0
hold at ss, tt and ff                                +0.142 ns    at least 0       at least 0
hold between the clocks at ff under 0.15 ns          +0.197 ns    at least 0 [3]_  at least 0
port budgets, north 6.0, south 5.3, west 12 ns       met          met              met
power on the sustained workload, tt                  97.36 mW     at most 120 mW   at most 100 mW
macros' share of it                                  63.87 mW     at most 79 mW    at most 66 mW
power with the core reset held, tt                   30.1 mW      at most 42 mW    at most 35 mW
static IR drop, VPWR and VGND                        0.50%, 0.54% at most 3%, at   at most 3%, at
                                                                  7.2 mW a macro   6 mW a macro
cycles a pair, sustained run                         11,642       11,642           11,642
tree power on the workload at 75 MHz                 9.745 mW     —                below 9.823 mW
cells from core_clk to a register or SRAM clock pin  11           at most 12       one layout
mean core_clk arrival at the registers, ss           3.385 ns     at most 3.3 ns   one layout
spread of the core tree's arrivals, ss               0.331 ns     at most 0.25 ns  one layout
the same with the fourteen gated SRAM clock pins     0.362 ns     at most 0.30 ns  one layout
slack of the reset's assertion, ss                   +1.195 ns    at least 0       at least 0
==================================================== ============ ================ ================

.. [3] That is +0.10 ns beyond the specified 0.05 ns, as in release 2.0.

The clock, reset, spare, revision and hand-off targets of releases 2.0 and
2.1 stay, measured once on the shared layout. The hand-off views serve both
grades, with a standalone SDC for each grade's functional mode, and the
timing read back from them at ss, tt and ff must lie within 20 ps at each
port at both grades. The spare check's bound on spare flops away from any register (review R9-3)
comes from the tree power that release 2.1's plan kept for the spares: the
target of 9.823 mW less release 2.0's 9.619 mW, which is 0.204 mW. The 64
spare flops' clock pins take about 0.037 mW of it (2.4 fF each at 1.8 V and
75 MHz), and 0.167 mW is left for the leaf wire to the flops that stand away
from any register. A micron of that wire is about 0.21 fF, or 50 nW at
75 MHz, so the bound is 3,300 um in all, and 16 flops, since each of them may
also take a leaf buffer of its own. It is not moved to fit a layout.

**As built.** No RTL change was needed, so the RTL, the flops (5,543) and
every unit's latency are those of release 2.1, and the flop budget of the
RTL work went unused. The layout is built from that RTL against 11.111 ns,
and sign-off met setup at ss with +0.80 ns at 90 MHz and +3.02 ns at
75 MHz. What changed is the flow (runs/grade90.rst):

- Setup repair leaves the clock tree alone.
- The core tree takes clock buffers and inverters alone. A leaf may be a
  clkbuf_8 as well as a clkbuf_16 where the slew at its registers stays
  within 0.25 ns at ss, which brought the tree power at 75 MHz from 10.07
  to 9.81 mW.
- In the ECO the trunk's branches meet at the registers' mean arrival
  rather than at the latest branch, and the macro gates are hooked again
  within 500 um. The trees' balance keeps a delay cell whose removal would
  overshoot their gap.
- The port registers take the core reset from a branch of their own: a
  buf_16 beside the reset's source feeds the group nearest to it and a
  repeater, which feeds the other nine groups. The reset trees' long nets
  route on met3 and met4, since on met1 and met2 their far ends exceeded
  the 0.75 ns slew limit.
- Spare groups by density stop at the ceiling of 64.

On the release layout every figure of the table above was met. The
thinnest are the reset's assertion at 90 MHz (+0.025 ns at
``m_res_tdata[10]``) and the tree power (9.805 mW against 9.823 mW).

Release 3.1: a metal fix of the tile pairing
--------------------------------------------

**The fault.** Revision 0x01 can leave a live tile registered with no valid
reference, and that tile is then never processed (review R10-1). The
sequencer starts a pair only while the reference is valid and frees slot 0
as soon as it is not, while "Tile input and pairing" and the model run the
pair of a live tile that completed against the stored reference. Three sequences reach the
state:

======== ================================================================
Sequence Steps
======== ================================================================
A        ENABLE clear, reference A stored, live tile L completes and
         waits, DROP_REF, ENABLE set
B        ENABLE set, a pair waits in pass 5 (or passes 1 to 4) for its
         live tile, and DROP_REF's core pulse falls in the cycle in which
         that tile's 256th beat completes
C        ENABLE set, reference A reused, the next live tile L2 completes
         during passes 12 to 14 of the pair ahead, DROP_REF before pass 14
         ends
======== ================================================================

In A no pair starts. In B the tile writer registers the tile and the
sequencer abandons the pair. In C the pair ahead sends its record and no
pair follows. In each, STATUS then reads LIVE_VALID alone for good, and the
next live tile waits in the one-beat buffer for good. A new reference B is
written over slot 0 and, once complete, pairs with the stale live tile. That
record stands for a pairing that never was in the stream, with REUSED clear
and no tile error. Sequence C is an ordinary way of using the block, so this
is an erratum of revision 0x01 and of every release before 3.1.

**The change.** The sequencer takes three changes, as a patch to a copy of
release 3.0's RTL in the manner of release 1.2:

- A pair may start while a live tile is registered as well as while a
  reference is stored, and slot 0's hold takes the same term, so the hold
  lasts until the pair of that live tile has ended pass 1.
- The note that the running pair uses the stored reference
  (``ref_is_current_q``) is cleared by a new reference alone. With only the
  start condition fixed, sequence C with A used once gave REUSED clear, since
  the DROP_REF had cleared the note (review P8-1).
- The term that abandons a pair waiting for its live tile
  (``restart_set``) takes a drop from REF_VALID, which the tile writer clears
  in the cycle after the command, in place of the command's own pulse. A
  live tile whose last beat is written in the command's cycle is registered
  by then, so the pair goes on with its own shadow copy. A pair abandoned in
  that cycle and started again would take a fresh copy, so a PEAK_MIN write
  after the start would change WEAK, a cleared ENABLE would keep it from
  starting at all, and an AXI4-Lite reset would give it the reset values
  (review P8-2). We first gave this term the tile writer's completion net
  instead. That missed setup at 90 MHz by 2.28 ns on the fixed layout,
  because the net settles late in the cycle and the term feeds about 5 ns of
  logic.

Bits 7:0 of the ID register become 0x02, with ``u_rev_0`` moved to its LO
output and ``u_rev_1`` to its HI output, so ID reads ``0x464D5202``. The
AXI4-Lite reset is unchanged in the RTL. It sets ENABLE and starts a pair
whose live tile waits, which the model did not. From this release on, the
model takes that reset as a CTRL write of 0x7 (review P8-3). The cycles a pair (11,642) and
every other rule of the specification stay as they are.

**How the fix is made.** The fix is metal alone, on release 3.0's routed
layout, with spare cells. The start condition feeds about fifty registers,
so a patch that copies resynthesized fan-in cones cannot fit the spares of
the groups near them (review P8-4). The fix therefore substitutes nets in
the base netlist, forms each new term in a few spare cells, and is proved
equal to the synthesis of the patched RTL. The stage lists the spare cells
that it used. The two levels are ``albatross-m1`` at 75 MHz and
``albatross-90-m1`` at 90 MHz, each judged by sign-off's frozen check with
release 3.0's routed database as its start and the base layers, pins and
outline kept, and each held to release 3.0's targets for its grade.
Release 2.1 named ``albatross-m1`` as the first fix of its own base. No such
fix was made, and the name now stands for the fix of release 3.0.

The bench keeps release 3.0's runs and the locked bench file. The fixed
levels list one new run, which drives sequences A and C and sweeps B over
the cycles around the last beat, with a PEAK_MIN write, a cleared ENABLE and
an AXI4-Lite reset, each against the model. It stays within the bench's
budget of twelve runs under 40 s. The bench change is a patch like the
RTL's, and the base's bench is unchanged (review P8-5). The new run must
fail on the RTL and netlist of revision 0x01.

The release run of release 3.0 wrote a merged GDS whose bytes differ from a
build of the same commit in the working tree, and the two were never
compared shape by shape (review R10-4). Both builds are compared layer by
layer with an XOR, and so are the base and the metal fix, where only metal
and via layers may differ.

The thinnest margins of release 3.0 are the reset's assertion at 90 MHz
(+0.025 ns at ``m_res_tdata[10]``) and the tree power (9.805 mW against
9.823 mW), and a metal fix reroutes nets near both (review R10-5). Both are
measured again on the fixed layout at both grades.

**Targets.** These are set before the fix is routed.

=================================================== ================== ==================
Figure                                              Release 3.0        Release 3.1, both
                                                                       levels
=================================================== ================== ==================
every figure of release 3.0's targets               met at each grade  release 3.0's
                                                                       target at each
                                                                       grade
cells added, removed, moved, resized or turned      —                  none
layers that differ from the base's GDS, by a        —                  metal and via
layer-by-layer XOR                                                     layers only
ID register                                         ``0x464D5201``     ``0x464D5202``
sequences A, B and C                                stop, then a stale the model's records,
                                                    pairing            REUSED and WEAK
                                                                       included, with no
                                                                       stop and no stale
                                                                       pairing
slack of the reset's assertion at 90 MHz, ss        +0.025 ns          at least 0
tree power on the workload at 75 MHz                9.805 mW           below 9.823 mW
bench runs, and their time                          eleven             twelve at most,
                                                                       under 40 s
=================================================== ================== ==================

Release 4.0: a compact derivative
---------------------------------

Release 4.0 is a new base of the same block on a shorter strip, for a chip
that takes it as a new mask set. The function, the ports and the ten
``sky130_sram_1kbyte_1rw1r_32x256_8`` macros stay. It is laid out from the
revision 0x02 RTL, which is release 3.0's RTL with the patch of release 3.1
applied. Release 3.0's RTL and bench stay as they are, because release 3.1's
metal fix needs that base. One layout is built against the 90 MHz
constraints and signed off at both grades, as the levels ``albatross-90-c``
(90 MHz) and ``albatross-c`` (75 MHz), in the same way as release 3.0. Its
hand-off views go to views/c.

=============================== ========================= =========================
Figure                          Base (releases 3.0, 3.1)  Release 4.0
=============================== ========================= =========================
die, um                         4,423.36 x 1,115.20       3,538.32 x 1,115.20
die area, um2                   4,932,931                 3,945,934
core box, um                    10.12 10.88 4,413.24      10.12 10.88 3,528.20
                                1,104.32                  1,104.32
sites of 0.46 um in a row       9,572                     7,648
core area, um2                  4,814,547                 3,846,809
starting utilization            45 to 47%                 56 to 58%
placed utilization              at most 60%               at most 63%
=============================== ========================= =========================

The die may take at most 3,946,000 um2, which is 80% of the base's. The
height, the 402 rows and the margins between die and core stay as in the
base, and 7,648 sites of 0.46 um are the longest core that fits. The west
edge and every signal pin keep the edge, layer, shape and position that
release 1.2 gave them, which is possible because every signal pin lies west
of x = 1,890 um. The east edge and the power pins on it move 885.04 um west.
The floorplan keeps the base's order from west to east: the register band
next to the west pins, the dual-port cluster, the reference phase column,
the macro-free region for the CORDIC, correlator, sequencer, result output
and FFT, and the transpose buffer. Only the macro-free region shrinks. The
3,518.08 um of core less the register band (199.64 um), five macro columns
of 479.78 um and 180.32 um of gaps leave it 739.2 um, against about 1,620 um
in the base. The transpose buffer's two columns move west with the east
edge.

Counted as in "Sizes and margins", the start is (about 264,090 um2 of
synthesized cells + 1,907,126 um2 of macros + about 31,000 um2 of taps) over
the core area, or 57.3%. The floorplan check therefore holds the
derivative's start and placed utilization to the bounds in the table, and
the base keeps its own. The power grid keeps its pitches and layers
(met1 rails, met4 straps north-south at 55.2 um, met5 straps east-west at
54.4 um, and met5 for the grid alone). The chip still feeds the met5 straps
at the west and east edges, which are now closer together.

From this release on, bits 7:0 of the ID register name the logic revision,
numbered across bases, and bits 31:8 stay 0x464D52. Revision 0x01 is the
logic of release 3.0 and of every release before it. Revision 0x02 is the
pairing fix, whether it is made in metal on release 3.0's base (release 3.1)
or from RTL (release 4.0). The next change of logic on any base takes the
next unused number, so one number never stands for two logics. The eight tie
cells of "Release 2.1" stay, and a metal-only change still sets the value by
moving their nets. In a base laid out from RTL the RTL's revision value sets
the ties. The revision 0x02 RTL sets them to 0x02 from synthesis on, and the
derivative's ID reads ``0x464D5202``. The revision check compares the
eight cells' nets in the routed netlist with 0x02. Software applies the
erratum's workaround exactly when bits 7:0 read 0x01 and takes the base
(which layout and which outline) from the chip ID, as the integration notes
require ("Logic revision").
