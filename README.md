# Albatross-FMR

Albatross-FMR is a Fourier-Mellin tile registration engine. It takes a
reference and a live 32x32 tile of 8-bit pixels on an AXI4-Stream input and
reports the rotation, scale and shift between them as a 64-bit record on an
AXI4-Stream output, configured over AXI4-Lite. One 32-point radix-2² FFT, a
vectoring CORDIC, a bilinear log-polar and warp resampler and a phase
correlator with peak search run fourteen passes per pair through ten
256x32 SRAMs. The block is one flat level, `albatross`, on sky130hd, in a
4:1 strip, signed off at 90 MHz and at 75 MHz.

This is release 3.0, a 90 MHz grade of the same block. One layout is built
from release 2.1's RTL against 90 MHz constraints (`core_clk` 11.111 ns,
`axil_clk` 22.222 ns) and signed off twice: as the level `albatross-90`
(signoff/albatross_90.toml) at 90 MHz, and as `albatross`
(signoff/albatross.toml) at 75 MHz with that level's limits unchanged. One
constraint file serves both grades and differs between them only in the
clock periods. The function, the cycle counts (11,642 a pair, about 7,730
pairs a second at 90 MHz), the outline, pins and macro placement, the
spare cells' mix and the revision byte are those of release 2.1, and the
spare sites were chosen again on the new placement by the same rules (64
groups). No RTL change was needed. What changed is the flow: the clock
tree's cells, the reset branch to the port registers, and the ECO's
balance of the tree (the plan, "Release 3.0"; runs/grade90.rst). The hand-off views serve both grades,
with a standalone functional SDC for each.

The layout and figures below come from the release run on commit b3ec9f5
(runs/release_3_0.rst): `make release SIGNOFF_FLAGS=--record
FLOW_CPUS=0-14 FLOW_THREADS=7` on a clean checkout with an empty build
folder and home, which built the layout from
the RTL, signed it off at both levels, ran the project's own checks at both
grades, built the hand-off views and ran sign-off of both levels again with
the release bars. Its netlists and routed DEF are byte for byte those of the
working tree's build of the same commit, also on seven threads; the layout
depends on the thread count, so a rebuild must use the same. Earlier releases are rebuilt from
their own commits with `make release SIGNOFF_FLAGS=--record` and their own
default of eight threads: release 2.1 is commit 951e83d (its
run was on commit 33566a8, runs/release_2_1.rst), release 2.0 is commit
4a4a5b5 (run on a9ad745), release 1.2 is commit f2da0e9 (run on 3f95b01),
release 1.1 is commit 7f90f1f and release 1.0 is commit 39177c0 (run on
ba889ce). Commits after b3ec9f5 change documents, the picture and the
sign-off record only.

![Routed layout of release 3.0](doc/figures/routed.png)

The picture is the routed layout of release 3.0, drawn by scripts/picture.py
(`make picture-routed`) from the routed DEF of the working tree's build of
commit b3ec9f5, which has the same SHA-256 as the release run's: macros
hatched, standard cells coloured by unit (resampler green, FFT red, CORDIC
orange, correlator purple, sequencer brown, register block blue, tile
writer cyan, result output pink, memory interfaces grey), the core_clk
trunk in black, the core reset trunk in magenta, the twenty SRAM port clock gates ringed in green, and each of
the 64 spare groups framed in gold.

## Targets and results

Timing at the SRAMs rests on their typical-only Liberty and is an estimate,
and so is the SRAM power. Where the two grades share a figure, it is given
once.

