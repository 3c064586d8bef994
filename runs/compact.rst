Compact derivative: release 4.0
===============================

Release 4.0 is the same block on a strip a fifth shorter: die 3,538.32 x
1,115.20 um (3,945,934 um2), core 7,648 sites long, every signal pin where
release 1.2 put it, built from the revision 0x02 RTL (the copy that make
writes from rtl/ and eco/pairing_fix.patch). The plan's section "Release
4.0: a compact derivative" gives the outline and the floorplan. Its stage
scripts are in flow/albatross_c and its settings in compact.mk; it is built
with ``make compact-layout`` on eight threads and judged as ``albatross-90-c``
(90 MHz) and ``albatross-c`` (75 MHz). This record gives the trial readings,
each run that decided something, the closure and what was not run.

All trial figures below are from the flow's own reports or from sign-off's
``slack,electrical,power`` checks and the project's tree figures on the
trial layout; the release record gives the full sign-off.

First trial
-----------

The first trial took the base's stage scripts with the new outline alone
(flow/albatross_c/outline.tcl). Its floorplan came out as planned: the
register band 199.6 um, the macro-free region 739.2 um, the transpose
buffer flush with the new east edge. It was read before any setting was
touched.

=============================== ========================= ===========================
Reading                         Release 3.0 base          First trial
=============================== ========================= ===========================
start, placed utilization       46.12%, 47.83%            57.26%, 59.32%
placement estimate, worst gcell 114%, 1% of die > 100%,   126%, 2% of die > 100%,
                                31 tracks over 115%       111 tracks over 115%
global route overflow           124 gcells (119 in the    340 gcells (300 in that
                                pix1/mag1 channel)        channel)
pix1/mag1 channel cell density  29.8%                     33.8%
reference column channel        51.0%                     53.7%
worst setup at placement, 90    +0.25 ns                  +0.14 ns (u_cordic, then
MHz, ideal clocks                                         u_fft, u_resamp multipliers)
setup, hold at 90 MHz           +0.801, +0.123 ns         +0.905, +0.099 ns
(sign-off)
reset assertion at 90 MHz       +0.025 ns (release 3.0)   -0.048 ns at m_res_tdata[13],
                                                          95 register data pins late
tree power                      11.77 mW at 90 MHz        11.63 mW at 90 MHz
core spread                     0.156 ns                  0.545 ns
=============================== ========================= ===========================

Three things stood out. The placer had pushed the resampler west into the
channel between u_mem_pix1 and u_mem_mag1, where the base already had its
overflow. The result output's registers stood 300 to 500 um north of the
south pins, above u_mem_ref1, and 1.65 ns of the reset's assertion path
lay between register and pin. And on the extraction the FFT's gate branch
came 0.14 ns before the others, which the ECO, sizing only, could not
bring back.

Placement
---------

The result output got a region of 180 x 180 um over its pins, which the
unit's cells must keep and others may share. The reset's assertion at 90
MHz went from -0.048 to +0.375 ns on the next trial.

The pix1/mag1 channel was held to a lower density. The runs below each
went to global route (congestion from the route stage's report, after
repair):

================================================ ==================== ==============================
Placement setting                                Overflow (gcells)    Where
================================================ ==================== ==============================
none (first trial)                               340                  pix1/mag1 channel, horizontal
both west channels at 30% throughout placement   223                  60 um gaps and crossing beside
                                                                      them, vertical
both channels and the crossing as one area,      1,385 and 940        channel horizontal, gaps
at 50% and 40%                                                        vertical
channels at 30%, crossing at 60, 60 and 50%      801, 667, 770        gap between pix0 and pix1
(with channels at 40 and 35%)
no cap, routability-driven placement             492                  channel, horizontal
no cap, target density 0.70                      263                  channel, horizontal
both channels at 45, 60 and 75%                  356, 721, 854        gaps and channel
both channels at 30%, target density 0.70, 0.65  343, 323             gaps and crossing
pix1/mag1 channel alone at 30% throughout        217                  spread over channel, gaps
the register block in a region in its band       1,616, global route  south of u_mem_mag0, gaps
(R5-10)                                          failed
the macro gaps of the west cluster at 80 um      282, 292             channel, horizontal
pix1/mag1 channel at 30% during global           48                   gap between pix1 and ref0
placement alone (adopted)
================================================ ==================== ==============================

