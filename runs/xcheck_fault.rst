Four-state reset check on a register without reset
==================================================

The four-state harness holds both resets for 16 core cycles and, from the
end of the minimum reset length (8 core cycles) on, checks in every core
cycle that no control output is unknown: ``s_tile_tready``, ``m_res_tvalid``,
the AXI4-Lite ready, valid and response outputs and ``scan_out``. It then
streams the first pair of the workload set and requires a known record equal
to the reference model's, and no unknown point at the FFT input.

On the current RTL the check fails. Every control output is known, but 7,896
of 10,995 FFT input points are unknown, starting in pass 1, and the first
record comes out as ``0000000000000000`` against ``2f2337a0000f0400``. The
cause is the resampler's ``window`` input, which the top level leaves
unconnected, so the window gain is unknown. The unknown values are turned
into a known but wrong record by the if and case statements downstream,
which is why the harness also counts unknown FFT input points. With ``window``
tied to 1 in a copy of the top level the check passed, with the model's
record.

The bad input is that copy with the reset value of ``bresp_q`` removed from
the register block (``tests/faults/make_faults.py drop-reset``), selected by
a different file list.

::

   core cycle 8: s_axil_bresp is xx
   core cycle 9: s_axil_bresp is xx
   record 2f2337a0000f0400 at core cycle 12079, reference model 2f2337a0000f0400
   12271 core cycles checked, 81 unknown outputs, 0 of 10995 FFT input points unknown
   XCHECK FAIL
   FAIL four-state reset: simulator exit 1, log build/checks/faults/drop_reset_window/xcheck_seed1.log

=================================== =============== ============ ================ ======
RTL                                 Unknown outputs FFT unknown  First record     Result
=================================== =============== ============ ================ ======
current                             0               7,896        0000000000000000 FAIL
window tied to 1                    0               0            2f2337a0000f0400 PASS
window tied to 1, bresp_q no reset  81              0            2f2337a0000f0400 FAIL
=================================== =============== ============ ================ ======

A first try removed the reset of ``tvalid_q`` in the result output instead,
and the check did not see it: while the reset synchronizer still holds an
unknown value, the register's else branch runs and ``m_res_tready`` clears
it before the reset has acted. A register that no input clears was chosen
for that reason. The minimum reset lengths (8 core cycles, 4 AXI4-Lite
cycles) are the testbench's, since the specification does not give them yet.
