# Albatross-FMR

Albatross-FMR is a Fourier-Mellin tile registration engine. It takes a
reference and a live 32x32 tile of 8-bit pixels on an AXI4-Stream input and
reports the rotation, scale and shift between them as a 64-bit record on an
AXI4-Stream output, configured over AXI4-Lite. One 32-point radix-2² FFT, a
vectoring CORDIC, a bilinear log-polar and warp resampler and a phase
correlator with peak search run fourteen passes per pair through ten
256x32 SRAMs. The block is one flat level, `albatross`, on sky130hd at 75 MHz,
in a 4:1 strip.

This is release 1.2. It is a functional ECO on the routed database of
release 1.1, as a chip team makes one after a release: the four unit clock
gates are held open while the core logic reset is asserted, so that every
gated register sees clock edges through the whole reset, and delay cells
mend hold between the two clocks at ff. The RTL and scripts of release 1.1
stay as they were, make still builds its routed database, and the ECO is a
script on that database (flow/albatross/eco1.tcl) with the RTL change and
one added bench run as patches in eco/. Its level is `albatross_eco1`,
signed off by signoff/albatross_eco1.toml against a frozen copy of release
1.1's layout (runs/eco1.rst).

The layout and figures below come from the release run on commit 3f95b01
(runs/release_1_2.rst): `make release` on a clean checkout with an empty
build folder and home, which built and signed off both levels, ran the
project's own checks on each, built the hand-off views and ran sign-off again
with its release bars. Release 1.1 is commit 7f90f1f (runs/release_1_1.rst)
and release 1.0 is commit 39177c0 (its run was on commit ba889ce,
runs/release_1_0.rst). Later commits than 3f95b01 change documents, the
picture and the sign-off record that the run wrote, not what the flow builds.

![Routed layout of release 1.2](doc/figures/routed_eco1.png)

The picture is the routed layout of release 1.2 (the release run on commit
3f95b01), drawn from its DEF by scripts/picture.py (`make picture-routed
DESIGN=albatross_eco1`): macros hatched, standard cells coloured by unit
(resampler green, FFT red, CORDIC orange, correlator purple, sequencer brown,
register block blue, tile writer cyan, result output pink, memory interfaces
grey), the core_clk trunk in black, the core reset trunk in magenta, and the
twelve cells that the ECO added ringed in green (four OR gates beside the
clock gates, and eight delay cells, one at `core_run_q` at the far west and
seven in the register block and sequencer).

## Targets and results

Figures are those of release 1.2 (`albatross_eco1`). Timing at the SRAMs
rests on their typical-only Liberty and is an estimate, and so is the SRAM
power used for the IR drop.

