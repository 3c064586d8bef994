Mutants that survive the bench
==============================

Sign-off's mutant check, run with the bench of design.json on the current
RTL (``signoff run signoff/albatross.toml -j 4 --only bench,mutants``),
caught 29 of 30 mutants drawn over all modules, with one more of that group
proved equivalent, and 18 of 20 in control logic. The draw is the one of the last whole
sign-off run, and the same three mutants survive. For each of them we traced
the changed signal in the RTL to every reader. None of the three can be told
from the design by a sequence at the top level's ports or registers, so no
bench run was added. Two of them change what their own module gives at its
ports, and a unit test of that module now catches each of them. Unit tests
are not part of the bench, so the sign-off figures stay as they are.

====== ===================================== ================================= ======================================
Mutant Place                                 Change                            Outcome
====== ===================================== ================================= ======================================
25     rtl/albatross_scan_out_gate.sv:9,     ``scan_mode`` stuck at 0 at pin   no top-level sequence can tell it;
       ``u_scan_out_gate_7``                 A of the AND cell                 caught by tests/unit/scan_out_gate
91     rtl/albatross_seq.sv:196              case item ``4'd14`` read as       equivalent, ``lp_latch`` is the same
                                             ``4'd15`` in ``lp_latch``         in every cycle
104    rtl/albatross_sram.sv:59,             capture condition stuck at 1      no top-level sequence can tell it;
       ``u_mem_tb1``                                                           caught by tests/unit/sram
====== ===================================== ================================= ======================================

Mutant 25, scan output gate
---------------------------

Until the chains are stitched in the layout, rtl/albatross.sv:706-710 ties
the ``chain_tail`` input of ``u_scan_out_gate_7`` to ``1'b0``. The gate is one
kit AND cell (rtl/albatross_scan_out_gate.sv:9-13), so ``scan_out[7]`` is
``scan_mode & 0`` in the design and ``0 & 0`` under the mutant, 0 for every
input in both. The gate drives only ``scan_out[7]``. In the layout the chain
tail reaches pin B, and there the mutant would hold ``scan_out[7]`` at 0 in
scan mode. The scan shift check on the routed netlist shifts through all
eight chains, but it was not run for this record.

tests/unit/scan_out_gate drives all four input pairs of the module and
expects ``scan_out = scan_mode & chain_tail``. It passes on rtl/ and fails on
a copy with pin A tied to ``1'b0``::

   scan_mode 1, chain_tail 1: scan_out 0
   FAIL scan output gate: 1 of 4 input pairs

Mutant 91, log-polar peak latch
-------------------------------

rtl/albatross_seq.sv:196 is the item ``4'd14`` of the case on ``pass_q`` that
ends a pass (lines 185-207). The mutant changes it to ``4'd15`` in the logic
of ``lp_latch`` alone. ``lp_latch`` is 0 ahead of the branches (line 167) and
is set only in the default arm, to ``pass_q == 4'd10`` (line 204). In the
design the default arm covers every pass but 1 to 4 and 14, and under the
mutant every pass but 1 to 4 and 15. Pass 10 lies in both, so in both
``lp_latch`` is 1 exactly when ``pass_q`` is 10, the pass is not waiting and
the sink reports its end, and 0 otherwise. It is the same function of the
same signals, and no sequence of any length can tell the mutant from the
design. The value 15 is also never reached, since pass 14 goes to idle.
No test was added.

Mutant 104, transpose buffer capture register
---------------------------------------------

In rtl/albatross_sram.sv:57-61, ``dout0_q`` loads the macro's output only on
the edge after a read reached the macro (``read0_latched_q``, line 37, which
is also 0 in scan mode). Under the mutant it loads on every edge. The two
differ only after an edge without a read, when the design keeps the last word
and the mutant takes the macro's output, which the kit's model makes unknown
1 ns after each rising edge.

