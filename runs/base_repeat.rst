Rebuild of the base and the fix
===============================

Release 3.1's metal fix stage names every pin it moves as release 3.0's
routed layout has it and stops on any other base, so release 3.1 rebuilds
only while the base at the head rebuilds exactly. ``make check-base-repeat``
(repeat.mk) rebuilds release 3.0's base from the RTL at seven threads in a
folder of its own (build/repeat), compares the SHA-256 of its routed DEF
with release 3.1's, then makes the fix on it and compares the fixed DEF and
netlist. runs/release_3_1.sha256 holds the three values of the release 3.1
run in full. The release target runs the same comparison on its own build
folder.

On this tree, after the derivative's changes to the Makefile, the makefiles
and the scripts had been made, the rebuild passed::

   albatross/final.def: OK
   albatross_m1/final.def: OK
   albatross_m1/final.v: OK
   base repeat: PASS, release 3.0's base and release 3.1's fix rebuilt at 7 threads equal release 3.1's

The release run of release 4.0 gave the same on its clean clone
(runs/release_4_0.rst).

``make check-base-repeat-fault`` runs the comparison once on a changed
input: a copy of the base's stage scripts with the placement density at
0.61 in place of 0.60. The base then comes out with another DEF
(SHA-256 11ee5efd...) and the check fails on it, before the fix is made::

   albatross/final.def: FAILED
   sha256sum: WARNING: 1 computed checksum did NOT match

A first form of the target built the fix before comparing, and at eight
threads in place of seven the base came out equal, so that form of the
fault (another thread count) did not fail, and was replaced by the changed
density. The first form also took the ECO's parasitics from the build
folder that the top make exported, which the check's own folder now names;
on the unchanged base both give the same files.
