# Albatross-FMR

Albatross-FMR is a Fourier-Mellin tile registration engine. It takes a
reference and a live 32x32 tile of 8-bit pixels on an AXI4-Stream input and
reports the rotation, scale and shift between them as a 64-bit record on an
AXI4-Stream output, configured over AXI4-Lite. One 32-point radix-2² FFT, a
vectoring CORDIC, a bilinear log-polar and warp resampler and a phase
correlator with peak search run fourteen passes per pair through ten
256x32 SRAMs. The block is one flat level, `albatross`, on sky130hd at 75 MHz,
in a 4:1 strip.

Release 3.0, a 90 MHz grade of the same block judged at 90 and at 75 MHz on
one layout, is under way and is not released or signed off. The sign-off
level `albatross-90` (signoff/albatross_90.toml) stands beside `albatross`,
both on one netlist and layout, the constraints take the core period from
`CORE_PERIOD`, and the flow builds the layout at 11.111 ns. Trial layouts
(runs/grade90.rst, quick sign-off of slack, electrical, power and clocks
only) meet setup at 90 MHz (+0.71 ns at ss) with release 2.1's RTL
unchanged, 117.2 mW (limit 120) at 90 MHz and 97.7 mW at 75 MHz, and the
reset's assertion within the cycle at both grades, but miss the tree power
target (9.885 mW at 75 MHz against 9.823), the clock spread targets and the
slew limit on the new reset branch to the port registers; these stand in
signoff/pending. The rest of this page, its picture and figures, are those
of release 2.1, the latest release.

This is release 2.1, a base ready for metal-only fixes. It is built from the
RTL by release 2.0's flow, floorplan, pins, macro placement and clock and
reset distribution, in the frozen outline, and adds what a change after
tape-out needs: 63 groups of spare cells, a complete group within 250 um of
every logic cell, and a metal-programmable revision byte, bits 7:0 of the ID
register, taken from eight kept tie cells (`0x01` in this base; the ID still
reads `0x464D5201`). A scratch rehearsal joined a spare flop to a scan chain,
put a spare buffer into a net and raised the revision to `0x02` in metal
alone, and passed sign-off's frozen check with the base layers kept (the
plan, "Release 2.1"; runs/spares.rst, runs/metal_rehearsal.rst).

The layout and figures below come from the release run on commit 33566a8
(runs/release_2_1.rst): `make release SIGNOFF_FLAGS=--record` on a clean
checkout with an empty build folder and home, which built the layout from
the RTL, signed it off, ran the project's own checks, built the hand-off
views and ran sign-off again with its release bars. Earlier releases are
rebuilt from their own commits with the same command: release 2.0 is commit
4a4a5b5 (its run was on commit a9ad745, runs/release_2_0.rst), release 1.2 is
commit f2da0e9 (run on 3f95b01), release 1.1 is commit 7f90f1f and release
1.0 is commit 39177c0 (run on ba889ce). Later commits than 33566a8 change
documents and the sign-off record that the run wrote, not what the flow
builds.

![Routed layout of release 2.1](doc/figures/routed.png)

The picture is the routed layout of release 2.1, drawn by
scripts/picture.py (`make picture-routed`) from the routed DEF of an earlier
release run on commit f1a3890, which has the same SHA-256 as the release
run's (runs/release_2_1.rst): macros hatched,
standard cells coloured by unit (resampler green, FFT red, CORDIC orange,
correlator purple, sequencer brown, register block blue, tile writer cyan,
result output pink, memory interfaces grey), the core_clk trunk in black,
the core reset trunk in magenta, the twenty SRAM port clock gates ringed in
green, and each of the 63 spare groups framed in gold.

## Targets and results

Timing at the SRAMs rests on their typical-only Liberty and is an estimate,
and so is the SRAM power.

