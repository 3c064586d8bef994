# Albatross-FMR

Albatross-FMR is a Fourier-Mellin tile registration engine. It takes a
reference and a live 32x32 tile of 8-bit pixels on an AXI4-Stream input and
reports the rotation, scale and shift between them as a 64-bit record on an
AXI4-Stream output, configured over AXI4-Lite. One 32-point radix-2² FFT, a
vectoring CORDIC, a bilinear log-polar and warp resampler and a phase
correlator with peak search run fourteen passes per pair through ten
256x32 SRAMs. The block is one flat level, `albatross`, on sky130hd at 75 MHz,
in a 4:1 strip.

This is release 1.1. Its layout and figures come from the release run on
commit 7f90f1f (runs/release_1_1.rst): `make release` on a clean checkout
with an empty build folder, which ran the whole sign-off with the project's
own checks, built the hand-off views, and ran sign-off again with its
release bars. Release 1.1 keeps release 1.0's RTL, floorplan and pins and
redoes the clock and reset distribution and the hand-off parasitics. Release
1.0 is commit 39177c0 (its run was on commit ba889ce, runs/release_1_0.rst),
and it still builds from that commit. Later commits than 7f90f1f change
documents, pictures and the project's own checks, not what the flow builds.

![Routed layout](doc/figures/routed.png)

The picture is the routed layout of release 1.1 (the release run on commit
7f90f1f), drawn from its DEF by scripts/picture.py (`make picture-routed`):
macros hatched, standard cells coloured by unit (resampler green, FFT red,
CORDIC orange, correlator purple, sequencer brown, register block blue, tile
writer cyan, result output pink, memory interfaces grey), the core_clk trunk
in black and the core reset trunk in magenta, each drawn as lines from a
trunk cell to its loads.

## Targets and results

Timing at the SRAMs rests on their typical-only Liberty and is an estimate,
and so is the SRAM power used for the IR drop.

| Target | Specification | Measured | Check |
|---|---|---|---|
| Cycles per tile pair, sustained | at most 15,000 | 11,642 | bench `test=workload` |
| Setup at ss, 1.60 V, 100 C with 5% OCV, both modes | slack >= 0 | +0.496 ns (func), +7.624 ns (shift) | sign-off slack |
| Hold at ss, tt and ff, both modes | slack >= 0 | +0.035 ns (ff) | sign-off slack |
| Static IR drop, VPWR and VGND, fed at the west and east edges | at most 3% | 0.62% and 0.68% (121.5 mW, SRAMs at 6 mW each) | sign-off ir |
| Die area, outline fixed at RTL freeze | at most 4,932,932 um2 | 4,932,931 um2 (4,423.36 x 1,115.20 um) | sign-off goals |
| Starting utilization (cells, taps, macros) | 46% | 46.00% (47.8% routed) | floorplan check, sign-off placement |
| Cells at W = 16 | 23,048 planned, at most 46,000 | 23,048 synthesized | sign-off size |
| DRC, LVS, antenna | clean | 0 markers, clean, 0 | sign-off drc, lvs, antenna |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 94.7% lines, 90.4% branches; 29 of 30 and 18 of 20 | sign-off coverage, mutants |
| Signal layers | met1 to met4, met5 for the grid | met1 to met4 | floorplan check |
| Scan | eight chains, shift at 25 MHz | eight chains of 689 to 695 flops, one lockup latch | scan shift check |
| Cells from the core_clk port to a clock gate | at most 8 | 5 (release 1.0: 10) | `make tree-figures` |
| Cells from the core_clk port to any register or SRAM clock pin | at most 12 | 11 (17) | `make tree-figures` |
| Mean core_clk arrival at the registers, ss | at most 3.3 ns | 3.166 ns (3.795) | `make tree-figures` |
| Spread of arrivals in the core tree, ss | at most 0.25 ns | 0.184 ns (0.290) | `make tree-figures` |
| Mean arrival of axil_clk less core_clk | within 0.1 ns at ss and ff | -0.063 ns and -0.055 ns (+0.012, -0.052) | `make tree-figures` |
| Cells from the core logic reset source to any reset pin | at most 16 | 7 (57) | `make tree-figures` |
| Delay of that reset to any reset pin, ss | at most 5.0 ns | 4.213 ns (11.778) | `make tree-figures` |
| Slack of the reset's assertion at ports, gates and SRAM selects, ss | at least 0 | +1.163 ns (-3.313) | `make tree-figures` |
| Clock tree power on the sustained workload | below release 1.0 (9.823 mW) | 9.304 mW | `make tree-figures` |
| Hand-off parasitics | within 20 ps of sign-off at each port, ss and ff | within 2 ps | `make check-handoff` |
| No 512x32 macro anywhere | none | none | no-512 check |
| Hand-off views | built and checked | LEF, Liberty at three corners, netlists, SPEF, SDC; committed views equal the rebuilt ones | sign-off rebuilt, `make check-handoff` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed | `make signoff` |
| Release | nothing open | SIGNOFF PASS, 31 checks passed | `signoff run --release` |