| Target | Specification | 90 MHz (`albatross-90`) | 75 MHz (`albatross`) | Check |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 31 checks | `make signoff` |
| Release bars | nothing open | SIGNOFF PASS, 31 checks | SIGNOFF PASS, 32 checks | `signoff run --release` |
| Power on the sustained workload at tt | at most 120 mW; at most 100 mW | 117.10 mW | 97.60 mW | sign-off goal `power_mw` |
| Macros' share of it | at most 79 mW; at most 66 mW | 76.62 mW | 63.87 mW | sign-off goal `macro_power_mw` |
| Power with the core reset held, other inputs still, tt | at most 42 mW; at most 35 mW | 35.88 mW | 29.92 mW | `make reset-power` |
| Cycles per tile pair, sustained | at most 15,000 | 11,642 | 11,642 | bench `test=workload` |
| Setup at ss, 1.60 V, 100 C with 5% OCV, func | slack >= 0 | +0.801 ns | +3.023 ns | sign-off slack |
| Setup in shift (25 MHz), ss | slack >= 0 | +6.592 ns | +6.592 ns | sign-off slack |
| Hold at ss, tt and ff, both modes | slack >= 0 | +0.124 ns (ff) | +0.124 ns (ff) | sign-off slack |
| Hold between axil_clk and core_clk at ff, both modes | +0.10 ns beyond the specified 0.05 ns, a slack of 0 under 0.15 ns | +0.202 ns (axil_clk to core_clk), +0.215 ns (core_clk to axil_clk), under 0.15 ns | the same (hold does not depend on the period) | `make check-interclock-hold` |
| Gate enables, 4 unit and 14 macro port gates, both modes, ss and ff | slack >= 0 | all positive | all positive | `make check-gate-timing` |
| Static IR drop, VGND and VPWR, fed at the west and east edges | at most 3% (macros at 7.2 and 6 mW) | 0.64% and 0.58% | 0.54% and 0.49% | sign-off ir |
| Slack of the reset's assertion at ports, gates and SRAM selects, ss | at least 0 | +0.025 ns | +2.247 ns | `make tree-figures` |
| Hand-off read-back | within 20 ps of sign-off at each port, ss, tt and ff | flat timing within 15 ps (ss), 2 ps (tt) and 2 ps (ff) | the same | `make check-handoff` |
| Die area, outline fixed at RTL freeze | at most 4,932,932 um2 | 4,932,931 um2 (4,423.36 x 1,115.20 um) | | sign-off goals |
| Ports, pin shapes and order against release 1.2 | unchanged | 232 pins unchanged | | `make check-abstract` |
| Cells at W = 16 | at most 46,000 | 24,278 synthesized; 32,311 placed | | sign-off size |
| DRC, LVS, antenna | clean | 0 markers, clean, 0 | | sign-off drc, lvs, antenna |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 94.8% lines, 90.6% branches; 28 of 30 and 17 of 20 | | sign-off coverage, mutants |
| Gated registers clocked in reset, from any start | four-state seeds 1 to 40 of each reset test, two-state `reset_min` starts 1 to 300, netlist seeds 7, 18, 25, 35 | 160 of 160, 300 of 300, 16 of 16 | | `make four-state-sweep`, `two-state-sweep`, `four-state-netlist` |
| Spare groups | a complete group within 250 um of every logic cell; at most 16 spare flops and 3,300 um away from a register | 64 groups, 832 cells; worst cell 230.2 um from a complete group; 14 flops away from a register, 2,750 um in all | | `make check-spares` (placed, CI), `check-spares-routed` |
| Metal revision byte | ID `0x464D5201`, bits 7:0 from eight kept ties | `0x464D5201`; eight ties found by name, each read into its data bit | | `make check-revision` |
| Signal layers | met1 to met4, met5 for the grid | met1 to met4 | | floorplan check |
| Scan | eight chains, shift at 25 MHz | eight chains of 692 to 694 flops, one lockup latch; 64 spare flops off the chains with their inputs tied | | scan shift check |
| Cells from the core_clk port to a clock gate over registers | at most 8 | 5 | | `make tree-figures` |
| Cells from the core_clk port to any register or SRAM clock pin | at most 12 | 11 | | `make tree-figures` |
| Mean core_clk arrival at the registers, ss | at most 3.3 ns | 3.200 ns | | `make tree-figures` |
| Spread of arrivals in the core tree, ss | at most 0.25 ns | 0.156 ns | | `make tree-figures` |
| The same with the fourteen gated SRAM clock pins, ss | at most 0.30 ns | 0.183 ns | | `make tree-figures` |
| Mean arrival of axil_clk less core_clk | within 0.1 ns at ss and ff | -0.045 ns (ss) and -0.074 ns (ff) | | `make tree-figures` |
| Cells from the core logic reset source to any reset pin | at most 16 | 9 | | `make tree-figures` |
| Delay of that reset to any reset pin, ss | at most 5.0 ns | 4.421 ns | | `make tree-figures` |
| Clock tree power on the sustained workload at 75 MHz, spare flops included | below 9.823 mW | | 9.805 mW, of it about 0.107 mW for the spare flops (estimate) | `make tree-figures` |
| Global route overflow | at most release 2.1's 221 gcells | 124 gcells | | `make congestion-summary` |
| No 512x32 macro anywhere | none | none | | no-512 check |

