Scan shift check on netlists with a broken stitch
=================================================

The check traces every chain of a flat netlist from the output gate
``u_scan_out_gate_<i>/u_and/B`` back through buffers, inverters and the
SCD and Q pins of scan flops to ``scan_in[i]``, and fails when a chain
cannot be traced or a scan flop lies on no chain. It then simulates the
netlist in Verilator with the kit's cell models (``-DFUNCTIONAL
-DUNIT_DELAY=``) and the SRAM model, both clocks at 40 ns, scan_en high
and the reset ports released. Each scan_in gets its own random pattern of
three chain lengths (at least two lengths of data and a flush), and each
scan_out must give back exactly that pattern, delayed by the traced length.
Before the pattern ends every flop is filled with ones, the clocks stop,
and scan_out must read 0 while scan_mode is low and 1 once it is high
again. The flush then continues, and 16 clocked cycles with scan_mode low
close the run.

On the placed netlist (build/albatross/3_place.v) every chain passed::

   chain 0: PASS, length 783, 2384 cycles compared (1574 shifted bits, 18 with scan_mode 0)
   ...
   chain 7: PASS, length 64, 3103 cycles compared (2293 shifted bits, 18 with scan_mode 0)
   PASS: scan shift of 8 chains in 54 s

The traced lengths (783, 781, 783, 783, 780, 782, 781 on core_clk and 64
on axil_clk, 5,537 flops) and each chain's first and last flop agree with
the lines that the stitch prints into the placement log. No chain inverts
(the inverters that repair placed on the chain nets come in pairs), and
251 chain hops join a flop behind a clock gate to one without. The
simulator build takes about 47 s and the run 3 s.

We then made copies of the netlist in build/checks/scan/faults with
``tests/scan/make_fault.py``, at flop 100 of chain 3 unless noted.

``skip-scd``
   The SCD of ``u_resamp/u_coord/u_mul_ac_x/carry_q[10]`` was moved from
   the Q of ``u_resamp/u_coord/u_mul_as_x/product[12]`` to the Q of the
   flop before that one, so ``product[12]`` dropped out of the chain::

      FAIL: 1 of 5537 scan flops are on no chain, such as u_resamp/u_coord/u_mul_as_x/product[12]$_DFF_P_
      chain 3: PASS, length 782, 2385 cycles compared (1575 shifted bits, 18 with scan_mode 0)
      FAIL: scan shift of 8 chains in 4 s

   The shortened chain still shifts, so the simulation passes it at its
   new length. The fault is caught by the trace alone.

``hold-sce``
   The SCE of the same flop was tied low, so it loads its D input while
   the others shift. The trace is unchanged and the simulation fails::

      chain 3: FAIL, length 783, 1530 of 2384 cycles differ, first at cycles 783 (shift, 0 for 1), 785 (shift, 0 for 1), 786 (shift, 0 for 1), 787 (shift, 1 for 0)
      chain 3: scan_out follows scan_in at no delay up to 847 cycles

``gate-high``
   The scan_mode input (A) of ``u_scan_out_gate_6/u_and`` was tied high::

      chain 6: FAIL, length 781, 5 of 2386 cycles differ, first at cycles 2357 (held, scan_mode 0, 1 for 0), 2358 (held, scan_mode 0, 1 for 0), 3151 (clocks running, scan_mode 0, 1 for 0), 3155 (clocks running, scan_mode 0, 1 for 0)
      chain 6: scan_out follows scan_in 781 cycles later (0 of 1576 bits differ)

``swap``
   ``carry_q[10]`` and the next flop, ``u_resamp/u_coord/u_mul_ac_x/sum_q[9]``,
   traded places in the stitch. The check passed, as expected, because the
   chain still shifts with the same length.

=================== ========== ======================== ======
Netlist             Chain 3    Other chains             Result
=================== ========== ======================== ======
as placed           783, PASS  PASS                     PASS
skip-scd            782, PASS  PASS, one flop off chain FAIL
hold-sce            783, FAIL  PASS                     FAIL
gate-high (chain 6) 783, PASS  chain 6 FAIL             FAIL
swap                783, PASS  PASS                     PASS
=================== ========== ======================== ======

A missing netlist, a truncated one, and the synthesized netlist (whose
output gates still read a tie cell) each failed before simulation.

The check does not see the order of flops within a chain, as the swap
shows. The stitch writes no chain report to compare against, only the
count and the end flops of each chain in the placement log. Shift timing
(setup at 40 ns, hold on the chain nets) is left to sign-off's test-mode
timing, because the simulation has no delays. Capture with scan_en low is
not simulated. The simulator is two-state, so an unknown value cannot show.
Lockup latches are not used, and a latch on a chain would stop the trace.

The routed netlist (build/albatross/final.v, with its clock tree, written
while this record was made) passed as well, with the same chains and
lengths, in 60 s (``make check-scan SCAN_NETLIST=build/albatross/final.v``).
A flow run in progress wrote it, so the check should be repeated once the
routed database is settled.
