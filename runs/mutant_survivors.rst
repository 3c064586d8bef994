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
