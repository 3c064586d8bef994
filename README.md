# Albatross-FMR

Albatross-FMR is a Fourier-Mellin tile registration engine. It takes a
reference and a live 32x32 tile of 8-bit pixels on an AXI4-Stream input and
reports the rotation, scale and shift between them as a 64-bit record on an
AXI4-Stream output, configured over AXI4-Lite. One 32-point radix-2² FFT, a
vectoring CORDIC, a bilinear log-polar and warp resampler and a phase
correlator with peak search run fourteen passes per pair through ten
256x32 SRAMs. The block is one flat level, `albatross`, on sky130hd at 75 MHz,
in a 4:1 strip.

This is release 2.0, a new base built from the RTL by the same flow,
floorplan, pins, clock trunk and reset tree as release 1.1. Each SRAM port's
clock passes a clock gate opened by that port's chip-select pin register, so
a macro sees a clock edge only in a cycle in which it is accessed, and the
unused port 1 of the six single-port macros has a gate that stays closed.
The macros' Liberty charges every clock edge, selected or not, so this cuts
the block's power on the sustained workload from 121.6 mW to 96.9 mW.
Release 1.2's fix, unit clock gates held open while the core logic reset is
asserted, is folded into the RTL, and the constraints keep 0.15 ns of hold
margin between the two clocks (the plan, "Release 2.0"; runs/power_recovery.rst).

The layout and figures below come from the release run on commit a9ad745
(runs/release_2_0.rst): `make release` on a clean checkout with an empty
build folder and home, which built the layout from the RTL, signed it off,
ran the project's own checks, built the hand-off views and ran sign-off again
with its release bars. Earlier releases are rebuilt from their own commits
with the same command: release 1.2 is commit f2da0e9 (its run was on commit
3f95b01, runs/release_1_2.rst), release 1.1 is commit 7f90f1f
(runs/release_1_1.rst) and release 1.0 is commit 39177c0 (its run was on
commit ba889ce, runs/release_1_0.rst). Later commits than a9ad745 change
documents and the sign-off record that the run wrote, not what the flow
builds.

![Routed layout of release 2.0](doc/figures/routed.png)

The picture is the routed layout of release 2.0, drawn from the DEF of the
working tree's build of commit a9ad745, which equals the release run's, by
scripts/picture.py (`make picture-routed`): macros hatched, standard cells
coloured by unit (resampler green, FFT red, CORDIC orange, correlator purple,
sequencer brown, register block blue, tile writer cyan, result output pink,
memory interfaces grey), the core_clk trunk in black, the core reset trunk in
magenta, and the twenty SRAM port clock gates ringed in green, each at its
macro's clock pin.

## Targets and results

Timing at the SRAMs rests on their typical-only Liberty and is an estimate,
and so is the SRAM power.