``u_mem_tb1.dout0`` has one reader, the bank select of
rtl/albatross_seq_source.sv:152-177. Its tags travel three cycles beside the
read (lines 113-144). So when ``tag_valid_q[3]`` is set with bank 1, the
capture register was loaded on the edge just before, in the design and under
the mutant alike. A read and a write of one transpose bank never fall in one
cycle (the assertion at rtl/albatross_seq.sv:562), so no write can cancel such
a capture. In every other cycle the word still reaches ``fft_in_re``
(lines 194-197, loaded every cycle) and the FFT, whose frame counter advances
every cycle. Each pass issues its points in consecutive cycles from the FFT
start in whole frames of 32, so those words fill only frames in which no
point is valid, and they leave the FFT with ``out_valid`` low. A zero point
of an inverse row pass is forced to 0 (line 172). After the FFT, every write,
CORDIC result, phasor and peak input is taken only with its valid flag
(rtl/albatross_seq_sink.sv:96-132, 186-205 and 222-225). In scan mode the
chip selects are held inactive and the macros read nothing, so a pass run
with ``scan_mode`` high has no result that the specification defines, and no
test can expect one.

tests/unit/sram tests the wrapper at its ports, single and dual port, with
the kit's macro model, from five seeds. It checks the word three cycles after
each request, with lane masks and back-to-back reads on both ports, then that
dout0 and dout1 keep the last word through idle cycles and writes, and that in
scan mode a write is lost and the held words stay. It passes on rtl/ (131
checks a seed) and fails on three copies of the wrapper::

   capture condition of dout0_q at 1'b1 (mutant 104)
   single port 0, held 0: eab29cf8, expected 244113f3
   capture condition of dout1_q at 1'b1
   dual port 1, held 0: 68fec23a, expected 8b3a9df4
   csb0 without scan_mode
   single port 0 after the write in scan mode: 6be1b26e, expected 98483aff

Runs
----

Each unit test is run by its own script, ``tests/unit/sram/run.sh`` and
``tests/unit/scan_out_gate/run.sh``, as the other unit tests are, and takes
the module from another folder with ``RTL=FOLDER``. The mutated copies were
made under build/verif/mutants. The bench itself was not changed for these
mutants. The sign-off proof that replaces equivalent mutants did not replace
mutant 91, and we did not run a proof of our own.

Release 1.2
-----------

The ECO of release 1.2 opens each unit clock gate while the core logic reset
is asserted (the plan, "Release 1.2: clock gates open during the core
reset"). Sign-off's mutant check on the patched RTL
(build/albatross_eco1/rtl, which ``make eco1-rtl`` writes) with the bench of
design.json caught 28 of 30 mutants over all modules, with one more proved
equivalent, and 17 of 20 in control logic. Survivors 26, 91 and 105 of that
draw are mutants 25, 91 and 104 above, at the same places. Two survivors lie
in the OR terms that the patch adds:

====== ===================================== ==================================== ======================================
Mutant Place                                 Change                               Outcome
====== ===================================== ==================================== ======================================
24     albatross.sv:157 of the patched copy, ``core_logic_rst`` inverted in       no top-level sequence can tell it;
       ``u_cg_corr``                         ``corr_clock_en | core_logic_rst``   caught by tests/unit/gate_reset
92     albatross.sv:136 of the patched copy, ``core_logic_rst`` stuck at 1 in     no top-level sequence can tell it;
       ``u_cg_fft``                          ``fft_clock_en | core_logic_rst``    caught by tests/unit/gate_reset
====== ===================================== ==================================== ======================================

Both change when a gated clock runs and nothing else. The unit test below
checks the gating rule itself, on the gated clocks. Unit tests are not part
of sign-off's bench, so sign-off's survivor list and its figures stay as
they are.

Mutant 92, FFT gate always open
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Under the mutant the enable of ``u_cg_fft`` is 1 and ``fft_clk`` follows
core_clk. During a reset the design's gate is open as well. Outside a reset
the design closes it when no pass uses the FFT, that is while the engine is
idle and while a pair waits for its live tile after pass 4 (``unit_use``,
rtl/albatross_seq.sv:416-436). In those cycles the FFT's inputs are quiet:
``fft_in_valid`` and ``fft_start`` are registers of the source that are set
only for points of a pass (rtl/albatross_seq_source.sv:179-190). A pass ends
only once its last point is counted, so ``valid_q`` in the FFT is already
all zero when the gate would close, and the extra edges shift in more zeros.
The frame counter ``index_q`` and the stage index registers count on, and
the delay lines take stale words, but the first point of the next pass
carries ``fft_start``, which restarts the counter (rtl/albatross_fft.sv:47-55).
Every stage index is a fixed offset of it, so output m of frame f leaves at
the same cycle as in the design, and in this pipeline a valid output combines
points of its own frame only. The stale words meet only outputs whose valid
bit is 0, and the sink takes FFT data only with ``fft_out_valid``
(rtl/albatross_seq_sink.sv:68-110, 208 and 223). Records, tile ready, the
status and count registers and the pass timing stay the same, and the
mutant costs only the FFT tree's clock power while the engine idles.

Mutant 24, correlator gate inverted
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Under the mutant the enable of ``u_cg_corr`` is ``corr_clock_en |
core_logic_rst_n``. During a reset ``corr_clock_en`` is 0 (``clock_en_q`` is
cleared by the same reset), so the gate is closed as in release 1.1, and
outside a reset it is open on every edge.

In the circuit the reset pins of the correlator's flops are level-sensitive
and clear them with the gate closed. In the RTL a reset that falls runs their
reset branches too. Only a reset that is low from time 0, with no fall and no
gated edge before the release, leaves them at their start values, which is
the case the ECO was made for. Even then nothing reaches a port. Once the
reset is released the mutant's gate is open, and the sink holds the
correlator's inputs at 0 outside the phasor and peak passes (``ph_valid``
through ``phase_valid_q``, line 162, and ``pk_clear`` and ``pk_valid``,
lines 222-223). The phasor's valid pipeline and the peak's ``clear_q`` and
``valid_q`` are therefore 0 within three cycles. A drawn value of
``best_value_q``, ``best_index_q`` or ``empty_q`` lasts until pass 10, whose
clear makes its first valid point the best whatever was held
(rtl/albatross_peak.sv). The sequencer reads the best only at the end of
pass 10 and in the record after pass 14 (rtl/albatross_seq.sv:355-364 and
397-411), and the phasor's outputs only with ``ph_out_valid`` in passes 8
and 12. On the extra edges outside a reset the same inputs are 0, so the
valid pipelines hold zeros and the best is kept, as in the design.

