# Albatross-FMR

Albatross-FMR is a Fourier-Mellin tile registration engine. It takes a
reference and a live 32x32 tile of 8-bit pixels on an AXI4-Stream input and
reports the rotation, scale and shift between them as a 64-bit record on an
AXI4-Stream output, configured over AXI4-Lite. One 32-point radix-2² FFT, a
vectoring CORDIC, a bilinear log-polar and warp resampler and a phase
correlator with peak search run fourteen passes per pair through ten
256x32 SRAMs. The block is one flat level, `albatross`, on sky130hd, in a
4:1 strip, signed off at 90 MHz and at 75 MHz.

This is release 4.0. It holds two products of the same block:

- The release 3.1 strip, revision 0x02 of the release 3.0 layout made in
  metal alone, die 4,423.36 x 1,115.20 um, signed off as `albatross-90-m1`
  (90 MHz) and `albatross-m1` (75 MHz); release 3.0's own levels
  `albatross-90` and `albatross` still sign off its base.
- The compact derivative, a new base of the same block on a strip a fifth
  shorter, die 3,538.32 x 1,115.20 um (3,945,934 um2), laid out from the
  revision 0x02 RTL and signed off as `albatross-90-c` (90 MHz) and
  `albatross-c` (75 MHz). Every signal pin keeps the edge, layer, shape and
  position that release 1.2 gave it; the east edge and its power pins move
  885 um west. A chip that takes it is a new mask set.

Both read `0x464D5202`. Bits 7:0 of the ID register name the logic
revision, numbered across bases: 0x01 is release 3.0's logic and every
earlier one, 0x02 the pairing fix, in metal (release 3.1) or from RTL
(release 4.0). The RTL and bench changes of revision 0x02 are patches in
eco/ that make applies to copies, so rtl/ and tb/ stay release 3.0's, which
release 3.1's metal fix needs. The derivative's stage scripts are in
flow/albatross_c and its settings in compact.mk; the base's stay as they
were, and `make check-base-repeat` rebuilds release 3.0's base and release
3.1's fix and compares them with release 3.1's by SHA-256
(runs/release_3_1.sha256).

The figures below come from the release run on commit 8f81b6d
(runs/axil_reset.rst, "Release run"): `make release FLOW_CPUS=0-14
FLOW_THREADS=7` on a clean checkout with an empty build folder and home,
from 16:44 to 19:18 UTC on 25 December 2026. It rebuilt release 3.0's base
at seven threads and release 3.1's fix on it and found both equal to
release 3.1's by SHA-256, built the derivative on eight threads beside
them, ran the whole sign-off of all six levels with the release bars (all
SIGNOFF PASS, the lock check included) and the project's own checks on the
three layouts, which all passed. The three layouts are those of the first
release 4.0 run on 796e29c (runs/release_4_0.rst), by SHA-256. Later
commits change records and documents only.

Earlier releases are rebuilt from their own commits: release 3.1 is commit
a79323c (run on 410f8c4, runs/release_3_1.rst), release 3.0 is 85eaf77 (run
on b3ec9f5), release 2.1 is 951e83d (run on 33566a8), release 2.0 is
4a4a5b5 (run on a9ad745), release 1.2 is f2da0e9 (run on 3f95b01), release
1.1 is 7f90f1f and release 1.0 is 39177c0 (run on ba889ce).

![Routed layout of the compact derivative](doc/figures/routed_compact.png)

The picture is the routed layout of the compact derivative, drawn by
scripts/picture.py (`make picture-compact`) from the layout of this tree's
build, whose DEF equals the release run's (runs/release_4_0.rst): macros
hatched, standard cells coloured by unit (resampler green, FFT red, CORDIC
orange, correlator purple, sequencer brown, register block blue, tile
writer cyan, result output pink, memory interfaces grey), the core_clk
trunk in black, the core reset trunk in magenta, the 64 spare groups
framed in gold and the macro port clock gates ringed in green.
doc/figures/placed_compact.png shows its placement, and
doc/figures/routed_m1.png the release 3.1 strip.

## Targets and results

Timing at the SRAMs rests on their typical-only Liberty and is an estimate,
and so is the SRAM power. Where the two grades of a product share a figure,
it is given once. "3.1" is the release 3.1 strip, "4.0" the compact
derivative.

