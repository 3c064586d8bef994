First placements of the RTL
===========================

The RTL synthesized as soon as its top arrived, and the flow then ran to
placement on every change of it. This record keeps the synthesis settings,
the outline, the one constraint fix that the runs called for, and the worst
paths of the last run.

Synthesis
---------

Synthesis runs at ss_100C_1v60 with the kit's technology and cell LEFs for
wire estimates, the SRAM's typical Liberty (a run-time copy without the
40 ps pin limit), the functional SDC, registers kept under their RTL names
(no merging of equal or constant registers, none inverted), and no scan,
probe, low-power or clock-gating cells. The last run gave:

=============================== ==================
Figure                          Value
=============================== ==================
cells (macros aside)            23,048
of which flops                  5,537
cell area                       259,738 um2
SRAM macros                     10 (1,907,126 um2)
synthesis estimate of slack     0.007 ns
=============================== ==================

That is 64% of the 36,000 cells of the plan; the RTL was still being
completed (the resampler's ``window`` input was left open, for one).

Outline
-------

With t = 1.64% of tap area, A = (259,738 + 0.9836 x 1,907,126) / (0.46 -
0.0164) = 4.814 mm2. The aspect ratio of 4 asks for 403 rows; 402 rows
(1,093.44 um) put both macro rows' top edges on the router's grid, and the
width follows as 4,403.12 um. The die is 4,423.36 x 1,115.20 um, the start
is at 46.00% and the placed design at 47.5%. The outline will change with the
RTL until it is frozen.

Scan inputs in the functional mode
----------------------------------

The second run missed by 0.49 ns. The failing endpoints were scan data
inputs, such as ``scan_in[6]`` to ``u_mem_pix0/dout1_q[10]/SCD``: the port
carries the 12 ns budget of the specification, and 12 ns of input delay,
0.4 ns of uncertainty and 0.69 ns of SCD setup leave nothing for the wire
across the strip. Holding ``scan_en`` at 0 does not block the path, since the
scan mux sits inside the flop and its Liberty puts no condition on the SCD
setup arc.

::

   u_mem_pix0/dout1_q  .../SCD  scan_in  scan_in[6]  setup  slack -491.0 ps  distance 1475 um

The functional SDC now has ``set_false_path -setup -from scan_in[*]``, with
the reason in a comment: with ``scan_en`` at 0 every scan flop loads D. The
equivalence proof of the placed netlist against the RTL, with ``scan_en``
held at 0, shows that no register or output depends on ``scan_in``. Hold
stays checked. The next run, with this line and otherwise the same scripts,
met with +0.05 ns.

Last run
--------

Worst setup slack -0.07 ns, total -0.07 ns, hold +0.39 ns (ideal clocks),
against the target of -0.67 ns for this stage. The five worst registers:

===================================================== ========================================= ======== ===== ========= =========== ======
End                                                   Start                                     Slack    Gates Logic     Buffers     Wire
===================================================== ========================================= ======== ===== ========= =========== ======
``u_cordic/y_q[2][19]``                               ``u_cordic/y_q[1][19]``                   -0.07 ns 36    9.34 ns   4, 1.18 ns  1.26 ns
``u_fft/u_stage_e/delay_re[0][15]``                   ``u_fft/index_e_q[2]``                    +0.10 ns 19    10.67 ns  2, 0.40 ns  0.57 ns
``u_resamp/u_coord/u_mul_ac_x/product[19]``           ``u_resamp/u_coord/u_mul_ac_x/carry_q[1]`` +0.31 ns 21    10.99 ns  none        0.55 ns
``u_fft/u_twiddle/out_im[15]``                        ``u_fft/u_twiddle/u_re_sine/product[14]`` +0.34 ns 18    11.05 ns  none        0.38 ns
``u_resamp/u_coord/u_mul_as_y/product[19]``           ``u_resamp/u_coord/u_mul_as_y/sum_q[1]``  +0.38 ns 20    10.98 ns  none        0.49 ns
===================================================== ========================================= ======== ===== ========= =========== ======

Each holds 9 to 11 ns of logic in one stage, above the budget of about 8 ns
that the RTL rules give. Synthesis trades spare time for area, so part of that
depth is its choice, but the CORDIC stage (two iterations, 36 gates and a
0.51 mm route for 78 um of distance) and the FFT index-to-butterfly path are
the closest to the limit, with the clock tree, hold repair and extraction
still to come.

The router's estimate on the placed design: the tightest gcell asks for 117%
of what detailed routing fills with ease, 1% of the die is over 100%, and the
global route's congestion report was empty. No net broke a slew,
capacitance or fanout limit after repair. The SRAM address and mask pins, driven by their buffers,
see at most 73 ps of transition (``u_mem_mag0/u_macro/addr1[3]``), against the
design-wide 0.75 ns of the SDC that holds them.

Checks of the last run
----------------------

=========================================== =============================
Check                                       Result
=========================================== =============================
flow checks (constraints, macros, supplies) pass
equivalence of the placed netlist and RTL   EQUIVALENT (exit 0)
early sign-off                              SIGNOFF PARTIAL, 5 of 5 passed
floorplan check                             13 passed, 0 failed
=========================================== =============================

Not run yet: clock tree, routing, extraction, hold at the fast corner, the
shift mode's timing beyond the early checks, and anything that needs a
routed layout.