The clock and reset figures are read at ss (and ff for the gap) on sign-off's
extraction by the project's own script; runs/clock_reset_tree.rst compares
release 1.1 with release 1.0 in full. The reset assertion figure was run on
the release's sign-off folder after the release run.

## Status

Closed in release 1.1:

- core_clk runs from the west pins along the centre channel on an inverter
  trunk of equal stages to eight taps, split north and south, with the clock
  gates at the centre of their registers; the tree builder builds only below
  the taps and gates, and the branches are balanced again in the ECO on
  OpenROAD's extraction (doc/plan.rst, "Clock and reset distribution").
- The core and AXI4-Lite resets run on trunks of their own with groups of at
  most 16 pins, kept from repair.
- Every clock and reset target of the plan is met on sign-off's extraction,
  and `make signoff` prints them (`make tree-figures`).
- The hand-off SPEF and timing models come from OpenROAD's extraction, as
  sign-off's, and the read-back holds each port's own worst path within 20 ps
  of sign-off at ss and ff.
- The closure record credits clock reconvergence pessimism, the memory map is
  one page, and a unit test of the tile writer fails on the planted
  `free_for` fault (review rows R4-1 to R4-7 and R5-1 to R5-9).
- From release 1.0: the whole sign-off and every own check pass, the outline
  is fixed, the eight scan chains are balanced across both clocks, every run
  uses eight threads, and two flow runs from the same inputs write the same
  layout.

Open and known limits:

- signoff/pending holds one row of the project's own. A four-state run of
  the RTL from a random start fails at seed 25 of seeds 1 to 40 in each reset
  test: the drawn start holds the core logic reset low from time 0 with three
  clock gates closed, so the RTL's asynchronous reset branches never run. The
  netlist clears those flops from such starts, and the two-state simulator
  shows the same RTL effect at 35 of 300 seeds (runs/four_state_seeds.rst).
- The worst hold is +0.035 ns at ff, on a path from an axil_clk register into
  `u_regs/u_core/core_run_q`, so axil_clk may reach its port only 0.03 ns
  before core_clk (release 1.0 allowed 0.36 ns); the integration notes ask
  the chip not to let it lead. The branches are balanced at ss, and at ff the
  core spread is 0.21 ns, left to hold repair.
- The router's own noise estimate flags the long reset trunk nets, which are
  kept from its repair and routed with double spacing; sign-off does not
  analyse crosstalk.
- Three mutants survive sign-off's bench. Unit tests kill two of them (a scan
  output gate input, a capture register load) and the third is equivalent
  (runs/mutant_survivors.rst); sign-off's figures count the bench alone.
- All SRAM timing and the SRAM power behind the IR figure rest on the
  macro's typical-only Liberty and the stated 6 mW, so they are estimates.
  Every SRAM input sees a transition beyond the range of the macro's tables
  (runs/closure.rst).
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

`make signoff` builds the level to GDS and the hand-off views, and runs the
whole sign-off and the project's own checks, the clock and reset figures
among them. `make release` adds sign-off's
release bars. Only SIGNOFF PASS counts as signed off.

Required tools: the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools listed in tools/README.rst (everything that
names them lives in tools/), OpenROAD (the antenna check that gives the ECO
its diodes, and the extraction of the routed layout for the ECO and the
hand-off), Verilator, KLayout with its Python module, Magic and Netgen
(for sign-off), GNU make and Python 3.11.

## Hand-off views

`make handoff` builds, from the routed database, into build/albatross/handoff:
the merged GDS, a LEF abstract, Liberty timing models at ss_100C_1v60,
tt_025C_1v80 and ff_n40C_1v95, the netlist with and without supply pins,
SPEF at the three corners from OpenROAD's extraction, and standalone SDC for the functional and
shift modes. The LEF and the three Liberty files are committed under views/,
and sign-off checks that they equal the rebuilt ones. `make check-handoff`
reads them into a small top and times its ports, checks the arcs of every
port and the abstract's pins, proves the netlist with supply pins equal to
the RTL, and looks for a 512x32 macro. doc/integration.rst says how to
connect, clock, reset and test the block.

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