| Target | Specification | 3.1, 90 MHz | 3.1, 75 MHz | 4.0, 90 MHz | 4.0, 75 MHz | Check |
|---|---|---|---|---|---|---|
| Sign-off with the release bars | SIGNOFF PASS, nothing open | SIGNOFF PASS, 33 checks | SIGNOFF PASS, 33 checks | SIGNOFF PASS, 32 checks | SIGNOFF PASS, 32 checks | `make release` |
| Release 3.0's levels on the base in the same run | SIGNOFF PASS | `albatross-90`: SIGNOFF PASS, 31 checks | `albatross`: SIGNOFF PASS, 32 checks | | | `make release` |
| Base and fix rebuilt at seven threads | SHA-256 equal to release 3.1's | base DEF, fixed DEF and netlist equal | | | | `make check-base-repeat` |
| Pairing after DROP_REF: sequences A, B (swept around the last beat) and C | the model's records, REUSED and WEAK included | 24 sequences pass | the same | 24 sequences pass | the same | bench `test=pairing` |
| ID register | `0x464D5202` | `0x464D5202`; ties u_rev_0 and u_rev_1 moved in metal | | `0x464D5202`; ties from the revision 0x02 RTL | | `make check-revision`, bench |
| Cells added, removed, moved, resized or turned against release 3.0 | none | none (frozen base layers, pins, outline) | | a new base | | sign-off frozen |
| Layers that differ from release 3.0's GDS | metal and via only | mcon, met1 to met4, via to via3 | | | | `make xor-m1` |
| Netlist against the RTL | equal | equal to the patched RTL (equiv and rtl) | | equal to the patched RTL (equiv and rtl) | | sign-off equiv, rtl |
| Bench runs and their time | twelve at most, under 40 s | twelve | | twelve | | sign-off bench |
| Power on the sustained workload at tt | at most 120 mW; at most 100 mW | 117.10 mW | 97.60 mW | 116.38 mW | 97.00 mW | sign-off goal `power_mw` |
| Macros' share of it | at most 79 mW; at most 66 mW | 76.62 mW | 63.87 mW | 76.62 mW | 63.87 mW | sign-off goal `macro_power_mw` |
| Power with the core reset held, other inputs still, tt | at most 42 mW; at most 35 mW | 35.88 mW | 29.92 mW | 36.03 mW | 30.04 mW | `make reset-power` |
| Cycles per tile pair, sustained | at most 15,000 | 11,642 | 11,642 | 11,642 | 11,642 | bench `test=workload` |
| Setup at ss, 1.60 V, 100 C with 5% OCV, func | slack >= 0 | +0.801 ns | +3.023 ns | +0.830 ns | +3.052 ns | sign-off slack |
| Setup in shift (25 MHz), ss | slack >= 0 | +6.592 ns | +6.592 ns | +6.906 ns | +6.906 ns | sign-off slack |
| Hold at ss, tt and ff, both modes | slack >= 0 | +0.124 ns (ff) | +0.124 ns (ff) | +0.107 ns (ff) | +0.107 ns (ff) | sign-off slack |
| Hold between axil_clk and core_clk at ff, both modes | +0.10 ns beyond the specified 0.05 ns, a slack of 0 under 0.15 ns | +0.202 ns (axil_clk to core_clk), +0.215 ns (core_clk to axil_clk) | the same | +0.169 ns (axil_clk to core_clk), +0.262 ns (core_clk to axil_clk) | the same | `make check-interclock-hold` |
| Gate enables, 4 unit and 14 macro port gates, both modes, ss and ff | slack >= 0 | all positive | all positive | all positive | all positive | `make check-gate-timing` |
| Static IR drop, fed at the west and east edges | at most 3% (macros at 7.2 and 6 mW) | 0.64% | 0.54% | 0.59% | 0.49% | sign-off ir |
| Slack of the reset's assertion at ports, gates and SRAM selects, ss | at least 0 | +0.059 ns (release 3.0: +0.025) | +2.281 ns | +0.747 ns | +2.969 ns | `make tree-figures` |
| Slack of the AXI4-Lite reset's assertion at the core_clk registers it reaches (135), ss | at least 0 | +1.485 ns (release 3.0: +0.719) | +3.707 ns (release 3.0: +2.941) | +1.372 ns | +3.594 ns | `make tree-figures` |
| Hand-off read-back | within 20 ps of sign-off at each port, ss, tt and ff | flat timing within 15 ps (ss), 2 ps (tt) and 2 ps (ff) | the same | flat timing within 2 ps (ss), 4 ps (tt) and 2 ps (ff) | the same | `make check-handoff` |
| Die area | at most 4,932,932 um2; at most 3,946,000 um2 | 4,932,931 um2 (4,423.36 x 1,115.20 um) | | 3,945,934 um2 (3,538.32 x 1,115.20 um) | | sign-off goals |
| Utilization, start and placed (project's count) | 45 to 47% and at most 60%; 56 to 58% and at most 63% | 46.12%, 47.83% (sign-off: 48.24%) | | 57.26%, 59.35% (sign-off: 59.85%) | | floorplan check |
| Signal pins, their shapes and order against release 1.2 | unchanged | 232 pins unchanged | | 230 signal pins unchanged on the new outline | | `make check-abstract` |
| Cells at W = 16 | at most 46,000 | 24,112 synthesized from the patched RTL; 32,311 placed | | 24,112 synthesized; 34,033 placed | | sign-off size |
| DRC, LVS, antenna | clean | 0 markers, clean, 0 | | 0 markers, clean, 0 | | sign-off drc, lvs, antenna |
| Global route overflow | at most release 2.1's 221 gcells | 124 gcells | | 48 gcells | | `make congestion-summary` |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 94.8% lines, 90.6% branches; 28 of 30 and 17 of 20 | | the same | | sign-off coverage, mutants |
| Gated registers clocked in reset, from any start | four-state seeds 1 to 40 of each reset test, two-state `reset_min` starts 1 to 300, netlist seeds 7, 18, 25, 35 | 160 of 160, 300 of 300, 16 of 16 (on release 3.0's RTL and netlist) | | 160 of 160, 300 of 300, 16 of 16 (on the revision 0x02 RTL and the derivative's netlist) | | `make four-state-sweep`, `two-state-sweep`, `four-state-netlist` |
| Spare groups | a complete group within 250 um of every logic cell; at most 16 spare flops and 3,300 um away from a register | 64 groups, 3 cells of group 03 in use; worst cell 248.1 um from a complete group; 14 flops away, 2,750 um | | 64 groups, none in use; worst cell 241.7 um; 12 flops away, 2,580 um | | `make check-spares-routed` |
| Scan | eight chains, shift at 25 MHz | eight chains of 692 to 694 flops, one lockup latch | | eight chains of 685 to 699 flops, one lockup latch | | scan shift check |
| Cells from the core_clk port to a clock gate over registers | at most 8 | 5 | | 4 | | `make tree-figures` |
| Cells from the core_clk port to any register or SRAM clock pin | at most 12 | 11 | | 11 | | `make tree-figures` |
| Mean core_clk arrival at the registers, ss | at most 3.3 ns | 3.201 ns | | 2.985 ns | | `make tree-figures` |
| Spread of arrivals in the core tree, ss | at most 0.25 ns | 0.156 ns | | 0.167 ns | | `make tree-figures` |
| The same with the fourteen gated SRAM clock pins, ss | at most 0.30 ns | 0.183 ns | | 0.215 ns | | `make tree-figures` |
| Mean arrival of axil_clk less core_clk | within 0.1 ns at ss and ff | -0.045 ns (ss) and -0.074 ns (ff) | | -0.014 ns (ss) and -0.038 ns (ff) | | `make tree-figures` |
| Cells from the core logic reset source to any reset pin | at most 16 | 9 | | 7 | | `make tree-figures` |
| Delay of that reset to any reset pin, ss | at most 5.0 ns | 4.421 ns | | 3.768 ns | | `make tree-figures` |
| Clock tree power on the sustained workload at 75 MHz, spare flops included | below 9.823 mW | | 9.806 mW | | 9.763 mW | `make tree-figures` |
| No 512x32 macro anywhere | none | none | | none | | no-512 check |

The clock and reset figures are read at ss (and ff for the gap) on sign-off's
extraction by the project's own script, in the release run itself, the
assertion of each reset at each grade's period and the others once. The
AXI4-Lite reset's figure is timed with preset and clear arcs on from the
output flop of its synchronizer, through the registers that it clears, to
the next core_clk edge.

## Status

Closed in release 4.0:

- The AXI4-Lite reset's assertion into the core logic (review row R12-1).
  An AXI4-Lite reset alone sets CTRL and PEAK_MIN while the core runs on,
  and the core must see the change on one core_clk edge. The tree figures
  time the path with preset and clear arcs on, from the output flop of
  `u_rst_axil` through the register block's set and reset arcs to each of
  the 135 core_clk registers that it reaches, and hold it to a slack of at
  least 0 at both grades on all three layouts, in `make signoff` and the
  release run; every layout meets it as built (runs/axil_reset.rst).
- The interface specification and the specification state when PAIR_COUNT,
  LAST_LO, LAST_HI, PAIR_CYCLES and TILE_ERRORS take a record or a tile,
  when REF_VALID and LIVE_VALID change, what a new reference does to a
  waiting pair, DROP_REF against a reference's last beat, the unnamed
  register bits, the tile beat rate, the end of pass 14 after a waiting
  record and each record field's direction (review row R12-2), and that a
  core cycle which writes a new reference's first beat into slot 0 starts
  no pair.
- The compact derivative (review rows R11 and P9): a die of 3,945,934 um2
  at the base's height, every signal pin as in release 1.2, built from the
  revision 0x02 RTL in flow/albatross_c with its own settings, and signed
  off at both grades with the release bars. Its floorplan keeps the base's
  order, with the logic region cut to 739.2 um. The channel between
  u_mem_pix1 and u_mem_mag1 is held to 30% during global placement, the
  result output has a region over its pins, the routing stage repairs
  antennas with diodes alone, and the ECO balances the trunk's branches
  with delay cells where they come early and hooks macro gates again where
  they come early; runs/compact.rst gives the trials, the runs that decided
  each setting, and those that failed.
- Global route overflow 48 gcells against the base's 124, the reset's
  assertion at 90 MHz +0.747 ns, the tree power at 75 MHz 9.763 mW against
  the base's 9.806 mW, and every clock and reset figure of release 3.1 met
  on the derivative.
- `make check-base-repeat`: release 3.0's base and release 3.1's fix rebuilt
  at seven threads equal release 3.1's by SHA-256 (R11-1, P9-2). It failed
  on a copy of the stage scripts with another placement density.
- The logic revision (P9-4): bits 7:0 of the ID are numbered across bases,
  as the specification, the interface document and the integration notes
  now say; software applies the erratum's workaround exactly when they read
  0x01 and takes the base from the chip ID.
- The derivative's floorplan bounds of 56 to 58% and at most 63% (P9-1),
  derived in the specification and held by the floorplan check in CI.
- CI runs the derivative's lock, design, flow through placement with its
  equivalence proof, early sign-off at both grades and its floorplan and
  spare checks in a second lane beside the first (P9-5).

Erratum of revision 0x01 (release 3.0 and every release before it): after
a DROP_REF a live tile can stay registered with no pair to run, STATUS then
reads LIVE_VALID alone, the stream is held, and a later reference is paired
with the stale tile. Software reads the logic revision from ID bits 7:0 and,
exactly when they read 0x01, switches references by sending a new reference
tile rather than DROP_REF; a core reset clears the state. Revision 0x02
(releases 3.1 and 4.0) has no such erratum. The base is taken from the chip
ID, since both bases of revision 0x02 read `0x464D5202`
(doc/integration.rst, "Logic revision").

Open and known limits:

- The register block stands next to the sequencer, 1.5 to 1.9 mm east of
  its pins on the west edge, on both bases (review row R5-10). On the
  derivative, put in a region in its band, its wires ran through the west
  cluster and global route failed with 1,616 gcells over capacity
  (runs/compact.rst).
- The release 3.1 strip's tree power stays 17 uW under its target; the
  derivative's stands 60 uW under it.
- The bench's pairing sweeps try pass 1 alone of passes 1 to 4, three
  points each with ENABLE cleared and with an AXI4-Lite reset, and start
  every sequence from a reset of both domains; the interface document's
  cycle-exact claims have no assertion of their own (R11-3). The patched
  bench is locked as release 3.1 signed it off.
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
- Registration quality on 32x32 tiles is coarse; model/README.rst gives what
  the model recovers on synthetic pairs.

## Building and testing

The test command, which CI runs from a clean clone, is

    make ci

It runs, in two lanes side by side, the sign-off command's lock, design and
bench checks at both grades of both revisions (the fixed levels on the
patched copies of the RTL and bench) and its coverage and mutants checks,
the model's self-test, the unit tests, the flow through placement (which
fails on an unconstrained endpoint, a constraint that matches nothing, an
illegal macro or an unconnected supply), the equivalence proof of the
placed netlist against the RTL, the early sign-off of both levels on the
placed layout, the floorplan check, the fixed-outline check, and the spare
check on the placed layout with its planted faults and the chain checks'
spare exemptions; and in the second lane the derivative's lock and design
checks at both grades, its flow through placement with its equivalence
proof, the early sign-off of both its levels, and its floorplan and spare
checks. The derivative's levels read the same patched RTL and bench as the
fixed levels, whose bench the first lane runs.