| Target | Specification | Measured | Check |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks | `make signoff` |
| Release bars | nothing open | SIGNOFF PASS, 32 checks | `signoff run --release` |
| Spare groups | about 44 to 48 groups of 13 cells, a complete group within 250 um of every logic cell | 63 groups, 819 cells; worst cell 246.4 um from a complete group | `make check-spares` (placed, CI), `check-spares-routed` |
| Metal revision byte | ID `0x464D5201`, bits 7:0 from eight kept ties | `0x464D5201`; eight ties found by name, each read into its data bit; a moved tie reads `0x464D5200` | `make check-revision`, tests/unit/revision |
| Metal-only use of the spares | rehearsed in a scratch build | a spare flop on chain 2, a spare buffer in a net, revision `0x02`: frozen check (base layers, pins, outline), scan shift of 8 chains, routing, DRC, LVS passed | runs/metal_rehearsal.rst |
| Power on the sustained workload at tt | at most 100 mW | 97.36 mW | sign-off goal `power_mw` |
| Macros' share of it | at most 66 mW | 63.87 mW | sign-off goal `macro_power_mw` |
| Power with the core reset held, other inputs still, tt | at most 35 mW | 30.1 mW | `make reset-power` |
| Cycles per tile pair, sustained | at most 15,000 | 11,642 | bench `test=workload` |
| Setup at ss, 1.60 V, 100 C with 5% OCV, both modes | slack >= 0 | +1.026 ns (func), +6.892 ns (shift) | sign-off slack |
| Hold at ss, tt and ff, both modes | slack >= 0 | +0.142 ns (ff) | sign-off slack |
| Hold between axil_clk and core_clk at ff, both modes | +0.10 ns beyond the specified 0.05 ns, a slack of 0 under 0.15 ns | +0.197 ns under 0.15 ns | `make check-interclock-hold` |
| Gate enables, 4 unit and 14 macro port gates, both modes, ss and ff | slack >= 0 | all positive | `make check-gate-timing` |
| Static IR drop, VPWR and VGND, fed at the west and east edges | at most 3% | 0.50% and 0.54% | sign-off ir |
| Die area, outline fixed at RTL freeze | at most 4,932,932 um2 | 4,932,931 um2 (4,423.36 x 1,115.20 um) | sign-off goals |
| Ports, pin shapes and order against release 1.2 | unchanged | 232 pins unchanged | `make check-abstract` |
| Cells at W = 16 | at most 46,000 | 22,869 synthesized; 31,433 placed | sign-off size |
| DRC, LVS, antenna | clean | 0 markers, clean, 0 | sign-off drc, lvs, antenna |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 94.8% lines, 90.6% branches; 28 of 30 and 17 of 20 | sign-off coverage, mutants |
| Gated registers clocked in reset, from any start | four-state seeds 1 to 40 of each reset test, two-state `reset_min` starts 1 to 300, netlist seeds 7, 18, 25, 35 | 160 of 160, 300 of 300, 16 of 16 | `make four-state-sweep`, `two-state-sweep`, `four-state-netlist` |
| Signal layers | met1 to met4, met5 for the grid | met1 to met4 | floorplan check |
| Scan | eight chains, shift at 25 MHz | eight chains of 688 to 697 flops, one lockup latch; 63 spare flops off the chains with their inputs tied | scan shift check |
| Cells from the core_clk port to a clock gate over registers | at most 8 | 5 | `make tree-figures` |
| Cells from the core_clk port to any register or SRAM clock pin | at most 12 | 11 | `make tree-figures` |
| Mean core_clk arrival at the registers, ss | at most 3.3 ns | 3.385 ns, pending | `make tree-figures` |
| Spread of arrivals in the core tree, ss | at most 0.25 ns | 0.331 ns, pending | `make tree-figures` |
| The same with the fourteen gated SRAM clock pins, ss | at most 0.30 ns | 0.362 ns, pending (release 2.0: 0.303 ns over 14 pins, 0.489 ns over 20) | `make tree-figures` |
| Mean arrival of axil_clk less core_clk | within 0.1 ns at ss and ff | +0.041 ns (ss) and -0.019 ns (ff) | `make tree-figures` |
| Cells from the core logic reset source to any reset pin | at most 16 | 9 | `make tree-figures` |
| Delay of that reset to any reset pin, ss | at most 5.0 ns | 4.139 ns | `make tree-figures` |
| Slack of the reset's assertion at ports, gates and SRAM selects, ss | at least 0 | +1.195 ns | `make tree-figures` |
| Clock tree power on the sustained workload, spare flops included | below 9.823 mW | 9.745 mW, of it about 0.137 mW for the spare flops (estimate) | `make tree-figures` |
| Hand-off read-back | within 20 ps of sign-off at each port, ss, tt and ff | within 1 ps (ss), 18 ps (tt) and 14 ps (ff) | `make check-handoff` |
| No 512x32 macro anywhere | none | none | no-512 check |

The clock and reset figures are read at ss (and ff for the gap) on sign-off's
extraction by the project's own script, in the release run itself.

## Status