| Target | Specification | Measured | Check |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks | `make signoff` |
| Release bars | nothing open | SIGNOFF PASS, 32 checks | `signoff run --release` |
| Power on the sustained workload at tt | at most 100 mW (release 1.2: 121.55 mW) | 96.86 mW | sign-off goal `power_mw` |
| Macros' share of it | at most 66 mW (release 1.2: 88.9 mW) | 63.87 mW | sign-off goal `macro_power_mw` |
| Power with the core reset held, other inputs still, tt | at most 35 mW (release 1.2: 57.9 mW) | 29.5 mW | `make reset-power` |
| Cycles per tile pair, sustained | at most 15,000 | 11,642 | bench `test=workload` |
| Setup at ss, 1.60 V, 100 C with 5% OCV, both modes | slack >= 0 | +0.664 ns (func), +6.828 ns (shift) | sign-off slack |
| Hold at ss, tt and ff, both modes | slack >= 0 | +0.135 ns (ff) | sign-off slack |
| Hold between axil_clk and core_clk at ff, both modes | +0.10 ns beyond the specified 0.05 ns, a slack of 0 under 0.15 ns | +0.196 ns under 0.15 ns | `make check-interclock-hold` |
| Gate enables, 4 unit and 14 macro port gates, both modes, ss and ff | slack >= 0 | all positive | `make check-gate-timing` |
| Static IR drop, VPWR and VGND, fed at the west and east edges | at most 3% | 0.49% and 0.54% | sign-off ir |
| Die area, outline fixed at RTL freeze | at most 4,932,932 um2 | 4,932,931 um2 (4,423.36 x 1,115.20 um) | sign-off goals |
| Ports, pin shapes and order against release 1.2 | unchanged | 232 pins unchanged | `make check-abstract` |
| Cells at W = 16 | at most 46,000 | 23,190 synthesized; 30,689 placed | sign-off size |
| DRC, LVS, antenna | clean | 0 markers, clean, 0 | sign-off drc, lvs, antenna |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 94.8% lines, 90.6% branches; 28 of 30 and 17 of 20 | sign-off coverage, mutants |
| Gated registers clocked in reset, from any start | four-state seeds 1 to 40 of each reset test, two-state `reset_min` starts 1 to 300, netlist seeds 7, 18, 25, 35 | 160 of 160, 300 of 300, 16 of 16 | `make four-state-sweep`, `two-state-sweep`, `four-state-netlist` |
| Macro clock pulses against chip-select cycles | equal on every port, none on an unused one | equal, 16 of 16 runs | tests/unit/macro_clocks |
| Signal layers | met1 to met4, met5 for the grid | met1 to met4 | floorplan check |
| Scan | eight chains, shift at 25 MHz | eight chains of 690 to 695 flops, one lockup latch | scan shift check |
| Cells from the core_clk port to a clock gate over registers | at most 8 | 5 | `make tree-figures` |
| Cells from the core_clk port to any register or SRAM clock pin | at most 12 | 11 | `make tree-figures` |
| Mean core_clk arrival at the registers, ss | at most 3.3 ns | 3.087 ns | `make tree-figures` |
| Spread of arrivals in the core tree, ss | at most 0.25 ns | 0.303 ns, pending | `make tree-figures` |
| The same with the SRAM clock pins, ss | at most 0.30 ns (release 1.2: 0.252 ns) | 0.489 ns, pending | `make tree-figures` |
| Mean arrival of axil_clk less core_clk | within 0.1 ns at ss and ff | +0.104 ns (pending) and -0.009 ns | `make tree-figures` |
| Cells from the core logic reset source to any reset pin | at most 16 | 7 | `make tree-figures` |
| Delay of that reset to any reset pin, ss | at most 5.0 ns | 4.215 ns | `make tree-figures` |
| Slack of the reset's assertion at ports, gates and SRAM selects, ss | at least 0 | +0.891 ns | `make tree-figures` |
| Clock tree power on the sustained workload | below 9.823 mW | 9.619 mW | `make tree-figures` |
| Hand-off read-back | within 20 ps of sign-off at each port, ss, tt and ff | within 3 ps (ss), 1 ps (tt) and 13 ps (ff) | `make check-handoff` |
| No 512x32 macro anywhere | none | none | no-512 check |

The clock and reset figures are read at ss (and ff for the gap) on sign-off's
extraction by the project's own script, in the release run itself.

## Status

Closed in release 2.0:

- Every used SRAM port is clocked only when it is accessed, and the six
  unused ports never toggle after the first clock edge: the workload draws
  96.86 mW and the macros 63.87 mW, and holding the core reset draws 29.5 mW
  (review rows R7-1, P2-1, P2-3). A unit test counts each macro's clock
  pulses against its chip-select cycles and fails on release 1.2's wrapper,
  on a gate held open and on a gate opened a cycle early; the last is also
  a planted fault that fails sign-off's bench.
- Release 1.2's reset term at the unit gates is in the RTL, with the bench
  run from `reset_min` start 14; the planted gate reset fault fails the bench
  and the four-state run (R7-2).
- Every path between the clocks holds 0.15 ns of hold uncertainty in the
  constraints, so the margin no longer rests on hand-placed cells (R7-4,
  P2-2); the reset tree reaches the unit gates' reset terms (R7-3).
