Closure reports on bad inputs
=============================

The path report (``scripts/closure_paths.py``) reads sign-off's setup or hold
report of one mode and corner whole, and stops on a line it does not know, a
path without its slack line, a time that is not the one before it plus the
line's delay, a summary or slack that does not follow from the required and
arrival times, and a request for more paths than the report holds. A
clocked check must carry one clock reconvergence pessimism line that it can
read, with a credit that does not add pessimism, since the net skew of the
path tables rests on it. Its worst paths must also be the worst endpoints
of the slack list that sign-off writes beside the report (``sta.tsv``), so
that a report cut at a path boundary is found too.

We ran it on the timing folder of the release run's sign-off (setup slack
+0.482 ns, hold slack +0.083 ns). The fault target builds five bad copies of
the func setup report at ss_100C_1v60 in the faults folder under the closure
build folder and runs the report once on each, and once asks for 1,000
paths. Two of the copies plant faults in the pessimism credit. One has the
first credit line of 0.0000 ns taken out, so every time still adds up, and
one has the delay of the first nonzero credit line blanked::

   make closure-paths-fault CLOSURE=/var/cache/albatross-build/docfix/release CLOSURE_SIGNOFF=<the run's sign-off folder>

   fault: taskset -c 14 python3 scripts/closure_paths.py /var/cache/albatross-build/docfix/release/faults/cut --mode func --corner ss_100C_1v60 --check setup --count 5
   closure_paths: /var/cache/albatross-build/docfix/release/faults/cut/func/ss_100C_1v60/setup.rpt: path at line 1421: no slack line after the path's summary
   fault: taskset -c 14 python3 scripts/closure_paths.py /var/cache/albatross-build/docfix/release/faults/edited --mode func --corner ss_100C_1v60 --check setup --count 5
   closure_paths: /var/cache/albatross-build/docfix/release/faults/edited/func/ss_100C_1v60/setup.rpt: path at line 1: line 12: 0.0000 + 0.2071 is not 0.1071
   fault: taskset -c 14 python3 scripts/closure_paths.py /var/cache/albatross-build/docfix/release/faults/no_worst --mode func --corner ss_100C_1v60 --check setup --count 5
   closure_paths: /var/cache/albatross-build/docfix/release/faults/no_worst/func/ss_100C_1v60/setup.rpt: the worst slacks [0.5381, 0.5641, 0.5734, 0.6166, 1.1466] are not the worst slacks that sign-off lists, [0.482341, 0.538083, 0.564109, 0.573433, 0.616605]
   fault: taskset -c 14 python3 scripts/closure_paths.py /var/cache/albatross-build/docfix/release/faults/no_credit --mode func --corner ss_100C_1v60 --check setup --count 5
   closure_paths: /var/cache/albatross-build/docfix/release/faults/no_credit/func/ss_100C_1v60/setup.rpt: path at line 704: no clock reconvergence pessimism line in the capture path of a clocked check
   fault: taskset -c 14 python3 scripts/closure_paths.py /var/cache/albatross-build/docfix/release/faults/blank_credit --mode func --corner ss_100C_1v60 --check setup --count 5
   closure_paths: /var/cache/albatross-build/docfix/release/faults/blank_credit/func/ss_100C_1v60/setup.rpt:108: cannot read the clock reconvergence pessimism line: '                                       16.5040   clock reconvergence pessimism'
   fault: taskset -c 14 python3 scripts/closure_paths.py /var/cache/albatross-release/build/signoff/albatross/timing --mode func --corner ss_100C_1v60 --check setup --count 1000
   closure_paths: /var/cache/albatross-release/build/signoff/albatross/timing/func/ss_100C_1v60/setup.rpt: 20 paths, fewer than the 1000 asked for

Each run exited with 1, and the target passed because each message named
its fault. The script as it was before the credit column read the copy
without the credit line with exit 0, and stopped on the blanked one only as
an unknown line in the capture path. By hand, a copy with a credit line
given twice and one with the worst path's credit made negative also
stopped it ("2 clock reconvergence pessimism lines in the capture path" and
"would add pessimism"). On the reports of the first signed-off layout, a
line inserted by hand into the data path (``Corner: ss_100C_1v60``) and a
copy cut inside a path also stopped the report ("unknown line in the data
path" and "the report ends inside the data path").

=============================================== ======== ======================================
Input                                           Exit     Message
=============================================== ======== ======================================
setup.rpt as sign-off wrote it, 20 paths        0        four tables in build/closure/paths.rst
cut before its last slack line                  1        no slack line
delay of the first clock port line 0.1 ns more  1        0.0000 + 0.2071 is not 0.1071
worst path taken out                            1        not the worst slacks that sign-off lists
a credit line of 0.0000 ns taken out            1        no clock reconvergence pessimism line
first nonzero credit blanked                    1        cannot read the clock reconvergence pessimism line
``--count 1000`` on the report as written       1        fewer than the 1000 asked for
=============================================== ======== ======================================

The transition report (``scripts/sram_pin_slew.py``) was run the same way by
``make closure-sram-slew-fault``, once on the session's pin table with the
csb1 pins taken out and once on a copy of the macro's Liberty whose
constraint template reads ``index_2("0.00125x, ...")``::

   sram_pin_slew: build/closure/faults/no_csb1.tsv: no pin of class csb1
   sram_pin_slew: cannot read the numbers of build/closure/faults/sram_broken_index.lib: din0 setup_rising rise_constraint index_2: '"0.00125x, 0.005, 0.04"'

Both exited with 1. By hand, the placement table (``scripts/macro_placement.py``)
stopped on a DEF copy with ``u_mem_mag0/u_macro`` unplaced ("macro
u_mem_mag0/u_macro is not placed"), and both it and the transition report
stopped on a layout whose digest is not among the inputs of sign-off's
report.json.

Not checked on sign-off's own output: latch paths and their time borrowing
lines. The worst paths of the release run hold none, so the parser was tried on them
only with a netlist of our own of two flip-flops, a lockup latch, a buffer and
an inverter, timed by OpenSTA with sign-off's report options, where it read
every path and named the latch.