The cap was first left in place from the first global placement to the
end of timing-driven placement. The legalizer, however, takes a capped
blockage for a full one, so every legalization in between emptied the
channel (12% of cell area) and moved the SRAM pin drivers and capture
registers of u_mem_mag1 up to 96 um and 243 um off their pins, which the
floorplan check failed. Held during the two global placements alone, the
cap leaves the channel to the legalizer, and the overflow fell to 48
gcells, against the base's 124.

The register block stands next to the sequencer, as in the base. Put in a
region in its 200 um band next to its pins, its configuration and status
wires ran through the west cluster and global route failed with 1,616
gcells over capacity, so it stays where its connections pull it (R5-10).

Clock tree
----------

The clock trunk, the reset trunk and branch, the spares and the scan
chains are built by the base's scripts, which find the macro columns and
units by query; only the settings named here are the derivative's. The
trunk has 29 cells to 16 taps, and its inverters draw 1.75 mW at 75 MHz
against the base's 2.18 mW. The shorter trunk also brings the taps about
0.3 ns earlier, while the unit gates, which leave the chain before its end,
keep their delay, so the tap branches are padded to the latest gate branch
with delay cells at their roots. These delay cells drew 0.67 mW on the
third trial against 0.30 mW in the base, and the tree power at 75 MHz came
out at 10.05 mW against a target below 9.823 mW. Each run below changed
the clock stage or the ECO alone, on the trial placement of the row.

===================================================== ======== ======== =========== ===============================
Change                                                Spread   With     Tree power  Other
                                                      (ns)     SRAMs    at 75 MHz
                                                               (ns)     (mW)