- The base is built again from the RTL with release 1.2's pins, shapes and
  order, drawn from a table of its abstract, and the ECO level has left the
  tree. An independent review of the release 2.0 plan added P3-1 to P3-13
  (doc/design_review.rst).

Open and known limits:

- Three clock figures miss their targets and stand in signoff/pending with
  their causes: the spread of the core tree (0.303 ns against 0.25), the same
  with the SRAM clock pins (0.489 ns against 0.30) and the gap between the
  trees' means at ss (+0.104 ns against 0.1). One branch in the west stays
  early after every balance, and the held-off port 1 pin of `u_mem_tb3`
  arrives late, its gate 400 um away from it. Sign-off's own clock checks
  pass (runs/power_recovery.rst).
- Five mutants survive sign-off's bench, as in release 1.2: two in the unit
  gates' reset terms, caught by tests/unit/gate_reset, and three older ones
  (runs/mutant_survivors.rst). Mutants that change only power at the SRAM
  gates could not be caught by the bench; tests/unit/macro_clocks covers
  them.
- The router's own noise estimate flags the long reset trunk nets, which are
  kept from its repair and routed with double spacing; sign-off does not
  analyse crosstalk.
- All SRAM timing and power rest on the macro's typical-only Liberty and the
  stated 6 mW, so they are estimates (runs/closure.rst).
- The timing models hold nominal delays, since their writer leaves the
  on-chip variation derates out; the chip applies its own (doc/integration.rst).
- The register block stands next to the sequencer, 1.5 to 1.9 mm east of
  its pins on the west edge (review row R5-10).
- Registration quality on 32x32 tiles is coarse; model/README.rst gives what
  the model recovers on synthetic pairs.

## Building and testing

The test command, which CI runs from a clean clone, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutants
checks, the unit tests, the flow through placement (which fails on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro
or an unconnected supply), the equivalence proof of the placed netlist
against the RTL, the early sign-off on the placed layout, the floorplan
check and the fixed-outline check.

`make signoff` builds the layout from the RTL to GDS and the hand-off views,
and runs the whole sign-off and the project's own checks, the clock and
reset figures, the reset sweeps, the reset power, the gate timing and the
abstract check among them. `make release` adds sign-off's release bars.
Only SIGNOFF PASS counts as signed off.

Required tools: the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools listed in tools/README.rst (everything that
names them lives in tools/), OpenROAD (the antenna check that gives the ECO
stage its diodes, the extraction of the routed layout, the reset power and
the inter-clock hold tables), Verilator, KLayout with its Python module,
Magic and Netgen (for sign-off), GNU make and Python 3.11.

## Hand-off views

`make handoff` builds the views into build/albatross/handoff: the merged
GDS, a LEF abstract, Liberty timing models at ss_100C_1v60, tt_025C_1v80 and
ff_n40C_1v95, the netlist with and without supply pins, SPEF at the three
corners from OpenROAD's extraction, and standalone SDC for the functional
and shift modes. The LEF and the three Liberty files are committed under
views/, and sign-off checks that they equal the rebuilt ones.
`make check-handoff` reads them into a small top and times its ports, checks
the arcs of every port and the abstract's pins, proves the netlist with
supply pins equal to the RTL, and looks for a 512x32 macro; `make
check-abstract` compares the abstract's outline and pins with release 1.2's.
doc/integration.rst says how to connect, clock, reset and test the block.

## Layout of the repository

| Path | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | top-level self-checking testbench |
| model/ | bit-accurate reference model and test-case generator |
| tests/ | test cases (generated), unit tests, check harnesses and fault inputs |
| constraints/ | SDC for the functional and scan shift modes |
| flow/ | Tcl flow library and the block's stage scripts |
| tools/ | tool-specific make include, synthesis script and hooks |
| scripts/ | Python flow helpers, report scripts and the project's own checks |
| signoff/ | sign-off configuration, locked limits and pending items |
| views/ | committed LEF abstract and Liberty timing models (generated) |
| doc/ | specification, interface, memory map, integration notes, review table |
| runs/ | table of runs and a record of each run that decided something |