| Target | Specification | Measured | Check |
|---|---|---|---|
| Cycles per tile pair, sustained | at most 15,000 | 11,642 | bench `test=workload` |
| Setup at ss, 1.60 V, 100 C with 5% OCV, both modes | slack >= 0 | +0.496 ns (func), +6.893 ns (shift) | sign-off slack |
| Hold at ss, tt and ff, both modes | slack >= 0 | +0.042 ns (ff) | sign-off slack |
| Hold between axil_clk and core_clk at ff, both modes | at least +0.10 ns (release 1.2) | +0.141 ns (release 1.1: +0.035) | `make check-interclock-hold` |
| Static IR drop, VPWR and VGND, fed at the west and east edges | at most 3% | 0.62% and 0.68% (121.6 mW, SRAMs at 6 mW each) | sign-off ir |
| Die area, outline fixed at RTL freeze | at most 4,932,932 um2 | 4,932,931 um2 (4,423.36 x 1,115.20 um) | sign-off goals |
| Starting utilization (cells, taps, macros) | 46% | 46.00% (47.8% routed) | floorplan check, sign-off placement |
| Cells at W = 16 | 23,048 planned, at most 46,000 | 22,911 synthesized from the patched RTL; 30,454 placed | sign-off size |
| ECO size against release 1.1 | at most 60 cells added, 30 removed, 100 nets rerouted | 12 added, 0 removed, 41 rerouted | sign-off frozen, goals |
| Release 1.1 kept: ports, pins, pin order, outline, clock tree, placement | unchanged | unchanged | sign-off frozen |
| DRC, LVS, antenna | clean | 0 markers, clean, 0 | sign-off drc, lvs, antenna |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 94.8% lines, 90.5% branches; 28 of 30 and 17 of 20 | sign-off coverage, mutants |
| Gated registers clocked in reset, from any start | every four-state seed 1 to 40 of each reset test, 300 two-state starts | 160 of 160, 300 of 300 (release 1.1: 156, 265); netlist 16 of 16 | `make eco1-four-state`, `eco1-two-state`, `eco1-four-state-netlist` |
| Signal layers | met1 to met4, met5 for the grid | met1 to met4 | floorplan check |
| Scan | eight chains, shift at 25 MHz | eight chains of 689 to 695 flops, one lockup latch | scan shift check |
| Cells from the core_clk port to a clock gate | at most 8 | 5 | `make tree-figures` |
| Cells from the core_clk port to any register or SRAM clock pin | at most 12 | 11 | `make tree-figures` |
| Mean core_clk arrival at the registers, ss | at most 3.3 ns | 3.167 ns | `make tree-figures` |
| Spread of arrivals in the core tree, ss | at most 0.25 ns | 0.182 ns | `make tree-figures` |
| Mean arrival of axil_clk less core_clk | within 0.1 ns at ss and ff | -0.064 ns and -0.055 ns | `make tree-figures` |
| Cells from the core logic reset source to any reset pin | at most 16 | 7 | `make tree-figures` |
| Delay of that reset to any reset pin, ss | at most 5.0 ns | 4.213 ns | `make tree-figures` |
| Slack of the reset's assertion at ports, gates and SRAM selects, ss | at least 0 | +1.163 ns | `make tree-figures` |
| Clock tree power on the sustained workload | below release 1.0 (9.823 mW) | 9.306 mW | `make tree-figures` |
| Hand-off read-back | within 20 ps of sign-off at each port, ss, tt and ff | within 16 ps (ss), 8 ps (tt) and 14 ps (ff) | `make check-handoff` |
| No 512x32 macro anywhere | none | none | no-512 check |
| Hand-off views | built and checked | LEF, Liberty at three corners, netlists, SPEF, SDC; committed views equal the rebuilt ones | sign-off rebuilt, `make check-handoff` |
| Sign-off, each level | SIGNOFF PASS | SIGNOFF PASS: albatross-eco1 32 checks, albatross 30 | `make signoff` |
| Release, each level | nothing open | SIGNOFF PASS: albatross-eco1 33 checks, albatross 31 | `signoff run --release` |

The clock and reset figures are read at ss (and ff for the gap) on sign-off's
extraction by the project's own script, in the release run itself.

## Status

Closed in release 1.2:

- The unit clock gates are open while the core logic reset is asserted, so
  the RTL clears the gated registers from any start, as the circuit does:
  the four-state and two-state sweeps that failed on release 1.1 pass, and
  the pending row no longer holds for `albatross_eco1`. Nothing changes at
  the ports (doc/interface.rst, "Resets").
- The bench of the ECO's level gains a `reset_min` run from a start that
  release 1.1 fails, so sign-off's own bench tells the releases apart, and a
  planted fault that drops the reset term at one gate fails both that bench
  and the four-state run (sign-off faults, `make eco1-faults`).
- Every path between the two clocks holds at least +0.141 ns at ff in both
  modes, so the chip may let either clock lead by 0.1 ns at the ports
  (doc/integration.rst).
- The hand-off views are read back at every corner that ships, tt included;
  the runs table reads its overflow column from the global route reports;
  the release run measures every clock and reset figure itself (review rows
  R6-1 to R6-9).

