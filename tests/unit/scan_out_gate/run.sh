#!/bin/sh
# Usage: run.sh [BUILD_DIR]   scan output gate unit test (RTL=folder takes the gate from there)
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${1:-$root/build/unit_scan_out_gate}
rtl=${RTL:-$root/rtl}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$build"

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --timescale 1ns/1ps \
  -DFUNCTIONAL -DUNIT_DELAY= --top-module albatross_scan_out_gate_tb -Mdir "$build/obj" \
  -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" \
  "$rtl/albatross_scan_out_gate.sv" "$root/tests/unit/scan_out_gate/albatross_scan_out_gate_tb.sv" \
  > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

"$build/obj/Valbatross_scan_out_gate_tb" > "$build/run.log" 2>&1 || { tail -20 "$build/run.log"; exit 1; }
grep "^PASS" "$build/run.log"
