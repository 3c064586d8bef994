Pair cycles check on a log with another figure
==============================================

The check takes ``FIGURE pair_cycles N`` from a passing workload run of the
testbench and compares it with the pair row of the table in the
specification's section "Cycle counts". The specification's figure must also
lie within the 15,000 cycles of the locked sign-off goal, which the check
reads from the limits file.

Neither input existed in a usable form. The specification has no section
"Cycle counts" yet, and the workload run of the current RTL fails on its first
record (expected ``2f2337a0000f0400``, received ``0d2c33df000f0400``), so it
prints no figure. We therefore ran the workload on a copy of the top level
with the resampler's ``window`` input tied to 1, which passed with
``FIGURE pair_cycles 11642``, and compared it with a copy of the specification
that has a made-up "Cycle counts" table whose pair row says 11,642. The bad
input is that log with the figure raised by one
(``tests/faults/make_faults.py other-figure``).

::

   bench build/checks/faults/other_figure/workload.log: 11643 cycles
   specification build/checks/probe_cycles/plan_11642.rst, 'Cycle counts': 11642 cycles (' | Pair (passes 1 to 14) | 10,816 | 11,642')
   limit 15000 cycles (signoff/albatross.limits.toml)
   FAIL pair cycles: bench 11643 differs from the specification's 11642

============================ ======= ============= ======
Log                          Figure  Specification Result
============================ ======= ============= ======
workload, window tied to 1   11,642  11,642        PASS
same log, figure changed     11,643  11,642        FAIL
current RTL                  none    no section    FAIL
============================ ======= ============= ======

A log with an unreadable figure line, and a specification copy whose pair
row exceeds 15,000, failed as well. The table parser was tried on a simple
table and a list table only, because the real section was not yet written.