What remains true of release 1.1's database (`albatross`): make still builds
it, and it is still signed off (SIGNOFF PASS with 30 checks and 31 under the release bars in the same run). Its RTL still leaves the gated
registers uncleared in simulation from a start that holds the core logic
reset low from time 0 (signoff/pending, row `bench_four_state`, which now
names that level alone), and its worst hold between the clocks is still
+0.035 ns at ff.

Open and known limits:

- Holding the core reset now costs clock power: 57.9 mW at tt with every
  other input still, 18.5 mW more than release 1.1 in reset
  (`make reset-power`). The integration notes advise disabling the engine
  rather than holding it in reset.
- Two mutants of the new OR terms survive sign-off's bench (the FFT gate
  always open, the correlator's term inverted): no top-level sequence tells
  them from the design, and the unit test tests/unit/gate_reset catches both
  (runs/mutant_survivors.rst); sign-off's figures count the bench alone. The
  three older survivors stand as in release 1.1.
- The router's own noise estimate flags the long reset trunk nets, which are
  kept from its repair and routed with double spacing; sign-off does not
  analyse crosstalk.
- All SRAM timing and the SRAM power behind the IR figure rest on the
  macro's typical-only Liberty and the stated 6 mW, so they are estimates.
  Every SRAM input sees a transition beyond the range of the macro's tables
  (runs/closure.rst).
- The timing models hold nominal delays, since their writer leaves the
  on-chip variation derates out; the chip applies its own (doc/integration.rst).
- The register block stands next to the sequencer, 1.5 to 1.9 mm east of
  its pins on the west edge (review row R5-10).
- Release 1.1's global route listed 154 gcells over capacity after repair,
  in the channels among the pixel and magnitude macros; the ECO did not move
  them (runs/eco1.rst), and detailed routing is clean.
- Registration quality on 32x32 tiles is coarse; model/README.rst gives what
  the model recovers on synthetic pairs.

## Building and testing

The test command, which CI runs from a clean clone, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutants
checks, the lock, design and bench checks of the ECO's level on its patched
RTL, the unit tests, the flow through placement (which fails on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro
or an unconnected supply), the equivalence proof of the placed netlist
against the RTL, the early sign-off on the placed layout, the floorplan
check and the fixed-outline check.

`make signoff` builds both levels, release 1.1's layout (`albatross`) and
the ECO on it (`albatross_eco1`), to GDS and the hand-off views, and runs the
whole sign-off and the project's own checks on each, the clock and reset
figures among them. `make release` adds sign-off's release bars. Only
SIGNOFF PASS counts as signed off. `make DESIGN=albatross_eco1 TARGET` runs
a stage or check on the ECO's level.

Required tools: the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools listed in tools/README.rst (everything that
names them lives in tools/), OpenROAD (the antenna check that gives the ECO
its diodes, and the extraction of the routed layout for the ECO and the
hand-off), Verilator, KLayout with its Python module, Magic and Netgen
(for sign-off), GNU make and Python 3.11.

## Hand-off views

`make handoff DESIGN=albatross_eco1` builds release 1.2's views from the
ECO's routed database into build/albatross_eco1/handoff, and plain
`make handoff` builds release 1.1's into build/albatross/handoff:
the merged GDS, a LEF abstract, Liberty timing models at ss_100C_1v60,
tt_025C_1v80 and ff_n40C_1v95, the netlist with and without supply pins,
SPEF at the three corners from OpenROAD's extraction, and standalone SDC for the functional and
shift modes. The LEF and the three Liberty files are committed, release
1.2's under views/eco1/ and release 1.1's under views/, and sign-off checks
that they equal the rebuilt ones. `make check-handoff`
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
| eco/ | the ECO's patches to the RTL and to the bench's run list |
| views/ | committed LEF abstract and Liberty timing models (generated), release 1.2's in views/eco1/ |
| doc/ | specification, interface, memory map, integration notes, review table |
| runs/ | table of runs and a record of each run that decided something |