The clock and reset figures are read at ss (and ff for the gap) on sign-off's
extraction by the project's own script, in the release run itself, the
reset's assertion at each grade's period and the others once.

## Status

Closed in release 3.0:

- The 90 MHz grade on one layout with the 75 MHz one: the level
  `albatross-90` with its locked limits, one constraint file whose core
  period comes from `CORE_PERIOD`, both levels in `make signoff`, `make
  release`, the early sign-off and CI, and the period-dependent own checks
  (tree figures, inter-clock hold, reset power at 42 and 35 mW, gate timing)
  run at each grade against its own sign-off.
- The plan's section for the grade, with two reviews (P6 and P7) and the
  readings R9 in doc/design_review.rst.
- The core reset's assertion at 90 MHz (P6-1): the port registers take the
  reset from a branch of their own, fed straight from its source, with a
  repeater for the far groups; the reset trees' long nets route on met3
  and met4. The trial missed by 0.915 ns.
- The clock tree (R9-1, P6-3): clock buffers and inverters alone, leaves of
  clkbuf_8 where the slew allows, and in the ECO the trunk's branches meet
  at the mean arrival. Mean, spread, SRAM spread and tree power are all met,
  where release 2.1 left the first three pending.
- The spare bound from the tree power margin (R9-3), 16 flops and 3,300 um.
- The global route overflow's place and cause (R9-2, runs/grade90.rst):
  124 gcells, in the resampler's dense east end between `u_mem_pix1` and
  `u_mem_mag1`.
- How a chip tells the two bases apart (P6-4, doc/integration.rst).
- The hand-off's standalone SDC for each grade, read back at both.

Open and known limits:

- Two figures are met by a thin margin: the reset's assertion at 90 MHz
  (+0.025 ns at `m_res_tdata[10]`) and the tree power (9.805 mW against
  9.823 mW). A change of the flow or the tools can move either over.
- Five mutants survive sign-off's bench, as in release 2.0
  (runs/mutant_survivors.rst); tests/unit/gate_reset and
  tests/unit/macro_clocks catch the gate ones.
- The router's own noise estimate flags the long reset trunk nets, which are
  kept from its repair and routed with double spacing; sign-off does not
  analyse crosstalk.
- All SRAM timing and power rest on the macro's typical-only Liberty and the
  stated 6 mW (7.2 mW at 90 MHz), so they are estimates (runs/closure.rst).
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
Only SIGNOFF PASS counts as signed off. The flow runs on `FLOW_THREADS`
threads pinned to `FLOW_CPUS` (eight on cores 0-7 by default); release 3.0
was built with `FLOW_THREADS=7 FLOW_CPUS=0-14`, so that the two levels'
sign-offs share fifteen cores, and its layout repeats only at seven threads.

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