===================================================== ======== ======== =========== ===============================
first trial (the base's ECO, which only sizes)        0.545    0.545    11.63 at    FFT gate branch 0.14 ns early
                                                                        90 MHz
ECO adds delay cells where a branch is early (trial   0.232    0.391    11.64 at
2)                                                                      90 MHz
the same on the adopted placement (trial 3)           0.157    0.934    10.052      u_mem_tb3 port 0 0.7 ns early
delay cells of drive 8 and less at the tree stage     --       --       --          balance ended 2.50 to 3.23 ns,
and the ECO (trial 4)                                                               260 gcells: dropped
the same list in the ECO alone, gates hooked after    0.711    0.781    9.895       a new delay cell, with no
the balance (trial 5)                                                               extraction, came 0.46 ns late
root delay cells sized down (trials 6, 7)             0.538,   0.780,   9.955,      the same branch late
                                                      0.550    0.781    9.976
as trial 3, with only the cells there before the ECO  0.163    0.940    10.030      sizing saved 0.02 mW
sized down (trial 8)
macro gates hooked again after the balance (trial 9)  0.306    0.385    10.029
one delay buffer at the end of the trunk chain        0.135    0.215    9.935       463 gcells, reset assertion
(trial 10)                                                                          -0.005 ns at 90 MHz: dropped
early macro gates moved below the chain (trial 11)    0.306    0.385    10.035      the branches they left 0.2 ns
                                                                                    early
the same, with a second balance by sizing (trial 12)  0.190    0.268    10.047      SRAM pin drivers off their pins
                                                                                    (the cap, above)
cap during global placement alone (trial 13)          0.404    0.404    9.825       a repeater of the antenna
                                                                                    repair in a gate branch's root
diodes alone for antennas (trial 14, adopted)         0.167    0.215    9.763
===================================================== ======== ======== =========== ===============================

On trial 13 the routing stage's antenna repair had put a repeater between
the trunk's driver of the correlator's gate branch and the branch's delay
cell, and that branch came 0.3 ns after the others, where the ECO, which
only sizes the cells of a late branch, could not bring it back. With diodes
alone (``repair_antennas -diode_only``) some diodes stand on clock nets, so
the derivative's ECO counts a diode on a clock net as no sink of it
(flow/albatross_c/settings.tcl). The layout of trial 14 needed no early
macro gate to be moved, and its tree figures all meet their targets; the
steps of trials 8 and 12 stay in the ECO, where they change nothing unless
a gate or a branch comes out as it did there.

Closure
-------

The adopted layout is that of trial 14, built by the committed scripts
(``make compact-layout``). Its whole sign-off on this tree's build, with
``--record``, gave SIGNOFF PASS at both levels (31 checks each; frozen,
levels and record not applicable), and runs/signoff.csv holds those
figures. The project's own checks on it all passed. Against release 3.1,
on its release run, the figures are:

=========================================== ======================= ======================= ======================= =======================
Figure                                      Release 3.1, 90 MHz     Release 3.1, 75 MHz     Release 4.0, 90 MHz     Release 4.0, 75 MHz
=========================================== ======================= ======================= ======================= =======================
die area (um2), length (um)                 4,932,931; 4,423.36                             3,945,934; 3,538.32
utilization, sign-off's count               48.24%                                          59.85%
cells placed; cell area (um2)               32,311; 367,294                                 34,033; 363,843
wire length (um)                            1,689,635                                       1,632,369
global route overflow (gcells)              124                                             48
setup, func, ss                             +0.801 ns               +3.023 ns               +0.830 ns               +3.052 ns
setup, shift, ss                            +6.592 ns                                       +6.906 ns
hold, worst corner                          +0.123 ns                                       +0.107 ns
power on the workload, tt                   117.10 mW               97.60 mW                116.38 mW               97.00 mW
macros' share                               76.62 mW                63.87 mW                76.62 mW                63.87 mW
reset power                                 35.88 mW                29.92 mW                36.03 mW                30.04 mW
static IR drop                              0.64%                   0.54%                   0.59%                   0.49%
mean core_clk arrival, ss                   3.201 ns                                        2.985 ns
core spread; with SRAM pins                 0.156; 0.183 ns                                 0.167; 0.215 ns
cells to a gate; to any sink                5; 11                                           4; 11
reset depth; delay                          9; 4.421 ns                                     7; 3.768 ns
tree power at 75 MHz                                                9.806 mW                                        9.763 mW
reset's assertion at ports, gates, SRAMs    +0.059 ns               +2.281 ns               +0.747 ns               +2.969 ns
register data pins reached late by it       412                     --                      136 (65 in reset, 71    0
                                                                                            with none)
hold between the clocks, ff                 +0.202 ns, +0.215 ns                            +0.169 ns, +0.262 ns
spare groups; worst distance                64; 248.1 um                                    64; 241.7 um
=========================================== ======================= ======================= ======================= =======================

The reset's late register data pins at 90 MHz on the derivative are
datapath registers of the FFT with no reset of their own and registers in
reset, which the reset's rule of release 3.0 accepts: what such a register
captures while the reset is asserted is flushed by the sequencer's reset or
cleared by its own (build/trees/albatross-90-c/ss_100C_1v60.func.late.tsv
lists them). The release run repeats every figure of the derivative
(runs/release_4_0.rst).

Not run
-------

The placement experiments ran at four threads, which gave the same layout
as eight on trial 2 and were taken as indicative only; the adopted scripts
were run at eight. No crosstalk analysis was made. The SRAM timing and power
rest on the typical-only Liberty. The derivative's trial layouts 1 to 13
had only sign-off's ``slack,electrical,power`` checks and the tree figures,
not its whole sign-off.