Release 3.0, done so far: the second level and its locked limits, one
constraint file for both grades, both levels in `make signoff`, `make
release`, the early sign-off and CI, the own checks that depend on the
period run at each grade, the hand-off's standalone SDC for each grade
with read-back at both, the plan's section with two reviews (P6, P7) and the
readings R9 in doc/design_review.rst, the reset branch to the port
registers, setup repair kept off the clock tree, and the spare bound set
from the tree power margin. Open: the whole sign-off of either level, the
release run, the four pending rows, the global route overflow record
(R9-2), the integration notes for the two grades (P6-4) and a layout
picture of the new base.

Closed in release 2.1:

- Spare groups for metal-only changes (review rows R8-1, P4-1 to P4-3,
  P5-1, P5-5, P5-6): 63 groups of thirteen cells, added after placement and
  repair and before the clock tree at sites chosen as a cover of the logic
  and of the free core within 80 um of it, every spare named `spare_` and
  fixed in place, the logic spares and their ties `dont_touch`. The spare
  flop is a scan flop with its inputs tied inactive and its clock on the
  local tree. The project's spare check passes on the placed layout in CI
  and on the routed layout in the release run, and fails on a layout with
  the groups of one region removed and on seven other bad inputs. The scan
  chain checks exempt a spare only while its inputs are on its ties, and
  fail on a non-spare flop off the chains.
- The metal revision byte (R8-2, P5-4): bits 7:0 of the ID register come
  from eight kept tie cells, `0x01` in this base. A unit test reads
  `0x464D5200` and `0x464D5209` from copies with a tie moved, and fails on
  a read multiplexer that folds the byte; the revision check finds the ties
  by name in the routed netlist and traces each to its read data bit.
- A metal-only change was rehearsed in a scratch build (P4-2, P5-11): sign-off's
  frozen check with the base layers, pins and outline kept, the scan shift
  of all eight chains, routing, DRC and LVS passed, and the revision check
  read `0x02` (runs/metal_rehearsal.rst).
- The SRAM clock spread counts the fourteen gated pins, the six held-off
  ones shown beside it (R8-3); the gap between the trees' means is met at
  ss and ff; the reset trunk's stages and the scan outputs' port buffers
  were fixed on the way (runs/spares.rst).
- An independent review of the release 2.1 plan added P5-1 to P5-11
  (doc/design_review.rst).

Open and known limits:

- Three clock figures miss their targets and stand in signoff/pending with
  their causes and the attempts made: the core tree's spread (0.331 ns
  against 0.25), the same with the fourteen gated SRAM pins (0.362 ns
  against 0.30) and the mean core_clk arrival (3.385 ns against 3.3 ns). The
  branch of the west tap that set release 2.0's spread is no longer early;
  three attempts at it are recorded in runs/clock_branches.rst, and the
  spread now lies between other branches (R8-4). Sign-off's own clock
  checks pass.
- The cover takes 63 groups, more than the plan's estimate of 44 to 48,
  which covered the placed cells only; the routed layout needs the free core
  near the logic covered as well. Seventeen spare flops stand in channels
  with no register near, eight of them on leaves that the tree builder made
  for spares alone; the spares' share of the tree power is estimated at
  about 0.14 mW.
- The global route reports 221 gcells over capacity (release 2.0: 137,
  release 1.0: 71); detailed routing is clean.
- Five mutants survive sign-off's bench, as in release 2.0
  (runs/mutant_survivors.rst); tests/unit/gate_reset and
  tests/unit/macro_clocks catch the gate ones.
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

It runs the sign-off command's lock, design and bench checks at both grades
and its coverage and mutants checks, the unit tests, the flow through placement (which fails on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro
or an unconnected supply), the equivalence proof of the placed netlist
against the RTL, the early sign-off of both levels on the placed layout, the floorplan
check, the fixed-outline check, and the spare check on the placed layout
with its planted faults and the chain checks' spare exemptions.

`make signoff` builds the layout from the RTL to GDS and the hand-off views,
and runs the whole sign-off and the project's own checks, the clock and
reset figures, the reset sweeps, the reset power, the gate timing, the
abstract check, the spare check on the routed layout and the revision check
among them. `make metal-rehearsal` builds the scratch metal-only change on
the routed layout (runs/metal_rehearsal.rst). `make release` adds sign-off's release bars.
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
corners from OpenROAD's extraction, and standalone SDC for the shift mode and for
the functional mode of each grade (`albatross.func_90mhz.sdc`,
`albatross.func_75mhz.sdc`). The LEF and the three Liberty files are committed under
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
