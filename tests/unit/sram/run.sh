#!/bin/sh
# Usage: run.sh [BUILD_DIR]   SRAM wrapper unit test, five seeds (RTL=folder takes the wrapper from there)
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${1:-$root/build/unit_sram}
rtl=${RTL:-$root/rtl}
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$build"

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --timescale 1ns/1ps \
  --x-assign unique --x-initial unique --top-module albatross_sram_tb -Mdir "$build/obj" \
  "$sram" "$rtl/albatross_clock_gate.sv" "$rtl/albatross_sram.sv" "$root/tests/unit/sram/albatross_sram_tb.sv" \
  -DFUNCTIONAL -DUNIT_DELAY= -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" \
  > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

for seed in 1 2 3 4 5; do
  "$build/obj/Valbatross_sram_tb" +verilator+seed+$seed +verilator+rand+reset+2 +seed=$seed \
    > "$build/seed_$seed.log" 2>&1 || { grep -v " Reading \| Writing " "$build/seed_$seed.log" | tail -20; exit 1; }
  grep "^PASS" "$build/seed_$seed.log"
done
