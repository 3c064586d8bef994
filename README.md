# Albatross-FMR

Albatross-FMR is a Fourier-Mellin tile registration engine. It takes a
reference and a live 32x32 tile of 8-bit pixels on an AXI4-Stream input and
reports the rotation, scale and shift between them as a 64-bit record on an
AXI4-Stream output, configured over AXI4-Lite. One 32-point radix-2² FFT, a
vectoring CORDIC, a bilinear log-polar and warp resampler and a phase
correlator with peak search run fourteen passes per pair through ten
256x32 SRAMs. The block is one flat level, `albatross`, on sky130hd, in a
4:1 strip, signed off at 90 MHz and at 75 MHz.

This is release 3.1, revision 0x02 of the release 3.0 layout, made in
metal alone. Revision 0x01 can leave a live tile registered with no valid
reference after a DROP_REF, and that tile is then never processed (the
erratum below). Revision 0x02 fixes the sequencer's start condition, slot
0 hold, abandon term and reference note with three spare cells of one group
and moved pins on release 3.0's routed layout, and raises the ID register
to `0x464D5202` by its revision ties. No cell is added, removed, moved,
resized or turned, and only metal and via layers differ from release 3.0's
GDS (runs/metal_fix.rst). The fixed layout is signed off as the level
`albatross-90-m1` (signoff/albatross_90_m1.toml) at 90 MHz and as
`albatross-m1` (signoff/albatross_m1.toml) at 75 MHz, each with its grade's
locked limits, a frozen check against release 3.0's routed layout and the
bench of revision 0x02, whose new run drives the failing sequences against
the model. The base levels `albatross-90` and `albatross` still sign off
release 3.0 from the same build, with its bench. The RTL and bench changes
are patches in eco/ that make applies to copies, so rtl/ and tb/ stay
release 3.0's.

The layout and figures below come from the release run on commit 410f8c4
(runs/release_3_1.rst): `make release FLOW_CPUS=0-14 FLOW_THREADS=7` on a
clean checkout with an empty build folder and home. It built release 3.0's
layout from the RTL on seven threads, made the metal fix on it, synthesized
the patched RTL, built the hand-off views of both layouts, ran the whole
sign-off of all four levels once with the release bars, and then the
project's own checks on both layouts at both grades.
Earlier releases are rebuilt from their own commits with `make release
SIGNOFF_FLAGS=--record`: release 3.0 is commit 85eaf77 (its run was
on commit b3ec9f5, runs/release_3_0.rst, at `FLOW_THREADS=7
FLOW_CPUS=0-14`), release 2.1 is commit 951e83d (run on 33566a8), release
2.0 is commit 4a4a5b5 (run on a9ad745), release 1.2 is commit f2da0e9 (run
on 3f95b01), release 1.1 is commit 7f90f1f and release 1.0 is commit
39177c0 (run on ba889ce). Commits after 410f8c4 change documents, the
picture, and the tree figure script, which now also lists the register
pins that the reset's assertion reaches late; run on the release run's
sign-off folders, it gave the same figures.

![Routed layout of release 3.1](doc/figures/routed_m1.png)

The picture is the routed layout of revision 0x02, drawn by
scripts/picture.py (`make picture-routed` with the options given in
runs/release_3_1.rst) from the fixed layout's DEF of the release run: macros
hatched, standard cells coloured by unit (resampler green, FFT red, CORDIC
orange, correlator purple, sequencer brown, register block blue, tile
writer cyan, result output pink, memory interfaces grey), the core_clk
trunk in black, the core reset trunk in magenta, each of the 64 spare
groups framed in gold, and group 03, whose cells the fix uses, ringed in
green. Release 3.0's picture, doc/figures/routed.png, shows the base.

## Targets and results

Timing at the SRAMs rests on their typical-only Liberty and is an estimate,
and so is the SRAM power. Where the two grades share a figure, it is given
once.

