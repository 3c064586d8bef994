Tile writer unit test on a writer that ignores warp_hold
========================================================

In the tile writer, ``free_for`` says whether the slot of a tile's kind may
be written. It is the slot's own state (``slot0_free`` for a reference, slot
1 empty for a live tile) and ``!hold``, where ``hold`` is ``warp_hold``, high
while the warp fetch of pass 11 owns port 0 of the pixel store. It decides
two things: whether the first beat, waiting in the one-beat buffer, is
written now, and whether ``s_tile_tready`` stays high for the next beats of
a tile in progress. The fault takes ``&& !hold`` out of it. The ready term of
an idle writer keeps its own ``!warp_hold``, so the fault matters only for a
tile that has begun when ``warp_hold`` rises. In the top level that is a
reference, since a live tile is held off by the full slot 1 through pass 11.
With the fault, the reference goes on streaming during the warp read. Its
beats are then dropped, because a write that meets a warp read is masked,
and the first beat is written while ``warp_hold`` is high. The top-level
bench's reset_min, workload and stalls runs at seed 7 were found to pass
with this fault (we did not rerun them here), which suggests that no
reference is in progress there when pass 11 begins.

The unit test drives the writer alone, with a model of the sequencer in
place of the real one. The model's pass lengths are cut short and its
outputs are registers. Pass 1 holds ``slot0_free`` low, the warp pass raises
``warp_hold``, reads port 0 from its third cycle to its last, and gives
``live_release`` in that last cycle. Each seed sends 48 tiles in episodes:
pairs with a reused reference, a reference replaced before its live tile, a
reference that arrives while the pair runs on its live tile, short and long
tiles, and DROP_REF before a live tile. Every cycle the test checks, from
the specification's "Tile input and pairing" section:

- ``s_tile_tready`` is low in reset and in the cycle after each cycle of
  ``warp_hold``. It is also low for the later beats of a tile whose slot was
  not free in the cycle before.
- Each write is the next beat of the tile in progress, at word
  ``{slot, y[4:1], x[4:2]}`` of macro ``y[0]``, with the data sent. Nothing
  is written during a warp read or into a full slot 1.
- The first beat is written only in a cycle when its slot is free and
  ``warp_hold`` is low, and ``ref_begin`` marks exactly that write for a
  reference.
- Each tile ends in tile order as a stored reference, a complete live tile
  or a ``tile_error``. The model of the pixel store then holds the whole
  tile in its slot.
- ``ref_valid`` and ``live_valid`` rise and fall only as the rules say.

The run fails if a seed did not hold a tile by ``warp_hold`` alone, both
mid-tile and with a buffered first beat, or missed any other case in the
list.

Commands
--------

The new target plants the fault with ``tests/faults/make_faults.py
drop-term`` into a copy of the writer and runs the test on it with ``RTL=``
pointing at the copy. It passes only if the test fails with the tready
message. We ran it with CHECKS set to a build folder outside the checkout::

   make unit-faults CHECKS=<build folder>

It planted the fault, and the test failed on seed 1 with these lines. One
cycle later the writer's own assertion ("tile write met a warp read on pixel
store port 0") stopped the run::

   free_for without '&& !hold'
   error at cycle 1640: s_tile_tready high in the cycle after warp_hold
   error at cycle 1641: s_tile_tready high in the cycle after warp_hold

The target passed (exit 0). With FAULT_TILE_IN set to the test on the real
writer, the same target failed, as it should::

   PASS tile_in seed 5: 144797 checks
   fault not caught: tests/unit/tile_in/run.sh <build folder>/checks_real/unit

To see the test's own checks past that stop, we built the faulty copy a
second time with ``SYNTHESIS`` defined, which leaves out the writer's
assertion block. Every seed then failed on the test's checks alone. Seed 1::

   error at cycle 1640: s_tile_tready high in the cycle after warp_hold
   error at cycle 1709: tile 4 ended before its beats were written
   error at cycle 1709: slot 0 holds 56 wrong words after reference tile 4
   error at cycle 5324: tile 13: slot 0 beat 136 written, slot 0 beat 29 due
   error at cycle 5807: first beat of tile 15 written while warp_hold is high

On the real writer we ran ``make unit`` with UNIT_AT_WIDTH empty and
UNIT_PLAIN set to this test alone, so that only this test and the register
block's test ran::

   PASS tile_in seed 1: 141644 checks
   ...
   PASS tile_in seed 5: 144797 checks
   unit tests passed

========================= ===== ===================================== ============================
Writer                    Seeds First error                           Wrong words, first reference
========================= ===== ===================================== ============================
real                      5     none, PASS                            0
fault, assertion in       1     cycle 1640, tready after warp_hold    not reached
fault, assertion left out 5     cycles 1640, 2644, 1651, 1960, 2218   56, 47, 36, 35, 99
========================= ===== ===================================== ============================

In the last row, seed 5's first error is the first-beat check (tile 5
written at cycle 2218 while ``warp_hold`` was high), and the others' is the
tready check. The five seeds took 0.4 s with the simulator, build included.
In Verilator (18 s) the test also passed on the real writer and failed on
the faulty copy.

Not checked
-----------

The model's warp read begins two cycles after ``warp_hold`` rises, the
least the writer's port register and handling stage allow. The real
sequencer leaves a longer gap, which the test does not measure. A core
reset in the middle of a run is not tried, and the pass lengths are far
shorter than the real ones. Seeds 37 and 54 of a further 55 seeds missed a
case of the list (a first beat waiting on ``warp_hold`` alone) and failed
for that reason. No other check failed on the real writer there. The run
uses seeds 1 to 5.