In scan capture (``scan_mode`` high, ``scan_en`` low, ``core_rst_n`` high)
both mutants leave their gate open where the design's follows the unit
enable. The chains are stitched only in the layout, and in the RTL every
``scan_out`` bit is 0, so no RTL port shows this either.

Output ports compared
~~~~~~~~~~~~~~~~~~~~~

A wrapper in the build folder ran the testbench unchanged around the patched
RTL and around each mutant, and wrote every change of every output port
(tile ready, result stream, all AXI4-Lite outputs and ``scan_out``) with its
time. For each of the ten bench runs of design.json the three traces were
byte for byte the same (92 to 131,165 changes a run), and every run printed
BENCH PASS. The wrapper also ran ``+test=reset_min`` from 300 random
two-state starts (``+verilator+rand+reset+2 +verilator+seed+N``, N from 1 to
300) on the patched RTL and on mutant 24. It noted the correlator's reset
flops at the first release:

============================================================ ====== =============================
First reset under mutant 24                                  Starts Output ports against design
============================================================ ====== =============================
low from time 0, no fall, no gated edge, flops not reset     50     same, BENCH PASS
low from time 0, no fall, a drawn enable let edges through   34     same, BENCH PASS
low from time 0 with a fall before the release               67     same, BENCH PASS
high at time 0, then a fall                                  149    same, BENCH PASS
============================================================ ====== =============================

The patched RTL had every correlator reset flop at its reset value at the
release in all 300. In the 50 starts the mutant kept drawn values, such as
``phasor valid 110``, ``best cf27 3ba`` (seed 2) and ``peak valid 1 empty 0
best 4296 19a`` (seed 24), and still gave the same port traces. Every run
also exited 0, so the sink's check of the FFT output position held under
mutant 92. These runs are evidence for the traces above and not a proof.

Unit test of the gating rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

tests/unit/gate_reset runs the whole top level with the kit's cell and
memory models and counts the rising edges of each ``u_cg_*.gclk`` over
windows of core_clk cycles that start and end on a falling edge. It holds
both resets from time 0 and expects 16 gated edges from each gate in 16
cycles of the core logic reset. It then expects none in 256 idle cycles
after the release, none in 256 cycles after CTRL enables the engine with no
tile sent, 16 in 16 cycles of a second reset of the core alone, and none in
256 idle cycles after that. It also checks that the reset holds its level
through each window and that the engine is idle. Each run uses a zeroed start
and three random starts, 29 checks each. The source list comes from
``DESIGN_JSON``, by default build/albatross_eco1/design.json, and the fault
copies were made under build/checks/unit_gate_reset with the patches in
tests/faults. Every command ran with ``VERILATE`` as tools/tools.mk exports
it::

   tests/unit/gate_reset/run.sh build/checks/unit_gate_reset/patched
   cp <files of build/albatross_eco1/design.json> F/rtl/
   patch -p1 -d F < tests/faults/eco1_gate_reset_corr_inverted.patch   # mutant 24
   patch -p1 -d F < tests/faults/eco1_gate_reset_fft_open.patch        # mutant 92
   DESIGN_JSON=F/design.json tests/unit/gate_reset/run.sh F/unit
   DESIGN_JSON=design.json tests/unit/gate_reset/run.sh build/checks/unit_gate_reset/release_1_1