`make signoff` builds release 3.0's layout from the RTL to GDS, the metal
fix on it (`make metal-fix`), the derivative's layout (`make
compact-layout`) and the hand-off views of all three, and runs the whole
sign-off of the six levels, the derivative's first, and the project's own
checks on the three layouts, the derivative's beside the other levels'
sign-offs: the clock and reset figures, the reset sweeps, the reset power,
the gate timing, the abstract check, the spare check on the routed layout,
the revision check and, on the derivative, the congestion summary against
221 gcells among them. `make compact-NAME` runs the Makefile's target NAME
on the derivative (for example `make compact-place`), and `make
compact-signoff` its two levels and its own checks alone. `make release`
rebuilds release 3.0's base and release 3.1's fix in the build folder and
compares them with release 3.1's (`make check-base-repeat`), beside the
derivative's layout, and then runs `make signoff` with sign-off's release
bars, which compare the figures with runs/signoff.csv; a change of figures
is recorded first with `SIGNOFF_FLAGS=--record`. `make metal-rehearsal`
builds the scratch metal-only change on the routed layout
(runs/metal_rehearsal.rst), and `make xor-m1` and `make xor-builds` compare
GDS files layer by layer.
Only SIGNOFF PASS counts as signed off. The flow runs on `FLOW_THREADS`
threads pinned to `FLOW_CPUS` (eight on cores 0-7 by default); releases 3.0
to 4.0 built the base with `FLOW_THREADS=7 FLOW_CPUS=0-14`, so that two
levels' sign-offs share fifteen cores. The derivative is always built on
eight threads, on cores 7-14 (`C_CPUS`).

Required tools: the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools listed in tools/README.rst (everything that
names them lives in tools/), OpenROAD (the antenna check that gives the ECO
stage its diodes, the extraction of the routed layout, the reset power and
the inter-clock hold tables), Verilator, KLayout with its Python module,
Magic and Netgen (for sign-off), GNU make and Python 3.11.

## Hand-off views

`make handoff` builds the views of release 3.0's layout into
build/albatross/handoff, `make handoff-m1` those of revision 0x02 into
build/albatross_m1/handoff, with views/m1 committed, and `make
compact-handoff` those of the derivative into build/albatross_c/handoff,
with views/c committed: the merged
GDS, a LEF abstract, Liberty timing models at ss_100C_1v60, tt_025C_1v80 and
ff_n40C_1v95, the netlist with and without supply pins, SPEF at the three
corners from OpenROAD's extraction, and standalone SDC for the shift mode and for
the functional mode of each grade (`albatross.func_90mhz.sdc`,
`albatross.func_75mhz.sdc`). The LEF and the three Liberty files are committed under
views/, and sign-off checks that they equal the rebuilt ones.
`make check-handoff` reads them into a small top and times its ports, checks
the arcs of every port and the abstract's pins, proves the netlist with
supply pins equal to the RTL, and looks for a 512x32 macro; `make
check-abstract` compares the abstract's outline and pins with release 1.2's,
and on the derivative its signal pins on its own outline.
doc/integration.rst says how to connect, clock, reset and test the block.

## Layout of the repository

| Path | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | top-level self-checking testbench |
| model/ | bit-accurate reference model and test-case generator |
| tests/ | test cases (generated), unit tests, check harnesses and fault inputs |
| constraints/ | SDC for the functional and scan shift modes |
| flow/ | Tcl flow library, the block's stage scripts, and the derivative's in flow/albatross_c |
| tools/ | tool-specific make include, synthesis script and hooks |
| scripts/ | Python flow helpers, report scripts and the project's own checks |
| signoff/ | sign-off configuration, locked limits and pending items |
| views/ | committed LEF abstract and Liberty timing models (generated), those of revision 0x02 in views/m1 and of the derivative in views/c |
| eco/ | the RTL and bench patches of revision 0x02 |
| doc/ | specification, interface, memory map, integration notes, review table |
| runs/ | table of runs and a record of each run that decided something |
