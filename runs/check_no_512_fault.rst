No 512x32 macro check on a planted macro
========================================

The check reads the library and LEF lists from the flow's own set-up (the
``read_liberty`` and ``read_lef`` commands of the synthesis and layout scripts,
with the paths that the Makefile gives them) and scans those files, the RTL of
design.json, every netlist, DEF, written LEF or Liberty and GDS in the build
folder for ``32x512`` and ``2kbyte``.

We ran it on a netlist of the current RTL (a synthesis run made only for this
test, in build/checks/synth) and on the floorplan DEF of the flow's scratch
build, and then on copies of both in which ``u_mem_tb0/u_macro`` was turned
into ``sky130_sram_2kbyte_1rw1r_32x512_8`` by ``tests/faults/make_faults.py
wide-macro``. The library lists came from ``make DESIGN=flow_scratch``,
because build/albatross did not exist yet.

::

   netlist  build/checks/faults/wide_macro/synth.v: 1 references, 9 instances of sky130_sram_1kbyte_1rw1r_32x256_8
   def      build/checks/faults/wide_macro/1_floorplan.def: 1 references, 9 components of sky130_sram_1kbyte_1rw1r_32x256_8
   found build/checks/faults/wide_macro/synth.v:26069: sky130_sram_2kbyte_1rw1r_32x512_8 \u_mem_tb0/u_macro  (
   found build/checks/faults/wide_macro/1_floorplan.def:63935: - u_mem_tb0\/u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 3421480 706820 ) N ;
   FAIL no 512x32: 2 references in 39 files, 0 errors

=========================== ========== ============= ======
Input                       References 256x32 macros  Result
=========================== ========== ============= ======
netlist and DEF as built    0          10 and 10     PASS
copies with one 512x32      2          9 and 9       FAIL
=========================== ========== ============= ======

The GDS path was tried separately on the kit's own 256x32 and 512x32 macro
layouts (copies in build/checks, since removed): the 256x32 one passed and
the 512x32 one failed with 151 cell names. On the design itself no GDS, no
written LEF or Liberty beyond the macro views, and no routed DEF existed, so
those kinds were reported as not checked. The ``make check-faults`` target
repeats this demonstration on build/albatross once the flow has written it.