Each F/design.json is build/albatross_eco1/design.json with its files in
F/rtl. The copy in build/albatross_eco1/rtl was compared file by file with
rtl/ patched afresh and matched.

=============================== ======================= ========================================
RTL                             Result                  Windows that fail
=============================== ======================= ========================================
patched (release 1.2)           pass, 29 checks in each none
                                of the 4 starts
mutant 24                       fail, 5 of 29 checks    both resets and the three idle windows,
                                                        correlator only
mutant 92                       fail, 3 of 29 checks    the three idle windows, FFT only
release 1.1 (rtl/)              fail, 8 of 29 checks    both resets, all four gates
resampler gate left on its      fail, 2 of 29 checks    both resets, resampler only
plain enable
=============================== ======================= ========================================

The last row is the ECO's own fault patch
(tests/faults/eco1_gate_reset_dropped.patch), applied as ``make eco1-faults``
applies it.

Lines of each failing run, from the zeroed start::

   mutant 24
   error: first reset: u_cg_corr.gclk gave 0 rising edges in 16 cycles, expected 16
   first reset: gated edges in 16 cycles: fft 16, cordic 16, resampler 16, correlator 0
   error: idle after the first reset: u_cg_corr.gclk gave 256 rising edges in 256 cycles, expected 0
   FAIL gate_reset: 5 of 29 checks

   mutant 92
   first reset: gated edges in 16 cycles: fft 16, cordic 16, resampler 16, correlator 16
   error: idle after the first reset: u_cg_fft.gclk gave 256 rising edges in 256 cycles, expected 0
   FAIL gate_reset: 3 of 29 checks

   release 1.1
   error: first reset: u_cg_fft.gclk gave 0 rising edges in 16 cycles, expected 16
   first reset: gated edges in 16 cycles: fft 0, cordic 0, resampler 0, correlator 0
   FAIL gate_reset: 8 of 29 checks

Each run, build included, took 0.5 to 0.8 s on one core. The test reads the
gated clocks, the core logic reset, the busy flag and the engine enable
inside the design, so it checks the rule and not a port sequence. Its checks
that the reset holds its level and that the engine is idle were not seen to
fail. The sign-off command was not run again, and no equivalence proof was
made for either mutant.

Release 2.0
-----------

Sign-off's mutant check in the release 2.0 run (runs/release_2_0.rst) drew
on the new base's RTL, with the reset terms folded into rtl/albatross.sv and
the gated SRAM wrappers, and passed both figures. Its survivors are the five
above, at the new line numbers::

   survivor 24 (all): rtl/albatross.sv:157: core_logic_rst inverted in 'corr_clock_en | core_logic_rst'
   survivor 26 (all): rtl/albatross_scan_out_gate.sv:9: u_regs.u_core.scan_mode stuck at 0 at pin A of u_scan_out_gate_7.u_and
   survivor 91 (control): rtl/albatross_seq.sv:196: bit 0 of a constant inverted in '4'd14: begin'
   survivor 92 (control): rtl/albatross.sv:136: core_logic_rst stuck at 1 in 'fft_clock_en | core_logic_rst'
   survivor 105 (control): rtl/albatross_sram.sv:60: u_mem_tb1.read0_latched_q stuck at 1 as the condition of 'dout0_q <= macro_dout0;'

No mutant of the draw fell on the new gate enables of the SRAM wrappers. A
mutant there that only changes power (an enable stuck at 1, the held-off
register loading 1) changes no output, so the bench could not catch it.
tests/unit/macro_clocks counts each macro's clock pulses against its
chip-select cycles and fails on an open gate (``make unit-faults``), which
covers that kind of fault; it is not part of the bench, and the sign-off
figures count the bench alone.
