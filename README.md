# Albatross-FMR

Albatross-FMR is a Fourier-Mellin tile registration engine. It takes a
reference and a live 32x32 tile of 8-bit pixels on an AXI4-Stream input and
reports the rotation, scale and shift between them as a 64-bit record on an
AXI4-Stream output, configured over AXI4-Lite. One 32-point radix-2² FFT, a
vectoring CORDIC, a bilinear log-polar and warp resampler and a phase
correlator with peak search run fourteen passes per pair through ten
256x32 SRAMs. The block is one flat level, `albatross`, on sky130hd at 75 MHz,
in a 4:1 strip.

![Routed layout](doc/figures/routed.png)

The picture is the routed layout recorded in runs/signoff_first.rst, drawn
by scripts/picture.py (`make picture-routed`): macros hatched, standard cells
coloured by unit (resampler green, FFT red, CORDIC orange, correlator purple,
sequencer brown, register block blue, memory interfaces grey).

## Targets and results

Figures are from the whole sign-off run of `make signoff` on the sources of commit 7a91f57 (runs/signoff_first.rst, runs/signoff.csv) unless a row says otherwise. Timing
at the SRAMs rests on their typical-only Liberty and is an estimate, and so is
the SRAM power used for the IR drop.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Cycles per tile pair, sustained | at most 15,000 | 11,642 | bench `test=workload` |
| Setup at ss, 1.60 V, 100 C with 5% OCV, both modes | slack >= 0 | +0.269 ns | sign-off slack |
| Hold at ss and ff | slack >= 0 | +0.090 ns (ff) | sign-off slack |
| Static IR drop, VPWR and VGND, fed at the west and east edges | at most 3% | 0.62% and 0.68% (121 mW, SRAMs at 6 mW each) | sign-off ir |
| Starting utilization (cells, taps, macros) | 46% | 46.00% (47.8% routed) | place_first_rtl, sign-off placement |
| Outline, 4:1 strip | fixed at RTL freeze | 4,423.36 x 1,115.20 um die | doc/plan.rst, RTL freeze |
| Cells at W = 16 | 23,048 planned (ceiling 46,000) | 23,048 synthesized | place_first_rtl |
| DRC, LVS, antenna | clean | 0 markers, clean, 0 | sign-off drc, lvs, antenna |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | passed; 29 of 30 and 18 of 20 | sign-off coverage, mutants |
| Signal layers | met1 to met4, met5 for the grid | met1 to met4 | check_floorplan |
| Scan | eight chains, shift at 25 MHz | eight chains, 64 to 783 flops | check_scan_shift |
| No 512x32 macro anywhere | none | none | check_no_512 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | `make signoff` |

## Status

The block is signed off: the whole run of `make signoff` ends in SIGNOFF PASS
and the project's own checks (no 512x32 macro, transpose read depth, cycles
per pair, four-state reset, scan shift through all eight chains, floorplan
and port clocks) pass. signoff/pending holds one row of the project's own,
listed below. The RTL is frozen at
commit fd6a176 with the outline given in doc/plan.rst ("RTL freeze").

Open and known limits:

- A four-state run from a random start (tools/, seed 7 of the reset run)
  trips the sequencer's output-position assertion before the reset has
  acted, because the state it sees was made by no reset. The bench itself
  passes in that run; the assertion is not yet gated on a completed reset.
- Three mutants survive that change no port: a scan output gate whose other
  input is tied in the RTL, an extra latch of a value nothing reads, and a
  capture register loaded when nothing uses it.
- All SRAM timing and the SRAM power behind the IR figure rest on the
  macro's typical-only Liberty and the stated 6 mW, so they are estimates.
- Registration quality on 32x32 tiles is coarse; model/README.rst gives what
  the model recovers on synthetic pairs.

## Building and testing

The test command, which CI runs from a clean clone, is

    make ci

It runs the sign-off command's lock, design, bench and mutants checks, the
flow through placement (which fails on an unconstrained endpoint, a constraint
that matches nothing, an illegal macro or an unconnected supply), the
equivalence proof of the placed netlist against the RTL, the early sign-off on
the placed layout, and the floorplan check.

`make signoff` rebuilds the level from a clean checkout to GDS and runs the
whole sign-off and the project's own checks (`make checks check-scan`).
Only SIGNOFF PASS from that run counts as signed off.

Required tools: the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools listed in tools/README.rst (everything that
names them lives in tools/), Verilator, KLayout with its Python module,
Magic and Netgen (for sign-off), GNU make and Python 3.11.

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
| scripts/ | Python flow helpers and the project's own checks |
| signoff/ | sign-off configuration, locked limits and pending items |
| doc/ | specification, interface, memory map, review table |
| runs/ | table of runs and a record of each run that decided something |
