# Albatross-FMR

Albatross-FMR is a Fourier-Mellin tile registration engine. It takes a
reference and a live 32x32 tile of 8-bit pixels on an AXI4-Stream input and
reports the rotation, scale and shift between them as a 64-bit record on an
AXI4-Stream output, configured over AXI4-Lite. One 32-point radix-2² FFT, a
vectoring CORDIC, a bilinear log-polar and warp resampler and a phase
correlator with peak search run fourteen passes per pair through ten
256x32 SRAMs. The block is one flat level, `albatross`, on sky130hd at 75 MHz,
in a 4:1 strip.

This is release 1.0. Its figures come from the release run on commit
ba889ce (runs/release_1_0.rst): `make release` on a clean checkout with an
empty build folder, which ran the whole sign-off with the project's own
checks, built the hand-off views, and ran sign-off again with its release
bars. Commit d599a32 adds the record that run wrote (runs/signoff.csv), and
the tag v1.0 marks the commit that holds these sources, that record and the
documents; no commit after ba889ce changes what the flow builds.

![Routed layout](doc/figures/routed.png)

The picture is the routed layout of release 1.0 (the release run on commit
ba889ce), drawn from its DEF by
scripts/picture.py (`make picture-routed`): macros hatched, standard cells
coloured by unit (resampler green, FFT red, CORDIC orange, correlator purple,
sequencer brown, register block blue, tile writer cyan, result output pink,
memory interfaces grey).

## Targets and results

Timing at the SRAMs rests on their typical-only Liberty and is an estimate,
and so is the SRAM power used for the IR drop.

| Target | Specification | Measured | Check |
|---|---|---|---|
| Cycles per tile pair, sustained | at most 15,000 | 11,642 | bench `test=workload` |
| Setup at ss, 1.60 V, 100 C with 5% OCV, both modes | slack >= 0 | +0.482 ns (func), +0.592 ns (shift) | sign-off slack |
| Hold at ss, tt and ff, both modes | slack >= 0 | +0.083 ns (ff) | sign-off slack |
| Static IR drop, VPWR and VGND, fed at the west and east edges | at most 3% | 0.62% and 0.68% (122.0 mW, SRAMs at 6 mW each) | sign-off ir |
| Die area, outline fixed at RTL freeze | at most 4,932,932 um2 | 4,932,931 um2 (4,423.36 x 1,115.20 um) | sign-off goals |
| Starting utilization (cells, taps, macros) | 46% | 46.00% (47.8% routed) | floorplan check, sign-off placement |
| Cells at W = 16 | 23,048 planned, at most 46,000 | 23,048 synthesized | sign-off size |
| DRC, LVS, antenna | clean | 0 markers, clean, 0 | sign-off drc, lvs, antenna |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 94.7% lines, 90.4% branches; 29 of 30 and 18 of 20 | sign-off coverage, mutants |
| Signal layers | met1 to met4, met5 for the grid | met1 to met4 | floorplan check |
| Scan | eight chains, shift at 25 MHz | eight chains of 689 to 695 flops, one lockup latch | scan shift check |
| No 512x32 macro anywhere | none | none | no-512 check |
| Hand-off views | built and checked | LEF, Liberty at three corners, netlists, SPEF, SDC; committed views equal the rebuilt ones | sign-off rebuilt, `make check-handoff` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed | `make signoff` |
| Release | nothing open | SIGNOFF PASS, 31 checks passed | `signoff run --release` |

## Status

Closed in release 1.0:

- The whole sign-off ends in SIGNOFF PASS on the release layout, and every
  own check passes: no 512x32 macro (RTL, netlists, layouts and hand-off
  views), transpose read depth, cycles per pair, four-state reset on the
  RTL, scan shift through all eight chains on the routed netlist, floorplan,
  the fixed outline, port clocks and the hand-off views.
- The outline is fixed in flow/albatross/outline.tcl; a netlist of another
  size gets the same die and core (`make check-outline`, in CI).
- The eight scan chains are balanced across both clocks, with a lockup latch
  where chain 3 passes from core_clk to axil_clk.
- Every run of the flow, CI and sign-off uses eight threads, and two flow
  runs from the same inputs wrote the same layout.
- The hand-off views are built by `make handoff` and checked (see below).

Open and known limits:

- signoff/pending holds one row of the project's own. A four-state run of
  the RTL from a random start fails at seed 25 of seeds 1 to 40 in each reset
  test: the drawn start holds the core logic reset low from time 0 with three
  clock gates closed, so the RTL's asynchronous reset branches never run. The
  netlist clears those flops from such starts, and the two-state simulator
  shows the same RTL effect at 35 of 300 seeds (runs/four_state_seeds.rst).
- Three mutants survive sign-off's bench. Unit tests kill two of them (a scan
  output gate input, a capture register load) and the third is equivalent
  (runs/mutant_survivors.rst); sign-off's figures count the bench alone.
- All SRAM timing and the SRAM power behind the IR figure rest on the
  macro's typical-only Liberty and the stated 6 mW, so they are estimates.
  Every SRAM input sees a transition beyond the range of the macro's tables
  (runs/closure.rst).
- The timing models hold nominal delays, since their writer leaves the
  on-chip variation derates out; the chip applies its own (doc/integration.rst).
- The register block is placed next to the sequencer, about 1.8 mm east of
  its pins on the west edge, since its AXI4-Lite budgets are loose.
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
whole sign-off and the project's own checks. `make release` adds sign-off's
release bars. Only SIGNOFF PASS counts as signed off.

Required tools: the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools listed in tools/README.rst (everything that
names them lives in tools/), OpenROAD (the antenna check that gives the ECO
its diodes), Verilator, KLayout with its Python module, Magic and Netgen
(for sign-off), GNU make and Python 3.11.

## Hand-off views

`make handoff` builds, from the routed database, into build/albatross/handoff:
the merged GDS, a LEF abstract, Liberty timing models at ss_100C_1v60,
tt_025C_1v80 and ff_n40C_1v95, the netlist with and without supply pins,
SPEF at the slow and fast corners, and standalone SDC for the functional and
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