| Target | Specification | 90 MHz (`albatross-90-m1`) | 75 MHz (`albatross-m1`) | Check |
|---|---|---|---|---|
| Sign-off with the release bars | SIGNOFF PASS, nothing open | SIGNOFF PASS, 32 checks | SIGNOFF PASS, 32 checks | `make release` |
| Release 3.0's levels on the base in the same run | SIGNOFF PASS | `albatross-90`: SIGNOFF PASS, 30 checks | `albatross`: SIGNOFF PASS, 31 checks | `make release` |
| Pairing after DROP_REF: sequences A, B (swept around the last beat) and C | the model's records, REUSED and WEAK included; no stop, no stale pairing | 24 sequences pass | the same | bench `test=pairing` |
| The same run on revision 0x01 | fails | fails (RTL and release 3.0's netlist) | | runs/metal_fix.rst |
| ID register | `0x464D5202` | `0x464D5202`; ties u_rev_0 and u_rev_1 moved | | `make check-revision`, bench |
| Cells added, removed, moved, resized or turned against release 3.0 | none | none (frozen base layers, pins, outline) | | sign-off frozen |
| Layers that differ from release 3.0's GDS | metal and via only | mcon, met1 to met4, via to via3 | | `make xor-m1` |
| Nets routed again; other wires | the changed nets; unchanged | 14 nets in the stage (12 with wire, as sign-off counts them); every other net as in the base DEF | | metal fix stage |
| Fixed netlist against the patched RTL | equal | equal (equiv and rtl) | | sign-off equiv, rtl |
| Bench runs and their time | twelve at most, under 40 s | twelve | | sign-off bench |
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
| Slack of the reset's assertion at ports, gates and SRAM selects, ss | at least 0 | +0.059 ns (release 3.0: +0.025) | +2.281 ns | `make tree-figures` |
| Hand-off read-back | within 20 ps of sign-off at each port, ss, tt and ff | flat timing within 15 ps (ss), 2 ps (tt) and 2 ps (ff) | the same | `make check-handoff` |
| Die area, outline fixed at RTL freeze | at most 4,932,932 um2 | 4,932,931 um2 (4,423.36 x 1,115.20 um) | | sign-off goals |
| Ports, pin shapes and order against release 1.2 | unchanged | 232 pins unchanged | | `make check-abstract` |
| Cells at W = 16 | at most 46,000 | 24,112 synthesized from the patched RTL (24,278 from release 3.0's); 32,311 placed, as in release 3.0 | | sign-off size |
| DRC, LVS, antenna | clean | 0 markers, clean, 0 | | sign-off drc, lvs, antenna |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 94.8% lines, 90.6% branches; 28 of 30 and 17 of 20 | | sign-off coverage, mutants |
| Gated registers clocked in reset, from any start | four-state seeds 1 to 40 of each reset test, two-state `reset_min` starts 1 to 300, netlist seeds 7, 18, 25, 35 | 160 of 160, 300 of 300, 16 of 16 | | `make four-state-sweep`, `two-state-sweep`, `four-state-netlist` |
| Spare groups | a complete group within 250 um of every logic cell; at most 16 spare flops and 3,300 um away from a register | 64 groups, 832 cells, 3 of group 03 in use and 829 unused; 63 complete groups; worst cell 248.1 um from a complete group; 14 flops away from a register, 2,750 um in all | | `make check-spares` (placed, CI), `check-spares-routed` |
| Metal revision byte | ID `0x464D5202`, bits 7:0 from eight kept ties | `0x464D5202`; eight ties found by name, each read into its data bit | | `make check-revision` |
| Signal layers | met1 to met4, met5 for the grid | met1 to met4 | | floorplan check |
| Scan | eight chains, shift at 25 MHz | eight chains of 692 to 694 flops, one lockup latch; 64 spare flops off the chains with their inputs tied | | scan shift check |
| Cells from the core_clk port to a clock gate over registers | at most 8 | 5 | | `make tree-figures` |
| Cells from the core_clk port to any register or SRAM clock pin | at most 12 | 11 | | `make tree-figures` |
| Mean core_clk arrival at the registers, ss | at most 3.3 ns | 3.201 ns | | `make tree-figures` |
| Spread of arrivals in the core tree, ss | at most 0.25 ns | 0.156 ns | | `make tree-figures` |
| The same with the fourteen gated SRAM clock pins, ss | at most 0.30 ns | 0.183 ns | | `make tree-figures` |
| Mean arrival of axil_clk less core_clk | within 0.1 ns at ss and ff | -0.045 ns (ss) and -0.074 ns (ff) | | `make tree-figures` |
| Cells from the core logic reset source to any reset pin | at most 16 | 9 | | `make tree-figures` |
| Delay of that reset to any reset pin, ss | at most 5.0 ns | 4.421 ns | | `make tree-figures` |
| Clock tree power on the sustained workload at 75 MHz, spare flops included | below 9.823 mW | | 9.806 mW (release 3.0: 9.805), of it about 0.107 mW for the spare flops (estimate) | `make tree-figures` |
| Global route overflow | at most release 2.1's 221 gcells | 124 gcells | | `make congestion-summary` |
| No 512x32 macro anywhere | none | none | | no-512 check |

The clock and reset figures are read at ss (and ff for the gap) on sign-off's
extraction by the project's own script, in the release run itself, the
reset's assertion at each grade's period and the others once.

## Status

Closed in release 3.1:

- The pairing after DROP_REF (review R10-1, P8-1 to P8-5), as revision
  0x02 in metal: the specification and the interface document state the
  rules first, the RTL change is eco/pairing_fix.patch, the bench change
  eco/pairing_fix_bench.patch with the run `test=pairing`, and the metal
  fix stage (flow/albatross/metal_fix.tcl) uses three spare cells and
  reroutes 14 nets with every other wire held. The new run fails on the
  revision 0x01 RTL and on release 3.0's netlist, and passes on the fixed
  RTL and, in sign-off's gate-level runs, on the fixed netlist.
- The abandon term takes REF_VALID in place of the DROP_REF pulse. The
  plan's first way, the tile writer's completion net, missed setup at 90
  MHz by 2.28 ns (runs/metal_fix.rst).
- The model's AXI4-Lite reset as a CTRL write of 0x7 (P8-3), with model
  tests in CI.
- The interface document for both grades (R10-3) and a CTRL and PEAK_MIN
  recipe that holds with a pair waiting in pass 5 (R10-2), followed by a
  bench case.
- The release run's GDS against the working tree's build, layer by layer:
  no difference, for the base and the fixed layout (R10-4).
- The thin margins measured again on the fixed layout (R10-5): the reset's
  assertion at 90 MHz and the tree power, in the table above. The fix adds
  16 register data pins at 90 MHz and 5 at 75 MHz that the reset's
  assertion reaches late, each in a sequencer register that the reset
  clears itself (runs/metal_fix.rst).

Erratum of revision 0x01 (release 3.0 and every release before it): after
a DROP_REF a live tile can stay registered with no pair to run, STATUS then
reads LIVE_VALID alone, the stream is held, and a later reference is paired
with the stale tile. Software reads the revision from ID bits 7:0 and, on
0x01, switches references by sending a new reference tile rather than
DROP_REF; a core reset clears the state (doc/integration.rst, "Erratum of
revision 0x01").

Open and known limits:

- The tree power stays 17 uW under its target on the fixed layout. A change
  of the flow or the tools can move it over.
- The bench's pairing sweeps try pass 1 alone of passes 1 to 4, three
  points each with ENABLE cleared and with an AXI4-Lite reset, and start
  every sequence from a reset of both domains. The recipe case covers one
  situation.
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
- The release clone had no copy of the locked files beside it, so sign-off's
  lock check was not applicable there; `signoff lock` in the working tree
  passed on the same commit.

## Building and testing

The test command, which CI runs from a clean clone, is

    make ci

It runs the sign-off command's lock, design and bench checks at both grades
of both revisions (the fixed levels on the patched copies of the RTL and
bench) and its coverage and mutants checks, the model's self-test, the unit tests, the flow through placement (which fails on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro
or an unconnected supply), the equivalence proof of the placed netlist
against the RTL, the early sign-off of both levels on the placed layout, the floorplan
check, the fixed-outline check, and the spare check on the placed layout
with its planted faults and the chain checks' spare exemptions.

`make signoff` builds the layout from the RTL to GDS, the metal fix on it
(`make metal-fix`) and the hand-off views of both, and runs the whole
sign-off of the four levels and the project's own checks on both layouts, the clock and
reset figures, the reset sweeps, the reset power, the gate timing, the
abstract check, the spare check on the routed layout and the revision check
among them. `make metal-rehearsal` builds the scratch metal-only change on
the routed layout (runs/metal_rehearsal.rst). `make release` runs the same with sign-off's release bars, which compare
the figures with runs/signoff.csv; a change of figures is recorded first
with `make signoff SIGNOFF_FLAGS=--record`. `make xor-m1` and `make
xor-builds` compare GDS files layer by layer.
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

`make handoff` builds the views of release 3.0's layout into
build/albatross/handoff, and `make handoff-m1` those of revision 0x02 into
build/albatross_m1/handoff, with views/m1 committed: the merged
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
| views/ | committed LEF abstract and Liberty timing models (generated), those of revision 0x02 in views/m1 |
| eco/ | the RTL and bench patches of revision 0x02 |
| doc/ | specification, interface, memory map, integration notes, review table |
| runs/ | table of runs and a record of each run that decided something |
